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

# DROP ON HALF THE BUMPS
# The top's drop analysis again with every other bump of each rail, as on an array with
# 50 um between neighbouring bumps of either rail (design review L9).
IR_CHECKERBOARD := $(BUILD)/signoff/ldr_top_ir_checkerboard

ir-checkerboard:
	@mkdir -p $(BUILD)/signoff
	python3 scripts/bump_checkerboard.py signoff/ldr_top.toml > $(BUILD)/signoff/ldr_top_checkerboard.toml
	$(SIGNOFF) run $(BUILD)/signoff/ldr_top_checkerboard.toml -j $(SIGNOFF_CORES) --only ir --out $(IR_CHECKERBOARD)
.PHONY: ir-checkerboard
