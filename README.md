# Mealworm-TMT

Mealworm-TMT is the tensor memory tile column of an AI-tuned FPGA, on ASAP7 at 1.0 GHz. A column holds eight
identical hardened tiles, each with eight 256x64 SRAMs in two ping-pong sets and four INT8 multiply-accumulate
columns (16 MACs per cycle), a top level with the 256-bit AXI4-Stream distributor and collector, the 32-bit
AXI4-Lite registers and the PLL controller, and a black-box PLL whose views are written here. The design is described in
the [specification](doc/spec.rst), and its ports and registers in the [interface specification](doc/interface.rst).

![Routed column](doc/images/column_final.png)

The routed column of run column-r12: eight tiles (blue), west unmirrored and east mirrored, facing the spine, the PLL
in its ring at the northwest corner, the spine's cells between the tiles and the distributor (green) and collector
(teal) at the spine's foot, pins red. `make column-picture` draws it (flow/common/picture.py); `make tile-picture`
draws the routed tile into doc/images/tile_final.png.

**Status: not signed off.** The tile passes its full sign-off run (`SIGNOFF PASS tile`, run tile-r13). The column has
been through its full sign-off run on its first complete layout (column-r12) and fails it: setup by 25.6 ps, hold by
3.4 ps in `func` and 22.3 ps in `shift`, the slew of one reset net and of the lockup latches' clocks, and static IR
drop, which reads 11% against 1.5%. Every miss is listed in [signoff/pending](signoff/pending). The RTL is frozen at
commit 888760b ([runs/freeze.rst](runs/freeze.rst)).

## Targets

Tile figures are from the full sign-off run of tile-r13 (layout built by the scripts of commit d683ec4). Column
figures are from the full sign-off run of column-r12 (layout built by the scripts of commit 6b20c72, apart from
comment edits in flow/column/cts.tcl and route.tcl), unless named otherwise. Both runs were started by hand on
those builds, not by `make signoff` from a clean checkout. Records are in [runs](runs/).

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Sustained MACs per tile, 32x64x64 product | at least 875 per mille | 982 per mille | bench `workload`, both sign-off runs | met |
| Setup at SS, 5% OCV, 30 ps uncertainty, tile | 1.0 GHz | +46.7 ps, both modes | tile-r13 | met |
| Hold at FF (and SS, TT), tile | met | +11.5 ps at FF | tile-r13 | met |
| Setup at SS, column top, `func` | 1.0 GHz | -25.6 ps, 6 endpoints (row reset copies into the ingress spine) | column-r12 | open |
| Hold, column top | met at every corner, both modes | -3.4 ps at FF in `func` (1 endpoint); -22.3 ps at FF in `shift` (`pll_cfg` into the read data register) | column-r12 | open |
| Flat timing across both levels with extracted parasitics | closes both modes at SS and FF | `func`: setup -6.5 ps at SS, hold -2.9 ps at FF; `shift`: hold -22.3 ps at FF; every path inside the tiles and across the levels met | `make check-flat` on column-r12 and tile-r13 | open |
| Insertion delay from the PLL pin | 600 ps (700 ps on `axil_clk`) | `core_clk` 571.3 to 636.4 ps at SS, the latest at MAC column registers behind the tiles' clock gates; `axil_clk` 571.7 to 577.4 ps | `make check-clock` on column-r12 and tile-r13 | open |
| Skew across both levels | 100 ps | 65.1 ps at SS over 27,395 register and SRAM clock pins of both levels (100.9 ps at FF) | `make check-clock` on column-r12 and tile-r13 | met at SS |
| Tile clock tree | - | insertion 199 ps from the clk pin, skew 44.8 ps at SS | tile-r13 | - |
| Static IR drop | 2% on VDD, VSS, VDDA (tile 0.5%, column 1.5%) | tile 0.47% VDD, 0.48% VSS; column 11.05% VDD, 11.28% VSS; both levels added (`make check-ir`, against 0.63 V): VDD 80.72 mV (12.8%), VSS 82.27 mV (13.1%), VDDA 3.86 mV (0.6%) | tile-r13, column-r12 | tile met; column open |
| Tile outline and utilization | near square, 54% at start | 127.39 x 127.44 um core, 53.9% at floorplan, 56.6% routed | tile-r13 | met |
| Top channels and layers | at most 12 um, routes to M7, M8/M9 power | spine 11.988 um, south channel 12.000 um, no signal wire above M7 | column-r12 floorplan check | met |
| SLVT share | at most 32% of cells per level | tile 1.6%, column 3.7% | tile-r13, column-r12 | met |
| Tile cells | about 26,000 (limit 52,000) | 21,733 at first synthesis, 25,314 routed | tile-r1, tile-r13 | within the estimate; MAC_COLUMNS = 4 |
| Column top cells | about 14,000 (limit 28,000) | 11,296 synthesized, 14,548 routed | column-r12 | within the estimate |
| DRC, LVS | clean | clean at both levels (the kit has no LVS deck: the sign-off traces metal and vias to the cells' pins) | tile-r13, column-r12 | met |

## What is closed and what is open

Closed:

- The specification, the [design review](doc/design_review.rst) table, the two Murphi models (`make model`), the
  RTL of both levels (frozen), the testbench's ten runs against the reference model.
- The tile to GDS with scan chains, clock tree, routing, fill, the ECO stage (flow/tile/eco.tcl, which repairs when
  the routed tile misses its margins) and its views (abstract LEF, Liberty at SS, TT and FF, each written in a session
  of its own from constraints without a driving cell on the clock), and its full sign-off run: SIGNOFF PASS.
- The column to GDS on the routed tile's views: floorplan with the PLL ring, bump-fed M8/M9 grid, sixteen scan chains
  through the tiles with lockup latches, the trunk and H clock tree with balanced taps, routing on M2 to M7 with no
  violations, and the GDS with the tile's GDS merged in.
- The column's logic, function and layout groups that pass in its full run: lock, design, bench, coverage (99.9% of
  lines, 99.3% of branches), mutants, gatesim, size, equiv, rtl, crossings, placement, macros, grid, routing, power,
  drc, lvs, corners, parasitics, sdc, exceptions and goals. Structure and constrained, which failed on configuration
  faults (unused register bits not listed, reset ports without an input delay in `shift`), pass on their own since
  the fix (`signoff run --only structure` and `--only constrained`). Levels failed because the tile's passing run
  predated the change to the configuration spine at the RTL freeze; the tile's run was repeated on the same GDS
  (SIGNOFF PASS, same figures), and `--only levels` now passes.
- The project's own checks: the scan shift simulation through both chains of the routed tile and all sixteen chains of
  the routed column (`make scan-shift-final scan-shift-column`, Verilator), the four-state reset simulation
  (`make xstate`, Icarus), the floorplan check of both final databases, and the SLVT share; each is seen to fail on a
  bad input (runs/logic-r1.rst, runs/checks.rst).

Open (each with its figure in signoff/pending):

- Column timing: setup -25.6 ps at SS on the row reset copies, hold at FF in both modes, clock slew at the lockup
  latches (136 ps against 60 ps), the slew of the PLL reset net into the reset synchronizers' asynchronous sets
  (1.5 ns). These call for a column ECO stage, which has not been written.
- Column IR drop, 11% against 1.5%. The drop grows from the north end of the column to the south, and each tile's
  current of 72.3 mW (its SRAMs at their Liberty power, not at the specification's 5 mW) enters the analysis at a
  single point. The cause in the grid has not been found, so the grid over the tiles is to be redesigned.
- Flat timing and the clock check across both levels, and the IR sum, which cannot pass while the column misses.
- `make signoff` from a clean checkout has not been run; the runs above were started by hand on the same scripts.

Known weaknesses, each found by a run or by reading the design:

- The tile's clock tree step leaves the old net of a buffered output port with the port's name, and the ECO stage
  renames it (`out_valid_internal`). The clock tree script will be mended when the tile is built again.
- A detailed route in a new session over an existing route reported over 300,000 violations, so the tile's ECO stage
  routes every net again when it has anything to repair (about an hour).
- With Verilator's random initial state (seed 1, run `dense`), a tile assertion fires at the first core clock edge,
  before any edge has applied the asynchronous clear of the reset copies.
- A relock waits for the current ingress packet to end, so software must arm every tile it sends fills to before it
  writes PLL_CFG. `ref_rst_n` clears the in-packet flags, so the stream partners must restart their packets with it.
- The level scripts repeat their opening lines, and the two placement scripts repeat their constraint checks and scan
  swap; they are not shared in flow/common.

## Use

You need the installed tools of this machine: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, Python 3, KLayout, the OpenROAD flow's ASAP7 platform in `$FLOW_HOME` (read where it lies), rumur for the
protocol models, and the installed `signoff` command, which is the project's sign-off. `build/` may be a link to a
cache folder.

| Command | What it does |
|---|---|
| `make test` | the checks of every landing (CI runs it through `.ci/run`; about 17 minutes from a clean checkout): the sign-off command's lock, design, bench, coverage and mutants checks, the tile through global placement, the floorplan check, and the early sign-off of both levels |
| `make signoff` | the tile to GDS; its sign-off run beside the column's build to GDS; the column's run; the project's own checks; logs in build/signoff/logs, results in build/signoff/result.txt |
| `make tile-finish`, `make column-finish` | each level to its final database, netlist, SPEF and GDS, one saved database a stage; the tile's ECO stage is `make tile-eco` |
| `make tile-views` | the tile's abstract LEF and Liberty at SS, TT and FF, and its clock insertion |
| `make bench` | the ten testbench runs, locally with Verilator |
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
