# Continuous integration: function at both levels, the tile through placement, early sign-off

CI_OUT := build/ci
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_STEPS := ci-top-function ci-tile-function tile-ci ci-top-early

.PHONY: ci $(CI_STEPS)

ci-top-function:
	signoff run signoff/mjv_top.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/mjv_top

ci-tile-function:
	signoff run signoff/mjv_tile.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/mjv_tile

# The top's early run reads the tile's views written from the placed tile
ci-top-early:
	$(MAKE) --no-print-directory top-early TILE_VIEW_SOURCE=4_4_detail_place TILE_VIEW_GDS=0

# Every step runs, and the summary counts them
ci:
	mkdir -p $(CI_OUT)
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "== $$step: PASS"; \
	  else failed=$$((failed + 1)); echo "== $$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
