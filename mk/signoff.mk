# Sign-off of every level from a clean checkout: both layouts to GDS, the sign-off
# command at each level (the tile first, since the top's levels check needs its pass),
# and the project's own checks.

SIGNOFF_CORES ?= 4
# --record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-layouts signoff-tile signoff-top

signoff-layouts:
	$(MAKE) ldr_tile-gds ldr_tile-views
	$(MAKE) ldr_top-gds

signoff-tile:
	$(SIGNOFF) run signoff/ldr_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ldr_tile

signoff-top:
	$(SIGNOFF) run signoff/ldr_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ldr_top

# Every step runs, so that one run lists every miss; the target fails if any did.
signoff: signoff-layouts
	@status=0; \
	$(MAKE) signoff-tile || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) ldr_tile-check-final ldr_top-check-final || status=1; \
	exit $$status
