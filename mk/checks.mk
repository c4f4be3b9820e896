# PROJECT CHECKS
# Each check prints FIGURE lines and ends on PASS or FAIL; make stops on a FAIL.

CHECKS := $(BUILD)/checks
CHECK_THREADS := 2
CHECK_CPUS ?= 8-9
CHECK_PIN := taskset -c $(CHECK_CPUS)
CHECK_PNR = $(CHECK_PIN) $(PNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_SIM = $(CHECK_PIN) $(SIM) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify

.PHONY: checks fourstate check-faults

checks: fourstate scan-shift slvt insertion flat-timing

# FOUR-STATE RESET
fourstate:
	@SIM_COMMAND="$(CHECK_SIM) --top ldr_fourstate -f" tclsh scripts/fourstate.tcl $(CHECKS)/fourstate

fourstate-fault:
	@mkdir -p $(CHECKS)/faults/fourstate
	@sed -f tests/cases/fourstate_drained_unreset.sed rtl/ldr_tile_ctrl.sv > $(CHECKS)/faults/fourstate/ldr_tile_ctrl.sv
	@SIM_COMMAND="$(CHECK_SIM) --top ldr_fourstate -f" tclsh scripts/fourstate.tcl $(CHECKS)/faults/fourstate \
		$(CHECKS)/faults/fourstate/ldr_tile_ctrl.sv

# SCAN SHIFT ON THE STITCHED NETLISTS
CHECK_LEVELS := ldr_tile ldr_top

scan-shift: $(addprefix scan-shift-,$(CHECK_LEVELS))

define scan_shift_rules
scan-shift-$(1):
	@SIM_COMMAND="$$(CHECK_SIM) --top ldr_scan_shift -f" PNR_COMMAND="$$(CHECK_PNR)" BUILD=$(BUILD) \
		tclsh scripts/scan_shift.tcl $(1) $(CHECKS)/scan_shift/$(1)
.PHONY: scan-shift-$(1)
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_shift_rules,$(level))))
.PHONY: scan-shift

scan-shift-fault:
	@CHECK_EDIT=tests/cases/scan_chain_skip.tcl SIM_COMMAND="$(CHECK_SIM) --top ldr_scan_shift -f" \
		PNR_COMMAND="$(CHECK_PNR)" BUILD=$(BUILD) tclsh scripts/scan_shift.tcl ldr_tile $(CHECKS)/faults/scan_shift

# SLVT SHARE
slvt:
	@PNR_COMMAND="$(CHECK_PNR)" BUILD=$(BUILD) tclsh scripts/slvt.tcl $(CHECKS)/slvt

slvt-fault:
	@CHECK_EDIT=tests/cases/slvt_all_swapped.tcl PNR_COMMAND="$(CHECK_PNR)" BUILD=$(BUILD) \
		tclsh scripts/slvt.tcl $(CHECKS)/faults/slvt
.PHONY: slvt slvt-fault

# CLOCK INSERTION DELAY AND CLOCK-PATH SLEW
# CHECK_DB_ldr_tile and CHECK_DB_ldr_top may name the databases after clock tree synthesis.
insertion:
	@PNR_COMMAND="$(CHECK_PNR)" BUILD=$(BUILD) tclsh scripts/insertion.tcl $(CHECKS)/insertion

insertion-fault:
	@CHECK_DB_ldr_tile=$(BUILD)/ldr_tile/6_detail_place.odb PNR_COMMAND="$(CHECK_PNR)" BUILD=$(BUILD) \
		tclsh scripts/insertion.tcl $(CHECKS)/faults/insertion
.PHONY: insertion insertion-fault
