# Layout of mjv_top: tile views, floorplan, power grid, placement and global route

TOP_BUILD ?= build/mjv_top
TOP_VIEWS ?= $(TILE_VIEWS)
TOP_NETLIST ?= $(TOP_SYNTH)/1_synth.v
TOP_SDC := constraints/mjv_top_flow.sdc constraints/mjv_top_func.sdc constraints/mjv_top_shift.sdc
TOP_DONT_USE := $(KIT_DONT_USE)

TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_VIEWS=$(TOP_VIEWS) TOP_NETLIST=$(TOP_NETLIST) TOP_DONT_USE='$(TOP_DONT_USE)'

# $(call top_stage,script,log)
top_stage = mkdir -p $(TOP_BUILD)/logs && start=$$(date +%s); \
  $(TOP_ENV) openroad -no_init -no_splash -exit flow/top/$(1) > $(TOP_BUILD)/logs/$(2).log 2>&1 \
    || { tail -n 20 $(TOP_BUILD)/logs/$(2).log; echo "$(2) failed"; exit 1; }; \
  echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(TOP_BUILD)/logs/times.txt

.PHONY: top-views top-floorplan top-pdn top-scan top-place top-groute top-cts top-early

# Tile views
# The tile flow writes them, from its last stage.
TOP_TILE_VIEWS := $(TILE_VIEW_FILES)
top-views: $(TOP_TILE_VIEWS)

# Stages, each from the checkpoint before
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-scan: $(TOP_BUILD)/scan.odb
top-place: $(TOP_BUILD)/place.odb
top-groute: $(TOP_BUILD)/reports/congestion.png

$(TOP_BUILD)/floorplan.odb: $(TOP_SYNTH_STAMP) $(TOP_TILE_VIEWS) flow/top/common.tcl flow/top/floorplan.tcl
	$(call top_stage,floorplan.tcl,floorplan)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/floorplan.odb flow/top/pdn.tcl
	$(call top_stage,pdn.tcl,pdn)

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/pdn.odb flow/top/scan.tcl
	$(call top_stage,scan.tcl,scan)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/scan.odb $(TOP_SDC) flow/top/place.tcl flow/top/scan_chains.tcl
	$(call top_stage,place.tcl,place)


$(TOP_BUILD)/reports/congestion.png: $(TOP_BUILD)/groute.odb flow/top/congestion.tcl flow/top/congestion_image.py
	$(call top_stage,congestion.tcl,congestion)
	$(PYTHON_EXE) flow/top/congestion_image.py $(TOP_BUILD)/reports/congestion.csv $@

# Clock trunk and H-tree placed by script, then the band's leaf nets
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/place.odb $(TOP_SDC) flow/top/cts.tcl flow/top/clock_arrivals.tcl $(TOP_TILE_VIEWS)
	$(call top_stage,cts.tcl,cts)

top-cts: $(TOP_BUILD)/cts.odb

# Global route with the tree, repair, antennas
$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/cts.odb $(TOP_SDC) flow/top/groute.tcl
	$(call top_stage,groute.tcl,groute)

# Detailed route, which starts only from a global route without overflow and with setup
# within TOP_ROUTE_SETUP_LIMIT of met (ps)
TOP_ROUTE_SETUP_LIMIT := -20
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/groute.odb flow/top/droute.tcl
	export TOP_ROUTE_SETUP_LIMIT=$(TOP_ROUTE_SETUP_LIMIT); $(call top_stage,droute.tcl,droute)

# Setup ECO on the extracted route (ps)
# Cells on the worst paths of endpoints under the margin move one step along the flavour order,
# from slow to fast, and no swap takes hold through its cell under the hold margin.
TOP_ECO_SETUP_MARGIN := 5
TOP_ECO_HOLD_MARGIN := 5
TOP_ECO_VT_ORDER := R L SL
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/route.odb $(TOP_SDC) flow/top/eco.tcl flow/top/eco_apply.tcl
	export TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  TOP_ECO_VT_ORDER='$(TOP_ECO_VT_ORDER)' TOP_RCX_RULES=$(TOP_RCX_RULES); $(call top_stage,eco.tcl,eco)
	$(call top_stage,eco_apply.tcl,eco_apply)

# Fill, final database, netlist, DEF and parasitics
TOP_FILL_CELLS := $(TILE_FILL_CELLS)
TOP_RCX_RULES := $(TILE_RCX_RULES)
TOP_FINAL := $(foreach ext,odb def v spef,$(TOP_BUILD)/final.$(ext))
$(TOP_FINAL) &: $(TOP_BUILD)/eco.odb $(TOP_SDC) flow/top/final.tcl
	export TOP_FILL_CELLS='$(TOP_FILL_CELLS)' TOP_RCX_RULES=$(TOP_RCX_RULES); $(call top_stage,final.tcl,final)

# GDS: the DEF's wiring over the kit's cells and the tile's own GDS
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TILE_VIEWS)/mjv_tile.gds flow/tile/stream_gds.py
	klayout -b -zz -rd def_file=$(TOP_BUILD)/final.def -rd lef_files='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(TILE_VIEWS)/mjv_tile.lef' \
	  -rd cell_gds='$(TILE_CELL_GDS) $(TILE_VIEWS)/mjv_tile.gds' -rd tech_file=$(TILE_KLAYOUT_TECH) -rd top=mjv_top \
	  -rd out_file=$@ -r flow/tile/stream_gds.py > $(TOP_BUILD)/logs/stream.log 2>&1 || { tail $(TOP_BUILD)/logs/stream.log; exit 1; }
	tail -n 1 $(TOP_BUILD)/logs/stream.log

.PHONY: top-route top-eco top-final top-gds
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_FINAL)
top-gds: $(TOP_BUILD)/final.gds
$(TILE_VIEWS)/mjv_tile.gds: $(call tile_stamp,7_views)

# Early sign-off of the constraints on the synthesized netlist
top-early: $(TOP_SYNTH_STAMP) $(TOP_SDC) $(TOP_TILE_VIEWS)
	signoff run signoff/mjv_top.toml --early $(TOP_NETLIST) --out $(TOP_BUILD)/early
