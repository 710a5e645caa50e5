# limits, and the drop analysis's bump feed points that the power grid stage writes
include = ["signoff/column.limits.toml", "signoff/column.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/column/synth.v"
odb = "build/column/final.odb"
gds = "build/column/final.gds"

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
reason = "the slave loads the factor only with a transferred legal PLL_CFG write, at the edge that raises the relock request, and takes no access while the request is open or the relock is under way; the AXI4-Lite reset clears neither the factor nor the request, so the factor is still until the controller, on the synchronized request, has taken it and the relock has reset the slave"

[[crossing]]
scheme = "synchroniser"
from = ["quiesce_reg", "cold_reg"]
reason = "the controller's quiesce and cold-start flags are levels that the core domain takes through two-stage synchronizers"

[[crossing]]
scheme = "static"
from = ["pll_cfg[*]_reg"]
to = ["s_axil_rdata[*]_reg"]
reason = "PLL_CFG changes only when the controller takes a relock request, and the slave takes no access from the edge that raises the request until the relock has reset it, across the AXI4-Lite reset too, or while ref_rst_n holds the AXI4-Lite domain in reset, so it is still whenever the slave reads it"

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
to = ["u_reset_root.u_core_pll_sync.first_stage_reg", "core_pll_reset_n_reg", "u_reset_root.u_axil_pll_sync.first_stage_reg", "axil_pll_reset_n_reg"]
reason = "a loss of lock, the controller's hold and the reference reset clear the core and AXI4-Lite reset synchronizers asynchronously, and each releases in its own clock"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "axil_rst_n", "ref_rst_n", "u_pll.lock"]
reason = "in shift mode every domain runs on scan_clk, the tester holds the reset pins, and the reset synchronizers stay out of the chains"
