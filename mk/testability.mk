# TESTABILITY STUDY ON THE ROUTED NETLISTS
# The tile runs first: the top takes the controllability of the tile's outputs from it.
TESTABILITY := $(BUILD)/testability
TESTABILITY_TILE ?= $(BUILD)/ldr_tile/final.v
TESTABILITY_TOP ?= $(BUILD)/ldr_top/final.v
TESTABILITY_TILE_LIB ?= $(BUILD)/ldr_tile/ldr_tile_SS.lib
TESTABILITY_CPUS ?= 8-9
TESTABILITY_BATCHES ?= 32

TESTABILITY_RUN = taskset -c $(TESTABILITY_CPUS) python3 scripts/testability.py --kit-liberty \
	--batches $(TESTABILITY_BATCHES) --constant test_mode=1 --constant scan_en=0 --shift-enable scan_en \
	--scan-clock clk --non-scan 'u_reset_sync*'
TESTABILITY_TOP_RUN = $(TESTABILITY_RUN) $(TESTABILITY_TOP) --top ldr_top --liberty $(TESTABILITY_TILE_LIB) \
	--boundary ldr_tile=$(TESTABILITY)/ldr_tile/base.ports.json --constant trst_n=1 \
	--clock clk --clock hclk --clock tck --scan-clock hclk
TESTABILITY_CASES = --case macro:u_tap.scancfg_sram_bypass=0 --case bypass:u_tap.scancfg_sram_bypass=1
TESTABILITY_READ_GATES = $(foreach i,0 1 2,--test-point 'tie1:u_drain_buffer.gen_sram[$(i)].u_sram.u_read_gate.u_icg/ENA')

.PHONY: testability testability-points

testability: $(TESTABILITY)/ldr_tile/summary.json $(TESTABILITY)/ldr_top/summary.json

# Test points of the RTL, each taken out in the model: the parity observe flop is left unread, and
# the read gates are held open in bypass as their enable read_q | bypass held them before.
testability-points: $(TESTABILITY)/ldr_top_no_parity_observe/summary.json $(TESTABILITY)/ldr_top_read_gate_bypass/summary.json

$(TESTABILITY)/ldr_tile/summary.json: $(TESTABILITY_TILE)
	@mkdir -p $(@D)
	$(TESTABILITY_RUN) $(TESTABILITY_TILE) --top ldr_tile --clock clk --out $(@D) > $(@D).log 2>&1 || (tail -5 $(@D).log; exit 1)

$(TESTABILITY)/ldr_top/summary.json: $(TESTABILITY_TOP) $(TESTABILITY)/ldr_tile/summary.json
	@mkdir -p $(@D)
	$(TESTABILITY_TOP_RUN) $(TESTABILITY_CASES) --out $(@D) > $(@D).log 2>&1 || (tail -5 $(@D).log; exit 1)

$(TESTABILITY)/ldr_top_no_parity_observe/summary.json: $(TESTABILITY_TOP) $(TESTABILITY)/ldr_tile/summary.json
	@mkdir -p $(@D)
	$(TESTABILITY_TOP_RUN) $(TESTABILITY_CASES) --test-point 'unobserve:u_drain_buffer.parity_observe$$_DFF_P_' \
		--out $(@D) > $(@D).log 2>&1 || (tail -5 $(@D).log; exit 1)

$(TESTABILITY)/ldr_top_read_gate_bypass/summary.json: $(TESTABILITY_TOP) $(TESTABILITY)/ldr_tile/summary.json
	@mkdir -p $(@D)
	$(TESTABILITY_TOP_RUN) --case bypass:u_tap.scancfg_sram_bypass=1 $(TESTABILITY_READ_GATES) \
		--out $(@D) > $(@D).log 2>&1 || (tail -5 $(@D).log; exit 1)
