# Column testbench on Verilator

SIM_DIR := build/sim
SIM_JOBS ?= 2
SIM_PLATFORM := $(FLOW_HOME)/platforms/asap7/verilog
SIM_CELLS := $(addprefix $(SIM_PLATFORM)/stdcell/asap7sc7p5t_,INVBUF_RVT_TT_201020.v SEQ_RVT_TT_220101.v AO_RVT_TT_201020.v)

# Files and runs as design.json lists them; the PLL model stands in for the stub. Files in SIM_REPLACE take the
# place of the RTL files of the same name, for a run on a scratch copy in a SIM_DIR of its own.
SIM_REPLACE ?=
SIM_DESIGN := $(filter-out rtl/column/tmt_pll.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
SIM_RTL := $(filter-out $(foreach file,$(SIM_REPLACE),%/$(notdir $(file))),$(SIM_DESIGN)) $(SIM_REPLACE)
SIM_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ":") for run in json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SIM_MODEL := views/tmt_pll/tmt_pll_model.sv

SIM_FLAGS := --binary -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --top-module tmt_column_tb

CASES := tests/cases/products.hex tests/cases/fill.hex tests/cases/result.hex

.PHONY: bench bench-random cases

# regenerate the cases from the reference model
cases:
	python3 model/tmt_ref.py --self-test
	python3 model/make_cases.py

# The kit's SRAM model ORs a write into the old word, so the bench uses a copy that stores it.
$(SIM_DIR)/fakeram_256x64.v: $(SIM_PLATFORM)/fakeram_256x64.v
	@mkdir -p $(SIM_DIR)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@
	grep -q '<= wd_in;' $@

$(SIM_DIR)/obj/bench: $(SIM_RTL) $(SIM_BENCH) $(SIM_MODEL) $(SIM_DIR)/fakeram_256x64.v
	@echo "bench: building with Verilator"
	verilator $(SIM_FLAGS) --Mdir $(SIM_DIR)/obj -o bench -j $(SIM_JOBS) \
	  tb/tmt_pll_sim.sv $(SIM_MODEL) $(SIM_CELLS) $(SIM_DIR)/fakeram_256x64.v $(SIM_RTL) $(filter-out tb/tmt_pll_sim.sv,$(SIM_BENCH)) \
	  > $(SIM_DIR)/build.log 2>&1 || { grep -m 20 '%Error' $(SIM_DIR)/build.log; exit 1; }

# run every run of design.json from the project's root, as the sign-off runs them
bench: $(SIM_DIR)/obj/bench $(CASES)
	@failed=0; total=0; \
	for run in $(SIM_RUNS); do \
	  args=$$(echo $$run | tr ':' ' '); \
	  name=$$(echo $$run | tr -d '+' | tr ':' ','); \
	  start=$$(date +%s.%N); \
	  $(SIM_DIR)/obj/bench +verilator+seed+1 $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  last=$$(grep -v '^- \|^FIGURE\|^SIGNOFF\|^$$' $(SIM_DIR)/$$name.log | tail -n 1); \
	  figure=$$(grep -h '^FIGURE' $(SIM_DIR)/$$name.log | tr '\n' ' '); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$$name.log; then \
	    printf 'bench: %-28s PASS %6.1f s %s\n' $$name $$seconds "$$figure"; \
	  else \
	    printf 'bench: %-28s FAIL %6.1f s %s\n' $$name $$seconds "$$(grep -m 1 'BENCH FAIL' $(SIM_DIR)/$$name.log || echo "$$last")"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	printf 'bench: %s s in all, %d failed, logs in %s\n' $$total $$failed $(SIM_DIR); \
	test $$failed -eq 0

# run every run of design.json from random initial state, once for each seed
BENCH_RANDOM_DIR ?= build/sim-random
BENCH_RANDOM_SEEDS ?= 1 2 3
BENCH_RANDOM_PARALLEL ?= 4

bench-random: $(CASES)
	@$(MAKE) --no-print-directory SIM_DIR=$(BENCH_RANDOM_DIR) $(BENCH_RANDOM_DIR)/obj/bench

	@echo "bench-random: seeds $(BENCH_RANDOM_SEEDS), $(BENCH_RANDOM_PARALLEL) runs at a time"
	@for seed in $(BENCH_RANDOM_SEEDS); do \
	  mkdir -p $(BENCH_RANDOM_DIR)/seed$$seed; rm -f $(BENCH_RANDOM_DIR)/seed$$seed/*.log; \
	  for run in $(SIM_RUNS); do echo "$$seed $$run"; done; \
	done | xargs -P $(BENCH_RANDOM_PARALLEL) -n 2 sh -c '\
	  name=$$(echo $$2 | tr -d "+" | tr ":" ","); \
	  timeout 300 $(BENCH_RANDOM_DIR)/obj/bench +verilator+rand+reset+2 +verilator+seed+$$1 $$(echo $$2 | tr ":" " ") \
	    +period_ns=$(SIM_PERIOD_NS) > $(BENCH_RANDOM_DIR)/seed$$1/$$name.log 2>&1; \
	  echo "bench-random: seed $$1 $$name finished (exit $$?)"' _

	@failed=0; \
	for seed in $(BENCH_RANDOM_SEEDS); do \
	  for run in $(SIM_RUNS); do \
	    name=$$(echo $$run | tr -d '+' | tr ':' ','); \
	    log=$(BENCH_RANDOM_DIR)/seed$$seed/$$name.log; \
	    last=$$(grep -v '^- \|^FIGURE\|^SIGNOFF\|^$$' $$log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|Assertion failed\|%Error' $$log; then \
	      printf 'bench-random: seed %-3s %-28s PASS\n' $$seed $$name; \
	    else \
	      printf 'bench-random: seed %-3s %-28s FAIL %s\n' $$seed $$name "$$(grep -m 1 'BENCH FAIL\|%Error' $$log || echo "$$last")"; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	printf 'bench-random: %d failed, logs in %s/seedN\n' $$failed $(BENCH_RANDOM_DIR); \
	test $$failed -eq 0

# Release 1.2's AXI4-Lite slave and resets against this bench: the parts of run reset_axil that cover the slave's
# handling of PLL_CFG around axil_rst_n must fail there, and every other run must pass.
BENCH_BASE_COMMIT := f9d7c96
BENCH_BASE_DIR := build/bench-base
BENCH_BASE_FILES := rtl/column/tmt_axil_slave.sv rtl/column/tmt_reset_root.sv rtl/column/tmt_column.sv

.PHONY: bench-base
bench-base: $(CASES)
	@mkdir -p $(BENCH_BASE_DIR)/rtl/column
	@for file in $(BENCH_BASE_FILES); do git show $(BENCH_BASE_COMMIT):$$file > $(BENCH_BASE_DIR)/$$file || exit 1; done
	@echo "bench-base: $(BENCH_BASE_FILES) from commit $(BENCH_BASE_COMMIT)"
	@set -o pipefail; $(MAKE) --no-print-directory bench SIM_DIR=$(BENCH_BASE_DIR)/sim \
	  SIM_REPLACE="$(addprefix $(BENCH_BASE_DIR)/,$(BENCH_BASE_FILES))" | tee $(BENCH_BASE_DIR)/bench.log; true
	@$(BENCH_BASE_DIR)/sim/obj/bench +verilator+seed+1 +test=reset_axil +skip_cut_writes +period_ns=$(SIM_PERIOD_NS) \
	  > $(BENCH_BASE_DIR)/withdrawn.log 2>&1; grep -m 1 'BENCH FAIL' $(BENCH_BASE_DIR)/withdrawn.log | sed 's/^/bench-base: withdrawn writes alone: /'; true
	@failed=$$(grep -c '^bench: .* FAIL ' $(BENCH_BASE_DIR)/bench.log); \
	if [ "$$failed" -eq 1 ] && grep -q '^bench: test=reset_axil  *FAIL .*cut [0-9] cycles after its handshake' $(BENCH_BASE_DIR)/bench.log \
	  && grep -q 'BENCH FAIL .*never transferred' $(BENCH_BASE_DIR)/withdrawn.log; then \
	  echo "bench-base: reset_axil fails on commit $(BENCH_BASE_COMMIT)'s slave in the cut writes and, run without them, in the withdrawn writes, as it must, and every other run passes"; \
	else \
	  echo "bench-base: FAIL, expected reset_axil alone to fail, in the cut writes and then in the withdrawn writes ($$failed runs failed)"; exit 1; \
	fi
