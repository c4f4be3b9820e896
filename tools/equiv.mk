# EQUIVALENCE OF THE ROUTED NETLISTS WITH THE RTL
EQUIV_THREADS ?= 4
EQUIV_CPUS ?= 0-3
EQUIV_WALL_S ?= 1800
EQUIV_OUT := $(BUILD)/equiv
EQUIV_PIN = taskset -c $(EQUIV_CPUS)
EQUIV_RUN = SYNTH_COMMAND="$(EQUIV_PIN) $(SYNTH)" CHECK_COMMAND="$(EQUIV_PIN) $(EQUIV)" \
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tclsh tools/equiv.tcl

# The tile's RTL list of the flow, the top's of its design file
EQUIV_SOURCES_ldr_tile = $(RTL_ldr_tile)
EQUIV_SOURCES_ldr_top = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ldr_top.json"))["files"]))')
EQUIV_CLOCKS_ldr_tile := clk
EQUIV_CLOCKS_ldr_top := clk hclk tck
EQUIV_NETLIST_ldr_tile ?= $(BUILD)/ldr_tile/final.v
EQUIV_NETLIST_ldr_top ?= $(BUILD)/ldr_top/final.v

# $(1) level, $(2) netlist, $(3) output folder
equiv_command = EQUIV_SOURCES="$(EQUIV_SOURCES_$(1))" EQUIV_CLOCKS="$(EQUIV_CLOCKS_$(1))" \
	$(EQUIV_RUN) $(1) $(2) $(3) $(BLOCKS_$(1))

define equiv_rules
equiv-$(1):
	@$$(call equiv_command,$(1),$$(EQUIV_NETLIST_$(1)),$$(EQUIV_OUT)/$(1))
.PHONY: equiv-$(1)
endef
$(foreach level,ldr_tile ldr_top,$(eval $(call equiv_rules,$(level))))

equiv: equiv-ldr_tile equiv-ldr_top
.PHONY: equiv

# EQUIVALENCE OF A MUTANT WITH ITS RTL
# $(1) name, $(2) top, $(3) sources, $(4) file to change, $(5) sed script, $(6) clocks,
# $(7) resets as port=level, $(8) reset cycles, $(9) held inputs as port=value, $(10) output folder,
# $(11) dont_care where the reference's unknowns may take any value
mutant_equiv_command = MUTANT_SOURCES="$(3)" MUTANT_FILE="$(4)" MUTANT_EDIT="$(5)" MUTANT_CLOCKS="$(6)" \
	MUTANT_RESET="$(7)" MUTANT_CYCLES="$(8)" MUTANT_CONSTANTS="$(9)" MUTANT_GOLDEN_X="$(11)" \
	$(EQUIV_RUN_MUTANT) $(1) $(2) $(10)
EQUIV_RUN_MUTANT = SYNTH_COMMAND="$(EQUIV_PIN) $(SYNTH)" CHECK_COMMAND="$(EQUIV_PIN) $(EQUIV)" \
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tclsh tools/equiv_mutant.tcl
