# Mealworm-TMT

Mealworm-TMT is the tensor memory tile column of an AI-tuned FPGA, on ASAP7 at 1.0 GHz. A column holds eight
identical hardened tiles, each with eight 256x64 SRAMs in two ping-pong sets and four INT8 multiply-accumulate
columns (16 MACs per cycle), a top level with the 256-bit AXI4-Stream distributor and collector, the 32-bit
AXI4-Lite registers and the PLL controller, and a black-box PLL whose views are written here. The design is described in
the [specification](doc/spec.rst), and its ports and registers in the [interface specification](doc/interface.rst).

![Routed column](doc/images/column_final.png)

The routed column of run column-r14: eight tiles (blue), west unmirrored and east mirrored, facing the spine, the PLL
in its ring at the northwest corner, the spine's cells between the tiles and the distributor (green) and collector
(teal) at the spine's foot, pins red. flow/common/picture.py draws it from the final DEF (`make column-picture`, and
`make tile-picture` for the tile into doc/images/tile_final.png).

**Status: not signed off.** The last `make signoff` from a clean checkout, make-signoff-r2 at commit a26c148,
rebuilt the tile, whose sign-off run then failed on its IR drop (0.591% against 0.5%) and on one recorded figure that
moved (setup slack 101.1 ps against 46.7 ps), and stopped in the column's ECO stage on an OpenROAD error
(EST-0104), which commit 238b979 mends; the column's sign-off, the hand-off views and the cross-level checks did not
run on that build ([runs/make-signoff-r2.rst](runs/make-signoff-r2.rst)). The latest full sign-off runs are by hand:
the tile of tile-r13 (`SIGNOFF PASS tile`, and again from a clean checkout in make-signoff-r1) and the column of
column-r14 (scripts of commit 0e77a3a, `SIGNOFF PASS column`, 29 groups) on tile-r13's views and GDS. Release 1.0
has not been made. The RTL is frozen at commit 888760b ([runs/freeze.rst](runs/freeze.rst)).

## Targets

No `make signoff` run has yet covered both levels on the current scripts, so the table keeps the hand runs. Tile
figures are from the full sign-off run of tile-r13 (layout built by the scripts of commit d683ec4, rebuilt unchanged
from a clean checkout at 86f9323). Column figures are from the full sign-off run of column-r14 (layout built
by the scripts of commit 0e77a3a), and cross-level figures from the project's own checks on column-r14 with tile-r13,
unless named otherwise. Records are in [runs](runs/).

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Sustained MACs per tile, 32x64x64 product | at least 875 per mille | 982 per mille | bench `workload`, both sign-off runs | met |
| Setup at SS, 5% OCV, 30 ps uncertainty, tile | 1.0 GHz | +46.7 ps, both modes | tile-r13 | met |
| Hold at FF (and SS, TT), tile | met | +11.5 ps at FF | tile-r13 | met |
| Setup at SS, column top | 1.0 GHz | +14.1 ps at SS, both modes | column-r14 | met |
| Hold, column top | met at every corner, both modes | +9.2 ps at FF, both modes | column-r14 | met |
| Flat timing across both levels with extracted parasitics | closes both modes at SS and FF | `func`: setup +33.2 ps at SS, hold +9.6 ps at FF; `shift`: hold +12.8 ps at SS, +9.6 ps at FF, every endpoint constrained (the lock synchronizers' first stages bounded as in `func`, commit 8e98bfd) | `make check-flat` on column-r14 and tile-r13 | met |
| Insertion delay from the PLL pin | 600 ps (700 ps on `axil_clk`) | `core_clk` 514.0 to 580.1 ps at SS; `axil_clk` 524.3 to 530.1 ps | `make check-clock` on column-r14 and tile-r13 | met |
| Skew across both levels | 100 ps | 66.1 ps at SS over 27,395 register and SRAM clock pins of both levels (108.1 ps at FF, not judged) | `make check-clock` on column-r14 and tile-r13 | met at SS |
| Forwarded clock `core_clk_out` against the port registers | within 10 ps at SS and FF (the specification, section Forwarded clock) | AXI4-Lite registers +14.8 ps at SS, +65.9 ps at FF; stream registers +8.8 and -0.2 ps | `make check-clock` on column-r14 and tile-r13 (before the SLVT tap chains of commit dafe835) | missed |
| Tile clock tree | - | insertion 199 ps from the clk pin, skew 44.8 ps at SS | tile-r13 | - |
| Static IR drop | 2% on VDD, VSS, VDDA (tile 0.5%, column 1.5%) | tile 0.47% VDD, 0.48% VSS; column 1.00% VDD, 1.10% VSS, 1.35% VDDA; both levels added (`make check-ir`, against 12.6 mV, 2% of 0.63 V): VDD 10.31 mV (1.64%), VSS 11.06 mV (1.76%), VDDA 9.43 mV (1.50%) | tile-r13, column-r14 | met |
| Tile outline and utilization | near square, 54% at start | 127.39 x 127.44 um core, 53.9% at floorplan, 56.6% routed | tile-r13 | met |
| Top channels and layers | at most 12 um, routes to M7, M8/M9 power | spine 11.988 um, south channel 12.000 um, no signal wire above M7 | column-r14 floorplan check | met |
| SLVT share | at most 32% of cells per level | tile 1.6%, column 3.8% | tile-r13, column-r14 | met |
| Tile cells | about 26,000 (limit 52,000) | 21,733 at first synthesis, 25,314 routed | tile-r1, tile-r13 | within the estimate; MAC_COLUMNS = 4 |
| Column top cells | about 14,000 (limit 28,000) | 11,296 synthesized, 14,560 routed | column-r14 | within the estimate |
| DRC, LVS | clean | clean at both levels (the column's deck ran on 353 of its 1,764 windows of 10 um, as the sign-off draws them; the kit has no LVS deck: the sign-off traces metal and vias to the cells' pins) | tile-r13, column-r14 | met |

## What is closed and what is open

Closed:

- The specification, the [design review](doc/design_review.rst) table, the two Murphi models (`make model`), the
  RTL of both levels (frozen), the testbench's ten runs against the reference model.
- The tile to GDS with scan chains, clock tree, routing, fill, the ECO stage (flow/tile/eco.tcl, which repairs when
  the routed tile misses its margins) and its views (abstract LEF, Liberty at SS, TT and FF, each written in a session
  of its own from constraints without a driving cell on the clock), and its full sign-off run: SIGNOFF PASS.
- The column to GDS on the routed tile's views: floorplan with the PLL ring, a bump-fed grid whose M8 and M9 meshes
  and dense M7 over the tiles carry the tiles' current (the specification, section Power grid and IR drop), sixteen
  scan chains through the tiles with lockup latches, the SLVT trunk and H clock tree with balanced LVT taps, routing on
  M2 to M7 with no violations, the ECO stage on the routed database (flow/column/eco.tcl), and the GDS with the tile's
  GDS merged in.
- The column's full sign-off run on column-r14: `SIGNOFF PASS column: 29 passed` (lock, size, structure, design,
  placement, equiv, bench, gatesim, crossings, coverage, rtl, parasitics, electrical, slack, corners, grid, power,
  clocks, constrained, exceptions, sdc, macros, mutants, lvs, ir, routing, drc, levels, goals; frozen, antenna,
  rebuilt, faults and record do not apply). Its figures are recorded in runs/signoff.csv.
- `make signoff` from a clean checkout (make-signoff-r1, at 86f9323): both levels rebuilt to GDS, the tile signed off,
  the column OPEN on the misses listed at that commit, and the project's own checks.
- The project's own checks on column-r14 with tile-r13: the clock check (which fails on the forwarded clock, listed below), the IR sum, the SLVT share, the scan shift
  simulation through all sixteen chains of the routed column and both chains of the routed tile, the four-state reset
  simulation, and the floorplan check of both final databases; each is seen to fail on a bad input (runs/logic-r1.rst,
  runs/checks.rst). The grid stage's comparison of the sign-off's bump feed points with its own list was seen to fail
  on a moved point.

Open (each with its figure in signoff/pending):

- `make signoff` from a clean checkout with every check passing: make-signoff-r2 stopped in the column's ECO stage
  (mended since) and its tile failed `ir` and `record`, so no run yet covers both levels on the current scripts.
- The tile's static IR drop in make-signoff-r2, 0.591% on VDD against 0.5%, at a buffer beside an SRAM; tile-r13 read
  0.47%. Its cause has not been analysed.
- The forwarded clock (the clock check): the clock gate's tap of delay buffers speeds up more from SS to FF than the
  tiles' wire-heavy clock path, so the AXI4-Lite port registers run early at FF. Five tree variants were tried
  ([runs/column-taps-r1.rst](runs/column-taps-r1.rst)); the SLVT delay chains are in the scripts, and the best
  variant left the gate tap 34.2 ps ahead of the tiles at FF.
- Release 1.0 and the hand-off folder from a clean checkout: `make handoff` and `make handoff-check` passed on a
  development build of column-r14's layout, not yet inside a `make signoff` run.

Known weaknesses, each found by a run or by reading the design:

- A detailed route in a new session over an existing route starts over on the whole die, so both ECO stages route
  every net again along the kept guides when they have anything to repair (about half an hour at the column).
- The ECO stage's new route in column-r14 drew two M2 line ends 18 nm apart at (148.149, 3.87) um (nets `_06872_`
  and `_06884_`), which break the deck's M2.S.2 and M2.S.6 short-edge rules; the router's rules lack them, and the
  sign-off counts neither class. Not mended.
- Clock skew across both levels at FF is 108.1 ps in column-r14 (judged at SS only), set by the AXI4-Lite registers
  behind the clock gate, as in the forwarded clock item.
- The IR shares of the two levels are judged by the sign-off at 0.70 V; against 0.63 V the tile's 3.32 mV of
  tile-r13 exceeds its 0.5% share (3.15 mV), while the sum over both levels passes (`make check-ir`).
- The hand-off's chip-top SDC files are only parsed back, not applied to a chip top; the Liberty models keep only
  the latest clock-to-output, so their earliest outputs are optimistic for hold at the chip top by up to 147 ps.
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
