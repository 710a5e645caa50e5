# Column flow, and the tile views it reads

COLUMN_BUILD := build/column
# The folder whose final files the hand-off, the scan check and the floorplan check read
COLUMN_FINAL ?= $(COLUMN_BUILD)
COLUMN_LOGS := $(COLUMN_BUILD)/logs
COLUMN_REPORTS := $(COLUMN_BUILD)/reports
COLUMN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
COLUMN_COMMON := flow/common/platform.tcl flow/common/libraries.tcl flow/column/macros.tcl
COLUMN_STAMP := python3 flow/common/stamp.py
# The sign-off's feed points, from the power grid's bump list. After a change to the grid, write them anew with
# make column-pdn COLUMN_WRITE_BUMPS=1; otherwise the grid stage fails when they differ.
COLUMN_BUMPS := signoff/column.bumps.toml
PLL_VIEWS := views/tmt_pll/tmt_pll.lef $(foreach corner,ss tt ff,views/tmt_pll/tmt_pll_$(corner).lib)

# The tile's abstract and timing views come from its routed database and extracted parasitics. Its final files are
# named by absolute path, which no tile rule matches, so that make only checks that they exist and never rebuilds the
# tile from a column target. The tile's finish stamp stands for their content.
TILE_VIEWS := build/tile/views
TILE_FINAL := $(abspath build/tile)/final
TILE_VIEW_SOURCE := $(TILE_FINAL).odb
TILE_VIEW_FILES := $(TILE_VIEWS)/tmt_tile.lef $(foreach corner,ss tt ff,$(TILE_VIEWS)/tmt_tile_$(corner).lib) \
  $(TILE_VIEWS)/insertion.txt

# The column runs its tools at a pinned thread count, since the routers' results depend on it.
COLUMN_THREADS := 6
COLUMN_ENV := COLUMN_BUILD=$(COLUMN_BUILD) TILE_VIEWS=$(TILE_VIEWS) THREADS=$(COLUMN_THREADS)

# the delay that ABC maps the top logic for (ps)
COLUMN_ABC_DELAY := 800

COLUMN_PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
COLUMN_COUNT := python3 flow/common/cell_count.py --top tmt_column --macro tmt_tile --macro tmt_pll \
  $(foreach flavour,L R SL,--lef $(COLUMN_PLATFORM_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  --lef views/tmt_pll/tmt_pll.lef --lef $(TILE_VIEWS)/tmt_tile.lef

# Run a tool with its log under build, and show the log's end when it fails. A stage that runs several sessions
# writes its target in an early one, so a failure removes the target, or make would take it for finished.
define column_run
	@mkdir -p $(COLUMN_LOGS) $(COLUMN_REPORTS)
	@echo "column: $(1)"
	@$(COLUMN_ENV) $(2) > $(COLUMN_LOGS)/$(1).log 2>&1 || { tail -n 30 $(COLUMN_LOGS)/$(1).log; echo "column: $(1) failed, log in $(COLUMN_LOGS)/$(1).log"; rm -f $@; exit 1; }
endef

.PHONY: column-synth column-floorplan column-pdn column-global column-place column-cts column-grt column-route \
  column-eco column-finish tile-views check-floorplan COLUMN_FORCE

column-synth: $(COLUMN_BUILD)/synth.v
column-floorplan: $(COLUMN_BUILD)/2_floorplan.odb
column-pdn: $(COLUMN_BUILD)/3_pdn.odb
column-global: $(COLUMN_BUILD)/4_1_global.odb
column-place: $(COLUMN_BUILD)/4_place.odb
column-cts: $(COLUMN_BUILD)/5_cts.odb
column-grt: $(COLUMN_BUILD)/6_1_grt.odb
column-route: $(COLUMN_BUILD)/6_route.odb
column-eco: $(COLUMN_BUILD)/6_eco.odb
column-finish: $(COLUMN_BUILD)/final.gds
tile-views: $(TILE_VIEW_FILES)

COLUMN_FORCE:

# Each stage reruns when the hash of its inputs changes, and each hash takes in the one of the stage before.
$(TILE_VIEWS)/views.hash: COLUMN_FORCE | $(TILE_VIEW_SOURCE) $(TILE_FINAL).spef
	@$(COLUMN_STAMP) $@ flow/column/tile_views.tcl flow/tile/func.sdc flow/common/platform.tcl \
	  flow/common/libraries.tcl build/tile/finish.hash --setting threads=$(COLUMN_THREADS)

$(COLUMN_BUILD)/synth.hash: COLUMN_FORCE
	@$(COLUMN_STAMP) $@ flow/column/synth.tcl flow/common/platform.tcl design.json $(COLUMN_RTL) \
	  --setting abc_delay=$(COLUMN_ABC_DELAY)

$(COLUMN_BUILD)/floorplan.hash: $(COLUMN_BUILD)/synth.hash $(TILE_VIEWS)/views.hash COLUMN_FORCE
	@$(COLUMN_STAMP) $@ flow/column/floorplan.tcl $(COLUMN_COMMON) $(PLL_VIEWS) $(COLUMN_BUILD)/synth.hash \
	  $(TILE_VIEWS)/views.hash --setting threads=$(COLUMN_THREADS)

$(COLUMN_BUILD)/pdn.hash: $(COLUMN_BUILD)/floorplan.hash COLUMN_FORCE
	@$(COLUMN_STAMP) $@ flow/column/pdn.tcl $(COLUMN_COMMON) $< --setting threads=$(COLUMN_THREADS)

$(COLUMN_BUILD)/global.hash: $(COLUMN_BUILD)/pdn.hash COLUMN_FORCE
	@$(COLUMN_STAMP) $@ flow/column/place.tcl flow/column/func.sdc flow/common/rc.tcl $(COLUMN_COMMON) $< \
	  --setting threads=$(COLUMN_THREADS)

$(COLUMN_BUILD)/place.hash: $(COLUMN_BUILD)/global.hash COLUMN_FORCE
	@$(COLUMN_STAMP) $@ flow/column/place.tcl flow/column/func.sdc flow/common/rc.tcl $(COLUMN_COMMON) $< \
	  --setting threads=$(COLUMN_THREADS)

$(COLUMN_BUILD)/cts.hash: $(COLUMN_BUILD)/place.hash COLUMN_FORCE
	@$(COLUMN_STAMP) $@ flow/column/cts.tcl flow/column/levels.tcl flow/column/func.sdc flow/common/rc.tcl \
	  flow/common/summary.tcl $(COLUMN_COMMON) $< --setting threads=$(COLUMN_THREADS)

$(COLUMN_BUILD)/grt.hash: $(COLUMN_BUILD)/cts.hash COLUMN_FORCE
	@$(COLUMN_STAMP) $@ flow/column/route.tcl flow/column/levels.tcl flow/column/func.sdc flow/common/rc.tcl \
	  flow/common/summary.tcl $(COLUMN_COMMON) $< --setting threads=$(COLUMN_THREADS)

$(COLUMN_BUILD)/route.hash: $(COLUMN_BUILD)/grt.hash COLUMN_FORCE
	@$(COLUMN_STAMP) $@ flow/column/route.tcl $(COLUMN_COMMON) $< --setting threads=$(COLUMN_THREADS)

$(COLUMN_BUILD)/eco.hash: $(COLUMN_BUILD)/route.hash COLUMN_FORCE
	@$(COLUMN_STAMP) $@ flow/column/eco.tcl flow/column/extract.tcl flow/column/levels.tcl flow/column/func.sdc \
	  flow/column/shift.sdc flow/common/rc.tcl \
	  flow/common/summary.tcl flow/check/gate_liberty.py $(COLUMN_COMMON) $< --setting threads=$(COLUMN_THREADS)

$(COLUMN_BUILD)/finish.hash: $(COLUMN_BUILD)/eco.hash COLUMN_FORCE
	@$(COLUMN_STAMP) $@ flow/column/finish.tcl flow/column/levels.tcl flow/column/func.sdc flow/common/summary.tcl \
	  $(COLUMN_COMMON) $< --setting threads=$(COLUMN_THREADS)

# Tile views, one corner a session, since with several corners loaded every view gets the slow clock-to-output.
# Each session adds its corner's clock insertion to insertion.txt.
$(TILE_VIEW_FILES) &: $(TILE_VIEWS)/views.hash
	@mkdir -p $(TILE_VIEWS)
	@echo "# corner, sinks, count, mean, first and last arrival in ps from the tile's clk pin" > $(TILE_VIEWS)/insertion.txt
	@for corner in SS TT FF; do \
	  echo "tile: views $$corner"; \
	  TILE_VIEW_CORNER=$$corner TILE_VIEW_SOURCE=$(TILE_VIEW_SOURCE) TILE_VIEWS=$(TILE_VIEWS) THREADS=$(COLUMN_THREADS) \
	    openroad -no_init -exit flow/column/tile_views.tcl > $(TILE_VIEWS)/views_$$corner.log 2>&1 \
	    || { tail -n 30 $(TILE_VIEWS)/views_$$corner.log; echo "tile: views $$corner failed"; exit 1; }; \
	done

# synthesis, with the tile and the PLL as black boxes
$(COLUMN_BUILD)/synth.v: $(COLUMN_BUILD)/synth.hash
	$(call column_run,1_synth,COLUMN_RTL="$(COLUMN_RTL)" COLUMN_ABC_DELAY=$(COLUMN_ABC_DELAY) yosys -c flow/column/synth.tcl)

# Count the synthesized cells once the tile's abstract gives its size, then lay out the floorplan and the power grid.
$(COLUMN_BUILD)/2_floorplan.odb: $(COLUMN_BUILD)/floorplan.hash | $(COLUMN_BUILD)/synth.v $(TILE_VIEW_FILES)
	@mkdir -p $(COLUMN_REPORTS)
	@$(COLUMN_COUNT) $(COLUMN_BUILD)/synth.v > $(COLUMN_REPORTS)/synth_cells.txt
	@sed 's/^/column: /' $(COLUMN_REPORTS)/synth_cells.txt
	$(call column_run,2_floorplan,openroad -no_init -exit flow/column/floorplan.tcl)
	@grep '^floorplan: \(die\|spine\|PLL\)' $(COLUMN_LOGS)/2_floorplan.log | sed 's/^/column: /'

$(COLUMN_BUILD)/3_pdn.odb: $(COLUMN_BUILD)/pdn.hash | $(COLUMN_BUILD)/2_floorplan.odb
	$(call column_run,3_pdn,openroad -no_init -exit flow/column/pdn.tcl)
	@grep '^pdn: .*bump' $(COLUMN_LOGS)/3_pdn.log | sed 's/^/column: /'
	@python3 flow/column/bump_sources.py $(COLUMN_REPORTS)/bumps.txt $(COLUMN_BUMPS) \
	  $(if $(filter 1,$(COLUMN_WRITE_BUMPS)),,--check) || { rm -f $@; exit 1; }

# global placement, then repair and detailed placement
$(COLUMN_BUILD)/4_1_global.odb: $(COLUMN_BUILD)/global.hash | $(COLUMN_BUILD)/3_pdn.odb
	$(call column_run,4_1_global,COLUMN_PLACE_STEP=global openroad -no_init -exit flow/column/place.tcl)

$(COLUMN_BUILD)/4_place.odb: $(COLUMN_BUILD)/place.hash | $(COLUMN_BUILD)/4_1_global.odb
	$(call column_run,4_place,COLUMN_PLACE_STEP=detail openroad -no_init -exit flow/column/place.tcl)
	@sed 's/^/column: /' $(COLUMN_REPORTS)/place_summary.txt

# floorplan and scan rules on the placed column
check-floorplan: $(COLUMN_BUILD)/4_place.odb
	openroad -python -no_init flow/check_floorplan.py --level column --odb $(COLUMN_BUILD)/4_place.odb

# clock tree and repair at SS, hold repair at FF, then the report at SS, each corner in a session of its own
$(COLUMN_BUILD)/5_cts.odb: $(COLUMN_BUILD)/cts.hash | $(COLUMN_BUILD)/4_place.odb $(TILE_VIEW_FILES)
	$(call column_run,5_1_tree,COLUMN_CTS_STEP=tree openroad -no_init -exit flow/column/cts.tcl)
	@grep '^\(cts: \(trunk\|tap\)\|balance:\)' $(COLUMN_LOGS)/5_1_tree.log | sed 's/^/column: /'
	$(call column_run,5_2_hold,COLUMN_CTS_STEP=hold openroad -no_init -exit flow/column/cts.tcl)
	$(call column_run,5_3_report,COLUMN_CTS_STEP=report openroad -no_init -exit flow/column/cts.tcl)
	@cat $(COLUMN_REPORTS)/cts_summary_SS.txt $(COLUMN_REPORTS)/cts_summary_FF.txt > $(COLUMN_REPORTS)/cts_summary.txt
	@sed 's/^/column: cts /' $(COLUMN_REPORTS)/cts_summary.txt

# global route with the taps balanced again, repair at SS and hold repair at FF, each corner in a session of its
# own, then the check at SS that writes the database for detailed routing only when timing is close; then detailed
# route and fill
$(COLUMN_BUILD)/6_1_grt.odb: $(COLUMN_BUILD)/grt.hash | $(COLUMN_BUILD)/5_cts.odb
	$(call column_run,6_1_balance,COLUMN_ROUTE_STEP=balance openroad -no_init -exit flow/column/route.tcl)
	@grep '^\(route: \|balance:\)' $(COLUMN_LOGS)/6_1_balance.log | sed 's/^/column: /'
	$(call column_run,6_1_trim,COLUMN_ROUTE_STEP=trim openroad -no_init -exit flow/column/route.tcl)
	@grep '^trim:' $(COLUMN_LOGS)/6_1_trim.log | sed 's/^/column: /'
	$(call column_run,6_1_global,COLUMN_ROUTE_STEP=global openroad -no_init -exit flow/column/route.tcl)
	$(call column_run,6_1_hold,COLUMN_ROUTE_STEP=hold openroad -no_init -exit flow/column/route.tcl)
	$(call column_run,6_1_check,COLUMN_ROUTE_STEP=check openroad -no_init -exit flow/column/route.tcl)
	@grep -h -A 12 'Final congestion report' $(COLUMN_LOGS)/6_1_check.log | grep '^Total' | tail -n 1 \
	  | sed 's/^/column: grt overflow /'
	@cat $(COLUMN_REPORTS)/grt_summary_SS.txt $(COLUMN_REPORTS)/grt_summary_FF.txt > $(COLUMN_REPORTS)/grt_summary.txt
	@sed 's/^/column: grt /' $(COLUMN_REPORTS)/grt_summary.txt

$(COLUMN_BUILD)/6_route.odb: $(COLUMN_BUILD)/route.hash | $(COLUMN_BUILD)/6_1_grt.odb
	$(call column_run,6_route,COLUMN_ROUTE_STEP=detail openroad -no_init -exit flow/column/route.tcl)
	@grep -h 'Number of violations' $(COLUMN_LOGS)/6_route.log | tail -n 1 | sed 's/^/column: drt /'

# ECO on the routed database: slew, load and hold at SS, hold in each mode at each corner, setup at SS, then the new
# route and fill, each corner and mode in a session of its own, and a check of each on the new wires. The route step
# copies the routed database unchanged when nothing needs repair.
COLUMN_ECO := openroad -no_init -exit flow/column/eco.tcl

$(COLUMN_BUILD)/6_eco.odb: $(COLUMN_BUILD)/eco.hash | $(COLUMN_BUILD)/6_route.odb
	$(call column_run,6_eco_func_SS,COLUMN_ECO_STEP=func_SS $(COLUMN_ECO))
	$(call column_run,6_eco_shift_SS,COLUMN_ECO_STEP=shift_SS $(COLUMN_ECO))
	$(call column_run,6_eco_func_FF,COLUMN_ECO_STEP=func_FF $(COLUMN_ECO))
	$(call column_run,6_eco_shift_FF,COLUMN_ECO_STEP=shift_FF $(COLUMN_ECO))
	$(call column_run,6_eco_route,COLUMN_ECO_STEP=route $(COLUMN_ECO))
	@grep -h 'Number of violations' $(COLUMN_LOGS)/6_eco_route.log | tail -n 1 | sed 's/^/column: eco drt /'
	$(call column_run,6_eco_check_func_SS,COLUMN_ECO_STEP=check COLUMN_ECO_MODE=func COLUMN_ECO_CORNER=SS $(COLUMN_ECO))
	$(call column_run,6_eco_check_func_FF,COLUMN_ECO_STEP=check COLUMN_ECO_MODE=func COLUMN_ECO_CORNER=FF $(COLUMN_ECO))
	$(call column_run,6_eco_check_shift_SS,COLUMN_ECO_STEP=check COLUMN_ECO_MODE=shift COLUMN_ECO_CORNER=SS $(COLUMN_ECO))
	$(call column_run,6_eco_check_shift_FF,COLUMN_ECO_STEP=check COLUMN_ECO_MODE=shift COLUMN_ECO_CORNER=FF $(COLUMN_ECO))
	$(call column_run,6_eco_check_func_TT,COLUMN_ECO_STEP=check COLUMN_ECO_MODE=func COLUMN_ECO_CORNER=TT $(COLUMN_ECO))
	@cat $(foreach step,func_SS shift_SS func_FF shift_FF route check_func_SS check_func_FF check_shift_SS check_shift_FF \
	  check_func_TT,$(COLUMN_REPORTS)/eco_$(step).txt) > $(COLUMN_REPORTS)/eco_summary.txt
	@sed 's/^/column: eco /' $(COLUMN_REPORTS)/eco_summary.txt

# Final database, netlist and parasitics, then the GDS streamed by KLayout from the DEF with the platform's layer
# map and cell layouts and the routed tile's own GDS. The PLL is an abstract with no layout of its own, so it stays
# an empty cell, as do the SRAMs inside the tile's GDS.
COLUMN_GDS_LEFS := $(COLUMN_PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(COLUMN_PLATFORM_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  views/tmt_pll/tmt_pll.lef $(TILE_VIEWS)/tmt_tile.lef
COLUMN_GDS_CELLS := $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
  $(TILE_FINAL).gds

$(COLUMN_BUILD)/final.odb: $(COLUMN_BUILD)/finish.hash | $(COLUMN_BUILD)/6_eco.odb
	$(call column_run,7_finish,COLUMN_FINISH_STEP=write openroad -no_init -exit flow/column/finish.tcl)
	$(call column_run,7_finish_fast,COLUMN_FINISH_STEP=fast openroad -no_init -exit flow/column/finish.tcl)
	@cat $(COLUMN_REPORTS)/final_summary_SS.txt $(COLUMN_REPORTS)/final_summary_FF.txt > $(COLUMN_REPORTS)/final_summary.txt
	@sed 's/^/column: final /' $(COLUMN_REPORTS)/final_summary.txt

$(COLUMN_BUILD)/final.gds: $(COLUMN_BUILD)/final.odb | $(TILE_FINAL).gds
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(COLUMN_BUILD)/klayout.lyt --lef-files $(COLUMN_GDS_LEFS) --reference-dir $(COLUMN_BUILD)
	$(call column_run,8_gds,GDS_ALLOW_EMPTY='fakeram.*|tmt_pll' klayout -zz -rd design_name=tmt_column \
	  -rd in_def=$(COLUMN_BUILD)/final.def -rd in_files="$(COLUMN_GDS_CELLS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(COLUMN_BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	@grep -h 'ERROR\|WARNING' $(COLUMN_LOGS)/8_gds.log | sed 's/^/column: gds /'
