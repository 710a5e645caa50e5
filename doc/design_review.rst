Design review
=============

Before design work, the plan of the column was reviewed by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across levels and corners, the
clock and power plans, and the design's own hazards. Only faults that could be shown with a
failing case were kept. Rows R1 to R11 come from that review, and rows S1 to S6 from a second
review of the refined design. Rows C1 to C9 are faults that closure runs of the layout
showed. Rows F1 and F2 come from the review of release 1.1, which gives each interface a
forwarded clock of its own. Row H1 is the relock hang of release 1.1, which release 1.2 removes
by an ECO, and rows G1 to G3 come from the review of that change. Rows H2 and H3 are faults of
the AXI4-Lite slave's handling of PLL_CFG around ``axil_rst_n`` in release 1.2, which release
1.3 mends in a new layout of the column, built from RTL that holds both the relock change and
the mend, so release 1.3 no longer uses the ECO of rows G1 to G3. Every fix is part of the
specification and the interface specification.

Every bench run named in rows R1 to F2 passes on the RTL of release 1.1 (run record
mutants-r2). Both Murphi models passed on release 1.0 (``make model``). They model neither
clock nor reset timing, and they were not run again for release 1.1. Rows H1 to G3 name the
runs and checks of release 1.2 that cover them, and the ECO's run records and the record of
release 1.2 give their results. Rows H2 and H3 name the bench parts that cover them, which
fail on release 1.2's RTL (``make bench-base``) and pass on release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The read walk presented each address pair once while the crossbar alternated word
       halves, so a 32x64x64 product summed 32 of the 64 K terms of each output and ended
       after 4,096 cycles.
     - high
     - The innermost read level is fixed at bound 2 and stride 0, and its count selects the
       half of each word.
     - bench run workload, ``model/bank_pipeline.m`` (passes)
   * - R2
     - A result-write stall removed a read cycle, so both reads of a K slice took the low
       half, and every later pair stayed out of step.
     - high
     - The half count is a bit of the loop and holds during a stall. A valid bit makes the
       stall a bubble that the accumulators skip.
     - ``model/bank_pipeline.m`` (passes), bench run dense
   * - R3
     - With K = 8, four results arrived every two cycles at a requantizer that takes one per
       cycle, and half of C was overwritten.
     - medium
     - The read walk issues the last read of a block only four or more cycles after the
       last read of the previous block, so no column completes into an occupied result
       register.
     - ``model/bank_pipeline.m`` (passes), bench run dense
   * - R4
     - With three MAC columns the 2x2 block leaves one output of each block to a second pass,
       8 of 12 MACs per cycle (67%).
     - medium
     - ``MAC_COLUMNS`` is built at 4 and other values stop elaboration. A first synthesis far
       from 26,000 cells corrects the size estimate, not the column count.
     - first synthesis record, ``runs/tile-r1`` (21,733 cells, so the tile stays at four columns)
   * - R5
     - A relock written over AXI4-Lite reset the slave before its write response, cut stream
       packets, reset the setting itself, and a factor of 0 or 12 gave no clock or an
       untimed 1.2 GHz.
     - high
     - The column quiesces before it relocks. PLL_CFG lives in the reference domain and only
       ``ref_rst_n`` resets it. Only factors 5 to 10 are accepted, others answer SLVERR.
       ``ref_rst_n`` and loss of lock in mid-traffic are specified.
     - bench runs relock (including a loss of lock) and reset_ref
   * - R6
     - After ``axil_rst_n`` alone, a tile read still in flight answered the next access with
       stale data, and every later read stayed one behind.
     - high
     - A flag on the core side marks a tile access in flight. After the reset the slave waits
       for its acknowledge and discards it.
     - bench run reset_axil, with an access in the first cycle after the reset
   * - R7
     - The first swap after reset, and the swap after a flush, drained a set that held no
       results (unknown words, or results one packet late). A flush during a partly received
       fill split the packet.
     - medium
     - Each set has a results-valid bit, and a set drains only when it is set. A flush is
       taken only when compute is not running and no fill is partly received.
     - ``model/set_ownership.m`` (passes), bench run flush
   * - R8
     - With no TKEEP, a result of 2 or 6 words or a fill of 10 words cannot be framed as whole
       256-bit beats.
     - medium
     - Fill and result sizes must be whole beats. ARM refuses other settings with
       ``cfg_err``, seen as SLVERR.
     - bench run registers
   * - R9
     - The spine carried 256 bits up, 256 down and the configuration bus, about 635 nets
       against about 550 usable M3 and M5 tracks in 12 um, and a route on M7 over a tile
       cannot turn into the spine.
     - high
     - The distributor splits and the collector packs at the foot of the spine, so the spine
       carries 128 bits up and 64 down, about 320 nets.
     - global route of the column: no overflow (``runs/column-r11``, ``runs/column-r12``)
   * - R10
     - About 155 west pins did not fit the 12 um strip below the PLL ring, which has 125
       slots at two-track pitch on M4.
     - medium
     - The north band is 88 um tall with a 20 um pin strip (208 slots).
     - floorplan check in CI (``flow/check_floorplan.py``, pin sides), column placement ``runs/column-r1``
   * - R11
     - Bumps 40 um apart were sized from the die-average power density, but the tiles draw
       3.2 W/mm\ :sup:`2` and reach about 1.64% against the column's 1.5% share.
     - medium
     - The bump pitch is sized from the tile density, at most 36 um for each rail.
     - IR check of the column and ``make check-ir``: both pass on ``runs/column-r14`` (1.00% on
       VDD and 1.10% on VSS, 1.76% summed over both levels) once the M8, M9 and M7 grid was
       redrawn; the bump pitch alone left 11% in ``runs/column-r12``
   * - S1
     - No copy of the core clock left the column, so the stream and AXI4-Lite budgets had no
       edge outside the column to count from.
     - high
     - The port ``core_clk_out`` forwards the core clock, tapped at the mean sink arrival, and
       the port budgets count from its rising edge.
     - timing of the routed column with ``core_clk_out`` as a generated clock (``runs/column-r12``:
       the port checks pass) and the bench's output timing check against ``core_clk_out``
   * - S2
     - A flush requested during a drain met the conditions of R7 and exchanged the roles in
       mid-drain, so the sets' results left out of product order.
     - high
     - A flush also waits until the stream side waits for a fill, its set holds no valid
       results and no drain is under way.
     - ``model/set_ownership.m`` (passes), bench run flush
   * - S3
     - An asynchronous assertion of ``core_rst_n`` changed core registers in the middle of a
       cycle, and AXI4-Lite registers that capture core signals on the shared edge took
       corrupt values (and the reverse for ``axil_rst_n``).
     - high
     - ``core_rst_n`` and ``axil_rst_n`` are synchronized in their own clock for assertion and
       release. Only the PLL controller's reset, which resets both domains together, is
       asserted asynchronously.
     - bench runs reset_core and reset_axil, the sign-off's crossing check (passes,
       ``runs/logic-r1``)
   * - S4
     - One copy of the settings served fill, compute and drain, so the next product's shape
       could not be written while the current product ran, and overlapped products had to
       share one shape.
     - medium
     - A staged copy, an armed copy and a shadow per set. ARM checks and arms, and the first
       beat of a fill captures the armed copy into its set.
     - bench run settings, ``model/set_ownership.m`` (passes)
   * - S5
     - During a relock the collector stopped granting while the distributor waited for a
       packet whose tile could not take it before its drain had finished, so neither side
       ever stopped.
     - high
     - The collector keeps granting until the distributor has stopped, then finishes its
       current packet.
     - bench run relock
   * - S6
     - After a core reset in mid-packet, the rest of the cut ingress packet was taken as a new
       fill, and the receiver of a cut egress packet never saw its end.
     - high
     - Two in-packet flags survive a core reset and a loss of lock. The distributor drops the
       rest of a cut packet, and the collector sends one terminating beat with ``tuser`` 1.
     - bench runs reset_core and relock (loss of lock)
   * - C1
     - In ``shift`` the first stages of the two lock synchronizers had no timed path: the
       shift constraints took every first stage out of timing, and the PLL's lock output has
       no arc, so the flat check found two unconstrained endpoints (column-r14).
     - low
     - The shift constraints bound lock to its synchronizers by the same maximum delay as
       ``func``, and leave those first stages out of the false paths.
     - ``make check-flat`` on column-r14 with tile-r13 (passes in both modes);
       ``make check-faults`` (the shift constraints without the bound fail the check)
   * - C2
     - No check compared ``core_clk_out`` with the port registers that its budgets count
       from. Measured, it arrived 65.9 ps after the mean of the AXI4-Lite port registers at
       FF (column-r14), since the clock gate's tap is cell delay and speeds up more than the
       tiles' wire-heavy path.
     - medium
     - The clock check judges the offset at SS and FF against 10 ps (the specification,
       section Forwarded clocks). SLVT delay chains on the head and gate taps; the forward tap
       aims midway between the stream and AXI4-Lite registers. Not closed in release 1.0: see
       signoff/pending. Release 1.1 gives each interface its own forwarded clock (rows F1
       and F2).
     - ``make check-clock`` (fails on column-r14); ``make check-faults`` (a late forwarded
       clock fails it); runs/column-taps-r1
   * - C3
     - Skew over both levels was 66.1 ps at SS but 108.1 ps at FF (column-r14): every one of
       the 71 earliest pins at FF is an AXI4-Lite register behind the clock gate.
     - low
     - The same tap change as C2. The skew target is judged at SS, and the FF spread is
       reported.
     - ``make check-clock`` in make-signoff-r3 (56.2 ps at SS, 96.5 ps at FF);
       runs/column-taps-r1
   * - C4
     - The deck's report for one drc window of column-r14 held an M2.S.2 and an M2.S.6 marker
       at (148.135, 3.870) um: two line ends that the ECO stage's new route drew on adjacent
       M2 tracks 18 nm apart (nets ``_06872_`` and ``_06884_``). The router's rules lack the
       deck's short-edge spacings.
     - low
     - None yet: the sign-off counts neither rule class, and the design is not changed for
       it. Listed as a weakness.
     - the drc group of make-signoff-r3's column with the default and a second seed (7),
       about 490 of 1,764 windows between them, no judged marker
   * - C5
     - VDDA's drop rose from 3.86 mV (column-r12) to 9.43 mV (column-r14): the new grid left
       one VDDA strap, 15 um from the PLL's current node, between the bump and the PLL.
     - medium
     - A PLL grid of five M7 straps at 3 um steps, three VDDA between two VSS, under VDDA's
       bump, which the bump list feeds at nine points (the specification, section Power grid
       and IR drop).
     - the sign-off's ir group on make-signoff-r3's column (VDDA 0.48 mV, 0.07%)
   * - C6
     - The tile's rows beside an SRAM halo are fed from one side only. At a 5.4 um M5 pitch
       the channel of pair 0 held one strap 5 um from its east edge, and the tile's VDD drop
       was 0.591% against its 0.5% share (make-signoff-r2).
     - medium
     - M5 straps every 2.7 um over the rows and the SRAMs, and a 1 um keep-out for core straps
       around the SRAMs (the specification, section Power grid and IR drop).
     - the tile's ir group in make-signoff-r3 (0.291%)
   * - C7
     - C5's PLL grid fed the PLL's VSS straps only across the ring from a core band with no
       bump nearby, so VSS dropped 18.2 mV (2.60%) at the PLL (make-signoff-r3).
     - medium
     - Two VSS bands of three M9 straps, 18 um either side of the PLL's middle, with bumps of
       their own over the PLL.
     - the column's ir group on column-r15 (VSS 1.10%, in a tile) and ``make check-ir``
   * - C8
     - The AXI4-Lite slave's start to the configuration bridge was not gated with its reset.
       Its state keeps its power-up value until the first ``axil_clk`` edge, and the core
       domain leaves reset one core cycle earlier, so a power-up issue state wrote a tile
       register after that tile's reset (tile 7, register 0x0B, make-signoff-r3).
     - high
     - The start is gated with the AXI4-Lite reset, like every handshake of the slave.
     - the sign-off's gatesim group, registers test from random initial state (seed 1 on
       make-signoff-r3's final netlist fails without the gate, and column-r15's passes); no
       directed bench run
   * - C9
     - The tile was sized from each new synthesis. A netlist with 216 fewer cells made it
       three sites narrower and the column 172,480 um2, under the outline limit
       (make-signoff-r3).
     - low
     - The tile's core is fixed at the specification's 2,359 sites by 472 rows.
     - the goals group of tile-r14 and column-r15
   * - F1
     - With ``axil_clk_out`` balanced to the AXI4-Lite port registers and ``core_clk_out`` to
       the stream port registers, ``axil_clk_out`` leaves the column about 25 ps (SS) and
       65 ps (FF) ahead of ``core_clk_out`` (estimate from make-signoff-r6; make-signoff-r7
       measured 19.4 ps and 66.3 ps). A chip-top SDC
       that gives ``axil_clk_out`` only the ``axil_clk`` waveform puts both edges at zero, so
       a fabric hold path from logic on ``axil_clk_out`` to logic on ``core_clk_out`` that STA
       passes by 40 ps fails by about 25 ps at FF.
     - high
     - The specification states the offset of ``axil_clk_out`` from ``core_clk_out`` at SS
       and FF as flat timing measures it (section Forwarded clocks). The hand-off's chip-top
       SDC gives ``axil_clk_out`` its early and late latency against ``core_clk_out`` at each
       corner, and the AXI4-Lite partner runs on ``axil_clk_out``.
     - ``make check-clock``, which reports the offset at SS and FF (make-signoff-r7: -19.4 ps
       and -66.3 ps); ``make handoff-check``, which reads the chip-top SDC's early and late
       latency against the column's extracted layout within 5 ps, and applies both modes' SDC
       at a chip top around the models (make-signoff-r7); ``make handoff-faults`` on that
       build
   * - F2
     - ``axil_phase``, kept for fabric logic on ``core_clk_out``, would let that logic meet
       AXI4-Lite port registers that run 20 ps (SS) to 57 ps (FF) early, which is the fault
       that release 1.1 removes. Its own port register stood in the north band on a
       cell-heavy tap that a group mean hides.
     - medium
     - ``axil_phase`` is no longer a port. It stays the clock root's internal toggle, which
       feeds the configuration bridge. The AXI4-Lite partner runs on ``axil_clk_out``.
     - the testbench driving and sampling the AXI4-Lite ports on ``axil_clk_out``, every run
       (mutants-r2); the sign-off's port budgets, with the ``s_axil_*`` budgets at the
       AXI4-Lite registers' mean arrival, to which ``make check-clock`` holds
       ``axil_clk_out`` (make-signoff-r7: +7.7 ps at SS, +0.4 ps at FF)
   * - H1
     - In release 1.1 the distributor took beats after a legal PLL_CFG write until the
       ingress packet under way had ended. When that packet was a fill to a tile with
       nothing armed, the tile held its link ready low, so the distributor never reported
       stopped, the collector never reported idle and the PLL controller never reset the
       PLL. The ARM that would have freed the tile could not pass the stopped slave, and the
       relock waited until ``ref_rst_n``.
     - high
     - The distributor holds ``s_axis_tready`` low from the core cycle after the quiesce
       request arrives, in a packet or not, and reports stopped at once. The ingress
       in-packet flag, kept over the relock's reset, drops the rest of the cut packet after
       the release. The rule to arm every tile before writing PLL_CFG is withdrawn.
     - bench runs relock_unarmed and relock_armed from the ECO's testbench patch, written to
       fail on their time-out with the RTL of release 1.1 and to pass on the patched copy
   * - G1
     - A detailed route on release 1.1's final database in a new session starts over on the
       whole die, as the column's ECO stage showed (10,337 violations at 10% of the first
       pass, run record column-eco). Every net would be routed again, so ``nets_rerouted``
       would far exceed a bound set by the patch, and the new wiring could move the column's
       hold (+8.0 ps at FF) and ``axil_clk_out`` (+7.7 ps of 10 ps at SS, both
       make-signoff-r7) with no repair allowed on the frozen clock tree.
     - high
     - The ECO routes only the nets whose pins changed, in a scratch session read from the
       DEF with every other net dont_touch and its wiring in place, and splices the new
       wiring into the patched database. It writes the list of changed nets, which bounds
       ``nets_rerouted``, and both forwarded clocks are measured again on its database. The
       first form held the other nets as special wires, against which the router judges no
       corner spacing; eco-relock-r4's sign-off run found four M3 corner-spacing misses so,
       and the scratch session now also checks that every kept net leaves it unchanged.
     - the ECO's run records ``runs/eco-relock-rN`` (``nets_rerouted`` against the list of
       changed nets, routing and drc of the ECO's sign-off run); ``make check-clock`` on the
       ECO's database
   * - G2
     - The changed logic is the fan-in of the distributor's ready register
       (``s_axis_tvalid``, ``s_axis_tlast``, the resets and the spine foot's link ready),
       which lies on the column's hardest paths. Gates mapped without wire load and
       legalized at the crowded spine foot would reach the route untimed, so a miss would
       first show at sign-off, and a repair buffer added then would break a ``cells_added``
       goal sized to the patch alone.
     - medium
     - Slew, load, hold at SS and FF and setup at SS are repaired on the new cells only, with
       every kept cell dont_touch, and the design is timed before and after the route. The
       ``cells_added`` goal is the patch plus a stated allowance for repair buffers.
     - timing before and after the route in the ECO's run record; the timing and goals
       groups of the ECO's sign-off configuration
   * - G3
     - An ECO that wrote ``build/column/final.odb`` would replace release 1.1's layout,
       which the base configuration judges and from which the ECO's frozen table starts.
       Written to another folder, it would be missed by the hand-off and floorplan check
       rules, which read ``build/column`` by fixed paths, so release 1.2 would hand off the
       layout of release 1.1 and with it the relock hang.
     - medium
     - The ECO writes ``build/column_relock``. The make rules that read the column's final
       files take the build folder as a variable, ``build/column`` by default, and release
       1.2 points the hand-off, its read-back and the project's own checks at
       ``build/column_relock``.
     - ``make signoff`` of release 1.2: the hand-off manifest and read-back from the ECO's
       database, and ``make check-floorplan-final`` on it
   * - H2
     - A PLL_CFG write of 6 is transferred, ``axil_rst_n`` falls 0 to 2 cycles later for
       three cycles, and the master writes IRQ_ENABLE with 0x07 or 0x0F in the first cycle
       after it. The slave passed ``wdata[7:0]``, its capture register for every write, to
       the controller as the factor, and the pin reset cleared the request that the
       controller's synchronizer had already caught. Back in IDLE, the slave took the next
       write into ``wdata`` before the controller sampled it, so the column relocked to 7,
       or to 15 (a 1.5 GHz core clock that the slave refuses as a PLL_CFG write). A PLL_CFG
       read in that window could also sample ``pll_cfg`` while it changed, so both crossing
       reasons of the sign-off configuration were untrue across ``axil_rst_n``.
     - high
     - The factor has a register of its own, loaded only at the handshake of a legal PLL_CFG
       write. Only the PLL-derived reset and the quiesce request clear the relock request,
       and IDLE takes no access while a request is open, so a write whose handshake came
       before the reset always relocks in full with its own factor. The crossing reasons
       state this.
     - bench run reset_axil: a PLL_CFG write cut at each offset after its handshake and an
       IRQ_ENABLE write of 0x07 and 0x0F right after the reset
   * - H3
     - The master presents a PLL_CFG write of 6 and, in ``axil_rst_n`` before the handshake
       edge, drops its valids with 7 left on ``s_axil_wdata``. The slave left WRITE_ACCEPT
       and captured address and data whether or not the valids were still high, for the
       two to three cycles in which the pin reset had not yet reached it, and relocked to 7
       for a write that was never transferred. READ_ACCEPT ignored ``s_axil_arvalid`` alike.
     - high
     - WRITE_ACCEPT and READ_ACCEPT act on an access and capture its address and data only
       at the handshake edge, and return to IDLE without a handshake.
     - bench run reset_axil: a PLL_CFG write whose valids fall in reset at each cycle before
       its handshake, with another legal factor on ``s_axil_wdata``

The review found these figures sound on recomputation: the set capacity (1,024 words), about
8,340 cycles for the 32x64x64 product (98% of peak), the overlap of fill and drain with
compute, the one-cycle bank read (about 465 ps of 1,000), the 12-cycle result path, the tile
size (about 126 um square) and the fit of its SRAMs, the pin counts of the south edge and of
the tile, the clock insertion delay (about 430 to 480 ps), and the scan chain lengths.
