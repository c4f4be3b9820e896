# Hand-off views for chip integration, from the routed top and tile

HANDOFF := $(BUILD)/handoff

define top_view_rules
$(BUILD)/ldr_top/ldr_top_$(1).lib: $(BUILD)/ldr_top/10_finish.odb flow/views.tcl
	LEVEL=ldr_top BUILD_DIR=$(BUILD)/ldr_top THREADS=$(FLOW_THREADS) CORNER=$(1) $$(PNR_RUN) flow/views.tcl > $(BUILD)/ldr_top/views_$(1).log 2>&1 || (tail -30 $(BUILD)/ldr_top/views_$(1).log; exit 1)
endef
$(foreach corner,SS TT FF,$(eval $(call top_view_rules,$(corner))))
$(BUILD)/ldr_top/ldr_top.lef: $(BUILD)/ldr_top/ldr_top_SS.lib

ldr_top-views: $(BUILD)/ldr_top/ldr_top.lef $(BUILD)/ldr_top/ldr_top_SS.lib $(BUILD)/ldr_top/ldr_top_TT.lib $(BUILD)/ldr_top/ldr_top_FF.lib

HANDOFF_FILES = $(BUILD)/ldr_top/final.gds $(BUILD)/ldr_top/ldr_top.lef \
	$(BUILD)/ldr_top/ldr_top_SS.lib $(BUILD)/ldr_top/ldr_top_TT.lib $(BUILD)/ldr_top/ldr_top_FF.lib \
	$(BUILD)/ldr_top/final.v $(BUILD)/ldr_top/final.spef $(BUILD)/ldr_top/scan_chains.tsv \
	$(BUILD)/ldr_tile/final.gds $(BUILD)/ldr_tile/final.v $(BUILD)/ldr_tile/final.spef $(BUILD)/ldr_tile/scan_chains.tsv

# GDS, abstract, timing views, netlists, parasitics, constraints, chain definitions and maps
handoff: ldr_top-views $(HANDOFF_FILES)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/sdc $(HANDOFF)/doc
	cp $(BUILD)/ldr_top/final.gds $(HANDOFF)/ldr_top.gds
	cp $(BUILD)/ldr_top/ldr_top.lef $(BUILD)/ldr_top/ldr_top_SS.lib $(BUILD)/ldr_top/ldr_top_TT.lib $(BUILD)/ldr_top/ldr_top_FF.lib $(HANDOFF)/
	cp $(BUILD)/ldr_top/final.v $(HANDOFF)/ldr_top.v
	cp $(BUILD)/ldr_top/final.spef $(HANDOFF)/ldr_top.spef
	cp $(BUILD)/ldr_tile/final.v $(HANDOFF)/ldr_tile.v
	cp $(BUILD)/ldr_tile/final.spef $(HANDOFF)/ldr_tile.spef
	cp $(BUILD)/ldr_top/scan_chains.tsv $(HANDOFF)/ldr_top_scan_chains.tsv
	cp $(BUILD)/ldr_tile/scan_chains.tsv $(HANDOFF)/ldr_tile_scan_chains.tsv
	cp constraints/ldr_top.*.sdc constraints/ldr_top.sdc $(HANDOFF)/sdc/
	cp doc/interface.rst doc/integration.rst $(HANDOFF)/doc/
	@ls -l $(HANDOFF)
.PHONY: handoff ldr_top-views
