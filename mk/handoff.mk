# Column hand-off views for chip integration

HANDOFF_DIR ?= build/handoff
HANDOFF_RUN ?=
HANDOFF_WORK = $(HANDOFF_DIR)-work
HANDOFF_THREADS := 6
PLL_BUILT := build/pll

# The final files of both levels are named by absolute path, which no flow rule matches, so that make only checks
# that they exist and never rebuilds a level for the hand-off.
HANDOFF_COLUMN := $(abspath build/column)/final
HANDOFF_TILE := $(abspath build/tile)/final
HANDOFF_TILE_VIEWS := $(abspath build/tile/views)
HANDOFF_SOURCES := $(addprefix $(HANDOFF_COLUMN).,odb gds v spef) $(addprefix $(HANDOFF_TILE).,gds v) \
  $(HANDOFF_TILE_VIEWS)/tmt_tile.lef $(foreach corner,ss tt ff,$(HANDOFF_TILE_VIEWS)/tmt_tile_$(corner).lib)

# Run a session with its log in the work folder, and show the log's end when it fails.
define handoff_run
	@echo "handoff: $(1)"
	@$(2) > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -n 30 $(HANDOFF_WORK)/$(1).log; echo "handoff: $(1) failed, log in $(HANDOFF_WORK)/$(1).log"; exit 1; }
endef

.PHONY: handoff handoff-check pll-views

# the PLL views from their generator, which sign-off compares with the committed ones
pll-views:
	python3 views/tmt_pll/make_views.py --out $(PLL_BUILT)

handoff: $(HANDOFF_SOURCES) pll-views
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR)/column $(HANDOFF_DIR)/tile $(HANDOFF_DIR)/pll $(HANDOFF_WORK)
# column layout, whose GDS already holds the tile's cells
	cp build/column/final.gds $(HANDOFF_DIR)/column/tmt_column.gds
# netlists and abstract
	$(call handoff_run,views,COLUMN_BUILD=build/column TILE_VIEWS=build/tile/views THREADS=$(HANDOFF_THREADS) \
	  HANDOFF_OUT=$(HANDOFF_WORK) openroad -no_init -exit flow/column/handoff_views.tcl)
	cp $(HANDOFF_WORK)/tmt_column.v $(HANDOFF_WORK)/tmt_column_phys.v $(HANDOFF_DIR)/column/
	python3 flow/column/handoff.py lef $(HANDOFF_WORK)/tmt_column_abstract.lef $(HANDOFF_WORK)/tmt_column_shapes.txt \
	  $(HANDOFF_DIR)/column/tmt_column.lef
# timing models, one corner a session
	@for corner in SS TT FF; do \
	  echo "handoff: liberty $$corner"; \
	  COLUMN_BUILD=build/column TILE_VIEWS=build/tile/views THREADS=$(HANDOFF_THREADS) HANDOFF_CORNER=$$corner \
	    HANDOFF_OUT=$(HANDOFF_DIR)/column HANDOFF_WORK=$(HANDOFF_WORK) openroad -no_init -exit \
	    flow/column/handoff_liberty.tcl > $(HANDOFF_WORK)/liberty_$$corner.log 2>&1 \
	    || { tail -n 30 $(HANDOFF_WORK)/liberty_$$corner.log; echo "handoff: liberty $$corner failed"; exit 1; }; \
	  grep -h '^handoff' $(HANDOFF_WORK)/liberty_$$corner.log | sed 's/^/  /'; \
	done
# The kit has one set of extraction rules, so every corner gets the flow's one extraction.
	for corner in SS TT FF; do cp build/column/final.spef $(HANDOFF_DIR)/column/tmt_column_$$corner.spef; done
# constraints for the chip top
	cp flow/column/handoff_func.sdc $(HANDOFF_DIR)/column/tmt_column_func.sdc
	cp flow/column/handoff_shift.sdc $(HANDOFF_DIR)/column/tmt_column_shift.sdc
# tile and PLL views
	cp build/tile/views/tmt_tile.lef build/tile/views/tmt_tile_ss.lib build/tile/views/tmt_tile_tt.lib \
	  build/tile/views/tmt_tile_ff.lib $(HANDOFF_DIR)/tile/
	cp build/tile/final.gds $(HANDOFF_DIR)/tile/tmt_tile.gds
	cp build/tile/final.v $(HANDOFF_DIR)/tile/tmt_tile.v
	cp views/tmt_pll/tmt_pll.lef views/tmt_pll/tmt_pll_ss.lib views/tmt_pll/tmt_pll_tt.lib views/tmt_pll/tmt_pll_ff.lib \
	  views/tmt_pll/tmt_pll_model.sv $(HANDOFF_DIR)/pll/
	python3 flow/column/handoff.py manifest $(HANDOFF_DIR) --run "$(HANDOFF_RUN)"

# manifest, abstract and timing models read back in fresh sessions
handoff-check:
	python3 flow/column/handoff_check.py $(HANDOFF_DIR) --work $(HANDOFF_WORK)/check --shapes $(HANDOFF_WORK)/tmt_column_shapes.txt
