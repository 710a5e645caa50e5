# Relock ECO on the routed column (release 1.2)
#
# Kept for the record and no longer part of the build: rtl/, tb/ and model/ now hold the patched sources, so the
# patches no longer apply. These rules run at commit 95492fb, where this file is mk/relock.mk and the sign-off
# configuration beside it is signoff/column_relock.toml.

# The patched sources are a copy under build, so that rtl/ and the flow still build release 1.1. The base copy carries
# the bench and model patches over release 1.1's RTL, for the run that shows the new bench runs failing there.
RELOCK_COPY := build/relock
RELOCK_BASE_COPY := build/relock_base
RELOCK_RTL_PATCH := eco/relock/rtl.patch
RELOCK_BENCH_PATCHES := eco/relock/model.patch eco/relock/bench.patch
RELOCK_SOURCES := design.json $(shell find rtl tb model -type f 2>/dev/null | sort)
RELOCK_BUILD := build/column_relock
RELOCK_LOGS := $(RELOCK_BUILD)/logs
RELOCK_REPORTS := $(RELOCK_BUILD)/reports
RELOCK_THREADS := 6
RELOCK_ENV := ECO_BUILD=$(RELOCK_BUILD) TILE_VIEWS=$(TILE_VIEWS) THREADS=$(RELOCK_THREADS)

# release 1.1's final column, which the ECO starts from; named by absolute path so that make never rebuilds it here
RELOCK_START := $(abspath build/column)/final

# the changed registers: the distributor's ready and stopped flags
RELOCK_REGISTERS := u_distributor.ready_reg ingress_stopped_reg

# the cells' functions, which the cone's simulation reads, and the test controls held as in functional mode
RELOCK_LIBERTY := $(foreach flavour,LVT RVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_,\
  AO_$(flavour)_SS_nldm_211120.lib.gz INVBUF_$(flavour)_SS_nldm_220122.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz \
  SIMPLE_$(flavour)_SS_nldm_211120.lib.gz SEQ_$(flavour)_SS_nldm_220123.lib))
RELOCK_HOLD := scan_en=0 test_mode=0

define relock_run
	@mkdir -p $(RELOCK_LOGS) $(RELOCK_REPORTS)
	@echo "relock: $(1)"
	@$(RELOCK_ENV) $(2) > $(RELOCK_LOGS)/$(1).log 2>&1 || { tail -n 30 $(RELOCK_LOGS)/$(1).log; echo "relock: $(1) failed, log in $(RELOCK_LOGS)/$(1).log"; rm -f $@; exit 1; }
endef

.PHONY: relock-copy relock-base-copy relock-synth relock-eco relock-finish relock-bench relock-bench-base RELOCK_FORCE

relock-copy: $(RELOCK_COPY)/design.json
relock-base-copy: $(RELOCK_BASE_COPY)/design.json
relock-synth: $(RELOCK_BUILD)/synth.v
relock-eco: $(RELOCK_BUILD)/6_eco.odb
relock-finish: $(RELOCK_BUILD)/final.gds

RELOCK_FORCE:

# Each copy and stage is made again when the hash of its inputs changes. A copy empties its folder, so its stamp
# lies beside it.
$(RELOCK_COPY).hash: RELOCK_FORCE
	@$(COLUMN_STAMP) $@ eco/relock/copy.py $(RELOCK_RTL_PATCH) $(RELOCK_BENCH_PATCHES) $(RELOCK_SOURCES)

$(RELOCK_BASE_COPY).hash: RELOCK_FORCE
	@$(COLUMN_STAMP) $@ eco/relock/copy.py $(RELOCK_BENCH_PATCHES) $(RELOCK_SOURCES)

$(RELOCK_COPY)/design.json: $(RELOCK_COPY).hash
	python3 eco/relock/copy.py $(RELOCK_COPY) $(RELOCK_RTL_PATCH) $(RELOCK_BENCH_PATCHES)

$(RELOCK_BASE_COPY)/design.json: $(RELOCK_BASE_COPY).hash
	python3 eco/relock/copy.py $(RELOCK_BASE_COPY) $(RELOCK_BENCH_PATCHES)

# Synthesis reads only the RTL, so the bench and model patches leave it be.
$(RELOCK_BUILD)/synth.hash: RELOCK_FORCE
	@$(COLUMN_STAMP) $@ flow/column/synth.tcl flow/common/platform.tcl design.json eco/relock/copy.py \
	  $(RELOCK_RTL_PATCH) $(COLUMN_RTL) --setting abc_delay=$(COLUMN_ABC_DELAY)

$(RELOCK_BUILD)/patch.hash: $(RELOCK_BUILD)/synth.hash RELOCK_FORCE
	@$(COLUMN_STAMP) $@ eco/relock/cone.py eco/relock/patch.tcl build/column/finish.hash $< \
	  --setting registers="$(RELOCK_REGISTERS)" --setting hold="$(RELOCK_HOLD)" --setting threads=$(RELOCK_THREADS)

$(RELOCK_BUILD)/repair.hash: $(RELOCK_BUILD)/patch.hash RELOCK_FORCE
	@$(COLUMN_STAMP) $@ eco/relock/repair.tcl eco/relock/spef_filter.py flow/column/func.sdc flow/column/shift.sdc \
	  flow/common/rc.tcl flow/check/gate_liberty.py $(COLUMN_COMMON) $< --setting threads=$(RELOCK_THREADS)

$(RELOCK_BUILD)/route.hash: $(RELOCK_BUILD)/repair.hash RELOCK_FORCE
	@$(COLUMN_STAMP) $@ eco/relock/route_prepare.tcl eco/relock/route.py eco/relock/splice.py eco/relock/fill.tcl \
	  $< --setting threads=$(RELOCK_THREADS)

$(RELOCK_BUILD)/finish.hash: $(RELOCK_BUILD)/route.hash RELOCK_FORCE
	@$(COLUMN_STAMP) $@ flow/column/finish.tcl flow/column/levels.tcl flow/column/func.sdc flow/common/summary.tcl \
	  $(COLUMN_COMMON) $< --setting threads=$(RELOCK_THREADS)

# the patched column top, synthesized with the release's script
$(RELOCK_BUILD)/synth.v: $(RELOCK_BUILD)/synth.hash | $(RELOCK_COPY)/design.json
	$(call relock_run,1_synth,COLUMN_BUILD=$(RELOCK_BUILD) \
	  COLUMN_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("$(RELOCK_COPY)/design.json"))["files"]))')" \
	  COLUMN_ABC_DELAY=$(COLUMN_ABC_DELAY) yosys -c flow/column/synth.tcl)

# The changed cone from the new netlist, ended where the layout already holds the same function, swapped into
# release 1.1's final database with the dead gates removed, and placed with every kept cell locked.
$(RELOCK_BUILD)/1_patch.odb: $(RELOCK_BUILD)/patch.hash | $(RELOCK_BUILD)/synth.v $(RELOCK_START).odb $(RELOCK_START).v \
  $(RELOCK_START).def
	$(call relock_run,2_cone,python3 eco/relock/cone.py --synth $(RELOCK_BUILD)/synth.v --layout $(RELOCK_START).v \
	  --def $(RELOCK_START).def $(addprefix --lef ,$(COLUMN_GDS_LEFS)) $(addprefix --liberty ,$(RELOCK_LIBERTY)) \
	  $(addprefix --register ,$(RELOCK_REGISTERS)) $(addprefix --hold ,$(RELOCK_HOLD)) \
	  --inverter INVx1_ASAP7_75t_L --prefix eco_relock --out $(RELOCK_BUILD)/cone.json)
	@grep '^cone: [0-9]' $(RELOCK_LOGS)/2_cone.log | sed 's/^/relock: /'
	$(call relock_run,2_patch,ECO_START=$(RELOCK_START).odb openroad -no_init -exit eco/relock/patch.tcl)
	@sed 's/^/relock: patch /' $(RELOCK_REPORTS)/patch.txt

# Repair the new cells at each mode and corner, then time the result on the placement estimate.
RELOCK_REPAIR := ECO_SPEF=$(RELOCK_BUILD)/kept.spef openroad -no_init -exit eco/relock/repair.tcl
RELOCK_CORNERS := func_SS func_FF shift_SS shift_FF

$(RELOCK_BUILD)/2_setup.odb: $(RELOCK_BUILD)/repair.hash | $(RELOCK_BUILD)/1_patch.odb
	@python3 eco/relock/spef_filter.py $(RELOCK_START).spef $(RELOCK_BUILD)/kept.spef \
	  --nets $(RELOCK_BUILD)/patch_nets.txt --nets $(RELOCK_BUILD)/patch_removed_nets.txt
	$(call relock_run,3_func_SS,ECO_STEP=func_SS $(RELOCK_REPAIR))
	$(call relock_run,3_shift_SS,ECO_STEP=shift_SS $(RELOCK_REPAIR))
	$(call relock_run,3_func_FF,ECO_STEP=func_FF $(RELOCK_REPAIR))
	$(call relock_run,3_shift_FF,ECO_STEP=shift_FF $(RELOCK_REPAIR))
	$(call relock_run,3_setup,ECO_STEP=setup $(RELOCK_REPAIR))
	@for step in $(RELOCK_CORNERS); do \
	  $(RELOCK_ENV) ECO_STEP=check ECO_LABEL=placed ECO_DATABASE=$(RELOCK_BUILD)/2_setup.odb ECO_MODE=$${step%_*} \
	    ECO_CORNER=$${step#*_} $(RELOCK_REPAIR) > $(RELOCK_LOGS)/3_check_$$step.log 2>&1 \
	    || { tail -n 30 $(RELOCK_LOGS)/3_check_$$step.log; rm -f $@; exit 1; }; \
	done
	@cat $(foreach step,func_SS shift_SS func_FF shift_FF setup check_placed_func_SS check_placed_func_FF \
	  check_placed_shift_SS check_placed_shift_FF,$(RELOCK_REPORTS)/repair_$(step).txt) > $(RELOCK_REPORTS)/repair_summary.txt
	@sed 's/^/relock: repair /' $(RELOCK_REPORTS)/repair_summary.txt

# Route only the changed nets in a scratch session from the DEF, splice their wires back, and fill.
$(RELOCK_BUILD)/6_eco.odb: $(RELOCK_BUILD)/route.hash | $(RELOCK_BUILD)/2_setup.odb
	$(call relock_run,4_prepare,openroad -no_init -exit eco/relock/route_prepare.tcl)
	$(call relock_run,4_route,openroad -python -no_init -exit eco/relock/route.py)
	@grep -h 'Number of violations\|^route:' $(RELOCK_LOGS)/4_route.log | tail -n 3 | sed 's/^/relock: /'
	$(call relock_run,4_splice,ECO_SPLICE_INTO=2_setup.odb ECO_SPLICE_OUT=3_routed.odb \
	  openroad -python -no_init -exit eco/relock/splice.py)
	@grep -h '^splice:' $(RELOCK_LOGS)/4_splice.log | sed 's/^/relock: /'
	$(call relock_run,5_fill,openroad -no_init -exit eco/relock/fill.tcl)
	@grep -h '^fill:' $(RELOCK_LOGS)/5_fill.log | sed 's/^/relock: /'

# final database, netlist, parasitics and reports as the column's finish writes them, then the ECO's own paths
# timed on the extraction
$(RELOCK_BUILD)/final.odb: $(RELOCK_BUILD)/finish.hash | $(RELOCK_BUILD)/6_eco.odb
	$(call relock_run,7_finish,COLUMN_BUILD=$(RELOCK_BUILD) COLUMN_FINISH_STEP=write openroad -no_init -exit flow/column/finish.tcl)
	$(call relock_run,7_finish_fast,COLUMN_BUILD=$(RELOCK_BUILD) COLUMN_FINISH_STEP=fast openroad -no_init -exit flow/column/finish.tcl)
	@cat $(RELOCK_REPORTS)/final_summary_SS.txt $(RELOCK_REPORTS)/final_summary_FF.txt > $(RELOCK_REPORTS)/final_summary.txt
	@sed 's/^/relock: final /' $(RELOCK_REPORTS)/final_summary.txt
	@for step in $(RELOCK_CORNERS); do \
	  $(RELOCK_ENV) ECO_STEP=check ECO_LABEL=routed ECO_DATABASE=$(RELOCK_BUILD)/final.odb ECO_SPEF=$(RELOCK_BUILD)/final.spef \
	    ECO_MODE=$${step%_*} ECO_CORNER=$${step#*_} openroad -no_init -exit eco/relock/repair.tcl \
	    > $(RELOCK_LOGS)/7_check_$$step.log 2>&1 || { tail -n 30 $(RELOCK_LOGS)/7_check_$$step.log; rm -f $@; exit 1; }; \
	done
	@cat $(foreach step,$(RELOCK_CORNERS),$(RELOCK_REPORTS)/repair_check_routed_$(step).txt) \
	  > $(RELOCK_REPORTS)/routed_summary.txt
	@sed 's/^/relock: /' $(RELOCK_REPORTS)/routed_summary.txt

# the GDS with the routed tile merged in, as for the column
$(RELOCK_BUILD)/final.gds: $(RELOCK_BUILD)/final.odb | $(TILE_FINAL).gds
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(RELOCK_BUILD)/klayout.lyt --lef-files $(COLUMN_GDS_LEFS) --reference-dir $(RELOCK_BUILD)
	$(call relock_run,8_gds,GDS_ALLOW_EMPTY='fakeram.*|tmt_pll' klayout -zz -rd design_name=tmt_column \
	  -rd in_def=$(RELOCK_BUILD)/final.def -rd in_files="$(COLUMN_GDS_CELLS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(RELOCK_BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	@grep -h 'ERROR\|WARNING' $(RELOCK_LOGS)/8_gds.log | sed 's/^/relock: gds /'

# The new bench runs on the patched copy, and on release 1.1's RTL, where they must fail on their time-out.
relock-bench: relock-copy
	signoff run signoff/column_relock.toml --only lock,design,bench -j 4 --out build/relock-bench

relock-bench-base: relock-base-copy
	@set -o pipefail; signoff run signoff/column_relock.toml -D copy=relock_base --only design,bench -j 4 \
	  --out build/relock-bench-base | tee build/relock-bench-base.log; status=$$?; \
	if [ $$status -eq 0 ] && ! grep -q 'SIGNOFF FAIL' build/relock-bench-base.log; then \
	  echo "relock: the new runs passed on release 1.1's RTL"; exit 1; fi
	@grep -q 'relock_unarmed' build/relock-bench-base.log && grep -q 'relock_armed' build/relock-bench-base.log \
	  || { echo "relock: release 1.1's RTL failed, but not on the new runs"; exit 1; }
	@echo "relock: the new runs fail on release 1.1's RTL"
