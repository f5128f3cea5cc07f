# Layout of mjv_top: tile views, floorplan, power grid, placement and global route

TOP_BUILD ?= build/mjv_top
TOP_VIEWS ?= $(TILE_VIEWS)
TOP_NETLIST ?= $(TOP_SYNTH)/1_synth.v
TOP_SDC := constraints/mjv_top_flow.sdc constraints/mjv_top_func.sdc constraints/mjv_top_shift.sdc
TOP_DONT_USE := $(KIT_DONT_USE)

TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_VIEWS=$(TOP_VIEWS) TOP_NETLIST=$(TOP_NETLIST) TOP_DONT_USE='$(TOP_DONT_USE)'

.PHONY: top-views top-early

# Tile views
# The tile flow writes them, from its last stage.
TOP_TILE_VIEWS := $(TILE_VIEW_FILES)
top-views: $(TOP_TILE_VIEWS)

# Stages, each from the checkpoint before
# Each stage is done when a stamp named by its content key exists (see flow/stamps.mk). The
# key hashes the stage's settings, scripts and constraints and the key of the stage before;
# the first stage's key holds the top's synthesis key and the tile views' key. A stage runs
# again when one of these changes content, whatever the files' dates, and a run of a stage
# removes the stamps of every stage after it.
TOP_STAGES := floorplan pdn scan place cts groute droute eco final gds
TOP_STAMPS := $(TOP_BUILD)/stamps

# Detailed route starts only from a global route without overflow and with setup within
# TOP_ROUTE_SETUP_LIMIT of met (ps).
TOP_ROUTE_SETUP_LIMIT := -20

# Setup ECO on the extracted route (ps)
# Cells on the worst paths of endpoints under the margin move one step along the flavour order,
# from slow to fast, and no swap takes hold through its cell under the hold margin.
TOP_ECO_SETUP_MARGIN := 5
TOP_ECO_HOLD_MARGIN := 5
TOP_ECO_VT_ORDER := R L SL
# Buffer that the ECO puts halfway along a net that breaks a slew or capacitance limit
TOP_ECO_BUFFER := BUFx6f_ASAP7_75t_L

TOP_FILL_CELLS := $(TILE_FILL_CELLS)
TOP_RCX_RULES := $(TILE_RCX_RULES)

# Settings and files of each stage
top_common := TOP_BUILD TOP_VIEWS TOP_NETLIST TOP_DONT_USE
top_common_files := flow/top/common.tcl $(TOP_SDC)
top_vars_floorplan := $(top_common)
top_vars_pdn := $(top_common)
top_vars_scan := $(top_common)
top_vars_place := $(top_common)
top_vars_cts := $(top_common)
top_vars_groute := $(top_common)
top_vars_droute := $(top_common) TOP_ROUTE_SETUP_LIMIT
top_vars_eco := $(top_common) TOP_ECO_SETUP_MARGIN TOP_ECO_HOLD_MARGIN TOP_ECO_VT_ORDER TOP_ECO_BUFFER TOP_RCX_RULES
top_vars_final := $(top_common) TOP_FILL_CELLS TOP_RCX_RULES
top_vars_gds := $(top_common) KIT_TECH_LEF KIT_CELL_LEFS TILE_CELL_GDS TILE_KLAYOUT_TECH
top_files_floorplan := flow/top/floorplan.tcl
top_files_pdn := flow/top/pdn.tcl
top_files_scan := flow/top/scan.tcl
top_files_place := flow/top/place.tcl flow/top/scan_chains.tcl
top_files_cts := flow/top/cts.tcl flow/top/clock_arrivals.tcl
top_files_groute := flow/top/groute.tcl
top_files_droute := flow/top/droute.tcl
top_files_eco := flow/top/eco.tcl flow/top/eco_apply.tcl
top_files_final := flow/top/final.tcl
top_files_gds := flow/tile/stream_gds.py

# Settings as environment assignments under their own names: $(call top_env,NAMES)
top_env = $(foreach name,$(1),$(name)='$(strip $($(name)))')

# Stage keys, each over the key of the stage before
top_previous :=
top_key_start := $(top_synth_key) $(tile_key_7_views)
define top_key
top_key_$(1) := $$(call content_key,$$(if $(top_previous),$$(top_key_$(top_previous)),$$(top_key_start)) \
  $$(call top_env,$$(top_vars_$(1))),$$(top_common_files) $$(top_files_$(1)))
top_before_$(1) := $(top_previous)
top_previous := $(1)
endef
$(foreach stage,$(TOP_STAGES),$(eval $(call top_key,$(stage))))
top_stamp = $(TOP_STAMPS)/$(1).$(top_key_$(1))

# $(call top_stage,script,log): one OpenROAD session
top_stage = mkdir -p $(TOP_BUILD)/logs && start=$$(date +%s); \
  $(TOP_ENV) openroad -no_init -no_splash -exit flow/top/$(1) > $(TOP_BUILD)/logs/$(2).log 2>&1 \
    || { tail -n 20 $(TOP_BUILD)/logs/$(2).log; echo "$(2) failed"; exit 1; }; \
  echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(TOP_BUILD)/logs/times.txt

# $(call top_stage_rule,stage,recipe): the stamp's rule, which first removes the stamps of
# this stage and every later one
define top_stage_rule
$(call top_stamp,$(1)): | $(if $(top_before_$(1)),$(call top_stamp,$(top_before_$(1))),$(TOP_SYNTH_STAMP) $(call tile_stamp,7_views))
	rm -f $(foreach stage,$(call stages_from,$(1),$(TOP_STAGES)),$(TOP_STAMPS)/$(stage).*)
	mkdir -p $(TOP_STAMPS)
	$(2)
	touch $$@
endef

top_recipe_floorplan = $(call top_stage,floorplan.tcl,floorplan)
top_recipe_pdn = $(call top_stage,pdn.tcl,pdn)
top_recipe_scan = $(call top_stage,scan.tcl,scan)
top_recipe_place = $(call top_stage,place.tcl,place)
top_recipe_cts = $(call top_stage,cts.tcl,cts)
top_recipe_groute = $(call top_stage,groute.tcl,groute)
top_recipe_droute = export $(call top_env,$(filter-out $(top_common),$(top_vars_droute))); $(call top_stage,droute.tcl,droute)
top_recipe_eco = export $(call top_env,$(filter-out $(top_common),$(top_vars_eco))); $(call top_stage,eco.tcl,eco) && $(call top_stage,eco_apply.tcl,eco_apply)
top_recipe_final = export $(call top_env,$(filter-out $(top_common),$(top_vars_final))); $(call top_stage,final.tcl,final)
# GDS: the DEF's wiring over the kit's cells and the tile's own GDS
# The reader takes a relative LEF path from the DEF's folder, so the tile's views go by absolute path.
top_recipe_gds = klayout -b -zz -rd def_file=$(TOP_BUILD)/final.def \
  -rd lef_files='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(abspath $(TILE_VIEWS))/mjv_tile.lef' \
  -rd cell_gds='$(TILE_CELL_GDS) $(abspath $(TILE_VIEWS))/mjv_tile.gds' -rd tech_file=$(TILE_KLAYOUT_TECH) -rd top=mjv_top \
  -rd out_file=$(TOP_BUILD)/final.gds -r flow/tile/stream_gds.py > $(TOP_BUILD)/logs/stream.log 2>&1 \
  || { tail $(TOP_BUILD)/logs/stream.log; exit 1; }; tail -n 1 $(TOP_BUILD)/logs/stream.log

$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage_rule,$(stage),$$(top_recipe_$(stage)))))

# Files of the stages, for the rules that read them
TOP_FINAL := $(foreach ext,odb def v spef,$(TOP_BUILD)/final.$(ext))
$(TOP_BUILD)/groute.odb: $(call top_stamp,groute)
	test -f $@ && touch $@
$(TOP_FINAL) $(TOP_BUILD)/final.gds &: $(call top_stamp,gds)
	test -f $(TOP_BUILD)/final.gds && touch $(TOP_FINAL) $(TOP_BUILD)/final.gds

.PHONY: top-floorplan top-pdn top-scan top-place top-cts top-groute top-route top-eco top-final top-gds
top-floorplan: $(call top_stamp,floorplan)
top-pdn: $(call top_stamp,pdn)
top-scan: $(call top_stamp,scan)
top-place: $(call top_stamp,place)
top-cts: $(call top_stamp,cts)
top-groute: $(TOP_BUILD)/reports/congestion.png
top-route: $(call top_stamp,droute)
top-eco: $(call top_stamp,eco)
top-final: $(call top_stamp,final)
top-gds: $(call top_stamp,gds)

# Congestion map of the global route, a report beside the stages
$(TOP_BUILD)/reports/congestion.png: $(TOP_BUILD)/groute.odb flow/top/congestion.tcl flow/top/congestion_image.py
	$(call top_stage,congestion.tcl,congestion)
	$(PYTHON_EXE) flow/top/congestion_image.py $(TOP_BUILD)/reports/congestion.csv $@

# Early sign-off of the constraints on the synthesized netlist
top-early: $(TOP_SYNTH_STAMP) $(TOP_SDC) $(TOP_TILE_VIEWS)
	signoff run signoff/mjv_top.toml --early $(TOP_NETLIST) --out $(TOP_BUILD)/early
