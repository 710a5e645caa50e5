# Column hand-off views for chip integration

HANDOFF_DIR ?= build/handoff
HANDOFF_RUN ?=
HANDOFF_WORK = $(HANDOFF_DIR)-work
HANDOFF_THREADS := 6
PLL_BUILT := build/pll

# The final files of both levels are named by absolute path, which no flow rule matches, so that make only checks
# that they exist and never rebuilds a level for the hand-off. The column's come from COLUMN_FINAL.
HANDOFF_COLUMN := $(abspath $(COLUMN_FINAL))/final
HANDOFF_TILE := $(abspath build/tile)/final
HANDOFF_TILE_VIEWS := $(abspath build/tile/views)
HANDOFF_SOURCES := $(addprefix $(HANDOFF_COLUMN).,odb gds v spef) $(addprefix $(HANDOFF_TILE).,gds v) \
  $(HANDOFF_TILE_VIEWS)/tmt_tile.lef $(foreach corner,ss tt ff,$(HANDOFF_TILE_VIEWS)/tmt_tile_$(corner).lib)

# Run a session with its log in the work folder, and show the log's end when it fails.
define handoff_run
	@echo "handoff: $(1)"
	@$(2) > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -n 30 $(HANDOFF_WORK)/$(1).log; echo "handoff: $(1) failed, log in $(HANDOFF_WORK)/$(1).log"; exit 1; }
endef

.PHONY: handoff handoff-check handoff-faults pll-views

# the PLL views from their generator, which sign-off compares with the committed ones
pll-views:
	python3 views/tmt_pll/make_views.py --out $(PLL_BUILT)

handoff: $(HANDOFF_SOURCES) pll-views
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR)/column $(HANDOFF_DIR)/tile $(HANDOFF_DIR)/pll $(HANDOFF_WORK)
# column layout, whose GDS already holds the tile's cells
	cp $(COLUMN_FINAL)/final.gds $(HANDOFF_DIR)/column/tmt_column.gds
# netlists and abstract
	$(call handoff_run,views,COLUMN_BUILD=$(COLUMN_FINAL) TILE_VIEWS=build/tile/views THREADS=$(HANDOFF_THREADS) \
	  HANDOFF_OUT=$(HANDOFF_WORK) openroad -no_init -exit flow/column/handoff_views.tcl)
	cp $(HANDOFF_WORK)/tmt_column.v $(HANDOFF_WORK)/tmt_column_phys.v $(HANDOFF_DIR)/column/
	python3 flow/column/handoff.py lef $(HANDOFF_WORK)/tmt_column_abstract.lef $(HANDOFF_WORK)/tmt_column_shapes.txt \
	  $(HANDOFF_DIR)/column/tmt_column.lef
# timing models, late and early, and the forwarded clocks' edges, one corner a session
	@for corner in SS TT FF; do \
	  echo "handoff: liberty $$corner"; \
	  COLUMN_BUILD=$(COLUMN_FINAL) TILE_VIEWS=build/tile/views THREADS=$(HANDOFF_THREADS) HANDOFF_CORNER=$$corner \
	    HANDOFF_OUT=$(HANDOFF_DIR)/column HANDOFF_WORK=$(HANDOFF_WORK) openroad -no_init -exit \
	    flow/column/handoff_liberty.tcl > $(HANDOFF_WORK)/liberty_$$corner.log 2>&1 \
	    || { tail -n 30 $(HANDOFF_WORK)/liberty_$$corner.log; echo "handoff: liberty $$corner failed"; exit 1; }; \
	  grep -h '^handoff' $(HANDOFF_WORK)/liberty_$$corner.log | sed 's/^/  /'; \
	done
# The kit has one set of extraction rules, so every corner gets the flow's one extraction.
	for corner in SS TT FF; do cp $(COLUMN_FINAL)/final.spef $(HANDOFF_DIR)/column/tmt_column_$$corner.spef; done
# constraints for the chip top, one file a mode and corner with that corner's clock latencies
	@for corner in ss tt ff; do for mode in func shift; do \
	  python3 flow/column/handoff.py sdc flow/column/handoff_$$mode.sdc $(HANDOFF_DIR)/column/tmt_column_$${mode}_$$corner.sdc \
	    --offsets $(HANDOFF_WORK)/tmt_column_$${corner}_offsets.tsv --mode $$mode --corner $${corner^^} \
	    --run "$(HANDOFF_RUN)" || exit 1; \
	done; done
# tile and PLL views
	cp build/tile/views/tmt_tile.lef build/tile/views/tmt_tile_ss.lib build/tile/views/tmt_tile_tt.lib \
	  build/tile/views/tmt_tile_ff.lib $(HANDOFF_DIR)/tile/
	cp build/tile/final.gds $(HANDOFF_DIR)/tile/tmt_tile.gds
	cp build/tile/final.v $(HANDOFF_DIR)/tile/tmt_tile.v
	cp views/tmt_pll/tmt_pll.lef views/tmt_pll/tmt_pll_ss.lib views/tmt_pll/tmt_pll_tt.lib views/tmt_pll/tmt_pll_ff.lib \
	  views/tmt_pll/tmt_pll_model.sv $(HANDOFF_DIR)/pll/
	python3 flow/column/handoff.py manifest $(HANDOFF_DIR) --run "$(HANDOFF_RUN)"

# manifest, abstract, timing models and chip-top constraints read back in fresh sessions
handoff-check:
	python3 flow/column/handoff_check.py $(HANDOFF_DIR) --work $(HANDOFF_WORK)/check --shapes $(HANDOFF_WORK)/tmt_column_shapes.txt

# Run a read-back on a bad copy: it must exit non-zero and name the expected cause on its last line.
HANDOFF_FAULTS = $(HANDOFF_WORK)/faults
define handoff_rejects
	@echo "handoff-faults: $(1) on $(2)"
	@set -o pipefail; $(4) 2>&1 | tee $(HANDOFF_FAULTS)/$(1).log; status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ] || ! tail -n 1 $(HANDOFF_FAULTS)/$(1).log | grep -q "^CHECK FAIL $(5): .*$(3)"; then \
	  echo "handoff-faults: $(5) did not reject $(2)"; exit 1; fi
	@echo "handoff-faults: $(5) rejected $(2)"
endef

handoff-faults:
	@rm -rf $(HANDOFF_FAULTS)
	@mkdir -p $(HANDOFF_FAULTS)
	@python3 flow/chiptop/faults.py unconstrained $(HANDOFF_DIR)/column/tmt_column_func_ss.sdc \
	  $(HANDOFF_FAULTS)/unconstrained.sdc
	$(call handoff_rejects,unconstrained,constraints without an input delay on s_axil_wvalid,s_axil_wvalid,python3 \
	  flow/chiptop/chiptop.py $(HANDOFF_DIR) --corner SS --mode func --sdc $(HANDOFF_FAULTS)/unconstrained.sdc \
	  --work $(HANDOFF_FAULTS)/unconstrained,chiptop)
	@python3 flow/chiptop/faults.py unmatched $(HANDOFF_DIR)/column/tmt_column_func_ss.sdc $(HANDOFF_FAULTS)/unmatched.sdc
	$(call handoff_rejects,unmatched,constraints that name the removed port axil_phase,matches nothing,python3 \
	  flow/chiptop/chiptop.py $(HANDOFF_DIR) --corner SS --mode func --sdc $(HANDOFF_FAULTS)/unmatched.sdc \
	  --work $(HANDOFF_FAULTS)/unmatched,chiptop)
# A hard-linked copy of the folder shares its files, so remove the early model there before writing its bad one.
	@cp -al $(HANDOFF_DIR) $(HANDOFF_FAULTS)/folder
	@rm -f $(HANDOFF_FAULTS)/folder/column/tmt_column_ss_early.lib $(HANDOFF_FAULTS)/folder/readback.tsv
	@sed 's/^library (tmt_column_ss)/library (tmt_column_ss_early)/' $(HANDOFF_DIR)/column/tmt_column_ss.lib \
	  > $(HANDOFF_FAULTS)/folder/column/tmt_column_ss_early.lib
	@python3 flow/column/handoff.py manifest $(HANDOFF_FAULTS)/folder --run handoff-faults
	$(call handoff_rejects,early,an early model that holds the latest outputs,earliest_output,python3 \
	  flow/column/handoff_check.py $(HANDOFF_FAULTS)/folder --work $(HANDOFF_FAULTS)/early \
	  --shapes $(HANDOFF_WORK)/tmt_column_shapes.txt --corners SS,handoff)
	@echo "handoff-faults: every read-back rejected its bad input"
