# MUTANT SURVIVORS
# Each survivor of the sign-off mutants check that is argued to change no output is proved equal
# to the unchanged RTL in the smallest module in which its argument holds. The tile's arguments
# rest on how the remap manager drives the tile, which the wrappers in tests/survivors hold.
SURVIVORS := $(BUILD)/survivors
SURVIVOR_CPUS ?= 8-9
SURVIVOR_THREADS ?= 2
SURVIVOR_WALL_S ?= 1800
SURVIVOR_TILE_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ldr_tile.json"))["files"]))')

# name: top, sources, changed file, clocks, resets, reset cycles, held inputs and the reading of the
# reference's unknowns. The tile's reference has one where the lane FIFO reads past its tenth
# entry, which synthesis fills with any value, so the tile's proofs take it as don't-care.
SURVIVOR_NAMES := tile-8 tile-31 tile-101 top-10 top-28

SURVIVOR_TOP_tile-8 := ldr_tile_drain_env
SURVIVOR_SOURCES_tile-8 = $(SURVIVOR_TILE_FILES) tests/survivors/ldr_tile_drain_env.sv
SURVIVOR_FILE_tile-8 := rtl/ldr_tile_ctrl.sv
SURVIVOR_CLOCKS_tile-8 := clk
SURVIVOR_RESET_tile-8 := rst_n=0
SURVIVOR_CYCLES_tile-8 := 3
SURVIVOR_X_tile-8 := dont_care
SURVIVOR_HOLD_tile-8 := scan_en=0

SURVIVOR_TOP_tile-31 := ldr_tile_commit_env
SURVIVOR_SOURCES_tile-31 = $(SURVIVOR_TILE_FILES) tests/survivors/ldr_tile_commit_env.sv
SURVIVOR_FILE_tile-31 := rtl/ldr_calendar.sv
SURVIVOR_CLOCKS_tile-31 := clk
SURVIVOR_RESET_tile-31 := rst_n=0
SURVIVOR_CYCLES_tile-31 := 3
SURVIVOR_X_tile-31 := dont_care
SURVIVOR_HOLD_tile-31 :=

SURVIVOR_TOP_tile-101 := ldr_tile_commit_env
SURVIVOR_SOURCES_tile-101 = $(SURVIVOR_TILE_FILES) tests/survivors/ldr_tile_commit_env.sv
SURVIVOR_FILE_tile-101 := rtl/ldr_calendar.sv
SURVIVOR_CLOCKS_tile-101 := clk
SURVIVOR_RESET_tile-101 := rst_n=0
SURVIVOR_CYCLES_tile-101 := 3
SURVIVOR_X_tile-101 := dont_care
SURVIVOR_HOLD_tile-101 := scan_en=0

SURVIVOR_TOP_top-10 := ldr_ahb_regs
SURVIVOR_SOURCES_top-10 := rtl/ldr_sync.sv rtl/ldr_ahb_regs.sv
SURVIVOR_FILE_top-10 := rtl/ldr_ahb_regs.sv
SURVIVOR_CLOCKS_top-10 := hclk clk
SURVIVOR_RESET_top-10 := hresetn=0 rst_sync_n=0 rst_n=0
SURVIVOR_CYCLES_top-10 := 3
SURVIVOR_HOLD_top-10 :=

SURVIVOR_TOP_top-28 := ldr_remap_mgr
SURVIVOR_SOURCES_top-28 := rtl/ldr_remap_mgr.sv
SURVIVOR_FILE_top-28 := rtl/ldr_remap_mgr.sv
SURVIVOR_CLOCKS_top-28 := clk
SURVIVOR_RESET_top-28 := rst_port_n=0 rst_status_n=0 rst_centre_n=0
SURVIVOR_CYCLES_top-28 := 2
SURVIVOR_HOLD_top-28 :=

# $(1) name, $(2) sed script, $(3) output folder
survivor_command = $(call mutant_equiv_command,$(1),$(SURVIVOR_TOP_$(1)),$(SURVIVOR_SOURCES_$(1)),$(SURVIVOR_FILE_$(1)),$(2),$(SURVIVOR_CLOCKS_$(1)),$(SURVIVOR_RESET_$(1)),$(SURVIVOR_CYCLES_$(1)),$(SURVIVOR_HOLD_$(1)),$(3),$(SURVIVOR_X_$(1)))

SURVIVOR_TARGETS := $(addprefix survivors-equiv-,$(SURVIVOR_NAMES)) survivors-equiv-fault
$(SURVIVOR_TARGETS): EQUIV_CPUS = $(SURVIVOR_CPUS)
$(SURVIVOR_TARGETS): EQUIV_THREADS = $(SURVIVOR_THREADS)
$(SURVIVOR_TARGETS): EQUIV_WALL_S = $(SURVIVOR_WALL_S)

define survivor_rules
survivors-equiv-$(1):
	@$$(call survivor_command,$(1),tests/survivors/$(subst -,_,$(1)).sed,$(SURVIVORS)/$(1))
.PHONY: survivors-equiv-$(1)
endef
$(foreach name,$(SURVIVOR_NAMES),$(eval $(call survivor_rules,$(name))))

# Every proof runs, each into its own log, and the target fails if any of them is not a proof.
survivors-equiv:
	@mkdir -p $(SURVIVORS)
	@failed=0; \
	$(foreach name,$(SURVIVOR_NAMES),\
	$(MAKE) --no-print-directory survivors-equiv-$(name) > $(SURVIVORS)/$(name).log 2>&1 || failed=1; \
	grep '^EQUIV ' $(SURVIVORS)/$(name).log || echo "EQUIV $(name): no result line (see $(SURVIVORS)/$(name).log)"; ) \
	if [ $$failed = 1 ]; then echo FAIL; exit 1; fi; \
	echo PASS
.PHONY: survivors-equiv

# BAD INPUT
# Survivor 28 moved from bit 1 to bit 2 of the lane count changes what port 4 accepts, so the proof
# must find the difference.
survivors-equiv-fault:
	@$(call survivor_command,top-28,tests/cases/survivor_28_bit2.sed,$(SURVIVORS)/fault)
.PHONY: survivors-equiv-fault

CHECK_FAULTS += survivors-equiv-fault
FAULT_REASON_survivors-equiv-fault := ^EQUIV top-28: not equivalent

# OPEN-TOOL PROOFS OF THE TILE'S SURVIVORS
# The same mutants, wrappers, reset and held inputs, proved with Yosys and ABC's PDR on a miter of
# the two designs (scripts/survivor_pdr.py). lane_data is compared at bit 0 of each slice, after a
# check that in_data steers nothing.
SURVIVOR_PDR_NAMES := tile-8 tile-31 tile-101
SURVIVOR_PDR_WALL_S ?= 2400
SURVIVOR_PDR_DEPTH ?= 30
SURVIVOR_DATA_tile-8 := lane_data:in_data:80
SURVIVOR_DATA_tile-31 := lane_data:in_data:80
SURVIVOR_DATA_tile-101 := lane_data:in_data:80

# Survivors 8, 31 and 101 are proved by induction over four cycles, with the lemmas of their argument
# and every register equal in both designs but the ones that their mutant changes.
SURVIVOR_PDR_OPTIONS_tile-8 := --lemmas tests/survivors/tile_8.lemmas --induction 4 \
	--equal-except 'u_ctrl\.drained$$'
SURVIVOR_PDR_OPTIONS_tile-31 := --lemmas tests/survivors/tile_31.lemmas --induction 4 \
	--equal-except 'u_calendar\.(mask|gen_shadow\[[0-7]\]\.row|active\[0\])$$'
SURVIVOR_PDR_OPTIONS_tile-101 := --lemmas tests/survivors/tile_101.lemmas --induction 4 \
	--equal-except 'u_calendar\.next_use_q$$'

# $(1) name, $(2) sed script, $(3) output folder, $(4) sources, $(5) held inputs, $(6) extra options
survivor_pdr_command = taskset -c $(SURVIVOR_CPUS) python3 scripts/survivor_pdr.py $(1) $(SURVIVOR_TOP_$(1)) $(3) \
	--sources "$(4)" --file $(SURVIVOR_FILE_$(1)) --edit $(2) --clock $(SURVIVOR_CLOCKS_$(1)) \
	--reset "$(SURVIVOR_RESET_$(1))" --cycles $(SURVIVOR_CYCLES_$(1)) --hold "$(5)" \
	--data "$(SURVIVOR_DATA_$(1))" --wall $(SURVIVOR_PDR_WALL_S) $(6)

define survivor_pdr_rules
survivors-pdr-$(1):
	@$$(call survivor_pdr_command,$(1),tests/survivors/$(subst -,_,$(1)).sed,$(SURVIVORS)/pdr/$(1),$$(SURVIVOR_SOURCES_$(1)),$$(SURVIVOR_HOLD_$(1)),$$(SURVIVOR_PDR_OPTIONS_$(1)))
.PHONY: survivors-pdr-$(1)
endef
$(foreach name,$(SURVIVOR_PDR_NAMES),$(eval $(call survivor_pdr_rules,$(name))))

survivors-pdr:
	@mkdir -p $(SURVIVORS)/pdr
	@failed=0; \
	$(foreach name,$(SURVIVOR_PDR_NAMES),\
	$(MAKE) --no-print-directory survivors-pdr-$(name) > $(SURVIVORS)/pdr/$(name).log 2>&1 || failed=1; \
	grep '^PDR ' $(SURVIVORS)/pdr/$(name).log || echo "PDR $(name): no result line (see $(SURVIVORS)/pdr/$(name).log)"; ) \
	$(MAKE) --no-print-directory survivors-build-hold > $(SURVIVORS)/pdr/build_hold.log 2>&1 || failed=1; \
	grep '^HOLD ' $(SURVIVORS)/pdr/build_hold.log || echo "HOLD: no result line (see $(SURVIVORS)/pdr/build_hold.log)"; \
	if [ $$failed = 1 ]; then echo FAIL; exit 1; fi; \
	echo PASS
.PHONY: survivors-pdr

# BAD INPUT
# Survivor 8 behind its drain wrapper without the built condition, with scan_en free, so a commit
# may copy a calendar that no build completed. The bounded run must find drained apart.
SURVIVOR_PDR_FAULT := $(SURVIVORS)/pdr/fault
survivors-pdr-fault:
	@mkdir -p $(SURVIVOR_PDR_FAULT)/wrapper
	@sed -f tests/cases/survivor_8_unbuilt.sed tests/survivors/ldr_tile_drain_env.sv > $(SURVIVOR_PDR_FAULT)/wrapper/ldr_tile_drain_env.sv
	@if cmp -s tests/survivors/ldr_tile_drain_env.sv $(SURVIVOR_PDR_FAULT)/wrapper/ldr_tile_drain_env.sv; then \
		echo "survivors-pdr-fault: the wrapper was not changed"; echo FAIL; exit 1; fi
	@$(call survivor_pdr_command,tile-8,tests/survivors/tile_8.sed,$(SURVIVOR_PDR_FAULT)/run,\
		$(SURVIVOR_TILE_FILES) $(SURVIVOR_PDR_FAULT)/wrapper/ldr_tile_drain_env.sv,,--depth $(SURVIVOR_PDR_DEPTH))
.PHONY: survivors-pdr-fault

CHECK_FAULTS += survivors-pdr-fault
FAULT_REASON_survivors-pdr-fault := ^PDR tile-8: not equal

# Survivor 101 with its use bits shifted by one lane, which changes in_ready. Its lemmas no longer
# hold, so the induction must not end in a proof.
survivors-pdr-fault-lemmas:
	@$(call survivor_pdr_command,tile-101,tests/cases/survivor_101_shifted.sed,$(SURVIVOR_PDR_FAULT)/lemmas,\
		$(SURVIVOR_SOURCES_tile-101),$(SURVIVOR_HOLD_tile-101),$(SURVIVOR_PDR_OPTIONS_tile-101))
.PHONY: survivors-pdr-fault-lemmas

CHECK_FAULTS += survivors-pdr-fault-lemmas
FAULT_REASON_survivors-pdr-fault-lemmas := ^PDR tile-101: (no answer|not equal|a lemma fails)

# Survivor 8 with its lemmas behind the drain wrapper without its hold on build, so a build may meet
# a commit and lane_active may name lanes that the active rows do not use. The induction must not
# end in a proof.
survivors-pdr-fault-build:
	@mkdir -p $(SURVIVOR_PDR_FAULT)/build_wrapper
	@sed -f tests/cases/survivor_8_build_at_commit.sed tests/survivors/ldr_tile_drain_env.sv > $(SURVIVOR_PDR_FAULT)/build_wrapper/ldr_tile_drain_env.sv
	@if cmp -s tests/survivors/ldr_tile_drain_env.sv $(SURVIVOR_PDR_FAULT)/build_wrapper/ldr_tile_drain_env.sv; then \
		echo "survivors-pdr-fault-build: the wrapper was not changed"; echo FAIL; exit 1; fi
	@$(call survivor_pdr_command,tile-8,tests/survivors/tile_8.sed,$(SURVIVOR_PDR_FAULT)/build,\
		$(SURVIVOR_TILE_FILES) $(SURVIVOR_PDR_FAULT)/build_wrapper/ldr_tile_drain_env.sv,$(SURVIVOR_HOLD_tile-8),$(SURVIVOR_PDR_OPTIONS_tile-8))
.PHONY: survivors-pdr-fault-build

CHECK_FAULTS += survivors-pdr-fault-build
FAULT_REASON_survivors-pdr-fault-build := ^PDR tile-8: (no answer|not equal|a lemma fails)

# HOLD ON BUILD AT THE MANAGER
# The drain wrapper of survivor 8 holds back a build in the cycle of a commit and the next. This
# proves with SymbiYosys and ABC's PDR that the manager alone never sends one, from a reset in the
# first two cycles on, with every later input free, its resets included. make survivors-pdr runs it
# after the tile's proofs.
SURVIVOR_HOLD := $(SURVIVORS)/build_hold

# $(1) manager source, $(2) output folder
define survivor_hold_command
	@rm -rf $(2) && mkdir -p $(2)
	@printf '%s\n' '[options]' 'mode prove' '[engines]' 'abc pdr' '[script]' \
		'read_slang --ignore-assertions ldr_remap_mgr.sv' \
		'read_verilog -formal -sv ldr_remap_mgr_build_env.sv' 'prep -top ldr_remap_mgr_build_env' \
		'[files]' $(abspath $(1)) $(abspath tests/survivors/ldr_remap_mgr_build_env.sv) > $(2)/build_hold.sby
	@cd $(2) && taskset -c $(SURVIVOR_CPUS) timeout $(SURVIVOR_PDR_WALL_S) sby -f build_hold.sby > build_hold.log 2>&1; \
	status=$$?; \
	grep -E 'summary: +(engine_0|failed assertion)' build_hold.log; \
	if [ $$status = 0 ] && grep -q 'DONE (PASS' build_hold.log; then \
		echo "HOLD build after commit: proved"; echo PASS; \
	elif grep -q 'DONE (FAIL' build_hold.log; then \
		echo "HOLD build after commit: counterexample (see $(2)/build_hold/engine_0/trace.vcd)"; echo FAIL; exit 1; \
	else \
		echo "HOLD build after commit: no answer (exit $$status, see $(2)/build_hold.log)"; echo FAIL; exit 1; \
	fi
endef

survivors-build-hold:
	$(call survivor_hold_command,rtl/ldr_remap_mgr.sv,$(SURVIVOR_HOLD))
.PHONY: survivors-build-hold

# BAD INPUT
# A manager that raises build together with its commit must fail the check.
survivors-build-hold-fault:
	@mkdir -p $(SURVIVOR_HOLD)_fault/rtl
	@sed -f tests/cases/manager_build_with_commit.sed rtl/ldr_remap_mgr.sv > $(SURVIVOR_HOLD)_fault/rtl/ldr_remap_mgr.sv
	@if cmp -s rtl/ldr_remap_mgr.sv $(SURVIVOR_HOLD)_fault/rtl/ldr_remap_mgr.sv; then \
		echo "survivors-build-hold-fault: the manager was not changed"; echo FAIL; exit 1; fi
	$(call survivor_hold_command,$(SURVIVOR_HOLD)_fault/rtl/ldr_remap_mgr.sv,$(SURVIVOR_HOLD)_fault/run)
.PHONY: survivors-build-hold-fault

CHECK_FAULTS += survivors-build-hold-fault
FAULT_REASON_survivors-build-hold-fault := ^HOLD build after commit: counterexample
