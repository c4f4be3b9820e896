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
