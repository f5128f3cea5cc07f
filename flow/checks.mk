# The project's own checks: reset to known outputs, scan shift, clock-gating and SLVT shares

# Level under check
# release is release 1.0's top. Any other level is an ECO on it (make checks CHECK_LEVEL=eco1),
# whose top build, synthesis, design description and sign-off run carry the level's name, and
# whose results go to a folder of their own. An ECO's checks read its final files alone, with
# none of the fallbacks below, since a stage before its final database is release 1.0's. The
# tile is release 1.0's at every level.
CHECK_LEVEL ?= release
ifeq ($(CHECK_LEVEL),release)
CHECKS := build/checks
CHECK_TOP_BUILD := $(TOP_BUILD)
CHECK_TOP_SYNTH := $(TOP_SYNTH)
CHECK_DESIGN := designs/mjv_top.json
CHECK_TOP_SIGNOFF := build/signoff/mjv_top
else
CHECKS := build/checks-$(CHECK_LEVEL)
CHECK_TOP_BUILD := build/$(CHECK_LEVEL)
CHECK_TOP_SYNTH := $(CHECK_TOP_BUILD)/synth
CHECK_DESIGN := designs/mjv_top-$(CHECK_LEVEL).json
CHECK_TOP_SIGNOFF := build/signoff/mjv_top-$(CHECK_LEVEL)
ifeq ($(wildcard $(CHECK_DESIGN)),)
$(error CHECK_LEVEL=$(CHECK_LEVEL) names no level: there is no $(CHECK_DESIGN))
endif
endif
check_eco = $(filter-out release,$(CHECK_LEVEL))

CHECK_THREADS := 4
CHECK_KIT_MODELS := $(KIT)/verilog/stdcell
CHECK_TIMEOUT := 900

# The specification's limits, in percent
CHECK_GATING_MIN := 92
CHECK_SLVT_MAX := 25

# Netlists under check
# Checks name no file of the flow as a prerequisite, so that a check never starts a flow stage.
# The tile's netlist after its ECO, else its final one, else its latest stage after scan stitching.
CHECK_TILE_NETLIST ?= $(firstword $(wildcard $(TILE)/8_eco.v) $(wildcard $(TILE)/final.v) \
  $(lastword $(sort $(wildcard $(TILE)/4_[2-9]_*.v $(TILE)/[5-9]_*.v))))
CHECK_TILE_CHAINS ?= $(TILE)/scan_chains.txt
# The top's final netlist, else one written from its latest database, else its synthesis netlist
CHECK_TOP_DB ?= $(if $(check_eco),,$(firstword $(wildcard $(foreach stage,route groute cts place,\
  $(CHECK_TOP_BUILD)/$(stage).odb))))
CHECK_TOP_NETLIST ?= $(if $(check_eco),$(CHECK_TOP_BUILD)/final.v,$(or $(wildcard $(CHECK_TOP_BUILD)/final.v),\
  $(if $(CHECK_TOP_DB),$(CHECKS)/netlists/mjv_top.v),$(CHECK_TOP_SYNTH)/1_synth.v))
CHECK_TOP_CHAINS ?= $(CHECK_TOP_BUILD)/scan_chains.txt
CHECK_LEFS := $(KIT_CELL_LEFS) $(TOP_VIEWS)/mjv_tile.lef

# Written again on every use, since it takes a second
define export_top_netlist
	$(if $(filter $(CHECKS)/netlists/mjv_top.v,$(CHECK_TOP_NETLIST)),mkdir -p $(CHECKS)/netlists && \
	  CHECK_THREADS=$(CHECK_THREADS) CHECK_DB=$(CHECK_TOP_DB) CHECK_NETLIST=$(CHECK_TOP_NETLIST) \
	  openroad -no_init -no_splash -exit scripts/export_netlist.tcl > $(CHECK_TOP_NETLIST).log 2>&1 \
	  || { cat $(CHECK_TOP_NETLIST).log; rm -f $(CHECK_TOP_NETLIST); exit 1; },true)
endef

CHECK_STEPS := check-reset-x check-scan-shift check-scan-shift-top check-gating check-slvt check-power
SELFTEST_STEPS := $(patsubst check-%,selftest-%,$(CHECK_STEPS)) selftest-shares

.PHONY: checks checks-selftest $(CHECK_STEPS) $(SELFTEST_STEPS)

# Reset from unknown state
RESET_X := python3 -B scripts/check_reset_x.py --design $(CHECK_DESIGN) --kit-models $(CHECK_KIT_MODELS) \
  --timeout $(CHECK_TIMEOUT)

check-reset-x:
	$(RESET_X) --work $(CHECKS)/reset_x

selftest-reset-x:
	python3 -B scripts/expect_failure.py reset-x -- $(RESET_X) --work $(CHECKS)/selftest/reset_x \
	  --drop-reset mjv_band_result.sv "res_valid <= 1'b0;"

# Scan shift
# The reset is held inactive so that only scan_en opens the clock gates.
SCAN_SHIFT := python3 -B scripts/check_scan_shift.py --kit-models $(CHECK_KIT_MODELS) --tie-high rst_n \
  --timeout $(CHECK_TIMEOUT)

check-scan-shift:
	$(SCAN_SHIFT) --netlist $(CHECK_TILE_NETLIST) --chains $(CHECK_TILE_CHAINS) --work $(CHECKS)/scan_shift_tile

# The top simulates only the cells that shifting depends on, one column of tiles at a time, because
# even the pruned netlist took 24 minutes in one Icarus run. It reads the final netlist, else the
# latest database that is not older than the chain list, since the later stages of an earlier run
# hold no band chains.
SCAN_TOP := $(CHECKS)/scan_shift_top
SCAN_TOP_DB = $(if $(check_eco),,$(firstword $(foreach stage,route groute cts place,$(shell test -f \
  $(CHECK_TOP_BUILD)/$(stage).odb -a ! $(CHECK_TOP_BUILD)/$(stage).odb -ot $(CHECK_TOP_CHAINS) \
  && echo $(CHECK_TOP_BUILD)/$(stage).odb))))
SCAN_TOP_NETLIST = $(if $(check_eco),$(CHECK_TOP_BUILD)/final.v,$(or $(wildcard $(CHECK_TOP_BUILD)/final.v),\
  $(SCAN_TOP)/mjv_top.v))
SCAN_SHIFT_TOP = $(SCAN_SHIFT) --prune --threads $(CHECK_THREADS) --clocks clk pclk \
  --tie-high rst_n presetn --tile-netlist $(CHECK_TILE_NETLIST) --tile-chains $(CHECK_TILE_CHAINS) \
  --chains $(CHECK_TOP_CHAINS)

define export_scan_top_netlist
	$(if $(or $(check_eco),$(wildcard $(CHECK_TOP_BUILD)/final.v)),true,mkdir -p $(SCAN_TOP) && \
	  rm -f $(SCAN_TOP)/mjv_top.v && test -n "$(SCAN_TOP_DB)" || \
	  { echo "check scan-shift: FAIL (cannot run: no database after the chains)"; exit 1; }; \
	  CHECK_THREADS=$(CHECK_THREADS) CHECK_DB=$(SCAN_TOP_DB) \
	  CHECK_NETLIST=$(SCAN_TOP)/mjv_top.v openroad -no_init -no_splash -exit scripts/export_netlist.tcl \
	  > $(SCAN_TOP)/mjv_top.v.log 2>&1 || { cat $(SCAN_TOP)/mjv_top.v.log; rm -f $(SCAN_TOP)/mjv_top.v; exit 1; })
endef

check-scan-shift-top:
	$(export_scan_top_netlist)
	$(SCAN_SHIFT_TOP) --netlist $(SCAN_TOP_NETLIST) --work $(SCAN_TOP)/simulation

selftest-scan-shift:
	mkdir -p $(CHECKS)/selftest
	python3 -B scripts/bad_netlist.py cut-chain $(CHECK_TILE_NETLIST) $(CHECKS)/selftest/mjv_tile_cut.v \
	  --chains $(CHECK_TILE_CHAINS) --chain 1
	python3 -B scripts/expect_failure.py scan-shift -- $(SCAN_SHIFT) --netlist $(CHECKS)/selftest/mjv_tile_cut.v \
	  --chains $(CHECK_TILE_CHAINS) --work $(CHECKS)/selftest/scan_shift_tile

# Chain 6 cut in the band, after it has passed its four tiles
selftest-scan-shift-top:
	$(export_scan_top_netlist)
	mkdir -p $(CHECKS)/selftest
	python3 -B scripts/bad_netlist.py cut-chain $(SCAN_TOP_NETLIST) $(CHECKS)/selftest/mjv_top_cut.v \
	  --chains $(CHECK_TOP_CHAINS) --chain 6
	python3 -B scripts/expect_failure.py scan-shift -- $(SCAN_SHIFT_TOP) --netlist $(CHECKS)/selftest/mjv_top_cut.v \
	  --work $(CHECKS)/selftest/scan_shift_top

# Shares of cells
SHARES = python3 -B scripts/check_cell_shares.py $(1) --top $(CHECK_TOP_NETLIST) --lef $(CHECK_LEFS) --limit $(2)

check-gating:
	$(export_top_netlist)
	$(call SHARES,gating,$(CHECK_GATING_MIN)) --tile $(CHECK_TILE_NETLIST)

check-slvt:
	$(export_top_netlist)
	$(call SHARES,slvt,$(CHECK_SLVT_MAX)) --tile $(CHECK_TILE_NETLIST)

selftest-gating:
	$(export_top_netlist)
	mkdir -p $(CHECKS)/selftest
	python3 -B scripts/bad_netlist.py bypass-gates $(CHECK_TILE_NETLIST) $(CHECKS)/selftest/mjv_tile_bypassed.v
	python3 -B scripts/expect_failure.py gating -- $(call SHARES,gating,$(CHECK_GATING_MIN)) \
	  --tile $(CHECKS)/selftest/mjv_tile_bypassed.v

selftest-slvt:
	$(export_top_netlist)
	mkdir -p $(CHECKS)/selftest
	python3 -B scripts/bad_netlist.py swap-slvt $(CHECK_TILE_NETLIST) $(CHECKS)/selftest/mjv_tile_slvt.v
	python3 -B scripts/expect_failure.py slvt -- $(call SHARES,slvt,$(CHECK_SLVT_MAX)) \
	  --tile $(CHECKS)/selftest/mjv_tile_slvt.v

# Counts on a small netlist worked out by hand, with a gate tied open, an alias, taps and two tiles
SHARES_CASE = python3 -B scripts/check_cell_shares.py $(1) --tile tests/cases/shares_tile.v --top tests/cases/shares_top.v \
  --lef $(KIT_CELL_LEFS) tests/cases/shares_tile.lef --limit $(2)

selftest-shares:
	mkdir -p $(CHECKS)/selftest
	{ $(call SHARES_CASE,gating,50) || true; $(call SHARES_CASE,slvt,25) || true; } | grep '^check ' \
	  > $(CHECKS)/selftest/shares.txt
	diff tests/cases/shares_expected.txt $(CHECKS)/selftest/shares.txt
	echo "selftest shares: PASS (the counts match tests/cases/shares_expected.txt)"

# Flat timing and clock tree across both levels
# Both checks read the same four sessions (two modes, slow and fast corners), which the first of
# them runs and the second reuses while their inputs stay the same. Until the top has its own
# sign-off run, its netlist and estimated parasitics come from its latest placed database.
FLAT_STEPS := check-flat-timing check-clock-tree check-ir-combined
CHECK_STEPS += $(FLAT_STEPS)
SELFTEST_STEPS += $(patsubst check-%,selftest-%,$(FLAT_STEPS))
.PHONY: $(FLAT_STEPS) $(patsubst check-%,selftest-%,$(FLAT_STEPS))

FLAT := $(CHECKS)/flat
FLAT_TIMEOUT := 1800
FLAT_TILE_SIGNOFF ?= build/signoff/mjv_tile
FLAT_TOP_SIGNOFF ?= $(CHECK_TOP_SIGNOFF)
FLAT_TOP_DB ?= $(if $(check_eco),,$(firstword $(wildcard $(foreach stage,final route cts place,\
  $(CHECK_TOP_BUILD)/$(stage).odb))))
# Sessions of every level hold the same lock, since each takes several GB
FLAT_LOCK := build/checks/flat/lock
FLAT_SDC := func=constraints/mjv_top_func.sdc shift=constraints/mjv_top_shift.sdc
FLAT_CHECK = python3 -B scripts/check_flat_timing.py $(1) --work $(2) --sdc $(3) \
  --top-netlist $(FLAT_TOP_SIGNOFF)/layout/final.v \
  --top-spef SS=$(FLAT_TOP_SIGNOFF)/parasitics/SS.spef FF=$(FLAT_TOP_SIGNOFF)/parasitics/FF.spef \
  $(if $(FLAT_TOP_DB),--top-db $(FLAT_TOP_DB)) --tile-view $(TOP_VIEWS)/mjv_tile_slow.lib \
  --tile-netlist $(FLAT_TILE_SIGNOFF)/layout/final.v \
  --tile-spef SS=$(FLAT_TILE_SIGNOFF)/parasitics/SS.spef FF=$(FLAT_TILE_SIGNOFF)/parasitics/FF.spef \
  --tile-report $(FLAT_TILE_SIGNOFF)/report.json --kit-lib $(KIT_LIB) --threads $(CHECK_THREADS) \
  --timeout $(FLAT_TIMEOUT) --lock $(FLAT_LOCK)

check-flat-timing:
	$(call FLAT_CHECK,timing,$(FLAT),$(FLAT_SDC))

check-clock-tree:
	$(call FLAT_CHECK,clock-tree,$(FLAT),$(FLAT_SDC))

# The tile's timing view against flat timing, term by term on the worst tile-edge paths
# A report for the run records, not a check.
TILE_MODEL_TERMS := $(CHECKS)/tile_model
.PHONY: tile-model-terms
tile-model-terms:
	mkdir -p $(TILE_MODEL_TERMS)
	python3 -B scripts/tile_model_terms.py --top-netlist $(FLAT_TOP_SIGNOFF)/layout/final.v \
	  --top-spef SS=$(FLAT_TOP_SIGNOFF)/parasitics/SS.spef FF=$(FLAT_TOP_SIGNOFF)/parasitics/FF.spef \
	  --tile-netlist $(FLAT_TILE_SIGNOFF)/layout/final.v \
	  --tile-spef SS=$(FLAT_TILE_SIGNOFF)/parasitics/SS.spef FF=$(FLAT_TILE_SIGNOFF)/parasitics/FF.spef \
	  --tile-view SS=$(TOP_VIEWS)/mjv_tile_slow.lib FF=$(TOP_VIEWS)/mjv_tile_fast.lib --sdc $(FLAT_SDC) \
	  --kit-lib $(KIT_LIB) --threads $(CHECK_THREADS) --timeout $(FLAT_TIMEOUT) --work $(TILE_MODEL_TERMS) \
	  --rst $(TILE_MODEL_TERMS)/terms.rst > $(TILE_MODEL_TERMS).txt
	head -n 20 $(TILE_MODEL_TERMS).txt

# One slow functional session on bad constraints serves both self-tests, and each must fail for
# the reason that its bad input gives.
FLAT_BAD_SDC := $(FLAT)/selftest/bad_func.sdc
FLAT_SELFTEST = $(call FLAT_CHECK,$(1),$(FLAT)/selftest,func=$(FLAT_BAD_SDC)) --corners SS

$(FLAT_BAD_SDC): constraints/mjv_top_func.sdc tests/cases/flat_bad_func.sdc
	mkdir -p $(@D)
	cat $^ > $@

selftest-flat-timing: $(FLAT_BAD_SDC)
	python3 -B scripts/expect_failure.py flat-timing -- $(call FLAT_SELFTEST,timing) | tee $(FLAT)/selftest/timing.txt
	grep -q '^  check flat-timing: FAIL (.*hold -[0-9.]* ps in func SS' $(FLAT)/selftest/timing.txt

selftest-clock-tree: $(FLAT_BAD_SDC)
	python3 -B scripts/expect_failure.py clock-tree -- $(call FLAT_SELFTEST,clock-tree) | tee $(FLAT)/selftest/clock_tree.txt
	grep -q '^  check clock-tree: FAIL (clk insertion [0-9.]* ps in func SS' $(FLAT)/selftest/clock_tree.txt

# Static drop of both levels together
IR_COMBINED := python3 -B scripts/check_ir_combined.py
IR_CASE := tests/cases/ir_combined

check-ir-combined:
	$(IR_COMBINED) --top-ir $(FLAT_TOP_SIGNOFF)/ir --tile-ir $(FLAT_TILE_SIGNOFF)/ir

# A small case worked out by hand: two tiles, VDD over the limit and VSS under it
selftest-ir-combined:
	mkdir -p $(FLAT)/selftest
	python3 -B scripts/expect_failure.py ir-combined -- $(IR_COMBINED) --top-ir $(IR_CASE)/top --tile-ir $(IR_CASE)/tile \
	  --tiles 2 | tee $(FLAT)/selftest/ir_combined.txt
	grep -qx '  check ir-combined: FAIL (VDD 3.86% over 3%; VDD 3.86%, VSS 1.90%)' $(FLAT)/selftest/ir_combined.txt

# Standard-cell power at idle, partial and full load
# The tile's parasitics come with its netlist. The top's final netlist and parasitics are taken
# once they exist; until then the band is its synthesis netlist with no wires.
CHECK_POWER_IDLE_MAX := 15
CHECK_POWER_PARTIAL_MAX := 45
CHECK_POWER_CYCLES := 1000
CHECK_POWER_TIMEOUT := 3600
CHECK_POWER_TILE_SPEF ?= $(CHECK_TILE_NETLIST:.v=.spef)
CHECK_POWER_TOP_NETLIST ?= $(if $(check_eco),$(CHECK_TOP_BUILD)/final.v,$(or $(wildcard $(CHECK_TOP_BUILD)/final.v),\
  $(CHECK_TOP_SYNTH)/1_synth.v))
CHECK_POWER_TOP_SPEF ?= $(if $(filter $(CHECK_TOP_BUILD)/final.v,$(CHECK_POWER_TOP_NETLIST)),$(CHECK_TOP_BUILD)/final.spef)

# Full load is also reported at the slow and fast corners, for sizing the chip's grid. These
# figures are not judged.
POWER_CORNER_LIBS = $(foreach corner,SS FF,$(addprefix $(corner)=,$(call kit_libs,$(KIT_VTS),$(corner))))
POWER_CORNER_TILE_LIBS = SS=$(TOP_VIEWS)/mjv_tile_slow.lib FF=$(TOP_VIEWS)/mjv_tile_fast.lib

POWER = python3 -B scripts/check_power.py --design $(CHECK_DESIGN) --tile-spef $(CHECK_POWER_TILE_SPEF) \
  --top-netlist $(CHECK_POWER_TOP_NETLIST) $(if $(CHECK_POWER_TOP_SPEF),--top-spef $(CHECK_POWER_TOP_SPEF)) \
  --libs $(call kit_libs,$(KIT_VTS),TT) --tile-lib $(TOP_VIEWS)/mjv_tile_typical.lib --tech-lef $(KIT_TECH_LEF) \
  --lefs $(KIT_CELL_LEFS) --tile-lef $(TOP_VIEWS)/mjv_tile.lef --cycles $(CHECK_POWER_CYCLES) \
  --idle-limit $(CHECK_POWER_IDLE_MAX) --partial-limit $(CHECK_POWER_PARTIAL_MAX) --threads $(CHECK_THREADS) \
  --timeout $(CHECK_POWER_TIMEOUT) --bench-dir $(CHECKS)/power/bench --corner-libs $(POWER_CORNER_LIBS) \
  --corner-tile-libs $(POWER_CORNER_TILE_LIBS)

check-power:
	$(POWER) --tile-netlist $(CHECK_TILE_NETLIST) --work $(CHECKS)/power/work --report $(CHECKS)/power/report.txt

# The idle figure from the workload run, which must give a ratio of 100%. It reuses the
# testbench that check-power built.
selftest-power:
	python3 -B scripts/expect_failure.py power -- $(POWER) --tile-netlist $(CHECK_TILE_NETLIST) \
	  --bench-run idle=workload --work $(CHECKS)/power/selftest --report $(CHECKS)/power/selftest/report.txt

# Every step runs, and the summary counts them
define run_steps
	passed=0; failed=0; \
	for step in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=PASS; \
	  else failed=$$((failed + 1)); result=FAIL; fi; \
	  echo "== $$step: $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

checks:
	$(call run_steps,$(CHECK_STEPS))

checks-selftest:
	$(call run_steps,$(SELFTEST_STEPS))
