Mealworm-TMT specification
==========================

Mealworm-TMT is the tensor memory tile column of an AI-tuned FPGA, built on ASAP7 for a
1.0 GHz core clock. A column contains eight identical tiles, a top level that carries data
and settings between the fabric and the tiles, and a PLL that gives the column its own clock.
The device carries sixteen columns, each on its own PLL.

A tile multiplies INT8 matrices held in its SRAM at 16 multiply-accumulates (MACs) per cycle
and requantizes the INT32 sums back to INT8. You send the operands of a product to a tile as
one packet on the 256-bit ingress stream, set its shape over the 32-bit AXI4-Lite port, and
receive the result matrix as one packet on the 256-bit egress stream. While a tile computes
one product from one set of banks, the next product's operands fill its other set and the
previous results drain from it.

The column has about 222,000 placed cells (eight tiles of about 26,000 and a top level of
about 14,000) and 64 SRAMs. All cell counts are estimates until the first synthesis of each
level. The ports, packets and registers are specified in the interface specification. The
faults found when this design was reviewed, and the tests that cover them, are listed in the
design review.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Name
   * - Levels (hardened partition, top)
     - ``tile``, ``column``
   * - Modules
     - ``tmt_tile``, ``tmt_column``
   * - PLL black box
     - ``tmt_pll`` (module, LEF macro and Liberty cell)
   * - SRAM
     - ``fakeram_256x64`` of the ASAP7 platform, behind the wrapper ``tmt_sram``
   * - Clock and reset wrappers
     - ``tmt_clock_mux``, ``tmt_clock_gate``, ``tmt_clock_buffer``, ``tmt_reset_sync``,
       ``tmt_sync``
   * - Modes
     - ``func`` (functional), ``shift`` (scan shift)
   * - Sizing parameter
     - ``MAC_COLUMNS`` of ``tmt_tile``, built at 4

Targets
-------

The targets hold at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation. Hold is
met at the fast corner (FF) as well.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - Value
   * - Core clock
     - 1.0 GHz from the PLL
   * - AXI4-Lite clock
     - 500 MHz, divided from the core clock and synchronous to it
   * - Reference clock
     - 100 MHz, asynchronous
   * - Scan shift clock
     - 100 MHz from a pin
   * - Clock uncertainty
     - 30 ps for setup (jitter included), 10 ps for hold
   * - Clock insertion delay from the PLL pin
     - at most 600 ps, 700 ps for the AXI4-Lite clock
   * - Clock skew
     - at most 100 ps over the registers of both levels
   * - Port budgets
     - in the interface specification, section Port timing
   * - SLVT cells
     - at most 32% of the cells at each level
   * - Static IR drop
     - at most 2% on VDD, VSS and VDDA with each SRAM at 5 mW, shared as 0.5% in a tile and
       1.5% at the column
   * - Tile layout
     - near square, 54% starting utilization, routed on M1 to M6
   * - Column layout
     - signals up to M7, channels at most 12 um wide, M8 and M9 for power
   * - Pin edges
     - Streams on the south edge. AXI4-Lite, reference and test pins on the west edge below
       the PLL.
   * - Throughput
     - a loaded 32x64x64 INT8 product sustains at least seven eighths of the peak MACs of a
       tile (875 per mille)

Tile
----

Banks and data layout
~~~~~~~~~~~~~~~~~~~~~

A tile contains eight single-port 256x64 SRAMs, organized as two sets (0 and 1) of four
banks. At any time one set is the stream set, which the ingress link fills and the egress
link drains, and the other is the compute set, which the MAC columns read and the
requantizer writes. The roles change only at a swap, so the stream side never reads or
writes the set under compute. A set holds 1,024 words of 64 bits.

Banks 0 and 1 hold the activations. Bank r holds the rows of the activation matrix A whose
index has parity r, with eight consecutive K values in a word. Banks 2 and 3 hold the weights
K-major. Bank 2+c holds the columns of the weight matrix B whose index has parity c, again
with eight consecutive K values of one column in a word. Results are written into banks 0
and 1 of the compute set as a pair of words at the same row. Byte j of a word is bits
[8j+7:8j], and every element is a signed INT8.

The ingress link writes the stream set through the write nest. Each accepted link beat
carries two words and gets one 9-bit address from a four-level affine loop, in which i0 is
innermost and ik runs from 0 to WR_BOUNDk-1::

   a = (WR_BASE + i0*WR_STRIDE0 + i1*WR_STRIDE1 + i2*WR_STRIDE2 + i3*WR_STRIDE3) mod 512

Bit a[8] selects the bank pair p and a[7:0] the row. The low word of the beat (bits [63:0])
goes to bank 2p and the high word (bits [127:64]) to bank 2p+1, both at that row. The nest
advances one step per accepted beat and starts again at its first address after its last.

The compute side reads the compute set through the read walk. Its innermost level, the
presentation level, is fixed at bound 2 and stride 0. Every address pair is therefore
presented twice, and the presentation count p selects bytes 4p to 4p+3 of each word. The
three outer levels are programmed::

   act_row = (RD_A_BASE + i1*RD_A_STRIDE1 + i2*RD_A_STRIDE2 + i3*RD_A_STRIDE3) mod 256
   wgt_row = (RD_W_BASE + i1*RD_W_STRIDE1 + i2*RD_W_STRIDE2 + i3*RD_W_STRIDE3) mod 256

The loop order is p (innermost), i1, i2, i3. Each step reads banks 0 and 1 at act_row and
banks 2 and 3 at wgt_row. Level 1 is the K level (K = 8·RD_BOUND1), and levels 2 and 3 walk
the 2x2 output blocks. Block (i2, i3) covers output rows 2·i3 and 2·i3+1 and output columns
2·i2 and 2·i2+1.

Data flow
~~~~~~~~~

The tile is one pipeline on one clock. In pipeline order:

1. **Ingress link.** The 128-bit valid/ready link delivers the fill. Each beat is written
   into the stream set at the write nest's address, and the fill ends at the beat with
   ``in_last``.

2. **Read address generator.** It issues one step of the read walk per cycle unless it
   stalls, and it stalls for two reasons only. A result write takes banks 0 and 1 of the
   compute set, and the walk issues no read in that cycle. The result-register credit holds
   the last read of an output block (p = 1 and i1 = RD_BOUND1-1) until at least four cycles
   have passed since the last read of the previous block. During a stall all counters hold,
   the presentation count included. A valid bit travels with each read, so a stall passes
   down the pipeline as a bubble.

3. **Bank read and crossbar.** A read takes one cycle from the registered address to the
   operand registers of the MAC columns, SRAM access included. MAC column q = 2r + c takes
   bytes 4p to 4p+3 of the word from bank r as its four activations and the same bytes of the
   word from bank 2+c as its four weights, byte for byte. Each byte read is used once, and
   the four columns work on the four outputs of one block.

4. **MAC columns.** Each of the ``MAC_COLUMNS`` (4) columns has four 8x8 signed multipliers,
   a product register, and an adder that sums the four products into an INT32 accumulator,
   wrapping in two's complement. The accumulators skip bubbles. At the step with p = 1 and
   i1 = RD_BOUND1-1 the column's sum moves to its result register, and the accumulator starts
   the next output in the following cycle without a bubble.

5. **Requantizer, packer and scatter.** The four columns share one requantizer, which takes
   one result per cycle in the order q = 0, 1, 2, 3 of each block. The packer gathers the
   INT8 outputs into 64-bit words, and the scatter writes each completed pair of words into
   banks 0 and 1 of the compute set.

6. **Drain.** After a swap, the stream side sends the results of its new set, if it holds
   valid ones, as one packet on the 64-bit egress link, and only then accepts the next fill.

The requantizer computes, for the signed INT32 result x::

   y   = saturate_int8((x * RQ_SCALE + rnd) >>> RQ_SHIFT)
   rnd = 2**(RQ_SHIFT - 1) if RQ_SHIFT > 0, else 0

RQ_SCALE is unsigned (16 bits), ``>>>`` is an arithmetic shift (floor), and saturation clips
to [-128, 127], so halves round towards plus infinity. The product of x and RQ_SCALE fits in
48 signed bits, but with RQ_SHIFT of 33 or more the rounding term can carry the sum past
2\ :sup:`47`. The sum is therefore formed in 49 bits and never wraps.

Packer lane 0 takes the results of columns 0 and 1 (output row 2·i3) and lane 1 those of
columns 2 and 3 (output row 2·i3+1). The output for output column n = 2·i2 + c goes to byte n mod 8
of its lane's word. Both lanes complete a word after the block with i2 mod 4 = 3, and the
scatter writes the two words as one pair, lane 0 into bank 0 and lane 1 into bank 1, at row::

   (RES_BASE + w*RES_STRIDE) mod 256

Here w = 0, 1, 2 and so on counts the pairs of the product in completion order. A product
has P = RD_BOUND2·RD_BOUND3/4 pairs. Its last pair write sets the set's results-valid
bit, raises IRQ.product_done and increments PRODUCTS.

A result write wins banks 0 and 1 over the read walk, which stalls for that cycle. A read
issued after a result write to the same row returns the new word. The fill and the drain use
the stream set and never meet the compute side's accesses.

The pipeline after the read issue never stalls, and one block's four results leave the result
registers in four consecutive cycles. The four-cycle credit therefore keeps any column from
completing an output into a result register that the requantizer has not yet emptied. The
RTL asserts this.

Two latencies are fixed. A bank read reaches the operand registers in one cycle, which takes
about 465 ps of the 1,000 ps cycle at the slow corner (an estimate, because the SRAM model
gives a 218 ps access at the typical corner only). The last result of a word reaches its bank
within 12 cycles of its accumulator's final update when nothing contends. The path passes
the result register, waits while the other results of its block go first, and then passes the
requantizer, the packer, the scatter register and the SRAM write. The bank pipeline model
gives 9 cycles for it. The accumulators take their final update three cycles after the last
read of their block, so a read issued 16 or more cycles after the last read of a pair's final
block returns that pair's new words.

The drain packet of a set holds 2P words, pair by pair for w = 0 to P-1, with the bank 0
word of each pair before the bank 1 word. It is read with the RES_BASE and RES_STRIDE of the set's
shadow copy. The end of the drain clears the set's results-valid bit and raises
IRQ.drain_done.

Set ownership and swaps
~~~~~~~~~~~~~~~~~~~~~~~

After reset, set 0 is the stream set waiting for a fill, set 1 is the compute set and idle,
no set holds valid results and nothing is armed.

The stream side has four states: wait fill, filling, full and draining. It takes link beats
only while waiting for a fill or filling, and only once a configuration has been armed. The
first beat of a fill moves it to filling and the beat with ``in_last`` to full. When its set
holds valid results it drains them first. The compute side is idle, running a product on its
set, or done after that product's last pair write.

A swap is taken at the clock edge that ends the first cycle in which the stream side is full
and the compute side is not running. A STATUS read can therefore show a full stream side
beside an idle or done compute side for one cycle. At the swap the roles exchange, the new
compute set starts its product, and the new stream set drains if its results are valid or
else waits for a fill. Products run one after another on alternate sets, and the fill and
drain of one set overlap the product on the other.

A swap needs a full stream set, so the results of the last product of a sequence would stay
in the compute set. A flush (CTRL.FLUSH) moves them out. A pending flush is taken when the
compute side is not running, the stream side waits for a fill with no beat of it received,
and the stream set holds no valid results and no drain is under way. The flush exchanges the
roles without starting a product. The new compute set is idle, and the new stream set drains
its results if they are valid. While a flush is pending and the compute side is not running,
the tile holds ``in_ready`` low, so the flush is taken before a new fill can start. A fill
that has already started completes, and its swap takes the place of the flush. Any swap clears
a pending flush, but a request made in the cycle of a swap stays pending.

You write the configuration registers into a staged copy. Writing CTRL.ARM checks the staged
copy against the legality rules and, if it passes, makes it the armed copy. The first beat of
each fill captures the armed copy into the stream set's shadow copy, which then governs that
set's fill, product and drain. An armed copy stays armed, so a sequence of products with one
shape needs one ARM. Because each set carries its own shadow, you can arm the next shape while
a product runs. Rewriting staged registers or arming again never changes a fill, product or
drain already under way. The legality rules and the exact timing of ARM are given in the
interface specification, section Tile registers.

The ownership rules are model-checked in ``model/set_ownership.m`` for ownership of each set,
product order, configuration and deadlock. The read walk, its stalls and the result path are
modelled cycle by cycle in ``model/bank_pipeline.m``. Both run with ``make model``, and the
document Protocol models gives their sizes, what they leave out and what they found.

Throughput
~~~~~~~~~~

The throughput target is set on the product C = A x B with A of 32x64, B of 64x64 and every
element INT8. A takes 256 words in rows 128 to 255 of banks 0 and 1, B takes 512 words in
banks 2 and 3, and C takes 256 words in rows 0 to 127 of banks 0 and 1, so the product fills
one set exactly. The configuration is:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Register
     - Value
   * - WR_BASE
     - 128
   * - WR_BOUND0, WR_BOUND1, WR_BOUND2, WR_BOUND3
     - 384, 1, 1, 1
   * - WR_STRIDE0, WR_STRIDE1, WR_STRIDE2, WR_STRIDE3
     - 1, 0, 0, 0
   * - RD_A_BASE, RD_W_BASE
     - 128, 0
   * - RD_BOUND1, RD_BOUND2, RD_BOUND3
     - 8, 32, 16
   * - RD_A_STRIDE1, RD_A_STRIDE2, RD_A_STRIDE3
     - 1, 0, 8
   * - RD_W_STRIDE1, RD_W_STRIDE2, RD_W_STRIDE3
     - 1, 8, 0
   * - RES_BASE, RES_STRIDE
     - 0, 1

The fill packet has 384 link beats (192 AXI4-Stream beats). Link beat n, written at address
128 + n, carries:

* for n = 8i + k (row pair i from 0 to 15, slice k from 0 to 7): A[2i][8k..8k+7] in the low
  word and A[2i+1][8k..8k+7] in the high word,
* for n = 128 + 8j + k (column pair j from 0 to 31): B[8k..8k+7][2j] in the low word and
  B[8k..8k+7][2j+1] in the high word.

The result packet has P = 128 pairs (256 words, 64 AXI4-Stream beats). Pair w = 8·i3 + g,
with g = i2 div 4, holds row 2·i3 of C (bank 0) and row 2·i3+1 (bank 1), columns 8g to 8g+7.

The cycles of one product add up as follows.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Item
     - Cycles
     - Basis
   * - Read steps, 2 x 8 x 32 x 16 at 16 MACs each
     - 8,192
     - exact
   * - Result-write stalls, one per pair
     - 128
     - exact
   * - Credit stalls (a block spans 16 read steps)
     - 0
     - exact
   * - Pipeline fill and drain, swap
     - about 20
     - estimate
   * - Product
     - about 8,340
     -

The tile therefore sustains 8,192 / 8,340 = 98.2% of its peak of 16 MACs per cycle, against
the target of seven eighths (87.5%). The target would allow 9,362 cycles per product, which
leaves about 1,020 cycles of margin.

The fill and the drain of the other set must fit within those 8,340 cycles. The eight tiles
share the ingress spine, which moves one link beat per cycle, and the egress spine, which
moves one word per cycle. One product on every tile needs 8 x 384 = 3,072 cycles of the
ingress spine (37% load) and 8 x 256 = 2,048 cycles of the egress spine (25% load). A fill
to a tile that is still draining can stall the ingress for every tile. Even in the worst
order, in which every drain finishes before the first fill and the fills then follow one
another, the last fill ends after 2,048 + 3,072 = 5,120 cycles, well inside the product.
This holds as long as the egress receiver takes beats at full rate.

For other shapes with RD_BOUND1 of 2 or more (K of at least 16), a product takes about
2·RD_BOUND1·RD_BOUND2·RD_BOUND3 + P + 20 cycles. With RD_BOUND1 = 1 (K = 8) a block
spans only two read steps, the credit adds two stall cycles to each block, and such a product
runs at about half of peak.

MAC columns and size
~~~~~~~~~~~~~~~~~~~~

``MAC_COLUMNS`` is built at 4, and the RTL stops elaboration for any other value. A tile may
have three or four MAC columns, but the 2x2 block schedule needs four. On that schedule three
columns leave one output of every block to a second pass, which gives 8 of 12 MACs per
cycle (67%). The best three-column schedule on two activation banks and two weight banks
issues 8 of 9 slots (88.9%), and with the result-write stalls and pipeline of the product
above (98.2%) it reaches about 87.3%, below the target. If the first synthesis of the tile is
far from 26,000 cells, the planned size is corrected instead of the column count (design
review, row R4).

The first estimate of the tile's cells is:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Function
     - Cells (estimate)
   * - Multipliers and adders
     - 6,500
   * - Crossbar and bank multiplexing
     - 3,000
   * - Write and read address generators
     - 1,500
   * - Requantizer and packer
     - 3,500
   * - Flip-flops (about 3,000)
     - 3,000
   * - Control and configuration
     - 2,500
   * - Placement buffers
     - 4,000
   * - Total
     - 24,000 to 26,000

The staged, armed and two shadow copies of the 214-bit set configuration account for about
860 of the flip-flops.

Column
------

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Ingress distributor
     - At the foot of the spine. It splits each 256-bit AXI4-Stream beat into two 128-bit link
       beats, low half first, and sends them up the 128-bit spine bus tagged with the tile
       number from ``s_axis_tdest``. The bus has one registered stage with a skid buffer per
       tile row, and each tile takes the beats addressed to it. A stall at one tile holds
       the beats behind it, and the interface specification, section Stream packets, gives
       the order in which packets then reach their tiles. While a relock is pending it takes
       no beat, whether or not a packet is under way.
   * - Egress collector
     - Grants the 64-bit down bus of the spine to one tile's packet at a time, round-robin,
       and holds the grant until the packet's last word. At the foot of the spine it packs
       four words into each 256-bit beat and tags the beat with the tile number.
   * - AXI4-Lite registers
     - A 32-bit slave on ``axil_clk`` with the column registers and a window onto each tile's
       registers. A tile access travels over the core-clock configuration bus. A flag on the
       core side marks an access in flight, so that after ``axil_rst_n`` alone the slave can
       wait for that access's acknowledge and discard it. The factor of a PLL_CFG write has
       a register of its own, which only a transferred legal write loads.
   * - PLL controller
     - On the reference clock. It holds the PLL setting, which only ``ref_rst_n`` resets,
       drives the PLL's configuration and reset, synchronizes lock, and releases the core and
       AXI4-Lite domain resets after lock. Before a relock it stops the slave and the
       ingress stream and lets the collector finish its packet.
   * - Clock root
     - The scan clock multiplexers, the clock gate that gives ``axil_clk``, the buffers of the
       two forwarded clocks and the reset synchronizers.

PLL views
~~~~~~~~~

The PLL is delivered as a black box with a datasheet. Its LEF, Liberty and Verilog views are
written from these datasheet figures, as described in the document PLL views.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Datasheet figure
     - Value
   * - Outline
     - 60 x 48 um, signal pins on the east edge
   * - Reference input
     - 100 MHz
   * - Output
     - 1.0 GHz with 15 ps period jitter
   * - Configuration and reset
     - sampled on the reference clock, 120 ps setup and 40 ps hold
   * - Lock
     - asynchronous
   * - Supply
     - 4 mW from a quiet VDDA bump of its own, VSS shared
   * - Keep-out
     - a 10 um ring clear of cells, and below M8 nothing but its own supply crosses the PLL
       or the ring

The PLL's ports are ``ref_clk``, ``pll_rst`` (active high), ``pll_cfg[7:0]`` (the
multiplication factor), ``clk_out`` and ``lock``, with the supplies VDDA and VSS in the LEF.
The ring is opened in front of the east pin group for the PLL's own signal nets, because
those nets must leave the macro and the datasheet allows no other way out.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 34 10 12 28

   * - Clock
     - Source
     - Period
     - Mode
     - Relation
   * - ``core_clk``
     - PLL ``clk_out``, through the scan clock multiplexer
     - 1.0 ns
     - func
     - the column's main clock
   * - ``axil_clk``
     - clock gate on the multiplexed core clock, passing every other pulse
     - 2.0 ns
     - func
     - synchronous to ``core_clk``, balanced with it as one group
   * - ``ref_clk``
     - port ``ref_clk``, through the reference-domain multiplexer
     - 10 ns
     - func
     - asynchronous to both
   * - ``scan_clk``
     - port ``scan_clk``
     - 10 ns
     - shift
     - replaces the three clocks above at the multiplexers
   * - ``core_clk_out``
     - the multiplexed core clock, forwarded to a port through a ``tmt_clock_buffer``
     - 1.0 ns
     - func
     - tapped at the mean arrival at the stream port registers, the reference of the stream
       and scan ports
   * - ``axil_clk_out``
     - ``axil_clk`` after the gate, forwarded to a port through a ``tmt_clock_buffer``
     - 2.0 ns
     - func
     - tapped at the mean arrival at the AXI4-Lite port registers, the reference of every
       ``s_axil_*`` port

The core clock is ``test_mode ? scan_clk : clk_out``, selected by a ``tmt_clock_mux`` at the
PLL output. A second ``tmt_clock_mux`` gives the reference domain
``test_mode ? scan_clk : ref_clk``. The AXI4-Lite clock comes from a ``tmt_clock_gate`` whose
enable is a core-domain toggle register and whose test enable is ``test_mode``, so in shift
mode it passes every scan pulse. The toggle (``axil_phase``) is high in the core cycle that
ends on an ``axil_clk`` rising edge, and it also tells the configuration bridge which core
cycles those are. It stays inside the column. Only the PLL-derived reset of the core domain
restarts the toggle, so ``axil_clk`` keeps running through ``core_rst_n`` and ``axil_rst_n``.

The streams and the AXI4-Lite slave each have a forwarded clock of their own, taken where the
clock of their port registers is taken. ``core_clk_out`` is the multiplexed core clock through
a ``tmt_clock_buffer``, and ``axil_clk_out`` is ``axil_clk`` after the gate through a second
``tmt_clock_buffer``. The two are synchronous, and ``axil_clk_out`` rises with every other
rising edge of ``core_clk_out``. Their offset is given in section Forwarded clocks.

In shift mode all registers run on ``scan_clk``. The shift constraints still name the
functional clocks, but ``test_mode`` selects the scan clock at both multiplexers, so none of
them reaches a register. Both forwarded clocks then carry the scan clock through the same
multiplexer, and ``axil_clk_out`` also passes the gate, which its test enable holds open.

Resets
~~~~~~

Each clock domain has its own reset. ``core_rst_n`` and ``axil_rst_n`` are synchronized in
their own clock for both assertion and release, so that a reset of one domain never changes
a register of the other in the middle of a cycle. Only the PLL controller's reset is asserted asynchronously into
the core and AXI4-Lite domains, and it resets both together. It is released synchronously in
each domain. Registers outside the reset synchronizers have synchronous resets, because the
ASAP7 scan flip-flops have none. The handshake outputs of the ports are gated by the domain's
reset, so no port accepts or offers a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - Reset
     - Asserted
     - What it does
   * - ``core_rst_n``
     - synchronized in ``core_clk``
     - Resets the tiles, the spine, the distributor and the collector. The AXI4-Lite slave
       and the column registers keep working, and tile accesses answer SLVERR. The two
       in-packet flags and the clock divider are kept.
   * - ``axil_rst_n``
     - synchronized in ``axil_clk``
     - Resets the AXI4-Lite slave and IRQ_ENABLE. The tiles and both streams run on, and a
       tile access in flight completes on the core side. An open relock request and its
       factor are kept, since only the PLL-derived reset and the quiesce request clear the
       request.
   * - ``ref_rst_n``
     - asynchronously
     - Restarts the PLL controller with its default factor, resets the PLL, and holds both
       PLL-clocked domains in reset until the PLL has locked again. It clears the in-packet
       flags. Everything restarts.
   * - Loss of lock
     - asynchronously, by the PLL controller
     - Holds both PLL-clocked domains in reset until lock returns. The setting and the
       in-packet flags are kept.
   * - Relock
     - by the PLL controller, after the write response and the egress packet under way
     - Resets the PLL with the new factor and holds both PLL-clocked domains in reset until
       lock. The tiles lose their state. The in-packet flags are kept.

The in-packet flags remember a stream packet cut by a reset. After a core reset, a loss of
lock or a relock, the distributor drops the rest of a cut ingress packet and the collector
ends a cut egress packet with one terminating beat, so that no packet is split or merged.
What each port shows during and after every reset is given in the interface specification,
section Resets, relock and loss of lock.

A relock waits for no tile. From the core cycle after the PLL controller's quiesce request
arrives, the distributor holds ``s_axis_tready`` low and reports that it has stopped, even in
the middle of a packet. Waiting for the packet's end would gain nothing, because the relock's
reset clears every tile and the in-packet flag already deals with the rest of a cut packet.
The collector still finishes its egress packet, so a relock lasts a bounded time whenever the
egress receiver takes beats. The interface specification, section Relock, gives the order of
events and the bound.

The slave raises the relock request only at the handshake of a legal PLL_CFG write, with the
factor in a register of its own. From that edge it takes no access until the relock has reset
it, and ``axil_rst_n`` clears neither the request nor the factor. The factor is therefore still
from the request until the controller has taken it into PLL_CFG, and PLL_CFG is still whenever
the slave reads it. Both crossings rest on this.

Floorplan
---------

Tile floorplan
~~~~~~~~~~~~~~

The tile's core is sized from its SRAM and cell area at 54% utilization, counting the
macros in the utilization. The floorplan script sums the synthesized netlist's areas and
rounds the side of a square up to whole sites (0.054 um) and rows (0.27 um). From the netlist
that is frozen with the RTL (24,788 cells with scan still to come):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area or size
   * - Eight SRAMs of 16.72 x 42 um
     - 5,617.9 um\ :sup:`2`
   * - Standard cells after synthesis
     - 3,137.8 um\ :sup:`2`
   * - Core at 54% utilization, (5,617.9 + 3,137.8) / 0.54
     - 16,214 um\ :sup:`2`, a square of 127.34 um
   * - Core on the site and row grids
     - 127.386 x 127.440 um (53.9%)
   * - Outline with a 2.16 um margin on each side
     - 131.706 x 131.760 um

The 2.16 um margin is the smallest distance that lies on the site, row and M4 (0.048 um)
grids together, so the core's origin lies on all three. Scan flops, the clock tree and
repair raise the utilization to about 56.5% on the routed tile (runs/ has the figure of each
run).

Bank b of set 0 and bank b of set 1 face each other across a pin channel, and the set
multiplexers for bank b sit at the channel's mouth. The pairs for banks 0 and 1 (activations
and results) lie along the north edge and the pairs for banks 2 and 3 (weights) along the
south edge, with their read data towards the middle. Each SRAM brings 140 signal pins to its
channel, 280 for a pair. At 48.6 vertical tracks per um on M3 and M5, the pair needs about
5.8 um of tracks, which fills the 12.96 um channel to about 45%. Two pairs with their channels
and a 4.32 um gap take about 97 um of the width, and the two SRAM rows take 84 um of the
height. The MAC columns and the crossbar fill the band of about 42 um between the rows, close
to every bank. The requantizer and packer lie between the columns and the spine edge, and the
link and configuration logic lies along that edge. Macros have a 2.16 um halo.

All 282 signal pins lie on the edge that faces the spine (east in the unmirrored tile), on M4
at eight tracks (0.384 um) apart, grouped by interface in data-flow order. The tile routes on
M1 to M6, with its power pins on M6.

Column floorplan
~~~~~~~~~~~~~~~~

The tiles form two columns of four. The west column is unmirrored and the east column is
mirrored, and all pin edges face a 12 um spine between them. Tile t lies in row t div 2,
counted from the south, in the west column for even t and the east column for odd t. A 12 um
channel along the south edge carries the stream pins to the foot of the spine, where the
distributor and the collector sit. A band along the north edge holds the PLL in the northwest
corner, the control logic east of it at the head of the spine, and a strip below the PLL ring
for the west-edge pins.

The die size follows from the tile outline. The spine and the south channel are as wide as
they can be within 12 um while the tiles stay on whole sites and rows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Dimension
     - Derivation
   * - Width
     - 2 x 131.706 um (tiles) + 11.988 um (spine) = 275.400 um
   * - North band
     - 48 um (PLL) + 2 x 10 um (ring) + 20 um (pin strip) = 88 um
   * - Height
     - 12 um (south channel) + 4 x 131.760 um (tiles) + 88 um (north band) = 627.040 um

The die is therefore 275.40 x 627.04 um (0.173 mm\ :sup:`2`).

The spine carries about 290 nets at its busiest row boundary: the ingress bus with its valid,
last, ready and tile number (134), the egress bus with its controls (about 70), the
configuration bus (46, with 16 bits of data each way, since no tile register is wider), and
about 40 nets of reset, interrupts and scan. The 12 um spine holds 333 tracks on M3 and 250 on
M5, and the nets take about 50% of these 583 tracks. Each tile row
has one pipeline stage on the spine. M7 over the tiles carries only long vertical runs such
as the clock trunk, since a route on M7 cannot turn into the spine there.

The west edge has 155 signal pins: 115 of AXI4-Lite, ``axil_rst_n``, ``axil_clk_out``, three
reference and reset pins, and 35 test pins (``test_mode``, ``scan_en``, ``scan_clk`` and 32
scan data pins). They must fit the 20 um strip below the ring, because the tiles cover the
rest of the edge. At two-track pitch on M4 (0.096 um) the strip has 208 slots, of which the pins
fill 75%.

The south edge has 526 signal pins: 262 for the ingress stream, 263 for the egress stream and
``core_clk_out``. At two-track pitch on M5 the edge has about 2,830 slots. The pins are gathered
about the foot of the spine so that the south channel carries short runs.

Clock distribution
~~~~~~~~~~~~~~~~~~

The clock trunk runs from the PLL's east pins to the spine, down the spine to the middle of
the tile array, and then splits as an H so that all tile clock pins sit at the same depth.
Top-level registers hang on taps at the depth that matches a tile's internal insertion delay.
The trunk runs on M5 or M7. The PLL's mux and the trunk and H buffers are SLVT, which brings
the tile clock pins about 66 ps earlier at SS than LVT buffers do (run record column-r13). Each
tap is built of LVT buffers and starts where the tiles' own path leaves the SLVT part: at its
row's H node, or for the north band's registers at the H root. A tap that starts higher on the
trunk drifts early against the tiles from SS to FF, because LVT speeds up more than SLVT.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Segment
     - Length
     - Delay (estimate)
   * - PLL pin to the spine
     - 66 um
     -
   * - Down the spine to the middle of the tile array
     - 297 um
     -
   * - H to the row pair and to the row
     - 195 um
     -
   * - PLL pin to every tile clock pin
     - about 560 um
     - about 250 ps
   * - Inside a tile, to about 3,000 flip-flops and 8 SRAMs
     - up to about 210 um
     - 180 to 230 ps
   * - Insertion delay
     -
     - 430 to 480 ps

In column-r14 the tile clock pins sit at 314.9 to 324.9 ps at SS on the extracted wires, and
the clock pins of both levels at 514.0 to 580.1 ps in flat timing.

The delay per length, about 0.45 ps per um, is that of a buffered route with the platform's
clock wire RC (51 ohm and 0.145 fF per um) at the slow corner. The insertion delay leaves at
least 120 ps of the 600 ps limit. ``axil_clk`` adds its clock gate at the root and is tapped
to match the core clock, well inside its 700 ps.

The 100 ps skew budget covers the registers of both levels. It is shared as 50 ps inside a
tile (measured from its clock pin), 20 ps between the eight tile clock pins, and 30 ps for
the taps of the top-level registers and for variation on the trunk. The registers at the
column's ports are tapped close to their group's mean arrival, because each interface's
budgets count from a forwarded clock balanced to that mean.

The taps are balanced at SS with delay buffers at their heads. The head and gate taps stand
near the PLL, so most of their delay is a chain of delay buffers where the tiles' clock crosses
the trunk and the H. Those chains are SLVT, like the trunk, because an LVT chain speeds up more
from SS to FF: in column-r14 it put the AXI4-Lite registers 66 ps ahead of the tiles'
registers at FF. The chain is still cell delay where the tiles' path is largely wire, so the
gate tap remains early at FF.

Forwarded clocks
^^^^^^^^^^^^^^^^

The budgets of each interface count from the rising edge of its own forwarded clock, which
must therefore arrive with the mean clock arrival at that interface's port registers. Each
forwarded clock has a tap of its own:

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Clock
     - Port registers
     - Tap
   * - ``core_clk_out``
     - the registers that the stream ports reach on ``core_clk``
     - The forward tap, balanced to the mean arrival at the stream port registers alone.
   * - ``axil_clk_out``
     - the registers that the AXI4-Lite ports reach on ``axil_clk``
     - Hangs from the gate tap after its delay chain, at the depth of the AXI4-Lite leaf
       tree, and is balanced to the mean arrival at the AXI4-Lite port registers.

The tolerance is 10 ps at SS and at FF, for each forwarded clock against its own register
group. An offset of a forwarded clock shifts every port check of its interface by the same
amount, and the budgets carry no allowance for it beyond the clock uncertainty: 10 ps for
hold, and 30 ps for setup of which 15 ps is the PLL's period jitter. The smaller of the two
allowances is the tolerance. ``make check-clock`` measures both offsets in flat timing, each
arrival midway between early and late as the budgets take it.

Release 1.0 had one forwarded clock for both interfaces. In make-signoff-r6 ``core_clk_out``
sat -5.1 ps (SS) and -8.5 ps (FF) from the mean arrival at the stream port registers, but at
+20.3 ps and +56.8 ps from the mean arrival at the AXI4-Lite port registers. The stream port
registers stand at the foot of the spine, behind the SLVT trunk and H, so their clock path is
largely wire. The AXI4-Lite port registers stand in the north band beside the clock root,
behind the multiplexer, the clock gate, the gate tap's delay chain and a leaf tree, so their
path is cell delay and speeds up more from SS to FF. The two groups are therefore about 25 ps
apart at SS and 65 ps at FF, and no single forwarded clock can sit within 10 ps of both (run
record column-taps-r1). The ``axil_clk_out`` tap shares the gate and its chain with the
AXI4-Lite registers and differs from their path only in its leaf and its port wire, so it
tracks them at both corners. The clock tree, global route and ECO stages trim each forwarded
clock by the masters of its last buffers, choosing the set whose worse offset over SS and FF is
least. In flat timing of release 1.1's sign-off run, make-signoff-r7 (``make check-clock``),
``core_clk_out`` was -1.8 ps at SS and at FF from the mean arrival at the stream port registers,
and ``axil_clk_out`` +7.7 ps (SS) and +0.4 ps (FF) from the mean arrival at the AXI4-Lite port
registers.

The AXI4-Lite partner in the fabric must run on ``axil_clk_out``. Release 1.1 removes the
``axil_phase`` port. Its only use was to let fabric logic on ``core_clk_out`` find the
``axil_clk`` edges, and such logic would meet the AXI4-Lite port registers 20 ps (SS) to 57 ps
(FF) early.

The two forwarded clocks are synchronous but not aligned, since each follows its own register
group. In flat timing of make-signoff-r7 ``axil_clk_out`` leads ``core_clk_out`` by 19.4 ps at
SS and 66.3 ps at FF, each arrival midway between early and late. The chip-top SDC of the hand-off gives ``axil_clk_out`` its
early and late latency against ``core_clk_out`` at each corner, so that the chip times fabric
paths between logic on the two clocks with this offset.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The static IR drop of a tile adds to that of the column grid above it, so the 2% limit is
shared between the levels. A tile takes the smaller share, 0.5%, because its M1 to M6 grid
spans only about 130 um and is fed over its M6 pins. The column's M8 and M9 mesh spans the
bump pitch and takes 1.5%.

Inside a tile the rows beside an SRAM's halo end there and are fed from one side only, so the
tile's M5 straps run every 2.7 um, and a row end lies at most one pitch from a strap. At 5.4 um
the channel between the banks of pair 0 held one strap, 5 um from its east edge, and the rows
east of the north-east bank were fed from a strap 3.7 um away; make-signoff-r2's sign-off found
its worst VDD drop, 0.591%, at a buffer in that channel. The SRAM grid crosses the macros' M4
supply pins with M5 straps every 2.7 um too. The change was judged with OpenROAD's own static
analysis on the placed tile, not the sign-off's: input activity 0.2, placement parasitics,
typical corner, 5 mW for each SRAM, fed over the M6 pins. The worst drop fell from 4.75 mV
(0.68%) to 2.39 mV (0.34%), and the global route then used 8% of M5 with no overflow. The
sign-off's figure on the built tile is in the run record of the build that first carries the
change.
The core VDD grid stops at the PLL ring, the ring and the PLL carry only VDDA and VSS below
M8, and VDD, VSS and VDDA are fed from bumps on M9. VDDA has a bump of its own above the PLL.

The bump pitch is sized from the density of the tiles, not from the die average. A tile draws
about 72 mW in its sign-off run over its 0.0173 mm\ :sup:`2` outline, about 4.2 W/mm\ :sup:`2`,
while the die average is about 3.4 W/mm\ :sup:`2`. The bumps of each rail are at most 36 um apart.

In the kit's sign-off resistances M7, M8 and M9 all have 0.4 ohm a square. The decks allow at
most 2 um of width on M8 and M9, and M7's width table ends at 0.544 um, so the grid gains
conductance by strap count, not width:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Layer
     - Straps
   * - M1, M2
     - rails on every row
   * - M5, M6
     - VDD and VSS pairs every 5.4 um over the standard cells
   * - M7
     - 0.544 um pairs every 10.8 um over the core and every 2.72 um over the tiles, joined to the
       tiles' M6 pins
   * - M8
     - 1.92 um straps every 3 um, VDD and VSS in turn
   * - M9
     - bands of three 1.92 um straps 6 um apart, one band of each rail every 36 um, VDD bands
       west of each tile's centre and VSS bands east of it

Each bump is a 16 um pad over one band, and the drop analysis feeds every strap of its band at
the pad's middle and 6 um either side. Column signals take no M7 over the tiles, so the dense M7
there costs no routing.

The sign-off's solver brings a tile's current into its M6 pins along the tile's centre line. The
current then runs along the 0.288 um M6 pins (1.3 ohm a micron) to the nearest M7 straps, so the
M7 pitch over the tiles sets most of the column's drop. The grid's variants were compared on the
power grid database with the sign-off's resistances, feed points and power (run record
column-r13):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Grid
     - VDD drop
   * - 1.6 um M8 and M9 straps, one per rail every 36 um, M7 every 10.8 um
     - 10.96%
   * - M8 and M9 meshes as above, M7 every 10.8 um
     - 2.09%
   * - and M7 every 5.4 um over the core
     - 1.64%
   * - and M7 every 5.44 um over the tiles only
     - 1.12%
   * - and M7 every 2.72 um over the tiles only (the grid above)
     - 1.00%

The PLL has its own M9 grid over it: a band of three VDDA straps 3 um apart over its middle,
under the VDDA bump, between two bands of three VSS straps 18 um either side of it, joined
across the ring to the core VSS bands and fed by two bumps each. Without bumps of their own
(make-signoff-r3) the PLL's VSS pins dropped 18.2 mV through the ring, and with them 7.69 mV is
the column's worst VSS drop, at a tile. The
PLL's VDDA pins run its whole 60 um width on M8, and the drop analysis draws its 4 mW at the
middle of the middle pin, so the distance along that pin from the nearest VDDA strap sets the
drop. With one VDDA strap 15 um east of the middle (column-r14) VDDA dropped 9.43 mV. With the
band over the middle the path is the via stack from the bump's straps to the pin, and the drop on
the power grid database with the sign-off's resistances and feed points is 0.48 mV (0.07%).

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Consumer
     - Power
     - Basis
   * - Eight SRAMs of a tile, at 5 mW each
     - 40 mW
     - the IR limit's figure
   * - One tile, SRAMs included
     - about 50 mW
     - estimate
   * - Eight tiles
     - about 400 mW
     - estimate
   * - Top level
     - about 60 mW
     - estimate
   * - PLL, from VDDA
     - 4 mW
     - datasheet
   * - Column
     - about 464 mW
     - estimate

The estimates are replaced by the power of the final netlist on the workload run, at
1.0 GHz with extracted parasitics. Clock gates on idle units reduce the power of a tile that
waits for a fill. Their test enable is ``test_mode``.

Test
----

Scan flip-flops are swapped in by a database script after floorplan, because the flow's
scan replacement fails on ASAP7, and the chains are stitched by the flow. In the RTL the
tile's ``scan_out`` is tied low.

Each tile has two chains. The column has sixteen, and chain i crosses chain (i mod 2) of
tile (i div 2) and a share of the top-level registers, from ``scan_in[i]`` to
``scan_out[i]``. A lockup latch sits at each point where a chain crosses a tile boundary,
because the registers on either side hang on different branches of the clock tree. A tile
chain holds about 1,500 flip-flops and each column chain adds about 200 of the top level,
and a full load takes about 17 us at 100 MHz (estimates).

In shift mode ``test_mode`` is high and ``scan_en`` is high. Both clock multiplexers select
``scan_clk``, and the test enable of all clock gates is ``test_mode``. All registers then
shift on the scan clock. The reset synchronizers have asynchronous resets and stay out of
the chains.

Verification
------------

The self-checking testbench drives the column at its ports. It checks every packet against
cases that the reference model (``model/tmt_ref.py``) writes into ``tests/cases`` through
``model/make_cases.py``. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - workload
     - Back-to-back 32x64x64 products on all eight tiles. It prints
       ``FIGURE mac_permille N``, the sustained MACs per cycle of a tile over the peak of 16
       in thousandths (limit 875), and gives the activity for the power figure.
   * - registers
     - Register maps, reset values, access rules, SLVERR cases and the legality rules of ARM.
   * - backpressure
     - Random stalls on both streams.
   * - dense
     - Small K (RD_BOUND1 of 1 and 2), where result writes and credit stalls are densest,
       and two K = 8 products on every tile.
   * - flush
     - The first product after reset, the last product of a sequence, and flushes against
       fills and held drains.
   * - settings
     - Different shapes in overlapped products, re-arming and rewriting staged registers
       while a product runs, and a fill over all four write levels on every tile.
   * - reset_core
     - ``core_rst_n`` alone in mid-packet on both streams, and an access in the first cycle
       after it.
   * - reset_axil
     - ``axil_rst_n`` alone in the middle of a tile access, and an access in the first cycle
       after it. A PLL_CFG write cut by a reset of three ``axil_clk_out`` cycles at each
       offset after its handshake, followed in the first cycle after the reset by an
       IRQ_ENABLE write with a low byte of 0x07 and of 0x0F, and a PLL_CFG write whose valids
       the master drops in reset before the handshake with another legal factor left on
       ``s_axil_wdata``. Each checks PLL_CFG and the period of ``core_clk_out``.
   * - reset_ref
     - ``ref_rst_n`` alone in mid-traffic, and a packet that waits on the port over the
       release with other tiles in ``s_axis_tdest`` on its later beats.
   * - relock
     - Legal and illegal PLL_CFG writes in mid-traffic, a PLL_CFG write taken as the first
       access after a relock, and a loss of lock forced through the ``tmt_pll_sim`` package.
   * - relock_unarmed
     - A PLL_CFG write in the middle of a fill to a tile with nothing armed. The relock must
       end within the bound of the interface specification, section Relock.
   * - relock_armed
     - The same with the tile armed, so that the tile has taken part of the fill when the
       relock cuts it, then a relock in a streaming fill, and last a relock while the egress
       receiver takes every beat of a drain packet under way: the relock must end within
       the same bound counted from that packet's last beat.

The core clock runs at 1.0 GHz (reference of 100 MHz times 10), ``axil_clk`` at 500 MHz, and
the scan clock is not toggled in functional runs. The testbench must drive and sample the
AXI4-Lite ports on ``axil_clk_out`` and every other port on ``core_clk_out``.

Every run also checks that outputs change only just after a rising edge of their forwarded
clock, that every tile register read is 0 outside the register's defined bits,
and that the ``fill_err`` bit of every tile matches the fills it was sent.

Mutants that no test can catch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's mutant check leaves two mutants alive. Neither changes any output under any
sequence of port inputs in functional mode, so no test is added for them. The check's own proof
does not finish on the column, and the reasoning is given here instead.

* Bit 27 of the configuration bridge's read register, inverted at the flip-flop's output. The
  register holds its value through a feedback path, so the mutated bit toggles in every cycle
  after a load. It reads 1 in the first cycle after the load, 0 in the second, and so on. The
  configuration spine carries 16 bits, so the bit is always loaded with 0. The bridge sends a
  request only in a cycle with the clock root's toggle ``axil_phase`` high, and a tile
  acknowledges exactly two cycles after its request, so the acknowledge of a tile in row r
  reaches the bridge 4 + 2·(3 - r) core cycles after the request. That is an even number, so
  the load falls on an ``axil_clk`` edge and the slave reads the register at the next one, two
  core cycles later, where the bit reads 0. A reset can only drop an acknowledge, and only the
  PLL controller's reset restarts the divider, so no input sequence moves the load to the other
  phase. Only with ``test_mode`` high, where ``axil_clk`` passes every core pulse, would the
  slave read the bit one cycle after the load, and no functional operation is specified in
  that mode.
* ``product_last`` held at 1 in the result load of MAC column 0. The result register is then
  written at every valid step instead of only at the last step of an output. A load marks all
  four result registers full, and the requantizer always takes the lowest-numbered full
  register, so it takes register 0 in the cycle right after the load. It reads the value held
  before that edge, which is the finished sum, and it reads register 0 again only after the
  next load has replaced every intermediate value.
