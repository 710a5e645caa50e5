# Checks of every landing (the README's test command)

CI_OUT := build/ci
CI_JOBS ?= 4

.PHONY: test ci-column-function ci-tile-function ci-tile-flow ci-column-flow

# four independent parts side by side; each prints its own verdict
test:
	@mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory -j4 ci-column-function ci-tile-function ci-tile-flow ci-column-flow
	@echo "test: every part passed"

# sign-off function checks of the column, coverage and mutants included (coverage since RTL freeze)
ci-column-function:
	signoff run signoff/column.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/column-function

ci-tile-function:
	signoff run signoff/tile.toml --only lock,design,bench -j 2 --out $(CI_OUT)/tile-function

# the tile through global placement, its floorplan rules and its constraints
ci-tile-flow:
	$(MAKE) --no-print-directory tile-ci
	openroad -python -no_init flow/check_floorplan.py --level tile --odb build/tile/4_1_global.odb
	signoff run signoff/tile.toml --early build/tile/4_1_global.odb -j 2 --out $(CI_OUT)/tile-early

# the column's synthesized netlist against its constraints
ci-column-flow:
	$(MAKE) --no-print-directory column-synth
	signoff run signoff/column.toml --early build/column/synth.v -j 2 --out $(CI_OUT)/column-early
