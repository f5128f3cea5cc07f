# Hand-off views of mjv_top: GDS, abstract, Liberty, netlists, parasitics and SDC by mode

# Level whose top the views are written from, as for the own checks: release 1.0's top, or an
# ECO on it (make views CHECK_LEVEL=eco1), whose build and sign-off run carry its name. The
# tile's views are release 1.0's at every level.
CHECK_LEVEL ?= release
ifeq ($(CHECK_LEVEL),release)
VIEWS_OUT := build/views
VIEWS_SOURCE := $(TOP_BUILD)
else
VIEWS_OUT := build/views-$(CHECK_LEVEL)
VIEWS_SOURCE := build/$(CHECK_LEVEL)
endif
VIEWS_WORK := $(VIEWS_OUT)/work
VIEWS_THREADS := 4

# Final files of both levels
# The tile's Liberty is the one that the top was built and signed off with.
VIEWS_TILE := $(TILE_VIEWS)
VIEWS_TILE_LIBS := $(TOP_VIEWS)
VIEWS_CORNERS := slow typical fast
views_top_inputs := $(addprefix $(VIEWS_SOURCE)/final.,odb spef v gds)
views_tile_inputs := $(addprefix $(VIEWS_TILE)/mjv_tile.,v spef) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TILE_LIBS)/mjv_tile_$(corner).lib)

# Prerequisites by their real paths
# The layout flow has rules for the final files and the tile's views, and through them make
# would start layout stages. Under their real paths make finds no rule, only the files.
views_real = $(realpath $(1))

# Timing views
# For each corner and mode, an early and a late library, measured port by port on the final
# layout with the SDC's derates. Slews at the ports that the tables span (ps): data up to the
# cells' limit of 320, clock around the 21 ps (clk) and 60 ps (pclk) that the SDC's driver gives
# at the slow corner. Loads (fF) are those of the output buffers' own tables.
VIEWS_DATA_SLEWS := 5 50 100 150 200 320
VIEWS_CLOCK_SLEWS := 10 40 80
VIEWS_LOADS := 1.44 2.88 5.76 11.52 23.04 46.08 92.16
VIEWS_CORNER_TAG := slow=ss typical=tt fast=ff
views_tag = $(patsubst $(1)=%,%,$(filter $(1)=%,$(VIEWS_CORNER_TAG)))
views_kit_corner = $(shell echo $(call views_tag,$(1)) | tr a-z A-Z)

# The ports whose paths start inside the tiles are measured flat. The SDC bounds the raw
# resets by 1.0 ns to their synchronizers, without clock latency.
VIEWS_FLAT_PORTS := scan_in* scan_en
VIEWS_RESET_BOUND := 1000

# SDC by mode, with its port delays as numbers for one corner
VIEWS_SDC_DIR := constraints
VIEWS_MODES := func shift
VIEWS_SDC_CORNER := slow

VIEWS_ENV = VIEWS_SOURCE=$(VIEWS_SOURCE) TOP_VIEWS=$(VIEWS_TILE_LIBS) VIEWS_OUT=$(VIEWS_OUT) VIEWS_WORK=$(VIEWS_WORK) \
  VIEWS_THREADS=$(VIEWS_THREADS)
VIEWS_MEASURE_ENV = VIEWS_DATA_SLEWS='$(VIEWS_DATA_SLEWS)' VIEWS_CLOCK_SLEWS='$(VIEWS_CLOCK_SLEWS)' \
  VIEWS_LOADS='$(VIEWS_LOADS)' VIEWS_FLAT_PORTS='$(VIEWS_FLAT_PORTS)' VIEWS_RESET_BOUND=$(VIEWS_RESET_BOUND)

# $(call views_session,script,log,settings): one OpenROAD session
views_session = mkdir -p $(VIEWS_WORK) && $(VIEWS_ENV) $(3) openroad -no_init -no_splash -exit flow/top/$(1) \
  > $(VIEWS_WORK)/$(2).log 2>&1 || { tail -n 20 $(VIEWS_WORK)/$(2).log; echo "views: $(2) failed"; exit 1; }; \
  grep '^views:' $(VIEWS_WORK)/$(2).log

# $(call views_flat_session,log,settings): one sta session on the netlists of both levels
views_flat_session = mkdir -p $(VIEWS_WORK) && $(VIEWS_ENV) $(2) sta -no_splash -threads $(VIEWS_THREADS) -exit \
  flow/top/views_measure.tcl > $(VIEWS_WORK)/$(1).log 2>&1 || { grep -v '^Warning 1212' $(VIEWS_WORK)/$(1).log | \
  tail -n 20; echo "views: $(1) failed"; exit 1; }; grep '^views:' $(VIEWS_WORK)/$(1).log

VIEWS_LIBS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(foreach edge,early late,\
  $(VIEWS_OUT)/mjv_top_$(mode)_$(call views_tag,$(corner))_$(edge).lib)))
VIEWS_FILES := $(addprefix $(VIEWS_OUT)/,mjv_top.gds mjv_top.lef mjv_top.v mjv_tile.v mjv_top.spef mjv_tile.spef) \
  $(VIEWS_LIBS) $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/mjv_top_$(mode).sdc)

.PHONY: views views-inputs
views: $(VIEWS_FILES)
	@echo "views: $(words $(VIEWS_FILES)) files in $(VIEWS_OUT)"

views_layout_goal = $(if $(filter release,$(CHECK_LEVEL)),make layout,make $(CHECK_LEVEL)-gds)
views_goal = make views$(if $(filter release,$(CHECK_LEVEL)),, CHECK_LEVEL=$(CHECK_LEVEL))
views-inputs:
	@missing=0; for file in $(views_top_inputs) $(views_tile_inputs); do \
	  if [ ! -f $$file ]; then echo "views: $$file is missing"; missing=1; fi; \
	done; \
	if [ $$missing = 1 ]; then \
	  echo "views: the views are written from the final layout of both levels and build none of it;"; \
	  echo "views: run the layout flow first ($(views_layout_goal)), then $(views_goal)"; exit 1; fi

# Copies: GDS with the tile's cells in it, netlists and parasitics
# The top flow's stream stops on any cell without layout, so its GDS holds the tile's own. The
# kit has one set of extraction rules, so one SPEF of each level serves every corner.
define views_copy
$(VIEWS_OUT)/$(1): $(call views_real,$(2)) | views-inputs
	mkdir -p $(VIEWS_OUT)
	cp $(2) $$@
endef
$(eval $(call views_copy,mjv_top.gds,$(VIEWS_SOURCE)/final.gds))
$(eval $(call views_copy,mjv_top.v,$(VIEWS_SOURCE)/final.v))
$(eval $(call views_copy,mjv_top.spef,$(VIEWS_SOURCE)/final.spef))
$(eval $(call views_copy,mjv_tile.v,$(VIEWS_TILE)/mjv_tile.v))
$(eval $(call views_copy,mjv_tile.spef,$(VIEWS_TILE)/mjv_tile.spef))

views_model_inputs := $(call views_real,$(addprefix $(VIEWS_SOURCE)/final.,odb spef)) flow/top/common.tcl

# Abstract
$(VIEWS_OUT)/mjv_top.lef: $(call views_real,$(VIEWS_SOURCE)/final.odb) flow/top/common.tcl flow/top/views.tcl \
    | views-inputs
	$(call views_session,views.tcl,abstract)

# Kit Liberty of each corner, its clock gates' arcs freed of their condition
define views_kit_liberty
$(VIEWS_WORK)/liberty_$(1).txt: scripts/views_liberty.py scripts/check_flat_timing.py
	mkdir -p $(VIEWS_WORK)
	python3 -B scripts/views_liberty.py --kit-lib $(KIT_LIB) --corner $(call views_kit_corner,$(1)) \
	  --work $(VIEWS_WORK)/liberty --list $$@
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_kit_liberty,$(corner))))

# Port timing at each corner in each mode, at the top through the tile's view and flat
define views_measure
$(VIEWS_WORK)/top_$(2)_$(1).tsv $(if $(filter func,$(2)),$(VIEWS_WORK)/skeleton_func_$(1).lib) &: $(views_model_inputs) \
    $(call views_real,$(VIEWS_TILE_LIBS)/mjv_tile_$(1).lib) $(VIEWS_SDC_DIR)/mjv_top_$(2).sdc \
    $(VIEWS_WORK)/liberty_$(1).txt flow/top/views_measure.tcl | views-inputs
	$$(call views_session,views_measure.tcl,top_$(2)_$(1),$(VIEWS_MEASURE_ENV) CORNER=$(1) MODE=$(2) VIEWS_LEVEL=top \
	  VIEWS_LIBERTY=$(VIEWS_WORK)/liberty_$(1).txt VIEWS_SDC=$(VIEWS_SDC_DIR)/mjv_top_$(2).sdc VIEWS_DATA=$(VIEWS_WORK)/top_$(2)_$(1).tsv \
	  VIEWS_SKELETON=$(VIEWS_WORK)/skeleton_func_$(1).lib)

$(VIEWS_WORK)/flat_$(2)_$(1).tsv: $(addprefix $(VIEWS_OUT)/,mjv_top.v mjv_tile.v mjv_top.spef mjv_tile.spef) \
    $(VIEWS_SDC_DIR)/mjv_top_$(2).sdc $(VIEWS_WORK)/liberty_$(1).txt flow/top/views_measure.tcl
	$$(call views_flat_session,flat_$(2)_$(1),$(VIEWS_MEASURE_ENV) CORNER=$(1) MODE=$(2) VIEWS_LEVEL=flat \
	  VIEWS_LIBERTY=$(VIEWS_WORK)/liberty_$(1).txt VIEWS_SDC=$(VIEWS_SDC_DIR)/mjv_top_$(2).sdc \
	  VIEWS_DATA=$(VIEWS_WORK)/flat_$(2)_$(1).tsv)
endef
$(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(eval $(call views_measure,$(corner),$(mode)))))

# The four libraries of each corner
define views_liberty
$(filter %_$(call views_tag,$(1))_early.lib %_$(call views_tag,$(1))_late.lib,$(VIEWS_LIBS)) &: \
    $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/top_$(mode)_$(1).tsv $(VIEWS_WORK)/flat_$(mode)_$(1).tsv) \
    $(VIEWS_WORK)/skeleton_func_$(1).lib scripts/write_views.py
	python3 -B scripts/write_views.py --corner $(1) --work $(VIEWS_WORK) --out $(VIEWS_OUT) \
	  --data-slews '$(VIEWS_DATA_SLEWS)' --clock-slews '$(VIEWS_CLOCK_SLEWS)' --loads '$(VIEWS_LOADS)'
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_liberty,$(corner))))

# Clock arrivals at each corner, and the SDC of each mode
# Both modes share the clock tree, so the functional SDC serves for the arrivals.
VIEWS_ARRIVAL_SDC := $(VIEWS_SDC_DIR)/mjv_top_func.sdc
define views_arrivals
$(VIEWS_WORK)/arrivals_$(1).txt: $(views_model_inputs) $(call views_real,$(VIEWS_TILE_LIBS)/mjv_tile_$(1).lib) \
    $(VIEWS_ARRIVAL_SDC) flow/top/views_sdc.tcl | views-inputs
	$$(call views_session,views_sdc.tcl,arrivals_$(1),VIEWS_SDC=$(VIEWS_ARRIVAL_SDC) CORNER=$(1))
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_arrivals,$(corner))))

$(VIEWS_OUT)/mjv_top_%.sdc: $(VIEWS_SDC_DIR)/mjv_top_%.sdc $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/arrivals_$(corner).txt) \
    flow/top/views_sdc.tcl
	$(call views_session,views_sdc.tcl,sdc_$*,VIEWS_SDC=$< VIEWS_SDC_CORNER=$(VIEWS_SDC_CORNER) VIEWS_CORNERS='$(VIEWS_CORNERS)')
