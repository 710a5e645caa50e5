# Mealworm-TMT

Mealworm-TMT is the tensor memory tile column of an AI-tuned FPGA, on ASAP7 at 1.0 GHz. A column holds eight
identical hardened tiles, each with eight 256x64 SRAMs in two ping-pong sets and four INT8 multiply-accumulate
columns (16 MACs per cycle), a top level with the 256-bit AXI4-Stream distributor and collector, the 32-bit
AXI4-Lite registers and the PLL controller, and a black-box PLL whose views are written here. The design is described in
the [specification](doc/spec.rst), and its ports and registers in the [interface specification](doc/interface.rst).

![Routed column](doc/images/column_final.png)

The routed column of release 1.3 (column-r20, the development build of 1e8ef58, whose layout the release run
make-signoff-r10 repeated exactly): eight tiles (blue),
west unmirrored and east mirrored, facing the spine, the PLL in its ring at the northwest corner, the spine's cells
between the tiles and the distributor (green) and collector (teal) at the spine's foot, pins red.
flow/common/picture.py draws it from the final DEF (`make column-picture`, and `make tile-picture` for the tile into
doc/images/tile_final.png, which releases 1.1 to 1.3 left unchanged).

**Release 1.3, commit 1e8ef58: signed off.** One `make signoff` from a clean checkout of 1e8ef58 (make-signoff-r10,
[runs/release-1.3.rst](runs/release-1.3.rst)), with `build/` linked to an empty cache folder, from 14:10 to 16:50 UTC
on 2026-12-25, passed every step: it built the tile and the column to GDS and signed them off (`SIGNOFF PASS tile:
29 passed`, `SIGNOFF PASS column: 31 passed`, record 16 of 16), built the hand-off from the column's final database
and read it back (`CHECK PASS handoff`), and passed every project check. The release runs of the sign-off command on
that build passed at both levels, and `make check-faults`, `make scan-faults` and `make handoff-faults` passed on it.
`make test` passed on 1e8ef58 with an empty `HOME`. rtl/, tb/ and model/ hold release 1.2's relock change and the
mend of the AXI4-Lite slave's handling of PLL_CFG around `axil_rst_n` (design review rows H2 and H3): the slave takes
an access only at its handshake, and a relock's factor has a register of its own that `axil_rst_n` leaves alone.
Run reset_axil covers both faults and fails on release 1.2's slave (`make bench-base`,
[runs/axil-reset-r1.rst](runs/axil-reset-r1.rst)). The column is a new run from these sources, not an ECO, and
release 1.2's ECO stays in eco/relock/. The column's ECO stage swaps the hold buffers on paths within its setup
margin for plain buffers before its setup repair, since the first build missed setup by 29.2 ps through two of them
([runs/column-r19.rst](runs/column-r19.rst)). The build repeated the development build column-r20 exactly (the same
final netlists, and the same DEF files and SPEF apart from their date lines), so the figures of both agree. The commits after 1e8ef58
change documents, run records and the layout picture only.

**Release 1.2, commit 95492fb: signed off.** One `make signoff` from a clean checkout of 95492fb (make-signoff-r9,
[runs/release-1.2.rst](runs/release-1.2.rst)), with `build/` linked to an empty cache folder, from 20:25 to 23:47 UTC
on 2026-12-24, passed every step: it built release 1.1's tile and column and signed them off (`SIGNOFF PASS tile: 29
passed`, `SIGNOFF PASS column: 31 passed`), applied the relock ECO to the column's final database (3 gates added, 7
dead gates removed, 12 changed nets routed alone against the kept wires and spliced back), built the hand-off from
the ECO's database and read it back (`CHECK PASS handoff`), signed off the ECO's database (`SIGNOFF PASS
column_relock: 32 passed`, setup +46.8 ps at SS and hold +7.7 ps at FF), and passed every project check on it. The
release runs of the sign-off command on that build passed at all three configurations, and `make check-faults`, `make
scan-faults` and `make handoff-faults` passed on it. Release 1.2 removes the relock hang of release 1.1 (a fill to a
tile with nothing armed held a relock until `ref_rst_n`): the distributor stops taking beats as soon as a relock is
requested, and the rest of a cut packet is dropped after the release (the interface specification, section Relock).
Its RTL, bench and model changes were patches in eco/relock/, which `make
relock-finish` applied to a copy, resynthesized with the release's script and swapped into build/column/final.odb,
writing build/column_relock. These rules run at commit 95492fb and are kept in eco/relock/, outside the build and CI.

**Release 1.1, commit 8e2b4a9: signed off.** One `make signoff` from a clean checkout of 8e2b4a9 (make-signoff-r7,
[runs/release-1.1.rst](runs/release-1.1.rst)), with `build/` linked to an empty cache folder, built both levels and
the hand-off views and passed every step: `SIGNOFF PASS tile: 29 passed`, `SIGNOFF PASS column: 31 passed`, `CHECK
PASS handoff`, and every project check, the clock check among them. Release 1.1 gives each interface its own
forwarded clock: `axil_clk_out` (`axil_clk` after its gate) is the reference of every `s_axil_*` port and replaces
the `axil_phase` port, and `core_clk_out` stays the reference of the streams and the scan ports (the specification,
section Forwarded clocks). In flat timing of that build `core_clk_out` was -1.8 ps at SS and at FF from the mean
arrival at the stream port registers, and `axil_clk_out` +7.7 ps at SS and +0.4 ps at FF from the mean arrival at
the AXI4-Lite port registers, against 10 ps; `axil_clk_out` leads `core_clk_out` by 19.4 ps at SS and 66.3 ps at FF.
The release runs of the sign-off command on that build gave `SIGNOFF PASS tile: 29
passed` and `SIGNOFF PASS column: 31 passed`, and `make check-faults`, `make scan-faults` and `make handoff-faults`
passed on it. Release 1.2 applies its relock ECO to this release's routed column.

**Release 1.0, commit 7f680f3: not signed off, and still buildable from that commit.** One `make signoff` from a
clean checkout of 7f680f3 (make-signoff-r6, [runs/release-1.0.rst](runs/release-1.0.rst)) gave `SIGNOFF PASS tile:
29 passed` and `SIGNOFF PASS column: 31 passed`, and every project check passed except the clock check, which failed
on its one forwarded clock (`core_clk_out` against the AXI4-Lite port registers, +20.3 ps at SS and +56.8 ps at FF
against 10 ps). The RTL was frozen at commit 888760b ([runs/freeze.rst](runs/freeze.rst)), changed once in d68644e
for the fault that the gate-level registers test found, and reopened for release 1.1 in 88d940a for the forwarded
clock alone.

## Targets

Figures are those of release 1.3, the latest signed-off release, from make-signoff-r10 (commit 1e8ef58): the sign-off
runs of the tile and the column and the project's own checks in that run, each of which printed the figure in its
log (build/signoff/logs). Figures marked *estimate* rest on the SRAM's typical-only timing view, on its stated 5 mW,
or on the tile's Liberty and abstract at the column level. Release 1.2's figures are in
[runs/release-1.2.rst](runs/release-1.2.rst). Records are in [runs](runs/).

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Sustained MACs per tile, 32x64x64 product | at least 875 per mille | 982 per mille | bench `workload`, both sign-off runs of make-signoff-r10 | met |
| Setup at SS, 5% OCV, 30 ps uncertainty, tile | 1.0 GHz | +101.5 ps in `func` (paths at the SRAMs are an estimate) | make-signoff-r10 | met |
| Hold at FF (and SS, TT), tile | met | +13.0 ps at FF, both modes | make-signoff-r10 | met |
| Setup at SS, column top | 1.0 GHz | +19.3 ps at SS in `func`, +681.6 ps in `shift` (an estimate, on the tile's Liberty) | make-signoff-r10 | met |
| Hold, column top | met at every corner, both modes | +8.0 ps at FF in `func`, +5.9 ps in `shift` (an estimate, on the tile's Liberty) | make-signoff-r10 | met |
| Flat timing across both levels with extracted parasitics | closes both modes at SS and FF | `func`: setup +16.1 ps at SS, hold +7.9 ps at FF; `shift`: hold +12.6 ps at SS, +5.9 ps at FF, every endpoint constrained | `make check-flat` in make-signoff-r10 | met |
| Insertion delay from the PLL pin | 600 ps (700 ps on `axil_clk`) | `core_clk` 515.8 to 576.0 ps at SS; `axil_clk` 507.2 to 514.7 ps | `make check-clock` in make-signoff-r10 | met |
| Skew across both levels | 100 ps | 68.9 ps at SS over 27,427 register and SRAM clock pins of both levels (109.8 ps at FF, reported, not judged) | `make check-clock` in make-signoff-r10 | met at SS |
| Forwarded clocks, each against its own port registers | within 10 ps at SS and FF (the specification, section Forwarded clocks) | `core_clk_out` +0.6 ps at SS, -0.5 ps at FF; `axil_clk_out` +4.4 ps at SS, +2.2 ps at FF; `axil_clk_out` 24.8 ps (SS) and 65.3 ps (FF) ahead of `core_clk_out` | `make check-clock` in make-signoff-r10 | met |
| Static IR drop | 2% on VDD, VSS, VDDA (tile 0.5%, column 1.5%) | tile 0.29% VDD, 0.29% VSS; column 1.00% VDD, 1.10% VSS, 0.07% VDDA; both levels added against 12.6 mV (2% of 0.63 V): VDD 9.03 mV (1.43%), VSS 9.70 mV (1.54%), VDDA 0.48 mV (0.08%); an estimate, with each SRAM at 5 mW | make-signoff-r10, its `make check-ir` | met |
| Tile outline and utilization | near square, 54% at start | 131.706 x 131.760 um (core 127.386 x 127.440 um), 53.8% at floorplan, 56.5% routed | make-signoff-r10 | met |
| Column outline | 172,500 to 172,900 um2 | 275.40 x 627.04 um, 172,687 um2 | make-signoff-r10 | met |
| Top channels and layers | at most 12 um, routes to M7, M8/M9 power | spine 11.988 um, south channel 12.000 um, no signal wire above M7 | `make check-floorplan-final` in make-signoff-r10 | met |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | clean at both levels; worst clock-pin slew at TT 49.7 ps at the column, 42.4 ps at the tile, against 60 ps | make-signoff-r10 | met |
| SLVT share | at most 32% of cells per level | tile 1.7%, column 3.6% | `make check-slvt` in make-signoff-r10 | met |
| Tile cells | about 26,000 (limit 52,000) | 21,733 at first synthesis, 24,572 synthesized in the sign-off run, 25,144 routed | tile-r1, make-signoff-r10 | within the estimate; MAC_COLUMNS = 4 |
| Column top cells | about 14,000 (limit 28,000) | 11,326 synthesized in the flow (11,317 in the sign-off's synthesis), 14,793 routed | make-signoff-r10 | within the estimate |
| Power | - | tile 72.3 mW, column 590.1 mW in the workload (an estimate for the SRAMs) | make-signoff-r10 | - |
| DRC, LVS | clean | clean at both levels (the deck ran on 40 of the tile's 196 windows of 10 um and on 353 of the column's 1,764, as the sign-off draws them; the kit has no LVS deck: the sign-off traces metal and vias to the cells' pins) | make-signoff-r10 | met |

## What is closed and what is open

Closed:

- The specification, the [design review](doc/design_review.rst) table with findings F1 and F2 of release 1.1, the
  two Murphi models (`make model`), the RTL of both levels (frozen, with one fix since, and reopened once for the
  second forwarded clock), the testbench's runs against the reference model (ten in release 1.1, twelve since), which drive and sample the
  AXI4-Lite ports on `axil_clk_out`, and the mutant checks of both levels with better tests for the survivors that a
  port could show ([runs/mutants-r1.rst](runs/mutants-r1.rst), [runs/mutants-r2.rst](runs/mutants-r2.rst)).
- The tile to GDS with scan chains, clock tree, routing, fill, the ECO stage (flow/tile/eco.tcl) and its views
  (abstract LEF, Liberty at SS, TT and FF, each written in a session of its own from constraints without a driving
  cell on the clock).
- The column to GDS on the routed tile's views: floorplan with the PLL ring, a bump-fed grid with bumps of their own
  over the PLL (the specification, section Power grid and IR drop), sixteen scan chains through the tiles with lockup
  latches, the SLVT trunk and H clock tree with balanced LVT taps, a forwarded clock tap for each interface trimmed
  at SS and FF, routing on M2 to M7, the ECO stage on the routed database (flow/column/eco.tcl), which repairs slew
  and load once more on its own new wires, and the GDS with the tile's GDS merged in.
- `make signoff` from a clean checkout at 8e2b4a9 (make-signoff-r7): SIGNOFF PASS at both levels, the hand-off folder
  built and read back (`CHECK PASS handoff`), and every project check: flat timing, the clock check of both forwarded
  clocks, the IR sum, the SLVT share, the scan shift simulation through all sixteen chains of the routed column (with
  both forwarded clocks carrying the scan clock) and both chains of the routed tile, the four-state reset simulation,
  and the floorplan check of both final databases. Each project check
  was seen to fail on a bad input on the release build (`make check-faults`, `make scan-faults`, `make
  handoff-faults`: runs/release-1.1.rst).
- Release 1.2's relock ECO (eco/relock/): the RTL, bench and model patches applied to a copy, the patched column
  top resynthesized with the release's script, the changed cone swapped into release 1.1's routed column with its
  dead gates removed, placement of the new cells with every kept cell locked, repair on the new cells alone, a route
  of only the changed nets against dont_touch kept nets in a scratch session, spliced back, fill, and the final
  files; the bench runs relock_unarmed and relock_armed, which fail on release 1.1's RTL with a time-out and pass on
  the patched copy (`make relock-bench-base`, `make relock-bench`, at commit 95492fb); design review rows H1 and G1
  to G3; and
  `make signoff` from a clean checkout at 95492fb (make-signoff-r9): SIGNOFF PASS at tile, column and
  column_relock, the hand-off from the ECO's database built and read back, and every project check on the ECO's
  database, each check seen to fail on a bad input on that build ([runs/release-1.2.rst](runs/release-1.2.rst)).
- Release 1.3's sources: the relock change merged into rtl/, tb/ and model/, the AXI4-Lite slave's mend (design
  review rows H2 and H3) with the crossing reasons of signoff/column.toml that rest on it, the bench parts of run
  reset_axil that fail on release 1.2's slave (`make bench-base`), and the column's new layout from them
  (column-r20) with the ECO stage's swap of hold buffers on setup paths; and `make signoff` from a clean checkout
  at 1e8ef58 (make-signoff-r10): SIGNOFF PASS at tile and column, the hand-off built and read back, and every
  project check, each check seen to fail on a bad input on that build, and the release runs of the sign-off command
  passed ([runs/release-1.3.rst](runs/release-1.3.rst)).
- The hand-off views with both forwarded clocks: Liberty models with the `s_axil_*` arcs on `axil_clk_out` and an
  early model beside the late one at each corner, and chip-top SDC for each mode and corner with `axil_clk_out`'s
  early and late latency against `core_clk_out`, applied at a chip top around the models by `make handoff-check`.
- The [integration notes](doc/integration.rst) for the chip integrator, with the hand-off views.

Open for releases 1.1 to 1.3: nothing. What their release records list as not run stands
([runs/release-1.1.rst](runs/release-1.1.rst), [runs/release-1.2.rst](runs/release-1.2.rst),
[runs/release-1.3.rst](runs/release-1.3.rst), What was not run), and signoff/pending lists nothing.

Known weaknesses, each found by a run or by reading the design:

- A detailed route in a new session over an existing route starts over on the whole die, so both timing ECO stages
  route every net again along the kept guides when they have anything to repair (about half an hour at the column).
  Release 1.2's relock ECO avoided it by routing only its 12 changed nets in a scratch session with every other net
  held dont_touch (eco-relock-r5). The column's second repair, of slew on the new wires, routes only its touched
  nets in the same session (4 minutes).
- The column ECO stage's repair steps read the nets that an earlier step touched on the placement estimate, which
  can be far from the routed wires: on the mended column's first build the path from `s_axis_tlast` into the
  distributor's ready register read +59.4 ps at SS on the estimate and -29.2 ps routed, after the FF hold steps had
  put two hold buffers on it. The route step now takes hold buffers off paths within its setup margin, and the check
  steps judge hold on the routed wires; no step repairs setup or hold after the route.
- In release 1.3 (column-r20 and make-signoff-r10), hold at FF in `shift` mode is +5.9 ps in the ECO stage's check and in flat timing, under the ECO
  stage's own 10 ps margin (its repair had reached +10.1 ps on the placement estimate); the sign-off needs only a
  positive slack.
- The bench run reset_axil catches release 1.2's withdrawn-write fault only at some phases of the reference cycle,
  sweeps them at factor 8 only, and judges a cut write's relock but not its bound ([runs/axil-reset-r1.rst](runs/axil-reset-r1.rst)).
- From Verilator's random initial state, seeds 4 and 9 fail at start-up in several runs (`axil_clk_out` rises while
  the PLL-clocked domains are held in reset, at the second core edge); they fail alike on release 1.2's RTL, and `make
  bench-random` runs seeds 1, 2 and 3 only. Not mended.
- extract_parasitics drops the wires' patches, so a stage that extracts must write its database first or extract in a
  session of its own. The column's ECO stage broke this once (make-signoff-r4) and now extracts in its own session;
  the sign-off's routing group shows a relapse.
- The ECO stage's new route in column-r14 drew two M2 line ends 18 nm apart, which break the deck's M2.S.2 and M2.S.6
  short-edge rules; the router's rules lack them, and the sign-off counts neither class. Not mended. Neither rule
  held a marker in the 353 windows of make-signoff-r6, of make-signoff-r7, of column and column_relock in
  make-signoff-r9 or of the column in make-signoff-r10 and its release run.
- Clock skew across both levels at FF is 109.8 ps in make-signoff-r10 (judged at SS only, 68.9 ps), set by the
  AXI4-Lite registers behind the clock gate, whose path is cell delay and speeds up more from SS to FF than the
  tiles' SRAM clocks.
- `axil_clk_out` can give one pulse while the PLL-clocked domains are still held in reset, when the PLL restarts
  after a relock or a loss of lock, because the toggle that enables the clock gate has a synchronous reset. The
  interface specification states it, and the bench checks that rule (runs/mutants-r2.rst).
- The forwarded clocks are trimmed at SS and FF by master swaps only. `axil_clk_out`'s path speeds up about 12 ps
  more from SS to FF than its registers' path, so its best set sits near +6 ps at SS and -6 ps at FF in the ECO
  stage's extraction; in flat timing of make-signoff-r10 it is +4.4 ps at SS and +2.2 ps at FF.
- The flow's own clock summaries take a lockup latch's arrival at its active falling edge, so they read more skew
  than the clock check, which takes every register's rising edge (115.7 ps against 72.0 ps at SS in column-r16).
  Only the clock check's figure is judged.
- The hand-off's constraints measure the offset of `axil_clk_out` on the column's netlist with the tile's models
  (25.2 ps ahead at SS, 65.5 ps at FF in make-signoff-r10), and the clock check on both netlists flat (24.8 ps and
  65.3 ps). The two differ by up to 0.4 ps (3.2 ps in make-signoff-r9), which the constraints' early and late
  latencies cover.
- The IR shares of the two levels are judged by the sign-off at 0.70 V. Against 0.63 V the tile's 2.04 mV is within
  its 0.5% share (3.15 mV), and the sum over both levels passes (`make check-ir`).
- Two of the column's mutants survive every test (bit 27 of the configuration bridge's read register inverted, and
  `product_last` held at 1 in one MAC column). The specification, section Mutants that no test can catch, reasons
  that neither changes an output in functional mode; the sign-off's own proof did not finish for them.
- The column's rtl group in the sign-off (RTL against the synthesized netlist) left four of its 9,924 compare points
  undecided by proof, the upper four bits of the slave's relock factor register (`relock_value[4]` to `[7]`), and
  compared them on 20,000 random cycles only; it passed with that note in column-r20's runs, in make-signoff-r10 and
  in its release run. The slave loads that register only with a legal factor (5 to 10), whose upper bits are 0, and
  in the synthesized and the final netlist each of these bits takes 0 at a load, not its data bit
  (`relock_value[4]_reg`'s D is a NOR2 of its own QN and the load enable), which equals the RTL only because the
  load requires a legal factor. Why the proof did not decide them was not looked into.
- The AXI4-Lite reset fault (design review C8) was found by the sign-off's gate-level run from one random initial
  state; no directed bench run forces the slave's power-up state.
- In release 1.1 a relock waits for the current ingress packet to end, so software must arm every tile it sends
  fills to before it writes PLL_CFG; release 1.2 removes that rule. `ref_rst_n` clears the in-packet flags, so the
  stream partners must restart their packets with it.
- Release 1.2's relock bound (450 ns, 45 reference cycles, besides the rest of an egress packet under way, the
  interface specification, section Relock) rests on the PLL model's 32-cycle lock; a delivered PLL that locks more
  slowly adds its extra lock time to the bound. The bench checks it with no egress packet under way and, since
  bench-relock-egress-r1 (after release 1.2), with a drain packet under way that the egress receiver takes at full
  rate (first access 429.0 ns after the packet's last beat); with a stalling receiver it checks only that the core
  clock does not stop inside the packet.
- The level scripts repeat their opening lines and the filler list, and the two placement scripts repeat their
  constraint checks and scan swap; they are not shared in flow/common. The relock ECO's scripts repeat the column
  ECO stage's opening lines and its legalization with kept cells locked (eco/relock/repair.tcl, patch.tcl), and
  route.py and cone.py each read one section of a DEF with the same loop. The AXI4-Lite master model's withdrawable
  write repeats ten lines of its write request (tb/tmt_axil_master.sv).

## Use

You need the installed tools of this machine: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, Python 3, KLayout, the OpenROAD flow's ASAP7 platform in `$FLOW_HOME` (read where it lies), rumur for the
protocol models (Debian package rumur: `apt-get install rumur`), and the installed `signoff` command, which is the project's sign-off. `build/` may be a link to a
cache folder.

| Command | What it does |
|---|---|
| `make test` | the checks of every landing (CI runs it through `.ci/run`): the sign-off command's lock, design, bench, coverage and mutants checks, the tile through global placement, the floorplan check, and the early sign-off of both levels |
| `make signoff` | the tile to GDS; its sign-off run beside the column's build to GDS; the column's run beside the hand-off and its read-back; the project's own checks, in three chains side by side; logs in build/signoff/logs, results in build/signoff/result.txt |
| `make bench-base` | the bench over release 1.2's AXI4-Lite slave and resets (from commit f9d7c96), where run reset_axil must fail and every other run pass |
| `make tile-finish`, `make column-finish` | each level to its final database, netlist, SPEF and GDS, one saved database a stage; the ECO stages are `make tile-eco` and `make column-eco`; after a change to the column's power grid, `make column-pdn COLUMN_WRITE_BUMPS=1` writes the sign-off's bump feed points (signoff/column.bumps.toml) anew |
| `make handoff`, `make handoff-check`, `make handoff-faults` | the hand-off folder in build/handoff from both final databases (the column's GDS with the tile's merged in, netlists, SPEF, chip-top SDC, abstract LEF, Liberty models at SS, TT and FF, the tile's and the PLL's views, a manifest), its read-back, which also applies both modes' chip-top SDC at a chip top around the models, and that read-back on bad inputs; `make pll-views` writes the PLL's views from their generator into build/pll, which the sign-off compares with the committed ones; see the [integration notes](doc/integration.rst) |
| `make tile-views` | the tile's abstract LEF and Liberty at SS, TT and FF, and its clock insertion |
| `make bench` | the twelve testbench runs, locally with Verilator |
| `make bench-random` | the twelve runs from Verilator's random initial state, once for each seed in `BENCH_RANDOM_SEEDS` (default 1 2 3), logs in build/sim-random ([runs/bench-random-r1.rst](runs/bench-random-r1.rst)) |
| `make model` | the Murphi models of set ownership and of the bank pipeline |
| `make check-flat`, `check-clock`, `check-ir`, `check-slvt`, `check-faults` | flat timing of both levels, insertion and skew across levels, the IR sum, the SLVT share, and each of them on a bad input |
| `make scan-shift-final`, `make scan-shift-column`, `make scan-faults` | scan shift through every chain of the routed tile and column, and the check on planted faults |
| `make xstate` | the four-state reset simulation of the column (Icarus) |
| `make check-floorplan-final` | the floorplan and scan rules on both final databases |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the tile, the column and the wrappers |
| tb/, tests/ | the testbench, its data (generated by model/make_cases.py), the scan and four-state benches |
| model/ | the Python reference model and the Murphi models |
| flow/ | Yosys and OpenROAD scripts by level and stage, the constraints by mode, and the project's own checks |
| views/tmt_pll/ | the PLL's LEF, Liberty and Verilog model |
| eco/relock/ | release 1.2's relock ECO (patches, scripts, make rules and sign-off configuration), outside the build and CI; it runs at commit 95492fb, where its make rules are mk/relock.mk and its configuration signoff/column_relock.toml |
| signoff/ | the sign-off configurations and the pending list; the `*.limits.toml` files are the specification's |
| doc/ | the specification, interface, review table, models, PLL views and budgets |
| runs/ | the table of runs, runs/signoff.csv, and a record of each run that decided something |
