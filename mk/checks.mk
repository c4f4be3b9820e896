# PROJECT CHECKS
CHECKS := $(BUILD)/checks
CHECK_THREADS := 2
CHECK_CPUS ?= 8-9
CHECK_PIN = taskset -c $(CHECK_CPUS)
CHECK_TARGETS := fourstate scan-shift-ldr_tile scan-shift-ldr_top slvt insertion flat-timing
CHECK_TARGETS += fourstate-fault fourstate-tap-fault scan-shift-fault slvt-fault insertion-fault flat-timing-fault
CHECK_TARGETS += fourstate-gates-ldr_tile fourstate-gates-ldr_top fourstate-gates-fault

# The router runs as the flow runs it, on the checks' own threads and cores.
$(CHECK_TARGETS): FLOW_THREADS := $(CHECK_THREADS)
$(CHECK_TARGETS): PIN := taskset -c $(CHECK_CPUS)
CHECK_PNR = $(PNR_RUN)

.PHONY: checks fourstate fourstate-fault fourstate-tap-fault scan-shift-fault

checks: fourstate fourstate-gates scan-shift slvt insertion flat-timing port-buffers lane-pin-tracks

# FOUR-STATE RESET
fourstate:
	@SIM_COMMAND="$(CHECK_PIN) $(call sim_command,$(CHECK_THREADS),ldr_fourstate)" tclsh scripts/fourstate.tcl $(CHECKS)/fourstate

fourstate-fault:
	@mkdir -p $(CHECKS)/faults/fourstate
	@sed -f tests/cases/fourstate_drained_unreset.sed rtl/ldr_tile_ctrl.sv > $(CHECKS)/faults/fourstate/ldr_tile_ctrl.sv
	@SIM_COMMAND="$(CHECK_PIN) $(call sim_command,$(CHECK_THREADS),ldr_fourstate)" tclsh scripts/fourstate.tcl $(CHECKS)/faults/fourstate \
		$(CHECKS)/faults/fourstate/ldr_tile_ctrl.sv

# The TAP's status request synchronizer without its clear, as at the RTL freeze. Only the
# handshake figure shows it in RTL, since tap_tdo stays known.
fourstate-tap-fault:
	@mkdir -p $(CHECKS)/faults/fourstate_tap
	@sed -f tests/cases/fourstate_status_sync_unreset.sed rtl/ldr_tap.sv > $(CHECKS)/faults/fourstate_tap/ldr_tap.sv
	@if ! grep -q "^  ldr_sync u_status_req_sync" $(CHECKS)/faults/fourstate_tap/ldr_tap.sv; then echo "fourstate-tap-fault: the synchronizer was not changed"; echo FAIL; exit 1; fi
	@SIM_COMMAND="$(CHECK_PIN) $(call sim_command,$(CHECK_THREADS),ldr_fourstate)" tclsh scripts/fourstate.tcl $(CHECKS)/faults/fourstate_tap \
		$(CHECKS)/faults/fourstate_tap/ldr_tap.sv

# FOUR-STATE RESET ON THE ROUTED NETLISTS
# The top runs with its tiles as the routed tile netlist.
GATES_TILE ?= $(BUILD)/ldr_tile/final.v
GATES_TOP ?= $(BUILD)/ldr_top/final.v
GATES_SIM = $(CHECK_PIN) $(call sim_command,$(CHECK_THREADS),ldr_fourstate_gates)

fourstate-gates: fourstate-gates-ldr_tile fourstate-gates-ldr_top

fourstate-gates-ldr_tile:
	@SIM_COMMAND="$(GATES_SIM)" TILE_NETLIST=$(GATES_TILE) \
		tclsh scripts/fourstate_gates.tcl ldr_tile $(CHECKS)/fourstate_gates/ldr_tile

fourstate-gates-ldr_top:
	@SIM_COMMAND="$(GATES_SIM)" TILE_NETLIST=$(GATES_TILE) TOP_NETLIST=$(GATES_TOP) \
		tclsh scripts/fourstate_gates.tcl ldr_top $(CHECKS)/fourstate_gates/ldr_top

# The routed top with the flops of the TAP's status request synchronizer swapped for flops
# without a clear, as they were before the synchronizer got its reset.
GATES_FAULT := $(CHECKS)/faults/fourstate_gates

fourstate-gates-fault:
	@mkdir -p $(GATES_FAULT)
	@test -r $(GATES_TOP) || { echo "missing netlist $(GATES_TOP)"; echo FAIL; exit 1; }
	@sed -f tests/cases/fourstate_gates_status_sync_unreset.sed $(GATES_TOP) > $(GATES_FAULT)/ldr_top_fault.v
	@if cmp -s $(GATES_TOP) $(GATES_FAULT)/ldr_top_fault.v; then echo "fourstate-gates-fault: no flop was swapped"; echo FAIL; exit 1; fi
	@swapped=$$(grep -c '^ *DFFHQNx1_ASAP7_75t_[A-Z]* \\u_tap\.u_status_req_sync\.' $(GATES_FAULT)/ldr_top_fault.v); \
		if [ "$$swapped" != 2 ]; then echo "fourstate-gates-fault: $$swapped synchronizer flops without clear, expected 2"; echo FAIL; exit 1; fi
	@SIM_COMMAND="$(GATES_SIM)" TILE_NETLIST=$(GATES_TILE) TOP_NETLIST=$(GATES_FAULT)/ldr_top_fault.v \
		tclsh scripts/fourstate_gates.tcl ldr_top $(GATES_FAULT)
.PHONY: fourstate-gates fourstate-gates-ldr_tile fourstate-gates-ldr_top fourstate-gates-fault

# SCAN SHIFT ON THE STITCHED NETLISTS
CHECK_LEVELS := ldr_tile ldr_top

scan-shift: $(addprefix scan-shift-,$(CHECK_LEVELS))

define scan_shift_rules
scan-shift-$(1):
	@SIM_COMMAND="$$(CHECK_PIN) $$(call sim_command,$(CHECK_THREADS),ldr_scan_shift)" PNR_COMMAND="$$(CHECK_PNR)" BUILD=$(BUILD) \
		tclsh scripts/scan_shift.tcl $(1) $(CHECKS)/scan_shift/$(1)
.PHONY: scan-shift-$(1)
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_shift_rules,$(level))))
.PHONY: scan-shift

scan-shift-fault:
	@CHECK_EDIT=tests/cases/scan_chain_skip.tcl SIM_COMMAND="$(CHECK_PIN) $(call sim_command,$(CHECK_THREADS),ldr_scan_shift)" \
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

# FLAT TIMING ACROSS THE HIERARCHY
# Sign-off writes each level's routed netlist and extracted parasitics.
FLAT_TOP ?= $(BUILD)/signoff/ldr_top
FLAT_TILE ?= $(BUILD)/signoff/ldr_tile
FLAT_INPUTS = TOP_NETLIST=$(FLAT_TOP)/layout/final.v TILE_NETLIST=$(FLAT_TILE)/layout/final.v \
	TOP_SPEF_SS=$(FLAT_TOP)/parasitics/SS.spef TOP_SPEF_FF=$(FLAT_TOP)/parasitics/FF.spef \
	TILE_SPEF_SS=$(FLAT_TILE)/parasitics/SS.spef TILE_SPEF_FF=$(FLAT_TILE)/parasitics/FF.spef

flat-timing:
	@$(FLAT_INPUTS) PNR_COMMAND="$(CHECK_PNR)" tclsh scripts/flat_timing.tcl $(CHECKS)/flat_timing
.PHONY: flat-timing

# Placed netlists without a clock tree and parasitics without a net must fail on slack.
flat-timing-fault:
	@mkdir -p $(CHECKS)/faults/flat_timing
	@for level in ldr_tile ldr_top; do \
		CHECK_DB=$(BUILD)/$$level/6_detail_place.odb CHECK_NETLIST=$(CHECKS)/faults/flat_timing/$$level.v \
			$(CHECK_PNR) scripts/write_netlist.tcl > $(CHECKS)/faults/flat_timing/$$level.log 2>&1 || exit 1; \
	done
	@TOP_NETLIST=$(CHECKS)/faults/flat_timing/ldr_top.v TILE_NETLIST=$(CHECKS)/faults/flat_timing/ldr_tile.v \
		TOP_SPEF_SS=tests/cases/flat_timing_no_parasitics.spef TOP_SPEF_FF=tests/cases/flat_timing_no_parasitics.spef \
		TILE_SPEF_SS=tests/cases/flat_timing_no_parasitics.spef TILE_SPEF_FF=tests/cases/flat_timing_no_parasitics.spef \
		PNR_COMMAND="$(CHECK_PNR)" tclsh scripts/flat_timing.tcl $(CHECKS)/faults/flat_timing
.PHONY: flat-timing-fault

# EQUIVALENCE ON A CHANGED NETLIST
# The routed tile with one gate changed must fail the equivalence proof.
equiv-fault:
	@mkdir -p $(BUILD)/equiv
	@sed -f tests/cases/equiv_nand_as_and.sed $(BUILD)/ldr_tile/final.v > $(BUILD)/equiv/ldr_tile_fault.v
	@if cmp -s $(BUILD)/ldr_tile/final.v $(BUILD)/equiv/ldr_tile_fault.v; then echo "equiv-fault: no gate was changed"; echo FAIL; exit 1; fi
	@$(call equiv_command,ldr_tile,$(BUILD)/equiv/ldr_tile_fault.v,$(BUILD)/equiv/fault)
.PHONY: equiv-fault

# BAD INPUTS
# Each check must fail on its own bad input, for the reason given, or this target fails.
FAULT_REASON_fourstate-fault := unknown control outputs after reset
FAULT_REASON_fourstate-tap-fault := ^FIGURE fourstate_unknown_tap_handshake [1-9]
FAULT_REASON_fourstate-gates-fault := ^FIGURE fourstate_gates_unknown_ldr_top [1-9]
FAULT_REASON_scan-shift-fault := ^FIGURE scan_chains_failing [1-9]
FAULT_REASON_slvt-fault := ^FIGURE slvt_pct_ldr_tile 100.00
FAULT_REASON_insertion-fault := has no clock tree
FAULT_REASON_flat-timing-fault := ^FIGURE flat_(setup|hold)_(SS|FF)_ps -
FAULT_REASON_equiv-fault := ^EQUIV ldr_tile: not equivalent
FAULT_REASON_port-buffers-fault := ^FIGURE top_ports_without_buffer [1-9]
FAULT_REASON_lane-pin-tracks-fault := ^FIGURE lane_pins_sharing_a_track [1-9]
CHECK_FAULTS := fourstate-fault fourstate-tap-fault fourstate-gates-fault scan-shift-fault slvt-fault insertion-fault flat-timing-fault equiv-fault
CHECK_FAULTS += port-buffers-fault lane-pin-tracks-fault

check-faults:
	@mkdir -p $(CHECKS)
	@missed=0; \
	$(foreach fault,$(CHECK_FAULTS),\
	if $(MAKE) --no-print-directory $(fault) > $(CHECKS)/$(fault).log 2>&1; then \
		echo "$(fault): passed on its bad input"; missed=1; \
	elif grep -Eq '$(FAULT_REASON_$(fault))' $(CHECKS)/$(fault).log && grep -qx FAIL $(CHECKS)/$(fault).log; then \
		echo "$(fault): failed as expected"; \
	else \
		echo "$(fault): failed for another reason (see $(CHECKS)/$(fault).log)"; missed=1; \
	fi; ) \
	if [ $$missed = 1 ]; then echo FAIL; exit 1; fi; \
	echo PASS
.PHONY: check-faults

# PORT BUFFERS ACROSS THE TILE BOUNDARY
# A top port that meets a tile pin counts as buffered when the tile has its own
# buffer at that pin. The bad input swaps one of those buffers for an inverter.
PORT_BUFFERS := $(CHECKS)/port_buffers
port_buffers_run = CHECK_DB=$(BUILD)/$(1)/10_finish.odb LEVEL=$(1) TILE_PINS=$(2) $(CHECK_PIN) $(PNR) -no_init -no_splash -threads 1 -exit scripts/port_buffers.tcl

port-buffers: $(BUILD)/ldr_tile/10_finish.odb $(BUILD)/ldr_top/10_finish.odb
	@mkdir -p $(PORT_BUFFERS)
	@$(call port_buffers_run,ldr_tile,$(PORT_BUFFERS)/tile_pins.txt) > $(PORT_BUFFERS)/ldr_tile.log 2>&1 || { tail -5 $(PORT_BUFFERS)/ldr_tile.log; echo FAIL; exit 1; }
	@grep '^FIGURE' $(PORT_BUFFERS)/ldr_tile.log
	@$(call port_buffers_run,ldr_top,$(PORT_BUFFERS)/tile_pins.txt) > $(PORT_BUFFERS)/ldr_top.log 2>&1; status=$$?; \
		grep -E '^FIGURE|^without|^PASS|^FAIL' $(PORT_BUFFERS)/ldr_top.log; exit $$status

port-buffers-fault: $(BUILD)/ldr_tile/10_finish.odb $(BUILD)/ldr_top/10_finish.odb
	@mkdir -p $(PORT_BUFFERS)/fault
	@CHECK_EDIT=tests/cases/port_buffer_swapped.tcl $(call port_buffers_run,ldr_tile,$(PORT_BUFFERS)/fault/tile_pins.txt) > $(PORT_BUFFERS)/fault/ldr_tile.log 2>&1 || { tail -5 $(PORT_BUFFERS)/fault/ldr_tile.log; echo FAIL; exit 1; }
	@grep -q '^swapped' $(PORT_BUFFERS)/fault/ldr_tile.log || { echo "port-buffers-fault: no buffer was swapped"; echo FAIL; exit 1; }
	@$(call port_buffers_run,ldr_top,$(PORT_BUFFERS)/fault/tile_pins.txt) > $(PORT_BUFFERS)/fault/ldr_top.log 2>&1; status=$$?; \
		grep -E '^FIGURE|^without|^PASS|^FAIL' $(PORT_BUFFERS)/fault/ldr_top.log; exit $$status
.PHONY: port-buffers port-buffers-fault

# LANE PINS ON M5 TRACKS
# Every lane pin of the routed top on an M5 track of its own, under its tile. The
# bad input moves two lane pins onto one track.
LANE_PIN_DEF ?= $(BUILD)/ldr_top/final.def
LANE_PIN_LEF ?= $(BUILD)/ldr_tile/ldr_tile.lef
LANE_PINS := $(CHECKS)/lane_pins

lane-pin-tracks:
	@mkdir -p $(LANE_PINS)
	@$(CHECK_PIN) python3 scripts/lane_pin_tracks.py $(LANE_PIN_DEF) $(LANE_PIN_LEF) > $(LANE_PINS)/lane_pin_tracks.log 2>&1; status=$$?; \
		cat $(LANE_PINS)/lane_pin_tracks.log; exit $$status

lane-pin-tracks-fault:
	@mkdir -p $(LANE_PINS)/fault
	@test -r $(LANE_PIN_DEF) || { echo "missing layout $(LANE_PIN_DEF)"; echo FAIL; exit 1; }
	@sed -f tests/cases/lane_pins_one_track.sed $(LANE_PIN_DEF) > $(LANE_PINS)/fault/final.def
	@if cmp -s $(LANE_PIN_DEF) $(LANE_PINS)/fault/final.def; then echo "lane-pin-tracks-fault: no pin was moved"; echo FAIL; exit 1; fi
	@$(CHECK_PIN) python3 scripts/lane_pin_tracks.py $(LANE_PINS)/fault/final.def $(LANE_PIN_LEF) > $(LANE_PINS)/fault/lane_pin_tracks.log 2>&1; status=$$?; \
		grep -E '^FIGURE|^MISS|^PASS|^FAIL' $(LANE_PINS)/fault/lane_pin_tracks.log; exit $$status
.PHONY: lane-pin-tracks lane-pin-tracks-fault

# CURRENT PER BUMP
# Taken from the top's sign-off drop analysis; the kit gives no current limit to hold it to.
BUMP_IR ?= $(BUILD)/signoff/ldr_top/ir

bump-current:
	@mkdir -p $(CHECKS)
	@$(CHECK_PIN) python3 scripts/bump_current.py $(BUMP_IR) signoff/ldr_top.toml > $(CHECKS)/bump_current.log 2>&1; status=$$?; \
		cat $(CHECKS)/bump_current.log; exit $$status
.PHONY: bump-current

# LANE-INPUT SLACK
# A measurement, not a check: slow setup and fast hold of each lane input of the routed
# top on the finish's extraction, with the constraints as sign-off reads them.
lane-input-slack: $(BUILD)/ldr_top/10_finish.odb
	@mkdir -p $(CHECKS)
	LEVEL=ldr_top BUILD_DIR=$(BUILD)/ldr_top THREADS=$(FLOW_THREADS) OUT=$(CHECKS)/lane_input_slack.tsv $(PNR_RUN) \
		scripts/lane_input_slack.tcl > $(CHECKS)/lane_input_slack.log 2>&1 || (tail -20 $(CHECKS)/lane_input_slack.log; exit 1)
	@sort -t '	' -k3 -g $(CHECKS)/lane_input_slack.tsv | head -6
.PHONY: lane-input-slack

# LANE OUTPUT LOAD
# Each tile lane pin of the routed top drives the die pin and the top's wire directly.
# The check fails where that load, at either corner, exceeds the one that the tile's
# constraints put on the pin. LANE_LOAD_BUILD may name another build's layouts. It is
# not in make checks: with the tile's lane outputs at 4 fF it fails (pending list).
LANE_LOAD_BUILD ?= $(BUILD)
LANE_LOAD := $(CHECKS)/lane_output_load
lane_load_run = LEVEL=$(1) BUILD_DIR=$(LANE_LOAD_BUILD)/$(1) THREADS=$(CHECK_THREADS) ASSUMED=$(2)/assumed.tsv \
	OUT=$(2)/outputs.tsv OUT_INPUTS=$(2)/inputs.tsv $(CHECK_PIN) $(PNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/lane_output_load.tcl

lane-output-load:
	@mkdir -p $(LANE_LOAD)
	@$(call lane_load_run,ldr_tile,$(LANE_LOAD)) > $(LANE_LOAD)/ldr_tile.log 2>&1 || { tail -5 $(LANE_LOAD)/ldr_tile.log; echo FAIL; exit 1; }
	@grep '^FIGURE' $(LANE_LOAD)/ldr_tile.log
	@$(call lane_load_run,ldr_top,$(LANE_LOAD)) > $(LANE_LOAD)/ldr_top.log 2>&1; status=$$?; \
		sed -n '/^lane outputs/,$$p' $(LANE_LOAD)/ldr_top.log; \
		grep -qE '^(PASS|FAIL)$$' $(LANE_LOAD)/ldr_top.log || { tail -5 $(LANE_LOAD)/ldr_top.log; echo FAIL; }; exit $$status

.PHONY: lane-output-load

# LANE OUTPUT LOAD ON THE TILE
# A measurement, not a check: lane output slack against the tile's budgets, slew at
# the lane pins and power of the routed tile at each corner, with its lane outputs
# loaded as its constraints say and then at each load of LANE_LOADS (fF).
LANE_LOADS ?=
tile-lane-load:
	@mkdir -p $(LANE_LOAD)
	@printf 'corner\tload_fF\tsetup_worst_ps\tsetup_mean_ps\thold_worst_ps\thold_mean_ps\tslew_ps\tswitching_mW\ttotal_mW\n' > $(LANE_LOAD)/tile.tsv
	@for corner in SS TT FF; do \
		LEVEL=ldr_tile BUILD_DIR=$(LANE_LOAD_BUILD)/ldr_tile THREADS=$(FLOW_THREADS) CORNER=$$corner LOADS="$(LANE_LOADS)" \
			OUT=$(LANE_LOAD)/tile.tsv $(PNR_RUN) scripts/tile_lane_load.tcl > $(LANE_LOAD)/tile_$$corner.log 2>&1 \
			|| { tail -20 $(LANE_LOAD)/tile_$$corner.log; exit 1; }; \
	done
	@grep -h '^lane port drivers' $(LANE_LOAD)/tile_SS.log
	@column -t $(LANE_LOAD)/tile.tsv
.PHONY: tile-lane-load
