# Release 1.1: the candidate-word counter as a functional ECO on release 1.0's routed top
# The released rtl/ and tb/ stay as they are. Their patched copy lives under build/, made by
# applying every patch in eco/eco1 in name order to a fresh copy of both folders.

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED := $(wildcard rtl/*.sv tb/*.sv)
eco1_source_key := $(call content_key,eco1 $(ECO1_PATCHES) $(ECO1_COPIED),$(ECO1_PATCHES) $(ECO1_COPIED))
ECO1_SOURCE_STAMP := $(ECO1_SRC)/stamps/patched.$(eco1_source_key)

$(ECO1_SOURCE_STAMP):
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/stamps
	cp -r rtl tb $(ECO1_SRC)/
	for file in $(ECO1_PATCHES); do \
	  patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO1_SRC) < $$file || exit 1; \
	done
	touch $@

.PHONY: eco1-sources
eco1-sources: $(ECO1_SOURCE_STAMP)

# Netlist of the change
# The patched top, synthesized by the released script with the tile as a black box, is the
# ECO's files.synth. Its registers keep the released names, so the two netlists pair by name.
ECO1_DESIGN := designs/mjv_top-eco1.json
ECO1_SYNTH := $(ECO1)/synth
ECO1_RTL := $(call design_files,$(ECO1_DESIGN))
ECO1_RTL_PATCH := eco/eco1/rtl.patch
eco1_synth_key := $(call content_key,mjv_top $(ECO1_RTL) $(call stage_env,$(synth_settings)),\
  $(ECO1_RTL_PATCH) $(wildcard rtl/*.sv) flow/synth/synth.tcl)
ECO1_SYNTH_STAMP := $(ECO1_SYNTH)/stamps/synth.$(eco1_synth_key)

# The key holds only the RTL and its patch, so that a change to the bench's patches leaves the
# netlist and every layout stage after it as they are.
$(ECO1_SYNTH_STAMP): | $(ECO1_SOURCE_STAMP)
	rm -f $(ECO1_SYNTH)/stamps/synth.*
	$(call synth_run,mjv_top,$(ECO1_RTL),,mjv_tile,$(ECO1_SYNTH)/1_synth.v,$(ECO1_SYNTH)/1_synth_cells.rpt,$(ECO1_SYNTH)/1_synth.log)
	tail -n 8 $(ECO1_SYNTH)/1_synth_cells.rpt
	mkdir -p $(@D) && touch $@

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH_STAMP)

# Patch of the layout
# Every endpoint of the patched synthesis whose function of registers and ports differs from the
# released synthesis, proved endpoint by endpoint, gets its cone from the patched netlist, down
# to nets that the released layout already holds.
ECO1_PATCH := $(ECO1)/patch
ECO1_LIBERTY := $(call kit_libs,L R,SS)
ECO1_LAYOUT_LEFS := $(KIT_CELL_LEFS) $(TILE_VIEWS)/mjv_tile.lef
eco1_patch_key := $(call content_key,$(eco1_synth_key) $(top_key_gds) $(ECO1_LIBERTY) $(ECO1_LAYOUT_LEFS),\
  scripts/eco_patch.py scripts/netlist.py)
ECO1_PATCH_STAMP := $(ECO1_PATCH)/stamps/patch.$(eco1_patch_key)

$(ECO1_PATCH_STAMP): | $(ECO1_SYNTH_STAMP) $(call top_stamp,gds)
	rm -rf $(ECO1_PATCH)
	mkdir -p $(ECO1_PATCH)/stamps
	python3 -B scripts/eco_patch.py --released $(TOP_SYNTH)/1_synth.v --patched $(ECO1_SYNTH)/1_synth.v \
	  --layout $(TOP_BUILD)/final.v --lef $(ECO1_LAYOUT_LEFS) --liberty $(ECO1_LIBERTY) \
	  --work $(ECO1_PATCH)/compare --patch $(ECO1_PATCH)/patch.txt --report $(ECO1_PATCH)/report.txt
	head -n 4 $(ECO1_PATCH)/report.txt
	touch $@

# Layout stages on the released top's final database, each from the checkpoint before
# The ECO's own stage applies the patch and routes it; then release 1.0's setup ECO, fill and
# extraction, and GDS scripts run unchanged on the ECO's folder.
ECO1_STAGES := patch eco final gds
ECO1_STAMPS := $(ECO1)/stamps
ECO1_ENV = TOP_BUILD=$(ECO1) TOP_VIEWS=$(TOP_VIEWS) TOP_NETLIST=$(TOP_NETLIST) TOP_DONT_USE='$(TOP_DONT_USE)'
# Margins (percent) of repair_design on the patched nets at placement
ECO_SLEW_MARGIN := 30
ECO_CAP_MARGIN := 20
eco1_vars_patch := TOP_FILL_CELLS ECO_SLEW_MARGIN ECO_CAP_MARGIN
eco1_files_patch := flow/eco1/patch.tcl flow/eco1/refill.tcl flow/top/common.tcl constraints/mjv_top_flow.sdc
eco1_vars_eco := $(top_vars_eco)
eco1_files_eco := $(top_files_eco) $(top_common_files)
eco1_vars_final := $(top_vars_final)
eco1_files_final := $(top_files_final) $(top_common_files)
eco1_vars_gds := $(top_vars_gds)
eco1_files_gds := $(top_files_gds)

eco1_previous :=
define eco1_key
eco1_key_$(1) := $$(call content_key,$$(if $(eco1_previous),$$(eco1_key_$(eco1_previous)),$$(eco1_patch_key)) \
  $$(call top_env,$$(eco1_vars_$(1))),$$(eco1_files_$(1)))
eco1_before_$(1) := $(eco1_previous)
eco1_previous := $(1)
endef
$(foreach stage,$(ECO1_STAGES),$(eval $(call eco1_key,$(stage))))
eco1_stamp = $(ECO1_STAMPS)/$(1).$(eco1_key_$(1))

# $(call eco1_stage,script,log)
eco1_stage = mkdir -p $(ECO1)/logs && start=$$(date +%s); \
  $(ECO1_ENV) openroad -no_init -no_splash -exit $(1) > $(ECO1)/logs/$(2).log 2>&1 \
    || { tail -n 20 $(ECO1)/logs/$(2).log; echo "$(2) failed"; exit 1; }; \
  echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(ECO1)/logs/times.txt

define eco1_stage_rule
$(call eco1_stamp,$(1)): | $(if $(eco1_before_$(1)),$(call eco1_stamp,$(eco1_before_$(1))),$(ECO1_PATCH_STAMP))
	rm -f $(foreach stage,$(call stages_from,$(1),$(ECO1_STAGES)),$(ECO1_STAMPS)/$(stage).*)
	mkdir -p $(ECO1_STAMPS)
	$(2)
	touch $$@
endef

eco1_recipe_patch = export ECO_START=$(TOP_BUILD)/final.odb ECO_PATCH=$(ECO1_PATCH)/patch.txt \
  ECO_CHAINS_IN=$(TOP_BUILD)/scan_chains.txt $(call top_env,$(eco1_vars_patch)); \
  $(call eco1_stage,flow/eco1/patch.tcl,patch) && $(call eco1_stage,flow/eco1/refill.tcl,refill)
eco1_recipe_eco = export $(call top_env,$(filter-out $(top_common),$(eco1_vars_eco))); \
  $(call eco1_stage,flow/top/eco.tcl,eco) && $(call eco1_stage,flow/top/eco_apply.tcl,eco_apply)
eco1_recipe_final = export $(call top_env,$(filter-out $(top_common),$(eco1_vars_final))); \
  $(call eco1_stage,flow/top/final.tcl,final)
eco1_recipe_gds = $(subst $(TOP_BUILD)/,$(ECO1)/,$(top_recipe_gds))

$(foreach stage,$(ECO1_STAGES),$(eval $(call eco1_stage_rule,$(stage),$$(eco1_recipe_$(stage)))))

ECO1_FINAL := $(foreach ext,odb def v spef gds,$(ECO1)/final.$(ext))
$(ECO1_FINAL) &: $(call eco1_stamp,gds)
	test -f $(ECO1)/final.gds && touch $(ECO1_FINAL)

.PHONY: eco1-patch eco1-layout eco1-final eco1-gds
eco1-patch: $(ECO1_PATCH_STAMP)
eco1-layout: $(call eco1_stamp,patch)
eco1-final: $(call eco1_stamp,final)
eco1-gds: $(call eco1_stamp,gds)

# Exceptions of the ECO's [frozen] check, from what the patch stage removed, resized and added
# to the clock tree. The file is committed, since signoff reads it from the configuration.
.PHONY: eco1-frozen
eco1-frozen: $(call eco1_stamp,patch)
	python3 -B scripts/eco_frozen_except.py --removed $(ECO1)/reports/eco1_removed.txt \
	  --moved $(ECO1)/reports/eco1_moved.txt --clock-tree $(ECO1)/reports/eco1_clock_tree.txt \
	  --out signoff/mjv_top-eco1.frozen.toml

# The comparison finds no change between a netlist and itself, and finds exactly one register
# input that a copy rewires.
.PHONY: eco1-patch-selftest
eco1-patch-selftest: | $(call top_stamp,gds)
	rm -rf $(ECO1)/patch-selftest
	python3 -B scripts/eco_patch_selftest.py --released $(TOP_SYNTH)/1_synth.v \
	  --register 'u_band.u_status.window_count[0]$$_SDFF_PP0_' --work $(ECO1)/patch-selftest \
	  --layout $(TOP_BUILD)/final.v --lef $(ECO1_LAYOUT_LEFS) --liberty $(ECO1_LIBERTY)
