# BENCH WITH RTL ASSERTIONS
# The sign-off bench builds without --assert, so the RTL's own assertions are checked here: the
# twelve runs of the sign-off list, each failing on a failed assertion, an $error, BENCH FAIL, a
# crash, a time-out or a missing BENCH PASS before the simulator's closing report.
BENCH_ASSERT := $(BUILD)/bench_assert
BENCH_THREADS ?= 3
BENCH_RUNS ?= tests/cases/bench_runs.txt
BENCH_PERIOD_NS ?= 0.68
BENCH_LIMIT_S ?= 120
# Start state of every variable: 0 zeros, 1 ones, 2 random from BENCH_SEED.
BENCH_START ?= 0
BENCH_SEED ?= 1
VERILATOR ?= verilator

BENCH_DESIGN := designs/ldr_top.json
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench_files = $(shell python3 -c "import json; d = json.load(open('$(BENCH_DESIGN)')); print(' '.join(d['$(1)']['files'] if '$(1)' else d['files']))")

# $(1) folder, $(2) design files
define bench_assert_run
	@test -f $(BENCH_CELLS) || { echo "missing clock-gate cell model $(BENCH_CELLS)"; echo FAIL; exit 1; }
	@rm -rf $(1)/obj $(1)/runs
	@mkdir -p $(1)/runs
	$(VERILATOR) --binary --timing --assert --x-initial unique -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
		--top-module ldr_tb -Mdir $(1)/obj -o ldr_tb \
		$(2) $(BENCH_CELLS) $(call bench_files,bench) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; echo FAIL; exit 1; }
	@grep -v '^\s*$$' $(BENCH_RUNS) | awk '{ print NR " " $$0 }' | \
	xargs -P $(BENCH_THREADS) -L 1 sh -c 'number=$$0; \
		timeout $(BENCH_LIMIT_S) $(1)/obj/ldr_tb "$$@" +period_ns=$(BENCH_PERIOD_NS) \
			+verilator+rand+reset+$(BENCH_START) +verilator+seed+$$(( $(BENCH_SEED) * 100 + number )) \
			> $(1)/runs/$$number.log 2>&1; echo "exit $$?" >> $(1)/runs/$$number.log'
	@failed=0; for log in $(1)/runs/*.log; do \
		run=$$(sed -n "$$(basename $$log .log)p" $(BENCH_RUNS)); \
		if grep -qE 'Assertion failed|%Error|\$$error|BENCH FAIL' $$log; then \
			echo "$$run: $$(grep -m1 -E 'Assertion failed|%Error|BENCH FAIL' $$log)"; failed=1; \
		elif [ "$$(tail -1 $$log)" != "exit 0" ] || [ "$$(grep -v '^- ' $$log | tail -2 | head -1)" != "BENCH PASS" ]; then \
			echo "$$run: no BENCH PASS ($$(tail -1 $$log))"; failed=1; \
		else echo "$$run: pass"; fi; \
	done; \
	[ $$(ls $(1)/runs/*.log | wc -l) -eq $$(grep -cv '^\s*$$' $(BENCH_RUNS)) ] || { echo "runs missing"; failed=1; }; \
	if [ $$failed = 1 ]; then echo FAIL; exit 1; fi; echo PASS
endef

.PHONY: bench-assert bench-assert-fault
BENCH_RTL ?=
bench-assert:
	$(call bench_assert_run,$(BENCH_ASSERT),$(addprefix $(BENCH_RTL),$(call bench_files,)))

# A manager that commits without waiting for built must fail on commit_after_build.
BENCH_FAULT := $(BENCH_ASSERT)/fault
BENCH_FAULT_PATCH := tests/cases/bench_assert_commit_unbuilt.patch

bench-assert-fault:
	@rm -rf $(BENCH_FAULT)/rtl
	@mkdir -p $(BENCH_FAULT)
	@cp -r rtl $(BENCH_FAULT)/rtl
	@patch -s -d $(BENCH_FAULT) -p1 < $(BENCH_FAULT_PATCH)
	@if $(MAKE) --no-print-directory bench-assert BENCH_ASSERT=$(BENCH_FAULT) \
		BENCH_RTL=$(BENCH_FAULT)/ > $(BENCH_FAULT)/make.log 2>&1; then \
		echo "bench-assert passed on the faulty manager"; echo FAIL; exit 1; \
	elif grep -q "ldr_remap_mgr.sv:$$(grep -n 'assert property (commit_after_build)' $(BENCH_FAULT)/rtl/ldr_remap_mgr.sv | cut -d: -f1): Assertion failed" \
		$(BENCH_FAULT)/make.log; then \
		grep -m3 'Assertion failed' $(BENCH_FAULT)/runs/*.log; echo "failed as expected"; echo PASS; \
	else tail -5 $(BENCH_FAULT)/make.log; echo "failed for another reason"; echo FAIL; exit 1; fi

# SHORT RST_N PULSE
# A pulse on rst_n shorter than one clk cycle after odd and even numbers of TAP MBIST starts. It is
# kept out of the sign-off list while the RTL fails it, and is listed in signoff/pending.
BENCH_GLITCH := $(BUILD)/bench_reset_glitch

.PHONY: bench-reset-glitch
bench-reset-glitch: BENCH_RUNS := tests/cases/bench_reset_glitch_runs.txt
bench-reset-glitch:
	$(call bench_assert_run,$(BENCH_GLITCH),$(call bench_files,))

# GATHER STOP MUTANT
# The ingress's one_below with its first term read as an OR with ~gather_valid closes the gather
# after every word that follows a cycle without one. Each run that counts the words taken between a
# lane-down and its commit must fail on it at the check of the rises of rx_ready.
BENCH_MUTANT := $(BUILD)/bench_mutant_one_below
BENCH_MUTANT_SED := tests/cases/ingress_one_below_or.sed
BENCH_MUTANT_RUNS := multidown mbist inplace

.PHONY: bench-mutant-one-below
bench-mutant-one-below:
	@rm -rf $(BENCH_MUTANT)/rtl
	@mkdir -p $(BENCH_MUTANT)
	@cp -r rtl $(BENCH_MUTANT)/rtl
	@sed -i -f $(BENCH_MUTANT_SED) $(BENCH_MUTANT)/rtl/ldr_ingress.sv
	@if cmp -s rtl/ldr_ingress.sv $(BENCH_MUTANT)/rtl/ldr_ingress.sv; then echo "the change did not apply"; echo FAIL; exit 1; fi
	@rm -f $(BENCH_MUTANT)/runs.txt
	@for run in $(BENCH_MUTANT_RUNS); do grep "+test=$$run " $(BENCH_RUNS) >> $(BENCH_MUTANT)/runs.txt || \
		{ echo "no run $$run in $(BENCH_RUNS)"; echo FAIL; exit 1; }; done
	@if $(MAKE) --no-print-directory bench-assert BENCH_ASSERT=$(BENCH_MUTANT) BENCH_RTL=$(BENCH_MUTANT)/ \
		BENCH_RUNS=$(BENCH_MUTANT)/runs.txt > $(BENCH_MUTANT)/make.log 2>&1; then \
		echo "the bench passed the mutant"; echo FAIL; exit 1; fi
	@test -f $(BENCH_MUTANT)/obj/ldr_tb || { tail -5 $(BENCH_MUTANT)/make.log; echo "the bench did not build"; echo FAIL; exit 1; }
	@failed=0; number=0; for run in $(BENCH_MUTANT_RUNS); do number=$$((number + 1)); \
		if grep -q "rx_ready rose again" $(BENCH_MUTANT)/runs/$$number.log; then \
			echo "$$run: $$(grep -m1 'rx_ready rose again' $(BENCH_MUTANT)/runs/$$number.log)"; \
		else echo "$$run: not failed at the check of the rises of rx_ready"; failed=1; fi; \
	done; if [ $$failed = 1 ]; then echo FAIL; exit 1; fi; echo "the mutant fails every listed run"; echo PASS
