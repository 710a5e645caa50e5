# Full build and sign-off of both levels

SIGNOFF_TILE_JOBS ?= 4
SIGNOFF_COLUMN_JOBS ?= 8
SIGNOFF_RESULT := build/signoff/result.txt
SIGNOFF_LOGS := build/signoff/logs

# the project's own checks, run after the sign-off command at every level (several read its parasitics and reports)
# They run in three chains side by side: the column's scan shift needs the tile's to have run, and the clock check
# reads the sessions that the flat check writes.
SIGNOFF_CHECKS_SCAN := scan-shift-final scan-shift-column
SIGNOFF_CHECKS_TIMING := check-flat check-clock
SIGNOFF_CHECKS_OTHER := xstate check-ir check-slvt check-floorplan-final
SIGNOFF_OWN_CHECKS := $(SIGNOFF_CHECKS_SCAN) $(SIGNOFF_CHECKS_TIMING) $(SIGNOFF_CHECKS_OTHER)
SIGNOFF_STEPS := tile-build signoff-tile column-build pll-views signoff-column handoff handoff-check \
  $(SIGNOFF_OWN_CHECKS)

# the verdict lines that a step's log may end on
SIGNOFF_VERDICT := 'SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)|CHECK (PASS|FAIL)|SCAN (PASS|FAIL)|XSTATE (PASS|FAIL)|check_floorplan: (PASS|FAIL) (tile|column)'

.PHONY: signoff signoff-tile signoff-column scan-shift-final check-floorplan-final

signoff-tile:
	signoff run signoff/tile.toml -j $(SIGNOFF_TILE_JOBS)

signoff-column:
	signoff run signoff/column.toml -j $(SIGNOFF_COLUMN_JOBS)

# the tile's chains in its final netlist
scan-shift-final:
	$(MAKE) --no-print-directory scan-shift-tile SCAN_TILE_NETLIST=build/tile/final.v

# floorplan and scan rules on the final databases of both levels
check-floorplan-final:
	openroad -python -no_init flow/check_floorplan.py --level tile --odb build/tile/final.odb
	openroad -python -no_init flow/check_floorplan.py --level column --odb $(COLUMN_FINAL)/final.odb

# One step: its log in $(SIGNOFF_LOGS), and a line "step verdict last-verdict-line" in $(SIGNOFF_LOGS)/step.line. The
# sign-off command's run is a pass only with SIGNOFF PASS: an OPEN run ends with status 0 but is not signed off.
define signoff_step
$(MAKE) --no-print-directory $(1) $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
if [ $$? -eq 0 ]; then verdict=pass; else verdict=FAIL; fi; \
last=$$(grep -a -E $(SIGNOFF_VERDICT) $(SIGNOFF_LOGS)/$(1).log | tail -n 1); \
case "$$last" in "SIGNOFF PASS"*|"") ;; SIGNOFF*) verdict=$$(echo "$$last" | cut -d' ' -f2);; esac; \
echo "$(1) $$verdict $$last" > $(SIGNOFF_LOGS)/$(1).line
endef

# The tile is built first. Its sign-off run then goes side by side with the column's build. The column's run goes
# side by side with the hand-off; both need the PLL views that pll-views writes anew, for the column's rebuilt check,
# and the tile's run, for its check of levels. The own checks come last, and several read the column's sign-off
# run. Every step runs even when one fails, so that each miss is known, and the target fails at the end if any step
# failed.
signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@echo "make signoff at commit $$(git rev-parse --short HEAD), started $$(date -u '+%Y-%m-%d %H:%M UTC')" > $(SIGNOFF_RESULT).part
	@$(call signoff_step,tile-build)
	@( $(call signoff_step,signoff-tile) ) & \
	$(call signoff_step,column-build); \
	$(call signoff_step,pll-views); \
	wait
	@( $(call signoff_step,signoff-column) ) & \
	$(call signoff_step,handoff); \
	$(call signoff_step,handoff-check); \
	wait
	@( for step in $(SIGNOFF_CHECKS_SCAN); do $(call signoff_step,$$step); done ) & \
	( for step in $(SIGNOFF_CHECKS_TIMING); do $(call signoff_step,$$step); done ) & \
	( for step in $(SIGNOFF_CHECKS_OTHER); do $(call signoff_step,$$step); done ) & \
	wait
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  line=$$(cat $(SIGNOFF_LOGS)/$$step.line 2>/dev/null || echo "$$step FAIL no result"); \
	  echo "$$line" >> $(SIGNOFF_RESULT).part; \
	  case "$$line" in "$$step pass"*) ;; *) failed=1;; esac; \
	done; \
	echo "ended $$(date -u '+%Y-%m-%d %H:%M UTC')" >> $(SIGNOFF_RESULT).part; \
	mv $(SIGNOFF_RESULT).part $(SIGNOFF_RESULT); \
	cat $(SIGNOFF_RESULT); \
	exit $$failed

.PHONY: tile-build column-build
# both levels to GDS, ECO stages included; the tile's views for the column
tile-build:
	$(MAKE) --no-print-directory tile-finish tile-views

column-build:
	$(MAKE) --no-print-directory column-finish
