# Cross-level checks: flat timing, clock insertion and skew, IR sum, SLVT share

CHECK_BUILD ?= build/check
CHECK_JOBS ?= 3

# Each level's netlist, parasitics and report, as its sign-off run leaves them
CHECK_TILE ?= build/signoff/tile
CHECK_COLUMN ?= build/signoff/column
CHECK_TILE_NETLIST ?= $(CHECK_TILE)/layout/final.v
CHECK_TILE_PARASITICS ?= $(CHECK_TILE)/parasitics
CHECK_TILE_REPORT ?= $(CHECK_TILE)/report.json
CHECK_COLUMN_NETLIST ?= $(CHECK_COLUMN)/layout/final.v
CHECK_COLUMN_PARASITICS ?= $(CHECK_COLUMN)/parasitics
CHECK_COLUMN_REPORT ?= $(CHECK_COLUMN)/report.json
CHECK_FUNC_SDC ?= flow/column/func.sdc
CHECK_SHIFT_SDC ?= flow/column/shift.sdc

CHECK_LEF := $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef views/tmt_pll/tmt_pll.lef

CHECK_TIMING_INPUTS = --tile-netlist $(CHECK_TILE_NETLIST) --tile-parasitics $(CHECK_TILE_PARASITICS) \
  --column-netlist $(CHECK_COLUMN_NETLIST) --column-parasitics $(CHECK_COLUMN_PARASITICS) \
  --sdc func=$(CHECK_FUNC_SDC) --sdc shift=$(CHECK_SHIFT_SDC) --jobs $(CHECK_JOBS)

.PHONY: checks check-flat check-clock check-ir check-slvt check-faults

checks: check-flat check-clock check-ir check-slvt

check-flat:
	python3 flow/check/flat.py --out $(CHECK_BUILD)/flat $(CHECK_TIMING_INPUTS)

# The clock check reads the functional sessions of check-flat, and runs them first where they are missing or stale.
check-clock:
	python3 flow/check/clock.py --out $(CHECK_BUILD)/flat $(CHECK_TIMING_INPUTS)

check-ir:
	python3 flow/check/ir.py --tile-report $(CHECK_TILE_REPORT) --column-report $(CHECK_COLUMN_REPORT)

check-slvt:
	python3 flow/check/slvt.py --tile-netlist $(CHECK_TILE_NETLIST) --column-netlist $(CHECK_COLUMN_NETLIST) \
	  $(addprefix --lef ,$(CHECK_LEF)) --macro tmt_tile

# Run a check on a bad input: it must exit non-zero and name the expected cause on its last line.
CHECK_FAULTS := $(CHECK_BUILD)/faults
define check_rejects
	@echo "check-faults: $(1) on $(2)"
	@set -o pipefail; $(4) 2>&1 | tee $(CHECK_FAULTS)/$(1).log; status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ] || ! tail -n 1 $(CHECK_FAULTS)/$(1).log | grep -q "^CHECK FAIL $(1): .*$(3)"; then \
	  echo "check-faults: $(1) did not reject $(2)"; exit 1; fi
	@echo "check-faults: $(1) rejected $(2)"
endef

# A late forwarded clock must be rejected on its offset, not on a missing figure.
LATE_FORWARD_CAUSE := +[0-9.]* ps from the mean arrival

check-faults:
	@mkdir -p $(CHECK_FAULTS)/flat/parasitics $(CHECK_FAULTS)/clock $(CHECK_FAULTS)/forward $(CHECK_FAULTS)/forward-axil \
	  $(CHECK_FAULTS)/ir $(CHECK_FAULTS)/slvt
	@python3 flow/check/faults.py cut-spef $(CHECK_COLUMN_PARASITICS)/SS.spef $(CHECK_FAULTS)/flat/parasitics/SS.spef
	$(call check_rejects,flat,a cut column SPEF,unannotated drivers,python3 flow/check/flat.py \
	  --out $(CHECK_FAULTS)/flat $(CHECK_TIMING_INPUTS) --column-parasitics $(CHECK_FAULTS)/flat/parasitics \
	  --modes func --corners SS)
	@python3 flow/check/faults.py untime-lock $(CHECK_SHIFT_SDC) $(CHECK_FAULTS)/flat/shift.sdc
	$(call check_rejects,flat,shift constraints without a bound on lock,unconstrained endpoints,python3 flow/check/flat.py \
	  --out $(CHECK_FAULTS)/flat $(CHECK_TIMING_INPUTS) --sdc shift=$(CHECK_FAULTS)/flat/shift.sdc --modes shift --corners SS)
	@python3 flow/check/faults.py late-clock $(CHECK_FUNC_SDC) $(CHECK_FAULTS)/clock/func.sdc
	$(call check_rejects,clock,an SRAM clock pin made late,u_tile7/,python3 flow/check/clock.py \
	  --out $(CHECK_FAULTS)/clock $(CHECK_TIMING_INPUTS) --sdc func=$(CHECK_FAULTS)/clock/func.sdc --corners SS)
	@python3 flow/check/faults.py late-forward --port core_clk_out $(CHECK_FUNC_SDC) $(CHECK_FAULTS)/forward/func.sdc
	$(call check_rejects,clock,a late core_clk_out,core_clk_out $(LATE_FORWARD_CAUSE),python3 flow/check/clock.py \
	  --out $(CHECK_FAULTS)/forward $(CHECK_TIMING_INPUTS) --sdc func=$(CHECK_FAULTS)/forward/func.sdc --corners SS)
	@python3 flow/check/faults.py late-forward --port axil_clk_out $(CHECK_FUNC_SDC) $(CHECK_FAULTS)/forward-axil/func.sdc
	$(call check_rejects,clock,a late axil_clk_out,axil_clk_out $(LATE_FORWARD_CAUSE),python3 flow/check/clock.py \
	  --out $(CHECK_FAULTS)/forward-axil $(CHECK_TIMING_INPUTS) --sdc func=$(CHECK_FAULTS)/forward-axil/func.sdc \
	  --corners SS)
	@python3 flow/check/faults.py over-drop $(CHECK_TILE_REPORT) $(CHECK_FAULTS)/ir/tile_report.json
	$(call check_rejects,ir,a tile report with an over-limit VDD drop,VDD drop,python3 flow/check/ir.py \
	  --tile-report $(CHECK_FAULTS)/ir/tile_report.json --column-report $(CHECK_COLUMN_REPORT))
	@python3 flow/check/faults.py slvt-netlist $(CHECK_TILE_NETLIST) $(CHECK_FAULTS)/slvt/tile.v
	$(call check_rejects,slvt,a tile netlist with SLVT cells renamed in,tile: SLVT,python3 flow/check/slvt.py \
	  --tile-netlist $(CHECK_FAULTS)/slvt/tile.v --column-netlist $(CHECK_COLUMN_NETLIST) \
	  $(addprefix --lef ,$(CHECK_LEF)) --macro tmt_tile)
	@echo "check-faults: every check rejected its bad input"
