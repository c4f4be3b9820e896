# Hand-off views for chip integration, from the routed top and tile and from the
# sign-off run on them, whose netlists and parasitics are the ones it timed

HANDOFF := $(BUILD)/handoff
HANDOFF_CHECKS := $(BUILD)/handoff_readback
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift capture mbist
SIGNOFF_OUT := $(BUILD)/signoff

# TOP VIEWS
# One corner a session; the abstract and the supply straps come with the slow one,
# and each session writes its power figures beside its Liberty.
define top_view_rules
$(BUILD)/ldr_top/ldr_top_$(1).lib: $(BUILD)/ldr_top/10_finish.odb flow/views.tcl
	LEVEL=ldr_top BUILD_DIR=$(BUILD)/ldr_top THREADS=$(FLOW_THREADS) CORNER=$(1) $$(PNR_RUN) flow/views.tcl > $(BUILD)/ldr_top/views_$(1).log 2>&1 || (tail -30 $(BUILD)/ldr_top/views_$(1).log; exit 1)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_view_rules,$(corner))))
$(BUILD)/ldr_top/ldr_top.lef $(BUILD)/ldr_top/ldr_top_supply.tsv: $(BUILD)/ldr_top/ldr_top_SS.lib

ldr_top-views: $(BUILD)/ldr_top/ldr_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/ldr_top/ldr_top_$(corner).lib)
.PHONY: ldr_top-views

# Power figures are written by the same sessions as the levels' timing views.
define power_rules
$(BUILD)/$(1)/$(1)_$(2).power: $(BUILD)/$(1)/$(1)_$(2).lib
	@test -f $$@ || (echo "$$@ was not written with $$<; remove $$< and make it again"; exit 1)
endef
$(foreach level,ldr_tile ldr_top,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call power_rules,$(level),$(corner)))))

# MODE CONSTRAINTS
define mode_sdc_rules
$(BUILD)/ldr_top/sdc/ldr_top.$(1).sdc: $(BUILD)/ldr_top/10_finish.odb flow/mode_sdc.tcl constraints/ldr_top.$(1).sdc constraints/ldr_top.sdc
	@mkdir -p $(BUILD)/ldr_top/sdc
	MODE=$(1) LEVEL=ldr_top BUILD_DIR=$(BUILD)/ldr_top THREADS=$(FLOW_THREADS) $$(PNR_RUN) flow/mode_sdc.tcl > $(BUILD)/ldr_top/sdc/$(1).log 2>&1 || (tail -30 $(BUILD)/ldr_top/sdc/$(1).log; exit 1)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_sdc_rules,$(mode))))

# SIGN-OFF'S NETLISTS AND PARASITICS
# Only `make signoff` writes them. The hand-off stops unless every built file that each
# level's sign-off run read (its report's input list) still has the content it judged, so a
# layout made again bit for bit keeps its sign-off, and any other layout loses it.
SIGNOFF_VIEWS = $(foreach level,ldr_tile ldr_top,$(SIGNOFF_OUT)/$(level)/layout/final.v $(SIGNOFF_OUT)/$(level)/layout/final.pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_OUT)/$(level)/parasitics/$(corner).spef))
define signoff_view_rules
$(SIGNOFF_OUT)/$(1)/%:
	@echo "$$@ is missing: run make signoff on this layout first"; exit 1
endef
$(foreach level,ldr_tile ldr_top,$(eval $(call signoff_view_rules,$(level))))

signoff-current:
	python3 scripts/signoff_current.py $(SIGNOFF_OUT) $(BUILD) ldr_tile ldr_top

# BAD INPUT
# The top's sign-off report with the digest of its final DEF changed must fail.
SIGNOFF_CURRENT_FAULT := $(BUILD)/handoff_checks/faults/signoff_current
signoff-current-fault:
	@rm -rf $(SIGNOFF_CURRENT_FAULT) && mkdir -p $(SIGNOFF_CURRENT_FAULT)/ldr_tile $(SIGNOFF_CURRENT_FAULT)/ldr_top
	@cp $(SIGNOFF_OUT)/ldr_tile/report.json $(SIGNOFF_CURRENT_FAULT)/ldr_tile/
	@python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); \
		r["inputs"]["build/ldr_top/final.def"] = "0" * 64; json.dump(r, open(sys.argv[2], "w"))' \
		$(SIGNOFF_OUT)/ldr_top/report.json $(SIGNOFF_CURRENT_FAULT)/ldr_top/report.json
	python3 scripts/signoff_current.py $(SIGNOFF_CURRENT_FAULT) $(BUILD) ldr_tile ldr_top
.PHONY: signoff-current signoff-current-fault

CHECK_FAULTS += signoff-current-fault
FAULT_REASON_signoff-current-fault := ^signoff_current: ldr_top: .*final.def differs from the file that sign-off judged

# HAND-OFF
HANDOFF_INPUTS = $(BUILD)/ldr_top/final.gds $(BUILD)/ldr_top/ldr_top.lef $(BUILD)/ldr_top/ldr_top_supply.tsv \
	$(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/ldr_top/ldr_top_$(corner).lib $(BUILD)/ldr_top/ldr_top_$(corner).power $(BUILD)/ldr_tile/ldr_tile_$(corner).power) \
	$(foreach mode,$(HANDOFF_MODES),$(BUILD)/ldr_top/sdc/ldr_top.$(mode).sdc) \
	$(BUILD)/ldr_top/scan_chains.tsv $(BUILD)/ldr_tile/scan_chains.tsv $(SIGNOFF_VIEWS) \
	flow/handoff_views.py scripts/scan_chains.py scripts/interface_maps.py doc/interface.rst doc/integration.rst
LIBERTY_NOTE := Paths through the fakeram7_256x256 SRAMs rest on its typical-only model, derated by 10 percent.

handoff: $(HANDOFF_INPUTS)
	python3 scripts/signoff_current.py $(SIGNOFF_OUT) $(BUILD) ldr_tile ldr_top
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/spef $(HANDOFF)/sdc/source $(HANDOFF)/doc
	cp $(BUILD)/ldr_top/final.gds $(HANDOFF)/ldr_top.gds
	$(PIN) python3 flow/handoff_views.py lef $(BUILD)/ldr_top/ldr_top.lef $(BUILD)/ldr_top/ldr_top_supply.tsv -o $(HANDOFF)/ldr_top.lef
	$(foreach corner,$(HANDOFF_CORNERS),$(PIN) python3 flow/handoff_views.py liberty $(BUILD)/ldr_top/ldr_top_$(corner).lib \
		$(BUILD)/ldr_top/ldr_top_$(corner).power --block ldr_tile=$(BUILD)/ldr_tile/ldr_tile_$(corner).power \
		--lef $(BUILD)/ldr_top/ldr_top.lef --comment "$(LIBERTY_NOTE)" -o $(HANDOFF)/ldr_top_$(corner).lib &&) true
	$(foreach level,ldr_tile ldr_top,cp $(SIGNOFF_OUT)/$(level)/layout/final.v $(HANDOFF)/$(level).v && \
		cp $(SIGNOFF_OUT)/$(level)/layout/final.pg.v $(HANDOFF)/$(level).pg.v && \
		$(foreach corner,$(HANDOFF_CORNERS),$(PIN) python3 flow/handoff_views.py spef $(SIGNOFF_OUT)/$(level)/parasitics/$(corner).spef \
			-o $(HANDOFF)/spef/$(level)_$(corner).spef &&)) true
	cp $(foreach mode,$(HANDOFF_MODES),$(BUILD)/ldr_top/sdc/ldr_top.$(mode).sdc) $(HANDOFF)/sdc/
	cp constraints/ldr_top.sdc $(foreach mode,$(HANDOFF_MODES),constraints/ldr_top.$(mode).sdc) $(HANDOFF)/sdc/source/
	$(PIN) python3 scripts/scan_chains.py --tile-chains $(BUILD)/ldr_tile/scan_chains.tsv --top-chains $(BUILD)/ldr_top/scan_chains.tsv \
		--tile-netlist $(HANDOFF)/ldr_tile.v --top-netlist $(HANDOFF)/ldr_top.v -o $(HANDOFF)/ldr_top_scan_chains.txt
	python3 scripts/interface_maps.py doc/interface.rst --registers $(HANDOFF)/ldr_top_registers.csv --tap $(HANDOFF)/ldr_top_tap.csv
	cp doc/interface.rst doc/integration.rst $(HANDOFF)/doc/
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > ../handoff.sha256 && mv ../handoff.sha256 SHA256SUMS
	@ls -l $(HANDOFF) $(HANDOFF)/spef $(HANDOFF)/sdc

# READ-BACK
# As the chip reads the views: the abstract and Liberty in the router and timer against
# a wrapper, the netlists with each corner's parasitics and each mode's constraints in
# the timer, the GDS in KLayout, and the chain file against the netlists. The bad
# inputs must fail each time.
HANDOFF_FLAT_READS := SS:func TT:func FF:func SS:shift SS:capture SS:mbist
flat_read = HANDOFF=$(1) CORNER=$(2) MODE=$(3) THREADS=$(FLOW_THREADS) $(PNR_RUN) scripts/handoff_flat_read.tcl

handoff-readback:
	@test -f $(HANDOFF)/SHA256SUMS || (echo "no hand-off in $(HANDOFF): run make handoff"; exit 1)
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; \
	HANDOFF=$(HANDOFF) WRAPPER=tests/cases/handoff_wrapper.v $(PNR_RUN) scripts/handoff_readback.tcl > $(HANDOFF_CHECKS)/views.log 2>&1 || status=1; \
	grep -E '^(ABSTRACT|EDGE|SUPPLY|OBSTRUCTIONS|ARC|INSERTION|POWER|MISS|FIGURE|PASS|FAIL)' $(HANDOFF_CHECKS)/views.log || status=1; \
	$(foreach read,$(HANDOFF_FLAT_READS),$(call flat_read,$(HANDOFF),$(word 1,$(subst :, ,$(read))),$(word 2,$(subst :, ,$(read)))) \
		> $(HANDOFF_CHECKS)/flat_$(subst :,_,$(read)).log 2>&1 || status=1; \
	grep -E '^(NETLIST|SDC|PARASITICS|SLACK|MISS|FAIL)' $(HANDOFF_CHECKS)/flat_$(subst :,_,$(read)).log || status=1; ) \
	$(PIN) python3 scripts/handoff_gds_check.py $(HANDOFF)/ldr_top.gds $(HANDOFF)/ldr_top.lef --block ldr_tile=8 \
		--abstract fakeram7_256x256=3 > $(HANDOFF_CHECKS)/gds.log 2>&1 || status=1; \
	cat $(HANDOFF_CHECKS)/gds.log; \
	$(PIN) python3 scripts/scan_chain_check.py $(HANDOFF)/ldr_top_scan_chains.txt --top-netlist $(HANDOFF)/ldr_top.v \
		--tile-netlist $(HANDOFF)/ldr_tile.v > $(HANDOFF_CHECKS)/chains.log 2>&1 || status=1; \
	grep -v ' as listed, ' $(HANDOFF_CHECKS)/chains.log; \
	$(MAKE) --no-print-directory handoff-readback-fault || status=1; \
	if [ $$status = 0 ]; then echo "HANDOFF READBACK PASS"; else echo "HANDOFF READBACK FAIL"; fi; \
	exit $$status

# A chain file with two cells swapped, the timer's own views before the supply pins
# and power are added, and the tile's parasitics as sign-off wrote them.
HANDOFF_FAULT_FLAT := $(HANDOFF_CHECKS)/faults/flat

handoff-readback-fault:
	@mkdir -p $(HANDOFF_CHECKS)/faults
	@sed -f tests/cases/scan_chains_swapped.sed $(HANDOFF)/ldr_top_scan_chains.txt > $(HANDOFF_CHECKS)/faults/ldr_top_scan_chains.txt
	@if cmp -s $(HANDOFF)/ldr_top_scan_chains.txt $(HANDOFF_CHECKS)/faults/ldr_top_scan_chains.txt; then \
		echo "handoff-readback-fault: no cells were swapped"; exit 1; fi
	@if $(PIN) python3 scripts/scan_chain_check.py $(HANDOFF_CHECKS)/faults/ldr_top_scan_chains.txt --top-netlist $(HANDOFF)/ldr_top.v \
		--tile-netlist $(HANDOFF)/ldr_tile.v > $(HANDOFF_CHECKS)/faults/chains.log 2>&1; then \
		echo "handoff-readback-fault: the chain check passed two swapped cells"; exit 1; fi
	@grep -E '^chain 5: line [0-9]+ lists cell 10 ' $(HANDOFF_CHECKS)/faults/chains.log \
		|| (echo "handoff-readback-fault: the chain check failed for another reason"; exit 1)
	@if HANDOFF=$(BUILD)/ldr_top WRAPPER=tests/cases/handoff_wrapper.v $(PNR_RUN) scripts/handoff_readback.tcl \
		> $(HANDOFF_CHECKS)/faults/views.log 2>&1; then echo "handoff-readback-fault: the timer's own views passed"; exit 1; fi
	@grep -E '^MISS (supply pin VDD|routing obstructions|SS: the block shows no)' $(HANDOFF_CHECKS)/faults/views.log
	@test $$(grep -cE '^MISS (supply pin|routing obstructions|[A-Z]+: the block shows no)' $(HANDOFF_CHECKS)/faults/views.log) -eq 6 \
		|| (echo "handoff-readback-fault: the views failed for another reason"; exit 1)
	@rm -rf $(HANDOFF_FAULT_FLAT) && mkdir -p $(HANDOFF_FAULT_FLAT)/spef
	@ln -s $(abspath $(HANDOFF))/ldr_top.v $(abspath $(HANDOFF))/ldr_tile.v $(abspath $(HANDOFF))/sdc $(HANDOFF_FAULT_FLAT)/
	@ln -s $(abspath $(HANDOFF))/spef/ldr_top_SS.spef $(HANDOFF_FAULT_FLAT)/spef/
	@ln -s $(abspath $(SIGNOFF_OUT))/ldr_tile/parasitics/SS.spef $(HANDOFF_FAULT_FLAT)/spef/ldr_tile_SS.spef
	@if $(call flat_read,$(HANDOFF_FAULT_FLAT),SS,func) > $(HANDOFF_CHECKS)/faults/flat.log 2>&1; then \
		echo "handoff-readback-fault: the flat read passed the tile's parasitics as sign-off wrote them"; exit 1; fi
	@grep -E '^PARASITICS SS: 32 loaded drivers' $(HANDOFF_CHECKS)/faults/flat.log \
		|| (echo "handoff-readback-fault: the flat read failed for another reason"; exit 1)
	@echo "handoff-readback-fault: the three bad inputs failed as expected"

.PHONY: handoff handoff-readback handoff-readback-fault
