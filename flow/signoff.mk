# Sign-off of both levels from the committed sources: layout to GDS, signoff runs, own checks

SIGNOFF_CORES := 8
SIGNOFF_FLAGS :=
SIGNOFF_LOG := build/signoff-make.log

.PHONY: signoff signoff-tile signoff-top layout

# Layout of both levels, down to the GDS and the tile's views
layout: tile-views top-gds

# The tile's run comes first: the top's check 'levels' reads it.
signoff-tile: tile-views
	signoff run signoff/mjv_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top: top-gds signoff-tile
	signoff run signoff/mjv_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Every step runs, and the log gives each one's time and the whole wall time
signoff:
	mkdir -p $(dir $(SIGNOFF_LOG))
	began=$$(date +%s); status=0; \
	{ $(call run_steps,layout signoff-tile signoff-top checks); } 2>&1 | tee $(SIGNOFF_LOG) || status=1; \
	echo "make signoff: $$(( $$(date +%s) - began )) s wall time" | tee -a $(SIGNOFF_LOG); \
	exit $$status
