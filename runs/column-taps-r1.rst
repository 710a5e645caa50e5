column-taps-r1: tracking of the column's taps from SS to FF
=============================================================

In column-r14 the clock skew across both levels was 66.1 ps at SS and 108.1 ps at FF, and the clock check, once
it judged the forwarded clock, put ``core_clk_out`` 65.9 ps late at FF against the AXI4-Lite port registers. Both
come from one tap. Flat timing of column-r14 with tile-r13 (``make check-clock``) reads, at FF::

   clock: func FF core_clk: 27324 pins (24696 in tiles, 64 SRAM), insertion 347.9 to 416.8 ps, limit 600 ps
   clock: func FF axil_clk: 71 pins (0 in tiles, 0 SRAM), insertion 308.7 to 313.2 ps, limit 700 ps
   clock: func FF skew over core_clk and axil_clk: 108.1 ps (s_axil_rdata[7]_reg/CLK at 308.7, ...

Every one of the 71 earliest clock pins is a register behind the AXI4-Lite clock gate. Without them the spread at
FF is 68.9 ps. The gate tap starts at the clock gate beside the PLL's mux, where the AXI4-Lite registers stand, so
its delay is the gate and a chain of 15 LVT delay buffers, while the tiles' clock crosses 560 um of SLVT trunk and
H. The clock path of ``s_axil_rdata[7]_reg`` at SS and FF (column-r14, one corner a session):

.. list-table::
   :header-rows: 1

   * - Stage
     - SS (ps)
     - FF (ps)
     - FF / SS
   * - Mux (AO22x2, SLVT)
     - 29.6
     - 18.2
     - 0.61
   * - Clock gate (ICGx1, RVT)
     - 40.9
     - 19.1
     - 0.47
   * - Delay buffer (BUFx12, LVT), each
     - 23.4
     - 14.1
     - 0.60
   * - PLL pin to a tile's clock pin (trunk and H, SLVT and wire)
     - 295.2
     - 230.0
     - 0.78

The tiles' registers arrive at FF at 0.71 of their SS arrival, and every cell of the gate tap speeds up more than
that. Each attempt below changed the tree step alone and was judged on column-r14's placement, with the taps
balanced at SS as the flow does and each corner read in a session of its own (placement parasitics). The figures
are each tap's mean arrival less the tiles' registers' mean.

.. list-table::
   :header-rows: 1

   * - Tree
     - Gate tap SS
     - Gate tap FF
     - Change from SS to FF
     - Head tap FF - SS
   * - column-r14 (LVT chains)
     - -7.7
     - -66.3
     - -58.6
     - -27.4
   * - SLVT delay chains for the head and gate taps
     - -5.3
     - -47.6
     - -42.3
     - -15.3
   * - gate moved to the H root
     - +153.1 (no delay left to take out)
     -
     -
     -
   * - gate on the trunk after its second buffer, SLVT chain
     - +1.1
     - -45.5
     - -46.6
     - -15.3
   * - gate on the trunk after its third buffer, SLVT chain
     - -6.3
     - -48.0
     - -41.7
     - -15.3
   * - SLVT chain and an SLVT gate (ICGx2) beside the mux
     - +0.0
     - -34.2
     - -34.2
     - -15.3

The SLVT chains went into the scripts (commit dafe835). Moving the gate along the trunk gained nothing, because
the tap then runs back to the registers through the same kind of cells. The SLVT gate takes another 8 ps off, and
is not in the scripts, since it was tried after make-signoff-r2 had started. The rest of the lead is the leaf tree
and the chain, which are cell delay where the tiles' path is largely wire: a gate tap that tracks the tiles needs
about as much wire as cell delay in its path.
