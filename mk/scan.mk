# Scan shift simulation of placed and routed netlists

SCAN_DIR := build/scan
SCAN_JOBS ?= 2
SCAN_PLATFORM := $(FLOW_HOME)/platforms/asap7
SCAN_LIBERTY_NAMES := AO_VT_TT_nldm_211120.lib.gz INVBUF_VT_TT_nldm_220122.lib.gz OA_VT_TT_nldm_211120.lib.gz \
  SEQ_VT_TT_nldm_220123.lib SIMPLE_VT_TT_nldm_211120.lib.gz
SCAN_LIBERTY := $(foreach flavour,RVT LVT SLVT,$(addprefix $(SCAN_PLATFORM)/lib/NLDM/asap7sc7p5t_,$(subst _VT_,_$(flavour)_,$(SCAN_LIBERTY_NAMES))))
SCAN_MODELS := --model $(SCAN_DIR)/cells.v --model $(SCAN_DIR)/fakeram_256x64.v
SCAN_SHIFT := python3 flow/common/scan_shift.py --bench tests/scan/tmt_scan_tb.sv --jobs $(SCAN_JOBS) $(SCAN_MODELS)

# Netlists, as make variables: the routed one where it exists, else one that the script writes from the placed
# database. The column links against SCAN_COLUMN_TILE, whose chains must be those of the tile views that the column
# was built with. The flow's files are named in recipes only and never as prerequisites, so that no scan target can
# start a flow step.
SCAN_TILE_NETLIST ?= $(wildcard build/tile/final.v)
SCAN_COLUMN_NETLIST ?= $(wildcard $(COLUMN_FINAL)/final.v)
SCAN_COLUMN_TILE ?= $(firstword $(wildcard build/tile/final.v) $(SCAN_DIR)/tile.v)
SCAN_TILE_SOURCE := $(if $(SCAN_TILE_NETLIST),--netlist $(SCAN_TILE_NETLIST),--odb build/tile/4_place.odb --netlist $(SCAN_DIR)/tile.v)
SCAN_COLUMN_SOURCE := $(if $(SCAN_COLUMN_NETLIST),--netlist $(SCAN_COLUMN_NETLIST),--odb build/column/4_place.odb --netlist $(SCAN_DIR)/column.v)
# the synchronizers and reset stages, which stay out of the chains and whose paths the shift constraints except
SCAN_OUTSIDE := 'first_stage_reg$$|reset_n_reg$$|rst_out_n_reg$$'
# In shift mode both forwarded clocks carry the scan clock, axil_clk_out through the clock gate's test enable.
SCAN_COLUMN := --top tmt_column --clock scan_clk --model tb/tmt_pll_sim.sv --model views/tmt_pll/tmt_pll_model.sv \
  $(SCAN_COLUMN_SOURCE) --block $(SCAN_COLUMN_TILE) --outside $(SCAN_OUTSIDE) --forward core_clk_out --forward axil_clk_out

.PHONY: scan-shift-tile scan-shift-column scan-faults

# Verilator reads cells that Yosys writes from the kit's Liberty, in all three flavours, with the clock gates modelled
# by hand. Tap, filler and decap cells come from the kit's empty models.
$(SCAN_DIR)/cells.v: flow/common/cell_models.py $(SCAN_LIBERTY)
	@mkdir -p $(SCAN_DIR)
	python3 flow/common/cell_models.py --output $@ --flavour L --flavour SL $(SCAN_PLATFORM)/verilog/stdcell/empty.v $(SCAN_LIBERTY)

$(SCAN_DIR)/fakeram_256x64.v: $(SCAN_PLATFORM)/verilog/fakeram_256x64.v
	@mkdir -p $(SCAN_DIR)
	sed '/^ *specify/,/^ *endspecify/d' $< > $@

scan-shift-tile: $(SCAN_DIR)/cells.v $(SCAN_DIR)/fakeram_256x64.v
	@$(SCAN_SHIFT) --top tmt_tile --clock clk --build $(SCAN_DIR)/tile $(SCAN_TILE_SOURCE)

# The column's chains run through the tiles, so the column needs the tile netlist as well, and the PLL its model.
scan-shift-column: $(SCAN_DIR)/cells.v $(SCAN_DIR)/fakeram_256x64.v
	@test -f $(SCAN_COLUMN_TILE) || { echo "SCAN FAIL $(SCAN_COLUMN_TILE) is missing: run make scan-shift-tile first"; exit 1; }
	@$(SCAN_SHIFT) --build $(SCAN_DIR)/column $(SCAN_COLUMN)

# Plant a fault in a copy of the column netlist and pass only if the check then fails: two flops of chain 0 with their
# scan inputs swapped, which the trace must find, one flop with its scan enable tied low, which only the
# simulation can find, one flop whose scan enable a synchronizer drives, which the check of the flops outside the
# chains must find, and the driver of axil_clk_out cut from its clock, which only the pulse count can find.
scan-faults: $(SCAN_DIR)/cells.v $(SCAN_DIR)/fakeram_256x64.v
	@test -f $(SCAN_COLUMN_TILE) || { echo "SCAN FAIL $(SCAN_COLUMN_TILE) is missing: run make scan-shift-tile first"; exit 1; }
	@set -o pipefail; for fault in swap enable outside forward; do \
	  case $$fault in swap) finding="scan flops are on no chain";; enable) finding="bits wrong";; \
	    outside) finding="outside the chains, reaches pin SE";; forward) finding="axil_clk_out gave 0 pulses";; esac; \
	  echo "scan: planting fault $$fault"; \
	  if $(SCAN_SHIFT) --build $(SCAN_DIR)/fault-$$fault $(SCAN_COLUMN) --fault $$fault | tee $(SCAN_DIR)/fault-$$fault.log; then \
	    echo "scan: fault $$fault was not found"; exit 1; \
	  fi; \
	  grep -q "^SCAN FAIL .*$$finding" $(SCAN_DIR)/fault-$$fault.log || { echo "scan: fault $$fault stopped the check for another reason"; exit 1; }; \
	  echo "scan: fault $$fault found"; \
	done
