# CI: function checks, the flow at full size to GDS, its gate, the routed netlists' equivalence with the RTL, early
# sign-off and the routed floorplan check

CI_OUT := $(BUILD)/ci
CI_STAGE_ldr_tile ?= 10_finish
CI_STAGE_ldr_top ?= 10_finish
CI_DEF_ldr_tile := $(BUILD)/ldr_tile/6_detail_place.def
CI_DEF_ldr_top := $(BUILD)/ldr_top/6_detail_place.def
CI_SIGNOFF_CORES ?= 4

.PHONY: ci ci-function ci-flow ci-gate ci-early ci-floorplan flow-gate-bad

ci:
	@mkdir -p $(CI_OUT)
	$(MAKE) ci-function
	$(MAKE) ci-flow
	$(MAKE) ci-gate
	$(MAKE) equiv
	$(MAKE) ci-early
	$(MAKE) ci-floorplan
	$(MAKE) flow-gate-bad floorplan-check-bad
	$(MAKE) ci-maps ci-maps-bad
	@echo "CI: function, flow, gate, equivalence, early sign-off, floorplan and interface map checks passed"

ci-function:
	$(SIGNOFF) run signoff/ldr_top.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_CORES) --out $(CI_OUT)/function

ci-flow:
	$(MAKE) ldr_tile-gds ldr_tile-views
	$(MAKE) ldr_top-gds

# Flow gate: a level's last checkpoint against signoff/pending
define gate_rules
ci-gate-$(1):
	@mkdir -p $(CI_OUT)
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(FLOW_THREADS) GATE_CHECKPOINT=$$(CI_STAGE_$(1)) \
		$$(PNR_RUN) scripts/flow_gate.tcl > $(CI_OUT)/gate_$(1).log 2>&1 || (tail -20 $(CI_OUT)/gate_$(1).log; exit 1)
	python3 scripts/flow_gate.py $(1) $(CI_OUT)/gate_$(1).log $(BUILD)/$(1)/reports/final_drc.rpt signoff/pending
.PHONY: ci-gate-$(1)
endef
$(foreach level,ldr_tile ldr_top,$(eval $(call gate_rules,$(level))))

ci-gate: ci-gate-ldr_tile ci-gate-ldr_top

flow-gate-bad:
	@if python3 scripts/flow_gate.py ldr_top tests/cases/flow_gate_bad.log tests/cases/flow_gate_bad_drc.rpt tests/cases/flow_gate_bad_pending > $(CI_OUT)/gate_bad.log 2>&1; then \
		cat $(CI_OUT)/gate_bad.log; echo "flow gate passed a bad input"; exit 1; \
	else grep -q "FAIL  flow_gate_ldr_top_unmatched_constraints" $(CI_OUT)/gate_bad.log && \
		grep -q "FAIL  flow_gate_ldr_top_router_drc" $(CI_OUT)/gate_bad.log && echo "flow gate fails its bad input, as it must"; fi

ci-early:
	$(SIGNOFF) run signoff/ldr_tile.toml --early $(CI_DEF_ldr_tile) -j $(CI_SIGNOFF_CORES) --out $(CI_OUT)/early_ldr_tile
	$(SIGNOFF) run signoff/ldr_top.toml --early $(CI_DEF_ldr_top) -j $(CI_SIGNOFF_CORES) --out $(CI_OUT)/early_ldr_top

# Floorplan and scan targets on each routed level; a miss must be listed in signoff/pending.
define floorplan_gate_rules
ci-floorplan-$(1):
	@mkdir -p $(CI_OUT)
	-CHECK_STAGE=10_finish LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=1 $$(PNR_RUN) scripts/check_floorplan.tcl > $(CI_OUT)/floorplan_$(1).log 2>&1
	@grep -E '^[a-z_0-9]+ +|^MISS|^FLOORPLAN' $(CI_OUT)/floorplan_$(1).log || true
	python3 scripts/floorplan_gate.py $(1) $(CI_OUT)/floorplan_$(1).log signoff/pending
.PHONY: ci-floorplan-$(1)
endef
$(foreach level,ldr_tile ldr_top,$(eval $(call floorplan_gate_rules,$(level))))

ci-floorplan: ci-floorplan-ldr_tile ci-floorplan-ldr_top

# Register and TAP maps from the interface specification, as the hand-off writes them. The
# bad input puts a subsection between the TAP's field tables, which leaves SCANCFG's table
# outside the TAP section.
ci-maps:
	@mkdir -p $(CI_OUT)/maps
	python3 scripts/interface_maps.py doc/interface.rst --registers $(CI_OUT)/maps/ldr_top_registers.csv --tap $(CI_OUT)/maps/ldr_top_tap.csv

ci-maps-bad:
	@mkdir -p $(CI_OUT)/maps/bad
	@sed -f tests/cases/interface_tap_subsection.sed doc/interface.rst > $(CI_OUT)/maps/bad/interface.rst
	@if cmp -s doc/interface.rst $(CI_OUT)/maps/bad/interface.rst; then echo "ci-maps-bad: the document was not changed"; exit 1; fi
	@if python3 scripts/interface_maps.py $(CI_OUT)/maps/bad/interface.rst --registers $(CI_OUT)/maps/bad/registers.csv \
		--tap $(CI_OUT)/maps/bad/tap.csv > $(CI_OUT)/maps/bad/maps.log 2>&1; then \
		cat $(CI_OUT)/maps/bad/maps.log; echo "interface maps passed a bad input"; exit 1; fi
	@grep -q "TAP instruction SCANCFG has no field table" $(CI_OUT)/maps/bad/maps.log \
		&& echo "interface maps fail their bad input, as they must" \
		|| (cat $(CI_OUT)/maps/bad/maps.log; echo "interface maps failed for another reason"; exit 1)
.PHONY: ci-maps ci-maps-bad
