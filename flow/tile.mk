# Tile layout: floorplan to the routed and filled tile, its views, and the checks that CI runs

TILE_STAGES := 1_synth 2_floorplan 3_scan 4_1_global_place 4_2_scan_chains 4_3_repair_design 4_4_detail_place \
  4_5_checks 5_1_clock_tree 5_2_repair_timing 6_1_global_route 6_2_detail_route 6_3_final 8_eco

# Every OpenROAD stage
TILE_THREADS := 8
TILE_TOP := mjv_tile
TILE_BUILD := $(TILE)
TILE_SDC := constraints/mjv_tile_flow.sdc
TILE_LIBS_SLOW := $(call kit_libs,$(KIT_VTS),SS)
TILE_LIBS_FAST := $(call kit_libs,$(KIT_VTS),FF)
TILE_CORNERS := slow fast
TILE_SIGNAL_LAYERS := M2-M5
TILE_CLOCK_LAYERS := M4-M5
TILE_CLOCK_WIRE_LAYER := M5
# SLVT stays out until timing repair, which may use it where slack needs it
TILE_DONT_USE := $(KIT_DONT_USE) *_ASAP7_75t_SL
tile_common := TILE_THREADS TILE_TOP TILE_BUILD TILE_SDC TILE_LIBS_SLOW TILE_LIBS_FAST TILE_CORNERS KIT_RC \
  TILE_SIGNAL_LAYERS TILE_CLOCK_LAYERS TILE_CLOCK_WIRE_LAYER TILE_DONT_USE
tile_common_files := flow/tile/kit.tcl $(TILE_SDC) constraints/mjv_tile_func.sdc /opt/signoff/sdc.tcl

# Floorplan
TILE_CORE_UTILIZATION := 0.60
TILE_CORE_MARGIN := 1.08
TILE_SITE := asap7sc7p5t
TILE_TAP_CELL := TAPCELL_ASAP7_75t_L
TILE_TAP_DISTANCE := 25
TILE_RAIL_WIDTH := 0.018
TILE_STRAP_LAYER := M5
TILE_STRAP_WIDTH := 0.12
TILE_STRAP_SPACING := 0.072
TILE_STRAP_PITCH := 5.4
TILE_PIN_LAYER := M5
TILE_PIN_LENGTH := 0.192
TILE_PIN_CORNER_AVOIDANCE := 1.08
TILE_CLOCK_PORT := clk
TILE_CLOCK_PIN_GAP := 4
tile_floorplan := KIT_TECH_LEF KIT_CELL_LEFS KIT_TRACKS TILE_CORE_UTILIZATION TILE_CORE_MARGIN TILE_SITE \
  TILE_TAP_CELL TILE_TAP_DISTANCE TILE_RAIL_WIDTH TILE_STRAP_LAYER TILE_STRAP_WIDTH TILE_STRAP_SPACING \
  TILE_STRAP_PITCH TILE_PIN_LAYER TILE_PIN_LENGTH TILE_PIN_CORNER_AVOIDANCE TILE_CLOCK_PORT TILE_CLOCK_PIN_GAP

# Scan
TILE_SCAN_ENABLE_PORT := scan_en
TILE_SCAN_IN_PORT := scan_in
TILE_SCAN_OUT_PORT := scan_out
TILE_SYNC_FIRST_STAGE := *stage1*
tile_scan := TILE_SCAN_ENABLE_PORT
tile_scan_chains := TILE_SCAN_IN_PORT TILE_SCAN_OUT_PORT TILE_SYNC_FIRST_STAGE TILE_PORT_BUFFER

# Placement
TILE_PORT_BUFFER := BUFx2_ASAP7_75t_L
TILE_CASE_PORTS := scan_en
TILE_PLACE_DENSITY := 0.80
TILE_PLACE_PAD := 1
tile_global_place := TILE_PORT_BUFFER TILE_CASE_PORTS TILE_PLACE_DENSITY TILE_PLACE_PAD

# Clock tree
TILE_ROOT_GATE := u_root_gate.u_icg
TILE_ROOT_GATE_CELL := ICGx4_ASAP7_75t_L
TILE_CLOCK_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
TILE_CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Gates whose flops arrive more than the tolerance (ps) before the given percentile of all
# flops get a buffer ahead of their clock pin
TILE_SKEW_BUFFER := BUFx4_ASAP7_75t_L
TILE_SKEW_TARGET_PERCENTILE := 75
TILE_SKEW_TOLERANCE := 14
tile_clock_tree := TILE_CLOCK_PORT TILE_ROOT_GATE TILE_ROOT_GATE_CELL TILE_CLOCK_ROOT_BUFFER TILE_CLOCK_BUFFERS \
  TILE_SKEW_BUFFER TILE_SKEW_TARGET_PERCENTILE TILE_SKEW_TOLERANCE

# Timing repair (ps)
TILE_SETUP_MARGIN := 0
TILE_HOLD_MARGIN := 10
TILE_HOLD_CELLS := HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*
TILE_HOLD_BUFFER_PERCENT := 40
tile_repair_timing := TILE_SETUP_MARGIN TILE_HOLD_MARGIN TILE_HOLD_CELLS TILE_HOLD_BUFFER_PERCENT

# Global route
# Detailed routing starts only from a global route without overflow and with setup within
# TILE_ROUTE_SETUP_LIMIT of met, in ps.
TILE_ROUTE_ADJUSTMENT := 0.25
TILE_ROUTE_SETUP_LIMIT := -20
TILE_ROUTE_DONT_USE := $(KIT_DONT_USE)
tile_global_route := TILE_ROUTE_ADJUSTMENT TILE_ROUTE_DONT_USE $(tile_repair_timing)
tile_detail_route := TILE_ROUTE_SETUP_LIMIT

# Fill, netlist and parasitics
# The filler placer matches each gap's threshold implant, so every flavour needs its fillers
TILE_FILL_CELLS := $(foreach vt,$(KIT_VTS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
TILE_RCX_RULES := $(KIT)/rcx_patterns.rules
tile_final := TILE_FILL_CELLS TILE_RCX_RULES

# Setup ECO on the routed tile (ps)
# Cells on the worst paths of endpoints under the margin move one step along the flavour order,
# from slow to fast. The hold margin of timing repair guards every swap.
TILE_ECO_SETUP_MARGIN := 10
TILE_ECO_VT_ORDER := R L SL
tile_eco := TILE_ECO_SETUP_MARGIN TILE_ECO_VT_ORDER TILE_HOLD_MARGIN $(tile_final)

tile_vars_2_floorplan := $(tile_common) $(tile_floorplan)
tile_vars_3_scan := $(tile_common) $(tile_scan)
tile_vars_4_1_global_place := $(tile_common) $(tile_global_place)
tile_vars_4_2_scan_chains := $(tile_common) $(tile_scan_chains)
tile_vars_4_3_repair_design := $(tile_common)
tile_vars_4_4_detail_place := $(tile_common)
tile_vars_4_5_checks := $(tile_common)
tile_vars_5_1_clock_tree := $(tile_common) $(tile_clock_tree)
tile_vars_5_2_repair_timing := $(tile_common) $(tile_repair_timing)
tile_vars_6_1_global_route := $(tile_common) $(tile_global_route)
tile_vars_6_2_detail_route := $(tile_common) $(tile_detail_route)
tile_vars_6_3_final := $(tile_common) $(tile_final)
tile_vars_8_eco := $(tile_common) $(tile_eco)

# Stage keys, each over the key of the stage before
tile_key_1_synth := $(tile_synth_key)
tile_previous := 1_synth
define tile_key
tile_key_$(1) := $$(call content_key,$$(tile_key_$(tile_previous)) $$(call stage_env,$$(tile_vars_$(1))),\
  $$(tile_common_files) flow/tile/$(1).tcl)
tile_before_$(1) := $(tile_previous)
tile_previous := $(1)
endef
$(foreach stage,$(filter-out 1_synth,$(TILE_STAGES)),$(eval $(call tile_key,$(stage))))
tile_stamp = $(TILE_STAMPS)/$(1).$(tile_key_$(1))

# One OpenROAD session a stage
define tile_stage
$(call tile_stamp,$(1)): | $(call tile_stamp,$(tile_before_$(1)))
	rm -f $(foreach stage,$(call stages_from,$(1),$(TILE_STAGES)),$(TILE_STAMPS)/$(stage).*)
	mkdir -p $(TILE)/logs
	start=$$$$(date +%s); \
	$(call stage_env,$(tile_vars_$(1))) openroad -no_init -no_splash -exit flow/tile/$(1).tcl 2>&1 | tee $(TILE)/logs/$(1).log; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(TILE)/logs/times.txt
	touch $$@
endef
$(foreach stage,$(filter-out 1_synth,$(TILE_STAGES)),$(eval $(call tile_stage,$(stage))))

# Views of the tile: GDS, abstract, a timing model for each corner, netlist and parasitics
# They come from the last stage, the ECO's database, and are the only views of the tile that
# the top reads. Each timing model is written in a session with its corner alone. CI writes
# the abstract and timing models from the placed tile instead (TILE_VIEW_SOURCE and
# TILE_VIEW_GDS on make's command line), with ideal clocks and no GDS.
TILE_VIEWS := $(TILE)/views
TILE_VIEW_SOURCE := $(lastword $(TILE_STAGES))
TILE_VIEW_GDS := 1
TILE_VIEW_SDC := constraints/mjv_tile_func.sdc
TILE_VIEW_CORNERS := slow typical fast
# Slews at the tile's pins that the timing model's tables span (ps): data up to the top's
# sign-off limit of 320, clock around the 35 to 46 ps that the top's tree delivers
TILE_VIEW_DATA_SLEWS := 5 50 100 150 200 320
TILE_VIEW_CLOCK_SLEWS := 10 40 80
# Margin on every setup and hold arc of the model (ps)
TILE_VIEW_MARGIN := 3
TILE_LIBS_TYPICAL := $(call kit_libs,$(KIT_VTS),TT)
TILE_KLAYOUT_TECH := $(KIT)/KLayout/asap7.lyt
TILE_CELL_GDS := $(foreach vt,$(KIT_VTS),$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
tile_views := TILE_VIEW_SOURCE TILE_VIEW_GDS TILE_VIEW_SDC TILE_VIEW_CORNERS TILE_VIEW_DATA_SLEWS TILE_VIEW_CLOCK_SLEWS TILE_VIEW_MARGIN TILE_LIBS_TYPICAL TILE_KLAYOUT_TECH \
  TILE_CELL_GDS KIT_TECH_LEF KIT_CELL_LEFS
tile_key_7_views := $(call content_key,$(tile_key_$(TILE_VIEW_SOURCE)) $(call stage_env,$(tile_common) $(tile_views)),\
  $(tile_common_files) flow/tile/7_views.tcl flow/tile/stream_gds.py)
TILE_VIEW_FILES := $(TILE_VIEWS)/$(TILE_TOP).lef $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEWS)/$(TILE_TOP)_$(corner).lib)

$(call tile_stamp,7_views): | $(call tile_stamp,$(TILE_VIEW_SOURCE))
	rm -f $(TILE_STAMPS)/7_views.*
	rm -rf $(TILE_VIEWS)
	mkdir -p $(TILE_VIEWS)
	start=$$(date +%s); \
	for corner in $(TILE_VIEW_CORNERS); do \
	  $(call stage_env,$(tile_common) $(tile_views)) SDC=$(TILE_VIEW_SDC) CORNERS=$$corner VIEWS=$(TILE_VIEWS) \
	    WRITE_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) \
	    openroad -no_init -no_splash -exit flow/tile/7_views.tcl > $(TILE)/logs/7_views_$$corner.log 2>&1 & \
	done; \
	failed=0; for corner in $(TILE_VIEW_CORNERS); do wait -n || failed=1; done; \
	for corner in $(TILE_VIEW_CORNERS); do grep -v '^\[WARNING STA-1212\]' $(TILE)/logs/7_views_$$corner.log; done; \
	test $$failed = 0 || exit 1; \
	for corner in $(TILE_VIEW_CORNERS); do test -f $(TILE_VIEWS)/$(TILE_TOP)_$$corner.lib || exit 1; done; \
	if [ $(TILE_VIEW_GDS) = 1 ]; then \
	  klayout -b -zz -rd def_file=$(TILE)/$(TILE_VIEW_SOURCE).def -rd lef_files='$(KIT_TECH_LEF) $(KIT_CELL_LEFS)' \
	    -rd cell_gds='$(TILE_CELL_GDS)' -rd tech_file=$(TILE_KLAYOUT_TECH) -rd top=$(TILE_TOP) \
	    -rd out_file=$(TILE)/$(TILE_VIEW_SOURCE).gds -r flow/tile/stream_gds.py 2>&1 | tee $(TILE)/logs/7_stream.log; \
	  cp $(TILE)/$(TILE_VIEW_SOURCE).gds $(TILE_VIEWS)/$(TILE_TOP).gds; \
	  cp $(TILE)/$(TILE_VIEW_SOURCE).v $(TILE_VIEWS)/$(TILE_TOP).v; \
	  cp $(TILE)/$(TILE_VIEW_SOURCE).spef $(TILE_VIEWS)/$(TILE_TOP).spef; \
	  cp $(TILE_VIEW_SDC) $(TILE_VIEWS)/$(TILE_TOP).sdc; \
	fi; \
	echo "7_views: $$(( $$(date +%s) - start )) s" | tee -a $(TILE)/logs/times.txt
	touch $@

# The views as files, for the top's rules
$(TILE_VIEW_FILES) &: $(call tile_stamp,7_views)
	test -f $(TILE_VIEWS)/$(TILE_TOP).lef
	touch $(TILE_VIEW_FILES)

.PHONY: tile-floorplan tile-place tile-cts tile-groute tile-route tile-final tile-eco tile-views
tile-floorplan: $(call tile_stamp,2_floorplan)
tile-place: $(call tile_stamp,4_5_checks)
tile-cts: $(call tile_stamp,5_2_repair_timing)
tile-groute: $(call tile_stamp,6_1_global_route)
tile-route: $(call tile_stamp,6_2_detail_route)
tile-final: $(call tile_stamp,6_3_final)
tile-eco: $(call tile_stamp,8_eco)
tile-views: $(call tile_stamp,7_views)

# Floorplan and scan targets on the placed tile
TILE_PLACED := $(TILE)/4_4_detail_place.odb
TILE_UTILIZATION_TOLERANCE := 0.03 0.05
TILE_SCAN_CHAINS := 4
TILE_SELFTEST_PIN := word_req
tile_check_floorplan = $(call stage_env,$(tile_common) $(tile_floorplan) $(tile_scan_chains) \
  TILE_UTILIZATION_TOLERANCE TILE_SCAN_CHAINS) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: tile-place
	CHECK_DB=$(TILE_PLACED) $(tile_check_floorplan) 2>&1 | tee $(TILE)/logs/check_floorplan.log

# The check must reject the placed tile with one pin moved to the north edge
check-floorplan-selftest: tile-place
	if CHECK_DB=$(TILE_PLACED) SELFTEST_NORTH_PIN=$(TILE_SELFTEST_PIN) $(tile_check_floorplan) \
	    > $(TILE)/logs/check_floorplan_selftest.log 2>&1; then \
	  echo "check_floorplan selftest: FAIL (a pin on the north edge passed)"; exit 1; fi
	grep -E '^(selftest|check pin_sides)' $(TILE)/logs/check_floorplan_selftest.log
	grep -q '^check pin_sides: FAIL' $(TILE)/logs/check_floorplan_selftest.log
	echo "check_floorplan selftest: PASS (the pin on the north edge was rejected)"

# Early sign-off on the placed tile
.PHONY: tile-early
tile-early: tile-place
	signoff run signoff/mjv_tile.toml --early $(TILE_PLACED) --out $(TILE)/early

# What CI runs on the tile
.PHONY: tile-ci
tile-ci: tile-place check-floorplan check-floorplan-selftest tile-early
