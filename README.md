# Mealworm-TMT

Mealworm-TMT is the tensor memory tile column of an AI-tuned FPGA, on ASAP7 at 1.0 GHz. A column holds eight
identical hardened tiles, each with eight 256x64 SRAMs in two ping-pong sets and four INT8 multiply-accumulate
columns (16 MACs per cycle), a top level with the 256-bit AXI4-Stream distributor and collector, the 32-bit
AXI4-Lite registers and the PLL controller, and a black-box PLL whose views are written here. The design is described in
the [specification](doc/spec.rst), and its ports and registers in the [interface specification](doc/interface.rst).

![Routed column](doc/images/column_final.png)

The routed column of release 1.0 (make-signoff-r6): eight tiles (blue), west unmirrored and east mirrored, facing the
spine, the PLL in its ring at the northwest corner, the spine's cells between the tiles and the distributor (green) and
collector (teal) at the spine's foot, pins red. flow/common/picture.py draws it from the final DEF (`make
column-picture`, and `make tile-picture` for the tile into doc/images/tile_final.png).

**Release 1.1: not yet released, not signed off.** Release 1.1 gives each interface its own forwarded clock:
`axil_clk_out` (`axil_clk` after its gate) is the reference of every `s_axil_*` port and replaces the `axil_phase`
port, and `core_clk_out` stays the reference of the streams and the scan ports (the specification, section Forwarded
clocks). The design change, testbench, checks, hand-off views and documents have landed up to this commit; the
clean-checkout `make signoff` of release 1.1 has not run. Development builds of these scripts
([runs/column-r16.rst](runs/column-r16.rst), column on tile-r15): column-r16 passed `make check-clock`
(`core_clk_out` -0.5 ps at SS and -1.1 ps at FF from the stream port registers, `axil_clk_out` +6.5 ps and -0.4 ps
from the AXI4-Lite port registers, against 10 ps; `axil_clk_out` 15.3 ps ahead of `core_clk_out` at SS and 62.0 ps
at FF) but failed the sign-off command's clock-pin slew at TT (83.8 ps against 60 ps at a lockup latch).
column-r18, with the clock split moved to the global route, gave `SIGNOFF PARTIAL column: 8 passed` in the sign-off
command's timing groups alone (setup +46.6 ps, hold +8.0 ps); no other group, project check, hand-off or scan
simulation has run on it. The bench, bench-random and the column's mutant check pass on the release 1.1 RTL
([runs/mutants-r2.rst](runs/mutants-r2.rst)). `make test` on a fresh clone of 95febca gave "test: every part
passed".

**Release 1.0, commit 7f680f3: not signed off, and still buildable from that commit.** One `make signoff` from a clean checkout of 7f680f3
(make-signoff-r6, [runs/release-1.0.rst](runs/release-1.0.rst)) built both levels and the hand-off views, and gave
`SIGNOFF PASS tile: 29 passed` at the tile and `SIGNOFF PASS column: 31 passed` at the column. Every project check
passed except the clock check, which fails on the forwarded clock (`core_clk_out` against the AXI4-Lite port
registers, +20.3 ps at SS and +56.8 ps at FF against 10 ps), so `make signoff` ends in a failure and the design is
not signed off. The release runs of the sign-off
command on that build gave `SIGNOFF PASS tile: 29 passed` and `SIGNOFF PASS column: 31 passed`, and `make check-faults` and `make scan-faults` passed on it. The RTL was frozen at commit 888760b ([runs/freeze.rst](runs/freeze.rst)),
changed once in d68644e for the fault that the gate-level registers test found, and reopened for release 1.1 in
88d940a for the forwarded clock alone.

## Targets

Figures are release 1.0's, from make-signoff-r6 (commit 7f680f3), the sign-off runs of both levels, except the forwarded clocks row, which is column-r16's. The project's own checks passed in
that run except the clock check; the figures that their logs do not print on one line are from the same checks on a
build of ae09659 in the development checkout, whose scripts are those of 7f680f3 and whose level figures equal
make-signoff-r6's. Figures marked *estimate* rest on the SRAM's typical-only timing view, on its stated 5 mW, or on the
tile's Liberty and abstract at the column level. Records are in [runs](runs/).

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Sustained MACs per tile, 32x64x64 product | at least 875 per mille | 982 per mille | bench `workload`, both sign-off runs | met |
| Setup at SS, 5% OCV, 30 ps uncertainty, tile | 1.0 GHz | +101.5 ps, both modes (paths at the SRAMs are an estimate) | make-signoff-r6 | met |
| Hold at FF (and SS, TT), tile | met | +13.0 ps at FF | make-signoff-r6 | met |
| Setup at SS, column top | 1.0 GHz | +30.9 ps at SS, both modes (an estimate, on the tile's Liberty) | make-signoff-r6 | met |
| Hold, column top | met at every corner, both modes | +7.1 ps at FF in `shift` (an estimate, on the tile's Liberty) | make-signoff-r6 | met |
| Flat timing across both levels with extracted parasitics | closes both modes at SS and FF | `func`: setup +28.7 ps at SS, hold +8.5 ps at FF; `shift`: hold +7.3 ps at SS, +8.5 ps at FF, every endpoint constrained | `make check-flat` on ae09659 | met |
| Insertion delay from the PLL pin | 600 ps (700 ps on `axil_clk`) | `core_clk` 523.0 to 579.7 ps at SS; `axil_clk` 512.4 to 523.1 ps | `make check-clock` on ae09659 | met |
| Skew across both levels | 100 ps | 67.3 ps at SS over 27,395 register and SRAM clock pins of both levels (107.2 ps at FF, reported, not judged) | `make check-clock` on ae09659 | met at SS |
| Forwarded clocks, each against its own port registers | within 10 ps at SS and FF (the specification, section Forwarded clocks) | `core_clk_out` -0.5 ps at SS, -1.1 ps at FF; `axil_clk_out` +6.5 ps at SS, -0.4 ps at FF (release 1.0: one clock, +56.8 ps at FF) | `make check-clock` on column-r16 | met in a development build, not released |
| Static IR drop | 2% on VDD, VSS, VDDA (tile 0.5%, column 1.5%) | tile 0.29% VDD, 0.29% VSS; column 1.00% VDD, 1.10% VSS, 0.07% VDDA; both levels added against 12.6 mV (2% of 0.63 V): VDD 9.02 mV (1.43%), VSS 9.69 mV (1.54%), VDDA 0.48 mV (0.08%); an estimate, with each SRAM at 5 mW | make-signoff-r6, `make check-ir` on ae09659 | met |
| Tile outline and utilization | near square, 54% at start | 131.706 x 131.760 um (core 127.386 x 127.440 um), 53.9% at floorplan, 56.5% routed | make-signoff-r6 | met |
| Column outline | 172,500 to 172,900 um2 | 275.40 x 627.04 um, 172,687 um2 | make-signoff-r6 | met |
| Top channels and layers | at most 12 um, routes to M7, M8/M9 power | spine 11.988 um, south channel 12.000 um, no signal wire above M7 | `make check-floorplan-final` on ae09659 | met |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | clean at both levels | make-signoff-r6 | met |
| SLVT share | at most 32% of cells per level | tile 1.7%, column 3.7% | `make check-slvt` on ae09659 | met |
| Tile cells | about 26,000 (limit 52,000) | 21,733 at first synthesis, 25,144 routed | tile-r1, make-signoff-r6 | within the estimate; MAC_COLUMNS = 4 |
| Column top cells | about 14,000 (limit 28,000) | 11,286 synthesized, 14,743 routed | make-signoff-r6 | within the estimate |
| Power | - | tile 72.3 mW, column 589.7 mW in the workload (an estimate for the SRAMs) | make-signoff-r6 | - |
| DRC, LVS | clean | clean at both levels (the column's deck ran on 353 of its 1,764 windows of 10 um, as the sign-off draws them, and on another 353 with seed 7 in make-signoff-r3; the kit has no LVS deck: the sign-off traces metal and vias to the cells' pins) | make-signoff-r6 | met |

## What is closed and what is open

Closed:

- The specification, the [design review](doc/design_review.rst) table, the two Murphi models (`make model`), the
  RTL of both levels (frozen, with one fix since), the testbench's ten runs against the reference model, and the
  mutant checks of both levels with better tests for the one survivor that a port could show
  ([runs/mutants-r1.rst](runs/mutants-r1.rst)).
- The tile to GDS with scan chains, clock tree, routing, fill, the ECO stage (flow/tile/eco.tcl) and its views
  (abstract LEF, Liberty at SS, TT and FF, each written in a session of its own from constraints without a driving
  cell on the clock).
- The column to GDS on the routed tile's views: floorplan with the PLL ring, a bump-fed grid with bumps of their own
  over the PLL (the specification, section Power grid and IR drop), sixteen scan chains through the tiles with lockup
  latches, the SLVT trunk and H clock tree with balanced LVT taps, routing on M2 to M7, the ECO stage on the routed
  database (flow/column/eco.tcl), which repairs slew and load once more on its own new wires, and the GDS with the
  tile's GDS merged in.
- `make signoff` from a clean checkout at 7f680f3 (make-signoff-r6): SIGNOFF PASS at both levels, and the hand-off folder
  built and read back (`CHECK PASS handoff`). Every project check passed in that run except the clock check: flat timing, the IR sum, the SLVT
  share, the scan shift simulation through all sixteen chains of the routed column and both chains of the routed
  tile, the four-state reset simulation, and the floorplan check of both final databases. Each project check was
  seen to fail on a bad input (`make check-faults`, `make scan-faults`, on the release build: runs/release-1.0.rst).
- The [integration notes](doc/integration.rst) for the chip integrator, with the hand-off views.

Open (each with its figure in signoff/pending):

- Release 1.1's clean-checkout `make signoff`, its release runs of the sign-off command, `make check-faults`,
  `make scan-faults` and `make handoff-faults` on that build, the release record and the targets table from it.
- On column-r18: the sign-off command's groups other than timing, the project's checks, the hand-off with both
  forwarded ports loaded, and the scan shift simulation. The hand-off on column-r16 passed `make handoff-check` and
  `make handoff-faults`, with the ports unloaded.
- `make signoff` has not passed, and the design is not signed off.

Known weaknesses, each found by a run or by reading the design:

- A detailed route in a new session over an existing route starts over on the whole die, so both ECO stages route
  every net again along the kept guides when they have anything to repair (about half an hour at the column). The
  column's second repair, of slew on the new wires, routes only its touched nets in the same session (4 minutes).
- extract_parasitics drops the wires' patches, so a stage that extracts must write its database first or extract in a
  session of its own. The column's ECO stage broke this once (make-signoff-r4) and now extracts in its own session;
  the sign-off's routing group shows a relapse.
- The ECO stage's new route in column-r14 drew two M2 line ends 18 nm apart, which break the deck's M2.S.2 and M2.S.6
  short-edge rules; the router's rules lack them, and the sign-off counts neither class. Not mended. Neither rule held a marker in make-signoff-r6's 353 windows.
- Clock skew across both levels at FF is 109.5 ps in column-r16 (judged at SS only, 72.0 ps), set by the AXI4-Lite
  registers behind the clock gate.
- `axil_clk_out` can give one pulse while the PLL-clocked domains are still held in reset, when the PLL restarts
  after a relock or a loss of lock, because the toggle that enables the clock gate has a synchronous reset. The
  interface specification states it, and the bench checks that rule (runs/mutants-r2.rst).
- The forwarded clocks are trimmed at SS and FF by master swaps only. `axil_clk_out`'s path speeds up about 12 ps
  more from SS to FF than its registers' path, so its best set sits near +6 ps at SS and -6 ps at FF in the ECO
  stage's extraction.
- The IR shares of the two levels are judged by the sign-off at 0.70 V. Against 0.63 V the tile's 2.04 mV is within
  its 0.5% share (3.15 mV), and the sum over both levels passes (`make check-ir`).
- Two of the column's mutants survive every test (bit 27 of the configuration bridge's read register inverted, and
  `product_last` held at 1 in one MAC column). The specification, section Mutants that no test can catch, reasons
  that neither changes an output in functional mode; the sign-off's own proof did not finish for them.
- The AXI4-Lite reset fault (design review C8) was found by the sign-off's gate-level run from one random initial
  state; no directed bench run forces the slave's power-up state.
- A relock waits for the current ingress packet to end, so software must arm every tile it sends fills to before it
  writes PLL_CFG. `ref_rst_n` clears the in-packet flags, so the stream partners must restart their packets with it.
- The level scripts repeat their opening lines and the filler list, and the two placement scripts repeat their
  constraint checks and scan swap; they are not shared in flow/common.

## Use

You need the installed tools of this machine: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, Python 3, KLayout, the OpenROAD flow's ASAP7 platform in `$FLOW_HOME` (read where it lies), rumur for the
protocol models (Debian package rumur: `apt-get install rumur`), and the installed `signoff` command, which is the project's sign-off. `build/` may be a link to a
cache folder.

| Command | What it does |
|---|---|
| `make test` | the checks of every landing (CI runs it through `.ci/run`; about 17 minutes from a clean checkout): the sign-off command's lock, design, bench, coverage and mutants checks, the tile through global placement, the floorplan check, and the early sign-off of both levels |
| `make signoff` | the tile to GDS; its sign-off run beside the column's build to GDS; the column's run; the project's own checks; logs in build/signoff/logs, results in build/signoff/result.txt |
| `make tile-finish`, `make column-finish` | each level to its final database, netlist, SPEF and GDS, one saved database a stage; the ECO stages are `make tile-eco` and `make column-eco`; after a change to the column's power grid, `make column-pdn COLUMN_WRITE_BUMPS=1` writes the sign-off's bump feed points (signoff/column.bumps.toml) anew |
| `make handoff`, `make handoff-check`, `make handoff-faults` | the hand-off folder in build/handoff from both final databases (the column's GDS with the tile's merged in, netlists, SPEF, chip-top SDC, abstract LEF, Liberty models at SS, TT and FF, the tile's and the PLL's views, a manifest), its read-back, which also applies both modes' chip-top SDC at a chip top around the models, and that read-back on bad inputs; `make pll-views` writes the PLL's views from their generator into build/pll, which the sign-off compares with the committed ones; see the [integration notes](doc/integration.rst) |
| `make tile-views` | the tile's abstract LEF and Liberty at SS, TT and FF, and its clock insertion |
| `make bench` | the ten testbench runs, locally with Verilator |
| `make bench-random` | the ten runs from Verilator's random initial state, once for each seed in `BENCH_RANDOM_SEEDS` (default 1 2 3), logs in build/sim-random ([runs/bench-random-r1.rst](runs/bench-random-r1.rst)) |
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
| signoff/ | the sign-off configurations and the pending list; the `*.limits.toml` files are the specification's |
| doc/ | the specification, interface, review table, models, PLL views and budgets |
| runs/ | the table of runs, runs/signoff.csv, and a record of each run that decided something |
