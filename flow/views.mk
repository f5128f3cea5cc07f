# Hand-off views of mjv_top: GDS, abstract, Liberty, netlists, parasitics and SDC by mode

# Level whose top the views are written from, as for the own checks: release 1.0's top, or an
# ECO on it (make views CHECK_LEVEL=eco1), whose build and sign-off run carry its name. The
# tile's views are release 1.0's at every level.
CHECK_LEVEL ?= release
ifeq ($(CHECK_LEVEL),release)
VIEWS_OUT := build/views
VIEWS_SOURCE := $(TOP_BUILD)
VIEWS_SIGNOFF := build/signoff/mjv_top
else
VIEWS_OUT := build/views-$(CHECK_LEVEL)
VIEWS_SOURCE := build/$(CHECK_LEVEL)
VIEWS_SIGNOFF := build/signoff/mjv_top-$(CHECK_LEVEL)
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

# Timing model
# Written in functional mode, one corner a session. Slews at the ports that the tables span
# (ps): data up to the cells' limit of 320, clock around the 21 ps (clk) and 60 ps (pclk) that
# the SDC's driver gives at the slow corner.
VIEWS_SDC_DIR := constraints
VIEWS_MODEL_SDC := $(VIEWS_SDC_DIR)/mjv_top_func.sdc
VIEWS_DATA_SLEWS := 5 50 100 150 200 320
VIEWS_CLOCK_SLEWS := 10 40 80
# Margin on every setup and hold arc of the model (ps)
VIEWS_MARGIN := 3

# SDC by mode, with its port delays as numbers for one corner
VIEWS_MODES := func shift
VIEWS_SDC_CORNER := slow

VIEWS_ENV = VIEWS_SOURCE=$(VIEWS_SOURCE) TOP_VIEWS=$(VIEWS_TILE_LIBS) VIEWS_OUT=$(VIEWS_OUT) VIEWS_WORK=$(VIEWS_WORK) \
  VIEWS_THREADS=$(VIEWS_THREADS)
VIEWS_MODEL_ENV = VIEWS_SDC=$(VIEWS_MODEL_SDC) VIEWS_DATA_SLEWS='$(VIEWS_DATA_SLEWS)' \
  VIEWS_CLOCK_SLEWS='$(VIEWS_CLOCK_SLEWS)' VIEWS_MARGIN=$(VIEWS_MARGIN)

# $(call views_session,script,log,settings): one OpenROAD session
views_session = mkdir -p $(VIEWS_WORK) && $(VIEWS_ENV) $(3) openroad -no_init -no_splash -exit flow/top/$(1) \
  > $(VIEWS_WORK)/$(2).log 2>&1 || { tail -n 20 $(VIEWS_WORK)/$(2).log; echo "views: $(2) failed"; exit 1; }; \
  grep '^views:' $(VIEWS_WORK)/$(2).log

VIEWS_FILES := $(addprefix $(VIEWS_OUT)/,mjv_top.gds mjv_top.lef mjv_top.v mjv_tile.v mjv_top.spef mjv_tile.spef) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/mjv_top_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/mjv_top_$(mode).sdc)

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

# Liberty at each corner, and the abstract from the slow corner's session
define views_liberty
$(VIEWS_OUT)/mjv_top_$(1).lib $(if $(filter slow,$(1)),$(VIEWS_OUT)/mjv_top.lef) &: $(views_model_inputs) \
    $(call views_real,$(VIEWS_TILE_LIBS)/mjv_tile_$(1).lib) $(VIEWS_MODEL_SDC) flow/top/views.tcl | views-inputs
	$$(call views_session,views.tcl,model_$(1),$(VIEWS_MODEL_ENV) CORNER=$(1) WRITE_LEF=$(if $(filter slow,$(1)),1,0))
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_liberty,$(corner))))

# Clock arrivals at each corner, and the SDC of each mode
define views_arrivals
$(VIEWS_WORK)/arrivals_$(1).txt: $(views_model_inputs) $(call views_real,$(VIEWS_TILE_LIBS)/mjv_tile_$(1).lib) \
    $(VIEWS_MODEL_SDC) flow/top/views_sdc.tcl | views-inputs
	$$(call views_session,views_sdc.tcl,arrivals_$(1),VIEWS_SDC=$(VIEWS_MODEL_SDC) CORNER=$(1))
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_arrivals,$(corner))))

$(VIEWS_OUT)/mjv_top_%.sdc: $(VIEWS_SDC_DIR)/mjv_top_%.sdc $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/arrivals_$(corner).txt) \
    flow/top/views_sdc.tcl
	$(call views_session,views_sdc.tcl,sdc_$*,VIEWS_SDC=$< VIEWS_SDC_CORNER=$(VIEWS_SDC_CORNER) VIEWS_CORNERS='$(VIEWS_CORNERS)')

# The timing view alone at the specification's port budgets, against the top's sign-off run
VIEWS_SIGNOFF_TIMING := $(VIEWS_SIGNOFF)/timing
.PHONY: views-ports
views-ports: $(VIEWS_FILES)
	python3 -B scripts/top_model_ports.py --views $(VIEWS_OUT) --signoff $(VIEWS_SIGNOFF_TIMING) --work $(VIEWS_WORK)/ports
