# Kept for the record and no longer run: this configuration judges release 1.2's relock ECO at commit 95492fb,
# where it is signoff/column_relock.toml. Its crossing reasons for relock_value to pll_cfg and for pll_cfg to
# s_axil_rdata are untrue of release 1.2 across axil_rst_n (design review rows H2 and H3); the column's configuration
# gives the reasons that the mended slave of release 1.3 makes true.
# The column after the relock ECO on release 1.1's routed column (see the specification, section Relock, and the
# integration notes). Its limits are the column's, unchanged; the drop analysis takes the same bump feed points, since
# the ECO leaves the power grid as it was.
include = ["signoff/column_relock.limits.toml", "signoff/column.bumps.toml"]
# The design is the patched copy of the sources that make relock-copy writes (eco/relock/copy.py); -D copy=NAME
# names another copy, such as the bench patch over release 1.1's RTL that make relock-bench-base judges.
design = "build/$copy/design.json"
patience = 4

[vars]
copy = "relock"

# The resynthesized patched column, so that equivalence proves the patched layout against the patched RTL
[files]
synth = "build/column_relock/synth.v"
odb = "build/column_relock/final.odb"
gds = "build/column_relock/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "tmt_pll"
lef = "views/tmt_pll/tmt_pll.lef"
lib = { slow = "views/tmt_pll/tmt_pll_ss.lib", typical = "views/tmt_pll/tmt_pll_tt.lib", fast = "views/tmt_pll/tmt_pll_ff.lib" }
model = ["views/tmt_pll/tmt_pll_model.sv"]

[[macro]]
name = "tmt_tile"
lef = "build/tile/views/tmt_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/views/tmt_tile_ss.lib", typical = "build/tile/views/tmt_tile_tt.lib", fast = "build/tile/views/tmt_tile_ff.lib" }

# The PLL views against a fresh run of their generator (make pll-views writes build/pll)
[[rebuilt]]
committed = "views/tmt_pll/*.lef"
built = "build/pll/*.lef"

[[rebuilt]]
committed = "views/tmt_pll/*.lib"
built = "build/pll/*.lib"

[[mode]]
name = "func"
sdc = ["flow/column/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/column/shift.sdc"]

# Scan chains are stitched after global placement; in the RTL each scan port runs straight to its tile
[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches sixteen chains by location after global placement, so each tile's scan_in, which it reads only while scan_en is high, moves from a port to the end of the top level's part of its chain"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses from the top level into a tile on another clock branch"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, never EXOKAY or DECERR"

# No global or tile register has a field in these bits, and the specification has unused bits read as 0
[[allow]]
what = "constant_output"
names = ["s_axil_rdata[17]", "s_axil_rdata[20]", "s_axil_rdata[21]", "s_axil_rdata[23]", "s_axil_rdata[24]",
  "s_axil_rdata[25]", "s_axil_rdata[27]", "s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "no global or tile register defines these bits, and the specification has unused bits read as 0"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]",
  "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]",
  "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]",
  "s_axil_wdata[31]"]
reason = "no writable global or tile register has a field above bit 15, and the specification ignores writes to unused bits"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is 32 bits wide and the specification ignores the byte offset of an address"

# PLL lock
[[crossing]]
scheme = "synchroniser"
from = ["u_pll.lock"]
to = ["u_pll_control.u_lock_sync.first_stage_reg", "u_axil_slave.u_lock_sync.first_stage_reg"]
reason = "lock is asynchronous to every clock, and the PLL controller and the STATUS register each take it through a two-stage synchronizer of their own"

# Relock handshake between the AXI4-Lite slave and the PLL controller
[[crossing]]
scheme = "synchroniser"
from = ["relock_request_reg", "quiesced_reg"]
reason = "the slave's relock request and its quiesced flag are levels that the reference-clock controller takes through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["relock_value[*]_reg"]
to = ["pll_cfg[*]_reg"]
reason = "the new factor is held in the slave from the relock write until the controller, on the synchronized request, has taken it"

[[crossing]]
scheme = "synchroniser"
from = ["quiesce_reg", "cold_reg"]
reason = "the controller's quiesce and cold-start flags are levels that the core domain takes through two-stage synchronizers"

[[crossing]]
scheme = "static"
from = ["pll_cfg[*]_reg"]
to = ["s_axil_rdata[*]_reg"]
reason = "PLL_CFG changes only while a relock holds the slave away from reads, or while ref_rst_n holds the AXI4-Lite domain in reset, so it is still whenever the slave reads it"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "axil_rst_n", "ref_rst_n"]
reason = "each reset pin enters a synchronizer in its own domain: core_rst_n and axil_rst_n on both edges, ref_rst_n with asynchronous assertion"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_pll.lock", "domain_run_reg", "ref_reset_n_reg"]
to = ["u_reset_root.u_core_pll_sync.first_stage_reg", "core_pll_reset_n_reg", "u_reset_root.u_axil_pll_sync.first_stage_reg", "u_reset_root.axil_pll_reset_n_reg"]
reason = "a loss of lock, the controller's hold and the reference reset clear the core and AXI4-Lite reset synchronizers asynchronously, and each releases in its own clock"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "axil_rst_n", "ref_rst_n", "u_pll.lock"]
reason = "in shift mode every domain runs on scan_clk, the tester holds the reset pins, and the reset synchronizers stay out of the chains"

# The ECO starts from release 1.1's final column and may change only the distributor's cone, the cells that repair
# adds to it and the wires of the nets whose pins changed. The clock tree, the ports and pins, the outline and the
# place of every kept cell stay as release 1.1 left them.
[frozen]
start = "build/column/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The old cone's gates that the patch leaves without a load: the distributor's ready and stopped logic, and the
# buffer chain that carried the quiesce flag down the spine to the stopped flag only
except = ["_18560_", "_18563_", "_18564_", "place3133", "place3134", "place3135", "place3136"]
reason = "a functional ECO on the routed column: the new gates take free sites beside the distributor with every kept cell locked where it stood, and the old cone's gates that drive nothing once the two registers take their new inputs are removed"

# The patch is three gates: the new ready logic (an OR3 and an AND3 on nets that the layout already holds) and an
# inverter for the stopped flag. Repair may add up to 12 cells on the new nets only (wire buffers, delay cells or
# tap buffers), about what one long new net and two hold fixes per changed register take.
[[goal]]
figure = "cells_added"
max = 15

# The old cone's gates that drive nothing once the two registers take their new inputs
[[goal]]
figure = "cells_removed"
max = 7

# The ECO's list of changed nets (build/column_relock/route_nets.txt, 12 in eco-relock-r3): the three new nets and
# the kept nets that gain or lose a pin; the count also takes the 7 nets removed with the dead gates, and leaves
# room for the nets of a few repair cells
[[goal]]
figure = "nets_rerouted"
max = 24

# Release 1.1 signed off with 46.6 ps of setup slack and 8.0 ps of hold slack (make-signoff-r7). The ECO may lose
# at most 10 ps of setup, about what a new route moved paths elsewhere in this flow, and 5 ps of hold, since the
# clock tree is frozen and no kept path may be repaired.
[[goal]]
figure = "setup_slack_ns"
min = 0.0366

[[goal]]
figure = "hold_slack_ns"
min = 0.0030
