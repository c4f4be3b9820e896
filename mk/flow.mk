FLOW_LEVELS := ldr_tile ldr_top
PLACE_STAGES := 1_floorplan 2_pdn 3_scan_swap 4_global_place 5_scan_stitch 6_1_legalize 6_detail_place

RTL_ldr_tile = $(addprefix rtl/,ldr_tile.sv ldr_window.sv ldr_calendar.sv ldr_xbar.sv ldr_lane_fifo.sv \
	ldr_tile_ctrl.sv ldr_clock_gate.sv ldr_sync.sv ldr_reset_sync.sv)
RTL_ldr_top = $(sort $(wildcard rtl/*.sv))

# Scripts that only one level's stages source
SCRIPTS_ldr_top = $(wildcard flow/top_*.tcl)
SCRIPTS_ldr_tile = $(wildcard flow/tile_*.tcl)

# The top places the tile as a hardened block: its abstract and its slow and fast
# timing views.
VIEWS_ldr_top = $(BUILD)/ldr_tile/ldr_tile.lef $(BUILD)/ldr_tile/ldr_tile_SS.lib $(BUILD)/ldr_tile/ldr_tile_FF.lib
BLOCKS_ldr_top = ldr_tile:$(BUILD)/ldr_tile/ldr_tile_SS.lib

.PHONY: FORCE
FORCE:

# A stage reruns when the hash of its inputs' content changes, never for a date:
# its .inputs file is rewritten only when the hash differs.
define inputs_hash
	@mkdir -p $(dir $(1))
	@sha256sum $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

define level_rules
# A level's hardened blocks are built by their own targets (ldr_tile-views); their
# views only enter the hash here, so that the top never starts the tile's flow.
$(BUILD)/$(1)/synth.inputs: FORCE
	$$(call inputs_hash,$$@,$$(RTL_$(1)) tools/synth.tcl tools/tools.mk constraints/$(1).sdc $$(VIEWS_$(1)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	@printf '%s\n' $$(RTL_$(1)) > $(BUILD)/$(1)/rtl.f
	$$(SYNTH_RUN) $(1) $(BUILD)/$(1)/rtl.f constraints/$(1).sdc $$@ $(BUILD)/$(1)/synth_reports $(FLOW_THREADS) $$(BLOCKS_$(1)) > $(BUILD)/$(1)/synth.log 2>&1 || (tail -20 $(BUILD)/$(1)/synth.log; exit 1)
	@grep -E '^(cells|registers|area|worst slack|total negative slack)' $(BUILD)/$(1)/synth_reports/results.rpt

$(1)-synth: $(BUILD)/$(1)/synth.v
.PHONY: $(1)-synth
endef

# $(1) level, $(2) stage, $(3) script, $(4) input checkpoint or netlist
define stage_rules
$(BUILD)/$(1)/$(2).inputs: FORCE | $(4)
	$$(call inputs_hash,$$@,flow/session.tcl tools/pnr_hooks.tcl flow/pins.tcl flow/scan_order.tcl flow/scan_rechain.tcl flow/$(1).tcl flow/$(3).tcl constraints/$(1).sdc $(4) $$(SCRIPTS_$(1)) $$(VIEWS_$(1)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(FLOW_THREADS) $$(PNR_RUN) flow/$(3).tcl > $(BUILD)/$(1)/$(2).log 2>&1 || (tail -30 $(BUILD)/$(1)/$(2).log; exit 1)

$(1)-$(3): $(BUILD)/$(1)/$(2).odb
.PHONY: $(1)-$(3)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(FLOW_LEVELS),$(eval $(call stage_rules,$(level),1_floorplan,floorplan,$(BUILD)/$(level)/synth.v)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call stage_rules,$(level),2_pdn,pdn,$(BUILD)/$(level)/1_floorplan.odb)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call stage_rules,$(level),3_scan_swap,scan_swap,$(BUILD)/$(level)/2_pdn.odb)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call stage_rules,$(level),4_global_place,global_place,$(BUILD)/$(level)/3_scan_swap.odb)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call stage_rules,$(level),5_scan_stitch,scan_stitch,$(BUILD)/$(level)/4_global_place.odb)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call stage_rules,$(level),6_1_legalize,detail_place,$(BUILD)/$(level)/5_scan_stitch.odb)))
# Legalization moves flops after the stitch: their chains' long hops are ordered
# again before the placed design is checked.
$(foreach level,$(FLOW_LEVELS),$(eval $(call stage_rules,$(level),6_detail_place,scan_repair,$(BUILD)/$(level)/6_1_legalize.odb)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call stage_rules,$(level),7_cts,cts,$(BUILD)/$(level)/6_detail_place.odb)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call stage_rules,$(level),8_global_route,global_route,$(BUILD)/$(level)/7_cts.odb)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call stage_rules,$(level),9_detail_route,detail_route,$(BUILD)/$(level)/8_global_route.odb)))
# The top's routed design gets a scripted ECO on its port paths before the finish.
ROUTED_ldr_tile := 9_detail_route
ROUTED_ldr_top := 9_eco
$(eval $(call stage_rules,ldr_top,9_eco,eco,$(BUILD)/ldr_top/9_detail_route.odb))
$(foreach level,$(FLOW_LEVELS),$(eval $(call stage_rules,$(level),10_finish,finish,$(BUILD)/$(level)/$(ROUTED_$(level)).odb)))

# Placement reports and views of the placed design
define report_rules
$(1)-place: $(BUILD)/$(1)/6_detail_place.odb
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(FLOW_THREADS) $$(PNR_RUN) flow/report_place.tcl > $(BUILD)/$(1)/report_place.log 2>&1 || (tail -30 $(BUILD)/$(1)/report_place.log; exit 1)
	@cat $(BUILD)/$(1)/reports/place_summary.txt
.PHONY: $(1)-place
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call report_rules,$(level))))

# FINAL LAYOUT
# The GDS is the final DEF streamed with the kit's layer map, each standard cell
# and hardened block taken from its own GDS.
GDS_ldr_top = $(BUILD)/ldr_tile/final.gds

define gds_rules
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/10_finish.odb flow/merge_gds.py $$(GDS_$(1))
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(PIN) python3 flow/merge_gds.py > $(BUILD)/$(1)/merge_gds.log 2>&1 || (tail -20 $(BUILD)/$(1)/merge_gds.log; exit 1)

$(1)-gds: $(BUILD)/$(1)/final.gds
.PHONY: $(1)-gds
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call gds_rules,$(level))))

# The tile's views of the routed layout, one corner a session; the abstract comes
# with the slow one.
define view_rules
$(BUILD)/ldr_tile/ldr_tile_$(1).lib: $(BUILD)/ldr_tile/10_finish.odb flow/views.tcl
	LEVEL=ldr_tile BUILD_DIR=$(BUILD)/ldr_tile THREADS=$(FLOW_THREADS) CORNER=$(1) $$(PNR_RUN) flow/views.tcl > $(BUILD)/ldr_tile/views_$(1).log 2>&1 || (tail -30 $(BUILD)/ldr_tile/views_$(1).log; exit 1)
endef
$(foreach corner,SS TT FF,$(eval $(call view_rules,$(corner))))
$(BUILD)/ldr_tile/ldr_tile.lef: $(BUILD)/ldr_tile/ldr_tile_SS.lib

ldr_tile-views: $(BUILD)/ldr_tile/ldr_tile.lef $(BUILD)/ldr_tile/ldr_tile_SS.lib $(BUILD)/ldr_tile/ldr_tile_TT.lib $(BUILD)/ldr_tile/ldr_tile_FF.lib
.PHONY: ldr_tile-views

# Floorplan and scan targets on the placed design
define check_rules
$(1)-check: $(BUILD)/$(1)/6_detail_place.odb
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=1 $$(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/$(1)/check_floorplan.log 2>&1; \
	status=$$$$?; grep -E '^[a-z_0-9]+ +|^MISS|^FLOORPLAN|rror' $(BUILD)/$(1)/check_floorplan.log; exit $$$$status
.PHONY: $(1)-check
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call check_rules,$(level))))

# The same targets on the routed design
define check_final_rules
$(1)-check-final: $(BUILD)/$(1)/10_finish.odb
	@CHECK_STAGE=10_finish LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=1 $$(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/$(1)/check_final.log 2>&1; \
	status=$$$$?; grep -E '^[a-z_0-9]+ +|^MISS|^FLOORPLAN|rror' $(BUILD)/$(1)/check_final.log; exit $$$$status
.PHONY: $(1)-check-final
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call check_final_rules,$(level))))

floorplan-check: $(addsuffix -check,$(FLOW_LEVELS))

# The check must fail on a tile with misplaced pins, and on a routed top with a
# buffer on a lane output.
floorplan-check-bad: $(BUILD)/ldr_tile/6_detail_place.odb $(BUILD)/ldr_top/10_finish.odb
	@if CHECK_EDIT=tests/cases/floorplan_misplaced_pins.tcl LEVEL=ldr_tile BUILD_DIR=$(BUILD)/ldr_tile THREADS=1 \
		$(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/ldr_tile/check_floorplan_bad.log 2>&1; then \
		echo "floorplan check passed a misplaced tile"; exit 1; fi
	@grep -E '^MISS|^FLOORPLAN' $(BUILD)/ldr_tile/check_floorplan_bad.log
	@if CHECK_EDIT=tests/cases/floorplan_lane_buffer.tcl CHECK_STAGE=10_finish LEVEL=ldr_top BUILD_DIR=$(BUILD)/ldr_top THREADS=1 \
		$(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/ldr_top/check_floorplan_bad.log 2>&1; then \
		echo "floorplan check passed a buffered lane output"; exit 1; fi
	@grep -E '^MISS lane_outputs_with_cells' $(BUILD)/ldr_top/check_floorplan_bad.log || { echo "floorplan check did not name the buffered lane output"; exit 1; }

.PHONY: floorplan-check floorplan-check-bad

# Layout pictures
define picture_rules
$(1)-picture: $(BUILD)/$(1)/6_detail_place.odb
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(PIN) python3 flow/picture.py
.PHONY: $(1)-picture
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call picture_rules,$(level))))

define final_picture_rules
$(1)-picture-final: $(BUILD)/$(1)/10_finish.odb
	STAGE=10_finish LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(PIN) python3 flow/picture.py
.PHONY: $(1)-picture-final
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call final_picture_rules,$(level))))

# The top's scan chains over the placed design, hops over 15 um in red and
# numbered as in the list beside the picture. The global route stage orders the
# top's chains again, so the placed order has a record of its own.
ldr_top-scan-picture: $(BUILD)/ldr_top/6_detail_place.odb
	CHAINS=$(BUILD)/ldr_top/scan_chains_place.tsv BUILD_DIR=$(BUILD)/ldr_top $(PIN) python3 scripts/scan_picture.py $(BUILD)/ldr_top/scan_chains.png > $(BUILD)/ldr_top/long_hops.tsv
.PHONY: ldr_top-scan-picture

# The top's bump feed points for the sign-off configuration's [power] sources
ldr_top-power-sources: $(BUILD)/ldr_top/2_pdn.odb
	@python3 flow/bump_sources.py $(BUILD)/ldr_top/bumps.tsv
.PHONY: ldr_top-power-sources

# Floorplan picture of the routed top for the README: tiles, SRAMs, the top's
# registers by unit and the pins by edge (scripts/floorplan_picture.py).
ldr_top-floorplan-picture: $(BUILD)/ldr_top/final.def $(BUILD)/ldr_tile/ldr_tile.lef
	BUILD_DIR=$(BUILD)/ldr_top QT_QPA_PLATFORM=offscreen $(PIN) python3 scripts/floorplan_picture.py $(BUILD)/ldr_top/floorplan.png
.PHONY: ldr_top-floorplan-picture
