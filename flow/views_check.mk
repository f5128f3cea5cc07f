# The view check: mjv_top's Liberty views against its final layout, port by port

# Level as for make views and the own checks. The layout sessions are kept in the level's
# folder and run again only when the content of one of their inputs changes.
VIEWS_CHECK = $(if $(filter release,$(CHECK_LEVEL)),build/views-check,build/views-check-$(CHECK_LEVEL))
VIEWS_CHECK_LAYOUT = $(VIEWS_CHECK)/layout
VIEWS_CHECK_TILE_SIGNOFF := build/signoff/mjv_tile
# Two sessions at once, each on four threads of its own CPUs
VIEWS_CHECK_CPUS ?= 0-3 4-7
VIEWS_CHECK_THREADS := 4
VIEWS_CHECK_TIMEOUT := 1800

VIEWS_CHECK_RUN = python3 -B scripts/check_views.py check --signoff $(CHECK_TOP_SIGNOFF) \
  --tile-signoff $(VIEWS_CHECK_TILE_SIGNOFF) \
  --tile-lib SS=$(TOP_VIEWS)/mjv_tile_slow.lib TT=$(TOP_VIEWS)/mjv_tile_typical.lib FF=$(TOP_VIEWS)/mjv_tile_fast.lib \
  --sdc func=constraints/mjv_top_func.sdc shift=constraints/mjv_top_shift.sdc --kit-lib $(KIT_LIB) \
  --work $(VIEWS_CHECK_LAYOUT) --threads $(VIEWS_CHECK_THREADS) --cpus $(VIEWS_CHECK_CPUS) \
  --timeout $(VIEWS_CHECK_TIMEOUT)

.PHONY: views-check views-check-selftest views-check-legacy

views-check:
	mkdir -p $(VIEWS_CHECK)
	$(VIEWS_CHECK_RUN) --views $(VIEWS_OUT) --run $(VIEWS_CHECK)/check | tee $(VIEWS_CHECK)/check.txt

# Bad sets, each of which must fail at the port that it changes: an output whose early
# clock-to-output and combinational arcs are 30 ps later at every corner, which overstates its
# hold; a control input whose hold tables at the fast corner are 40 ps lower; and a library
# without one of the hold arcs that the others carry. The set under test is checked first, and
# only a failure that it does not show counts.
VIEWS_CHECK_BAD_OUTPUT := res_data[5]
VIEWS_CHECK_BAD_HOLD := ob_valid[1]
VIEWS_CHECK_BAD_ARC := apb_enable
VIEWS_CHECK_SELFTEST = $(VIEWS_CHECK)/selftest
VIEWS_CHECK_OPTIMISTIC_HOLD := hold \(.*: view optimistic by
VIEWS_CHECK_MISSING_ARC := Warning 1111: .* timing group hold not found

# $(call views_check_case,name,changes,port,failure as an extended regular expression), one
# shell statement that adds the name to $$failed unless the bad set fails so at the port in a
# scene where the set under test does not
views_check_failures = grep -F '$(strip $(2)) ' $(1) | grep -E '$(strip $(3))' | sed 's/ by .*//' | sort -u
define views_check_case
if ! { rm -rf $(VIEWS_CHECK_SELFTEST)/$(strip $(1)) && \
  python3 -B scripts/check_views.py corrupt --views $(VIEWS_OUT) --out $(VIEWS_CHECK_SELFTEST)/$(strip $(1)) --port '$(strip $(3))' $(2) && \
  python3 -B scripts/expect_failure.py views -- $(VIEWS_CHECK_RUN) --views $(VIEWS_CHECK_SELFTEST)/$(strip $(1)) \
    --run $(VIEWS_CHECK_SELFTEST)/$(strip $(1))/run > $(VIEWS_CHECK_SELFTEST)/$(strip $(1)).txt && \
  comm -23 <($(call views_check_failures,$(VIEWS_CHECK_SELFTEST)/$(strip $(1))/run/failures.txt,$(3),$(4))) \
    <($(call views_check_failures,$(VIEWS_CHECK_SELFTEST)/base/failures.txt,$(3),$(4))) \
    > $(VIEWS_CHECK_SELFTEST)/$(strip $(1))/new_failures.txt && test -s $(VIEWS_CHECK_SELFTEST)/$(strip $(1))/new_failures.txt; }; then \
  echo "selftest views $(strip $(1)): FAIL (no new failure '$(strip $(4))' at $(strip $(3)), see $(VIEWS_CHECK_SELFTEST)/$(strip $(1)).txt)"; \
  failed="$$failed $(strip $(1))"; \
else echo "selftest views $(strip $(1)): PASS ($$(head -n 1 $(VIEWS_CHECK_SELFTEST)/$(strip $(1))/new_failures.txt))"; fi;
endef

views-check-selftest:
	mkdir -p $(VIEWS_CHECK_SELFTEST)
	rm -f $(VIEWS_CHECK_SELFTEST)/base/failures.txt
	$(VIEWS_CHECK_RUN) --views $(VIEWS_OUT) --run $(VIEWS_CHECK_SELFTEST)/base > $(VIEWS_CHECK_SELFTEST)/base.txt || true
	grep -q '^check views: \(PASS\|FAIL\) ([^c]' $(VIEWS_CHECK_SELFTEST)/base.txt \
	  || { tail -n 3 $(VIEWS_CHECK_SELFTEST)/base.txt; echo "selftest views: FAIL (the check cannot run on the set under test)"; exit 1; }
	failed=""; \
	$(call views_check_case,late_output,--kind output-delay --add 30 --libraries \
	  $(foreach mode,func shift,$(foreach corner,ss tt ff,mjv_top_$(mode)_$(corner)_early)),$(VIEWS_CHECK_BAD_OUTPUT),$(VIEWS_CHECK_OPTIMISTIC_HOLD)) \
	$(call views_check_case,low_hold,--kind hold --add -40 --libraries mjv_top_func_ff_early mjv_top_func_ff_late,\
	  $(VIEWS_CHECK_BAD_HOLD),$(VIEWS_CHECK_OPTIMISTIC_HOLD)) \
	$(call views_check_case,missing_arc,--kind drop-hold --libraries mjv_top_shift_tt_late,$(VIEWS_CHECK_BAD_ARC),\
	  $(VIEWS_CHECK_MISSING_ARC)) \
	if [ -n "$$failed" ]; then echo "selftest views: FAIL (not seen to fail:$$failed)"; exit 1; fi; \
	echo "selftest views: PASS (the check failed on each bad set at its port)"

# Release 1.1's single view per corner in the same chip, functional mode, under the old rules:
# early arcs at 0.90, and at 0.28 in the second run. A report for the run record, not a check.
VIEWS_CHECK_LEGACY ?= build/views-check-work/legacy
views-check-legacy:
	$(foreach derate,0.90 0.28,$(VIEWS_CHECK_RUN) --views $(VIEWS_CHECK_LEGACY) --legacy --early-derate $(derate) \
	  --run $(VIEWS_CHECK)/legacy_$(derate) | tee $(VIEWS_CHECK)/legacy_$(derate).txt;)
