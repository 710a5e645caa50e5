Mealworm-TMT interface
======================

The column is seen through three interfaces: a 256-bit AXI4-Stream ingress that carries
operand packets to the tiles, a 256-bit AXI4-Stream egress that returns result packets, and a
32-bit AXI4-Lite slave for the settings. The streams are timed by the forwarded core clock
``core_clk_out`` and the slave by the forwarded AXI4-Lite clock ``axil_clk_out``. The
reference clock, the resets and the scan pins complete the column's ports.
Inside the column, each tile is seen through an ingress link, an egress link and a
configuration bus.

The contents of the packets follow from the bank layout and the arithmetic in the
specification, sections Banks and data layout and Data flow, and the set ownership rules are
in its section Set ownership and swaps.

Conventions
-----------

A transfer on a valid/ready interface (every AXI channel and both tile links) happens at a
rising clock edge at which valid and ready are both high. Once valid is high it stays high,
with its payload unchanged, until the transfer, and valid never waits for ready. Only a reset
removes a valid without a transfer. A payload (data, last, tid, tuser, response) has no
meaning while its valid is low.

Resets are active low. Tiles are numbered 0 to 7 as in the specification, section Column
floorplan, and tile t lies in row t div 2, counted from the south edge, where the streams
enter. Byte j of a 64-bit word is bits [8j+7:8j]. AXI responses are OKAY (2'b00) and
SLVERR (2'b10), and read data is 0 with SLVERR.

Column ports
------------

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 14 8 42

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk_out``
     - out
     - 1
     -
     - south
     - Forwarded core clock, tapped at the mean arrival at the stream port registers
   * - ``s_axis_tdata``
     - in
     - 256
     - core
     - south
     - Ingress beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     - south
     -
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - south
     -
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - south
     - Last beat of a packet
   * - ``s_axis_tdest``
     - in
     - 3
     - core
     - south
     - Tile of the packet, read on its first beat
   * - ``m_axis_tdata``
     - out
     - 256
     - core
     - south
     - Egress beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - core
     - south
     -
   * - ``m_axis_tready``
     - in
     - 1
     - core
     - south
     -
   * - ``m_axis_tlast``
     - out
     - 1
     - core
     - south
     - Last beat of a packet
   * - ``m_axis_tid``
     - out
     - 3
     - core
     - south
     - Tile that sent the packet
   * - ``m_axis_tuser``
     - out
     - 1
     - core
     - south
     - 1 only on the terminating beat of a cut packet
   * - ``axil_clk_out``
     - out
     - 1
     -
     - west
     - Forwarded AXI4-Lite clock, tapped at the mean arrival at the AXI4-Lite port registers
   * - ``s_axil_awaddr``
     - in
     - 16
     - axil
     - west
     - Write address (byte)
   * - ``s_axil_awvalid``
     - in
     - 1
     - axil
     - west
     -
   * - ``s_axil_awready``
     - out
     - 1
     - axil
     - west
     -
   * - ``s_axil_wdata``
     - in
     - 32
     - axil
     - west
     - Write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - axil
     - west
     - Must be 4'b1111
   * - ``s_axil_wvalid``
     - in
     - 1
     - axil
     - west
     -
   * - ``s_axil_wready``
     - out
     - 1
     - axil
     - west
     -
   * - ``s_axil_bresp``
     - out
     - 2
     - axil
     - west
     - Write response
   * - ``s_axil_bvalid``
     - out
     - 1
     - axil
     - west
     -
   * - ``s_axil_bready``
     - in
     - 1
     - axil
     - west
     -
   * - ``s_axil_araddr``
     - in
     - 16
     - axil
     - west
     - Read address (byte)
   * - ``s_axil_arvalid``
     - in
     - 1
     - axil
     - west
     -
   * - ``s_axil_arready``
     - out
     - 1
     - axil
     - west
     -
   * - ``s_axil_rdata``
     - out
     - 32
     - axil
     - west
     - Read data
   * - ``s_axil_rresp``
     - out
     - 2
     - axil
     - west
     - Read response
   * - ``s_axil_rvalid``
     - out
     - 1
     - axil
     - west
     -
   * - ``s_axil_rready``
     - in
     - 1
     - axil
     - west
     -
   * - ``s_axil_irq``
     - out
     - 1
     - axil
     - west
     - Interrupt, active high
   * - ``axil_rst_n``
     - in
     - 1
     - async
     - west
     - Reset of the AXI4-Lite domain
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - Reset of the core domain
   * - ``ref_clk``
     - in
     - 1
     -
     - west
     - 100 MHz reference of the PLL
   * - ``ref_rst_n``
     - in
     - 1
     - async
     - west
     - Reset of the PLL controller, and through it of the whole column
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 1 selects the scan clock everywhere and enables every clock gate
   * - ``scan_en``
     - in
     - 1
     - scan
     - west
     - Shift enable
   * - ``scan_clk``
     - in
     - 1
     -
     - west
     - 100 MHz scan shift clock
   * - ``scan_in``
     - in
     - 16
     - scan
     - west
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan
     - west
     - Chain outputs

The clock "core" is ``core_clk_out`` and the clock "axil" is ``axil_clk_out``, which rises at
every other rising edge of ``core_clk_out``, ahead of it by the offset given in the
specification, section Forwarded clocks.

Port timing
-----------

In functional mode the AXI4-Lite budgets count from the rising edge of ``axil_clk_out`` and
every other budget from the rising edge of ``core_clk_out``. Each forwarded clock stands for
the mean clock arrival at its own port registers. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 10 24 16 16

   * - Ports
     - Mode
     - Clock
     - Input delay
     - Output delay
   * - ``s_axis_*``, ``m_axis_*``
     - func
     - ``core_clk_out``
     - 400 ps
     - 450 ps
   * - ``s_axil_*``
     - func
     - ``axil_clk_out``
     - 1.0 ns
     - 1.0 ns
   * - ``scan_in``, ``scan_out``
     - func
     - ``core_clk_out``
     - 400 ps
     - 450 ps
   * - ``core_rst_n``, ``axil_rst_n``, ``ref_rst_n``
     - func
     - none (synchronizers)
     - within one core period
     -
   * - All inputs and outputs
     - shift
     - ``scan_clk``
     - 3.0 ns
     - 3.0 ns

``test_mode`` is 0 in functional mode and 1 in shift mode. ``scan_en`` is 0 in functional
mode.

Ingress stream
--------------

An ingress packet fills one tile. ``s_axis_tdest`` of its first beat names the tile, and
``s_axis_tdest`` of the later beats is ignored. There is no TKEEP, so every beat carries four
whole words. The distributor turns each beat into two link beats, ``tdata[127:0]`` first.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Beat bits
     - Link beat
     - Destination
   * - ``tdata[63:0]``
     - 2b, low word
     - bank 2p of the pair that nest step 2b addresses
   * - ``tdata[127:64]``
     - 2b, high word
     - bank 2p+1, same row
   * - ``tdata[191:128]``
     - 2b+1, low word
     - bank 2p of the pair that nest step 2b+1 addresses
   * - ``tdata[255:192]``
     - 2b+1, high word
     - bank 2p+1, same row

Here b counts the beats of the packet from 0, and the write nest of the specification, section
Banks and data layout, gives the address of each link beat. The second link beat of the beat
with ``s_axis_tlast`` carries ``in_last`` and ends the fill.

Beats that enter the spine are taken at most one every two cycles, because the spine carries
one link beat per cycle. The rest of a packet cut by a core reset, a loss of lock or a relock
is dropped and can be taken at one beat per cycle (see In-packet flags). A tile takes a packet
only when it is ready for a fill (see Tile links). Until then the packet's beats wait in the
spine, where they hold later packets as given in Stream packets.

Egress stream
-------------

An egress packet is the drain of one tile and holds 2P words, where P is the number of pairs
of the product (specification, section Data flow). Word 2w is the bank 0 word of pair w and
word 2w+1 its bank 1 word. The collector packs four words into each beat:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Beat bits
     - Word
   * - ``tdata[63:0]``
     - 4k
   * - ``tdata[127:64]``
     - 4k+1
   * - ``tdata[191:128]``
     - 4k+2
   * - ``tdata[255:192]``
     - 4k+3

Beat k runs from 0 to P/2-1. ``m_axis_tid`` gives the tile on every beat, ``m_axis_tlast`` is
1 on the last beat, and ``m_axis_tuser`` is 0 on every beat of a drain.

Packets of different tiles do not interleave. The collector grants the spine round-robin.
After a packet of tile t, it grants the first of tiles t+1, t+2 and onwards, wrapping after
7, that has a packet ready, and after reset it starts the search at tile 0. The spine moves
one word per cycle, so the collector gives at most one beat every four cycles while
``m_axis_tready`` stays high. Beats gathered while ``m_axis_tready`` is low can follow each
other two cycles apart.

AXI4-Lite slave
---------------

Addresses are byte addresses of 16 bits, and bits [1:0] are ignored. The slave takes a write
when AW and W are both valid, and raises ``s_axil_awready`` and ``s_axil_wready`` in the
same cycle. It takes a read when AR is valid and no write is. When a write and a read are
both pending, the write is served first. The slave acts on an access, and takes its address
and data, only at the edge at which the handshake happens, with AW and W transferred together.
If a master in reset drops its valids before that edge, nothing is transferred and the slave
waits for the next access. One access is served at a time, so the slave takes
no new address until the response of the previous access has been transferred, and
responses come in order.

A write with ``s_axil_wstrb`` other than 4'b1111 answers SLVERR and has no effect. An access
to a tile window becomes one request on that tile's configuration bus, and its response
waits for the tile's acknowledge. A tile's ``cfg_err`` gives SLVERR. The latency of an access
is not fixed. Bits that the register tables below do not list read as 0, and writes to them
are ignored.

Column registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 14 9 44 18

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x0000
     - ID
     - R
     - 32'h544D_5401
     - constant
   * - 0x0004
     - STATUS
     - R
     - bit 0 PLL locked (synchronized), bit 1 core domain in reset
     -
   * - 0x0008
     - PLL_CFG
     - RW
     - [7:0] multiplication factor of the 100 MHz reference, legal 5 to 10 (500 MHz to
       1.0 GHz)
     - 10, by ``ref_rst_n`` only
   * - 0x000C
     - IRQ_STATUS
     - R
     - [7:0], bit t the ``irq`` level of tile t
     -
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - [7:0]
     - 0
   * - 0x1000 to 0x1FFF
     - tile windows
     -
     - tile t = address[11:9], tile register = address[8:2]
     -

Tile register r of tile t is at byte address 0x1000 + 0x200·t + 4·r. Bits not listed read 0
and ignore writes. A write of PLL_CFG is judged on bits [7:0]. A factor outside the legal
range answers SLVERR and changes nothing. A legal factor, the current one included, answers OKAY and
starts a relock (see Relock). A write to ID, STATUS or IRQ_STATUS, and any access to an
address not in the table, answers SLVERR and has no effect.

``s_axil_irq`` is a register that holds the OR of IRQ_STATUS AND IRQ_ENABLE, so it follows a
tile's ``irq`` after a few cycles.

Tile ports
----------

``tmt_tile`` has the parameter ``MAC_COLUMNS``, which must be 4. Every port is on the clock
``clk``, and every signal pin is on the edge that faces the spine.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, or the scan clock in shift mode
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, already synchronized by the column
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - Ingress link handshake
   * - ``in_data``
     - in
     - 128
     - Two words, low word in [63:0], high word in [127:64]
   * - ``in_last``
     - in
     - 1
     - Last beat of the fill
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - Egress link handshake
   * - ``out_data``
     - out
     - 64
     - One word of the drain
   * - ``out_last``
     - out
     - 1
     - Last word of the drain (word 2P-1)
   * - ``cfg_req``
     - in
     - 1
     - Request, a one-cycle pulse
   * - ``cfg_we``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 7
     - Register address (word)
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - Acknowledge, a one-cycle pulse
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid with ``cfg_ack``
   * - ``cfg_err``
     - out
     - 1
     - Error, valid with ``cfg_ack``
   * - ``irq``
     - out
     - 1
     - OR of IRQ AND IRQ_EN
   * - ``test_mode``
     - in
     - 1
     - Test enable of every clock gate in the tile
   * - ``scan_en``
     - in
     - 1
     - Shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - Two chains, stitched by the flow (``scan_out`` is 0 in the RTL)

While ``rst_n`` is low, ``in_ready``, ``out_valid``, ``cfg_ack`` and ``irq`` are 0 from the
first rising edge at which it is sampled low.

Tile links
~~~~~~~~~~

The ingress link carries a fill one beat after another, with ``in_last`` on its last beat.
``in_ready`` is high only while the stream side waits for a fill or is filling, and only once
a configuration has been armed. It is also low in the cycle of an ARM's ``cfg_ack`` and while
a flush can be taken, unless a fill is under way. The egress link carries the drain one word
per beat, with ``out_last`` on word 2P-1, and ``out_valid`` is high only while the stream
side drains.

Configuration bus
~~~~~~~~~~~~~~~~~

A request is a one-cycle pulse on ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` valid in the same cycle. The tile answers two cycles later with a one-cycle
pulse on ``cfg_ack``, with ``cfg_rdata`` and ``cfg_err`` valid in that cycle.
The column drives bits 31 to 16 of ``cfg_wdata`` with 0 and does not read bits 31 to 16 of
``cfg_rdata``, since no tile register is wider than 16 bits.
``cfg_rdata`` is 0 except on the acknowledge of a read without error, and ``cfg_err`` is 0
except on an acknowledge. One request is in flight at a time, so the next
``cfg_req`` comes no earlier than the cycle after ``cfg_ack``. The column's slave waits for
``cfg_ack`` whatever its delay, because the bus passes pipeline stages on the spine.

Tile registers
~~~~~~~~~~~~~~

Every register is 32 bits wide at a word address on ``cfg_addr``. Bits not listed read 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 13 20 10 43 14

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - CTRL
     - W, R
     - Write bit 0 ARM and bit 1 FLUSH (1 acts, 0 does nothing). Read bit 0 armed and
       bit 1 flush pending.
     - 0
   * - 0x01
     - STATUS
     - R
     - see below
     - 0
   * - 0x02
     - IRQ
     - R, W1C
     - bit 0 product_done, bit 1 drain_done, bit 2 fill_err
     - 0
   * - 0x03
     - IRQ_EN
     - RW
     - [2:0], bits as in IRQ
     - 0
   * - 0x04
     - PRODUCTS
     - R
     - [15:0] products completed since reset, wrapping
     - 0
   * - 0x08
     - WR_BASE
     - RW
     - [8:0]
     - 0
   * - 0x09 to 0x0C
     - WR_BOUND0 to 3
     - RW
     - [9:0], legal 1 to 512
     - 0
   * - 0x0D to 0x10
     - WR_STRIDE0 to 3
     - RW
     - [8:0]
     - 0
   * - 0x11
     - RD_A_BASE
     - RW
     - [7:0]
     - 0
   * - 0x12
     - RD_W_BASE
     - RW
     - [7:0]
     - 0
   * - 0x13 to 0x15
     - RD_BOUND1 to 3
     - RW
     - [8:0], legal 1 to 256
     - 0
   * - 0x16 to 0x18
     - RD_A_STRIDE1 to 3
     - RW
     - [7:0]
     - 0
   * - 0x19 to 0x1B
     - RD_W_STRIDE1 to 3
     - RW
     - [7:0]
     - 0
   * - 0x1C
     - RQ_SCALE
     - RW
     - [15:0], unsigned
     - 0
   * - 0x1D
     - RQ_SHIFT
     - RW
     - [5:0], legal 0 to 47
     - 0
   * - 0x1E
     - RES_BASE
     - RW
     - [7:0]
     - 0
   * - 0x1F
     - RES_STRIDE
     - RW
     - [7:0]
     - 0

STATUS holds the state of the two sides:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 0
     - Index of the stream set
   * - [2:1]
     - Stream state: 0 wait fill, 1 filling, 2 full, 3 draining
   * - [4:3]
     - Compute state: 0 idle, 1 running, 2 done
   * - 5
     - Results valid in set 0
   * - 6
     - Results valid in set 1

After reset STATUS reads 0: set 0 is the stream set and waits for a fill, the compute side is
idle and no set holds results.

Registers 0x08 to 0x1F form the staged copy, and reading them returns the staged values.
A write of CTRL with bit 0 set checks the staged copy. If it is legal, it becomes the armed
copy and CTRL reads armed. If it is not, the write answers ``cfg_err`` and the armed copy
and the armed bit are unchanged. The staged copy is legal when all of the following hold:

* every WR_BOUNDk is from 1 to 512, and at least one of them is even, so that a fill is a
  whole number of 256-bit beats,
* every RD_BOUNDk is from 1 to 256,
* RD_BOUND2 is a multiple of 4, so that every packed word is whole,
* RD_BOUND2·RD_BOUND3 is a multiple of 8, so that the result packet is a whole number of
  256-bit beats,
* RQ_SHIFT is at most 47.

A write of CTRL with both bits set arms first and then requests the flush. If the ARM is
refused, the flush is not requested either. A write to STATUS, PRODUCTS or an unmapped
address, and a read of an unmapped address, answers ``cfg_err`` with read data 0 and changes
nothing.

The first beat of a fill captures the armed copy into the stream set's shadow. A fill whose
first beat is taken before the cycle of the ARM's ``cfg_ack`` uses the previous armed copy,
and one whose first beat is taken after that cycle uses the new copy (see Tile links for
``in_ready`` in that cycle). Seen from the column's ports, a fill whose first beat
enters after the ARM's write response uses the new copy. For a fill sent earlier, the order
is free.

Interrupts
~~~~~~~~~~

IRQ.product_done is set by the last pair write of a product, IRQ.drain_done by the transfer
of the last word of a drain, and IRQ.fill_err by a fill whose length in link beats differs
from WR_BOUND0·WR_BOUND1·WR_BOUND2·WR_BOUND3 (see Fill errors). Writing 1 to an IRQ
bit clears it. The tile's ``irq`` is the OR of IRQ AND IRQ_EN.

Where requests meet
-------------------

Banks
~~~~~

The only accesses that can meet on a bank are a result write and the read walk, both on
banks 0 and 1 of the compute set. The result write wins, and the read walk issues no read on
any bank in that cycle. A read issued after a result write to the same row returns the new
word, so a result region that overlaps the operands of the running product is legal, and the
later reads see the results. The fill and the drain use the stream set, one after the other,
and never meet the compute side or each other.

A result region longer than 256 rows wraps, and a later pair overwrites an earlier one. The
drain then reads the last word written at each row.

Swap and flush
~~~~~~~~~~~~~~

An ordinary swap needs a full stream set and a flush needs a stream side that waits for a
fill, so the two are never due in the same cycle. Any swap clears a pending flush, and a
flush requested in the cycle of a swap stays pending.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Flush requested while
     - Outcome
   * - the compute side runs
     - The flush waits. If a fill starts in the meantime, the swap at its end clears the
       flush, and that swap drains the same results.
   * - the stream side waits for a fill, compute not running
     - ``in_ready`` goes low and the flush is taken before any new fill.
   * - a fill is partly received
     - The fill completes, and the swap at its end clears the flush.
   * - the stream side is full
     - The ordinary swap is taken and clears the flush.
   * - a drain is under way, or held by ``out_ready`` low
     - The flush waits until the drain has ended and the stream side waits for a fill.
   * - no set holds results
     - The roles are exchanged, the new compute set is idle and no packet is sent.

To drain the last product of a sequence, write FLUSH after that product's
IRQ.product_done.

Configuration during a product
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writes to the staged registers and further ARMs can be made at any time. They never change a
fill, product or drain that is under way, because each set works from the shadow captured by
its fill's first beat. A drain uses the RES_BASE and RES_STRIDE of its own set's shadow. The
boundary between an ARM and a fill is given in Tile registers.

Interrupt bits
~~~~~~~~~~~~~~

When an event sets an IRQ bit in the cycle in which a write clears it, the bit stays set.
A read of PRODUCTS in the cycle of an increment returns either value.

AXI4-Lite accesses
~~~~~~~~~~~~~~~~~~

A write and a read pending together are served write first. A write whose AW is valid
without its W is not pending, and a read can be served before it. Accesses are served one at
a time, so two accesses never meet on a register or on a tile's configuration bus.

Stream packets
~~~~~~~~~~~~~~

Packets to one tile reach it in the order in which they arrive. A packet that waits for its
tile holds every later packet for a tile in its own row or further north, and a later packet
for a tile further south can pass it. It does so once every beat of the waiting packet has
moved north of that tile's row. Egress packets of different tiles leave in the round-robin
order of the grant.

Fill errors
~~~~~~~~~~~

IRQ.fill_err is set when a beat with ``in_last`` is not the last step of the write nest
(all four counters at their bound minus 1), or when the last step of the nest arrives
without ``in_last``. Both happen when, and only when, the fill's length in link beats
differs from the product of the WR_BOUNDk. The bit is set no later than the end of the fill. Beats
after the nest's last step start again at its first address, the fill still ends at
``in_last``, and the product runs on what the set holds. A shape that breaks the legality
rules never reaches a set, because ARM refuses it (see Tile registers).

Resets, relock and loss of lock
-------------------------------

The PLL controller resets the PLL by holding ``pll_rst`` high for four reference cycles with
the factor of PLL_CFG on ``pll_cfg``. Whatever held them in reset, it releases the
PLL-clocked domains within four reference cycles after ``lock`` rises.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 15 15

   * - Port
     - ``core_rst_n`` alone
     - ``axil_rst_n`` alone
     - ``ref_rst_n``
     - Loss of lock
     - Relock
   * - ``s_axis_tready``
     - 0
     - as usual
     - 0
     - 0
     - 0 from step 2, in a packet or not
   * - ``m_axis_tvalid``
     - 0
     - as usual
     - 0
     - 0
     - as usual until the egress packet under way has ended, then 0
   * - ``s_axil_awready``, ``wready``, ``arready``, ``bvalid``, ``rvalid``
     - as usual, tile windows answer SLVERR
     - 0
     - 0
     - 0
     - 0, apart from the write response of step 3
   * - ``s_axil_irq``
     - follows IRQ_STATUS, which reads 0
     - 0
     - 0
     - 0
     - as usual until step 5, then 0
   * - ``core_clk_out``
     - runs
     - runs
     - stops within two reference cycles
     - as the PLL gives it
     - low while the PLL is in reset
   * - ``axil_clk_out``
     - runs
     - runs
     - low
     - low
     - low from step 5

The table gives the ports while the reset is in effect. For a relock, each entry holds from
the step of Relock that it names until the domains are released.

``axil_clk_out`` stops and starts with the PLL-derived reset of the core domain, which
``ref_rst_n``, a loss of lock and a relock assert and which ``core_rst_n`` and ``axil_rst_n``
leave alone. That reset holds the toggle that enables the clock gate, and the toggle, which
has a synchronous reset, acts on it only at a rising edge of the core clock:

* After the reset is asserted, ``axil_clk_out`` gives at most one more pulse, at the first
  rising edge of ``core_clk_out`` or, when the reset falls close to that edge, at the second.
  It then stays low. Where the PLL stops its output at the same time, that edge is the first
  one that the PLL gives when it runs again, while the domains are still held.
* After the PLL controller releases the domains, the first pulse comes at the fourth rising
  edge of ``core_clk_out`` (the fifth when the release falls close to an edge), two edges
  after the core domain's PLL-derived reset has ended, and then one comes at every second
  edge. The AXI4-Lite domain leaves reset at the second pulse.

The gate's latch holds its enable while the core clock is high, so every pulse of
``axil_clk_out`` is a whole high phase of ``core_clk_out``, and the gate never gives a short
pulse. Only a core clock pulse that the PLL itself cuts short, as it loses lock or enters
reset, can reach ``axil_clk_out`` short, and only in a cycle that the toggle had enabled.

core_rst_n alone
~~~~~~~~~~~~~~~~

A change of ``core_rst_n`` takes effect two to three cycles of ``core_clk_out`` after the pin
changes, so a transfer can still complete at the first three rising edges after the pin
falls. Hold the pin low for at least three cycles. The tiles, the spine, the distributor and
the collector are reset. The tiles lose their settings, results and armed copies.

The column registers work as usual during the reset, and STATUS bit 1 reads 1. An access to a
tile window answers SLVERR and changes nothing. An access already passed to a tile when the
reset takes effect answers OKAY if the tile acknowledged it first, and SLVERR otherwise.
Either way the tile is then in its reset state.

axil_rst_n alone
~~~~~~~~~~~~~~~~

A change of ``axil_rst_n`` takes effect two to three cycles of ``axil_clk_out`` after the pin
changes. Hold the pin low for at least three ``axil_clk_out`` cycles. The slave and
IRQ_ENABLE are reset, and the tiles and both streams run on. A response that was not yet
transferred is lost.

A tile access in flight completes on the core side, and a write takes effect. After the
reset the slave waits for that access's acknowledge and discards it before it starts the
next tile access. Accesses to the column registers are served at once.

A legal PLL_CFG write whose handshake came before the reset takes effect in full, with its
relock. The slave keeps the new factor and the relock request over the reset, takes no
access after the reset and is reset again by the relock. Its write response can be lost. The
relock then runs as after a write response (see Relock), counted from the cycle in which the
reset's release takes effect. A PLL_CFG write whose valids fell in the reset before its
handshake has no effect.

ref_rst_n
~~~~~~~~~

``ref_rst_n`` is asserted asynchronously. A low pulse of at least 1 ns restarts the whole
column. The handshake outputs and ``s_axil_irq`` fall to 0 at once, and the forwarded clocks
stop as given in Ports. The PLL controller restarts with PLL_CFG at its reset value, raises
``pll_rst`` at its next reference edge and holds it high while it is in reset. After that it
resets the PLL as usual and holds both PLL-clocked domains in reset until the PLL has locked.
The in-packet flags are cleared.

Because the flags are cleared, the rest of a packet cut by ``ref_rst_n`` would be taken as a
new packet. Reset the stream partners of the column with ``ref_rst_n``.

Loss of lock
~~~~~~~~~~~~

When ``lock`` falls, the PLL controller puts both PLL-clocked domains into reset within three
reference cycles, asynchronously, and holds them there until ``lock`` has risen again. It does
not reset the PLL. PLL_CFG and the in-packet flags are kept, and a cut packet is handled as
after a core reset.

Relock
~~~~~~

A legal write of PLL_CFG starts a relock in this order:

1. The slave takes the write, holds the new factor in a register of its own and requests a
   relock from the PLL controller, which takes the factor into PLL_CFG and sends a quiesce
   request to the core domain. The write response waits until that request has
   reached the core domain.
2. From the first core cycle after the request reaches the core domain, the distributor holds
   ``s_axis_tready`` low, whether or not an ingress packet is under way, and reports that it
   has stopped.
3. The slave transfers the write response (OKAY). From the write's handshake it takes no
   further access, and it stays stopped until the relock resets it, even across
   ``axil_rst_n``.
4. The collector grants no packet after the distributor has stopped. It finishes the egress
   packet under way, if any, and then holds ``m_axis_tvalid`` low.
5. Once the write response has been transferred and the collector has finished, the PLL
   controller resets both PLL-clocked domains and resets the PLL with the new factor.
6. The domains are released after ``lock`` rises. The tiles have lost their state and their
   armed copies, and IRQ_ENABLE reads 0.

Because steps 2 and 3 wait for the same request, ``s_axis_tready`` is low no later than the
cycle in which ``s_axil_bvalid`` rises, and no ingress beat is taken after that. An ingress
packet under way at step 2 is cut. The beats of it that the distributor has already taken, in
its buffer or on the spine, are lost in the reset, as is the part of the fill that the tile
had received. The ingress in-packet flag is kept over the reset, so after the release the
distributor takes and drops the rest of the cut packet, up to and including the next beat
with ``s_axis_tlast`` (see In-packet flags). To complete that product, arm the tile again
after the relock and send the whole fill again.

A relock waits neither for the ingress stream nor for any tile. It waits until the master has
taken the write response and, while the egress receiver holds ``m_axis_tready`` low, until
the egress packet under way has ended. A terminating beat still owed for an egress packet
cut by an earlier reset counts as that packet. Keep the egress receiver taking beats during a
relock. From the transfer of the write response to the release of the domains, a relock then
takes at most 450 ns (45 reference cycles) plus the time that the egress receiver needs to
take the rest of the egress packet under way:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Longest time
   * - The slave reports the column quiet, one ``axil_clk`` cycle after the write response
       or after the last beat of the egress packet under way, whichever is later
     - 4 ns (2 ns at 1.0 GHz)
   * - The quiet state passes the controller's two-stage synchronizer, and the controller
       asserts ``pll_rst`` and the domain resets
     - 4 reference cycles
   * - ``pll_rst`` is held high
     - 4 reference cycles
   * - The PLL locks
     - 32 reference cycles
   * - ``lock`` passes its synchronizer, and the controller releases the domains
     - 4 reference cycles
   * - Total, besides the egress packet
     - 444 ns, within 45 reference cycles

The lock time is that of the PLL model, and the model drops ``lock`` as ``pll_rst`` rises. The
datasheet gives neither, so a longer lock time of the delivered PLL adds to the bound. With
``m_axis_tready`` held high, an egress packet leaves at one beat every four core cycles. The
longest drain packet (RD_BOUND2 and RD_BOUND3 at 256, 8,192 beats) then ends within 32,800
cycles of the core clock in use before the relock (32.8 us at 1.0 GHz and 65.6 us at
500 MHz) after the write response. The AXI4-Lite domain leaves reset at the second pulse of
``axil_clk_out`` after the release (see Ports).

Note that release 1.1 stopped the distributor only at the end of the ingress packet under way.
A fill to a tile with nothing armed then held the relock until ``ref_rst_n``, and software
had to arm every tile that it sent a fill to before it wrote PLL_CFG. Release 1.2 needs no
such rule.

In-packet flags
~~~~~~~~~~~~~~~

The column keeps two in-packet flags, one for the ingress packet under way and one for the
egress packet under way with its tile. A packet's first beat sets its flag and its last beat
clears it. A core reset, a loss of lock and a relock keep the flags, and only ``ref_rst_n``
clears them otherwise.

When the core domain leaves reset with the ingress flag set, the distributor takes and drops
beats up to and including the next beat with ``s_axis_tlast``, and then works as usual. When
it leaves reset with the egress flag set, the collector first sends one terminating beat, with
``tdata`` 0, ``tlast`` 1, ``tuser`` 1 and the ``tid`` of the cut packet. The beats of the cut
packet sent before the reset stand, so the receiver must discard a packet that ends with
``tuser`` 1. A relock finishes the egress packet before its reset, so it leaves the egress
flag clear unless ``lock`` falls while the relock waits.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - An access in the first ``axil_clk_out`` cycle after the reset ends
   * - ``core_rst_n``
     - A tile access is served as usual and finds the tile in its reset state. An ingress
       beat is taken once ``s_axis_tready`` rises. A new packet waits in the spine until its
       tile has been armed, and the rest of a cut packet is dropped.
   * - ``axil_rst_n``
     - The access is taken once the slave's ready rises. A column register access is served
       at once, and a tile access waits for the discarded acknowledge of an access that was
       in flight. After a PLL_CFG write that the reset cut, the access waits for the relock
       and is taken after it, as after a relock.
   * - ``ref_rst_n``, loss of lock, relock
     - Both domains start from reset, so no acknowledge is pending and every access is
       served as usual. The first ``axil_clk_out`` cycle after the AXI4-Lite domain's reset
       ends is the cycle that begins at the second pulse of ``axil_clk_out`` (see Ports).
       PLL_CFG reads its reset value after ``ref_rst_n`` and keeps its value otherwise. After
       a loss of lock or a relock, an ingress beat is taken once ``s_axis_tready`` rises, the
       rest of a cut packet is dropped as after ``core_rst_n``, and a new packet waits in the
       spine until its tile has been armed. After ``ref_rst_n`` the first beat starts a new
       packet.
