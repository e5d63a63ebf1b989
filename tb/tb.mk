# Testbench build and runs

TB_BUILD ?= build/tb
TB_THREADS ?= 4
TB_RTL ?= $(or $(RTL_FILES),rtl/tsumebite_pkg.sv $(filter-out rtl/tsumebite_pkg.sv,$(sort $(wildcard rtl/*.sv))))
TB_RTL_DIR ?= rtl
TB_MODELS ?= $(sort $(wildcard sim/*.sv sim/*.v))
TB_FILES := tb/ref_model.sv tb/tsumebite_iommu_tb.sv
TB_PROGRAM := $(TB_BUILD)/obj/bench
TB_PERIOD ?= +period_ns=1

# One entry per run: name, then its plusargs with commas for spaces
TB_RUNS := \
    workload:+test=workload \
    miss:+test=miss \
    order:+test=order,+seed=3 \
    fault:+test=fault \
    inval:+test=inval,+seed=5 \
    axi_error:+test=axi_error \
    backpressure:+test=backpressure,+seed=2 \
    ahb:+test=ahb \
    reset_core:+test=reset_core \
    reset_ahb:+test=reset_ahb \
    reset_both:+test=reset_both,+verilator+rand+reset+2 \
    review:+test=review \
    drain_park:+test=drain_park \
    slots_full:+test=slots_full \
    response_match:+test=response_match \
    replay_turns:+test=replay_turns \
    slot_free:+test=slot_free \
    region_walks:+test=region_walks \
    region_bursts:+test=region_bursts \
    sweep_merges:+test=sweep_merges

# Runs that each have a fault patch in tests/cases/ of the same name
BENCH_FAULTS := drain_park slots_full response_match replay_turns slot_free region_walks region_bursts sweep_merges

.PHONY: bench bench-one bench-build bench-fault bench-faults

bench-build: $(TB_PROGRAM)

$(TB_PROGRAM): $(TB_FILES) tb/tb_tests.svh $(TB_RTL) $(TB_MODELS) tb/tb.mk
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(TB_THREADS) \
	    --top-module tsumebite_iommu_tb -Itb -I$(TB_RTL_DIR) --Mdir $(TB_BUILD)/obj -o bench \
	    $(TB_RTL) $(TB_MODELS) $(TB_FILES) > $(TB_BUILD)/build.log 2>&1 || \
	    { grep -m 5 -A 3 '%Error' $(TB_BUILD)/build.log; exit 1; }

# Run every entry and report each verdict; fails when any run fails
bench: $(TB_PROGRAM)
	@failed=0; \
	for entry in $(TB_RUNS); do \
	    name=$${entry%%:*}; args=$$(echo $${entry#*:} | tr ',' ' '); \
	    start=$$(date +%s%N); \
	    $(TB_PROGRAM) $$args $(TB_PERIOD) > $(TB_BUILD)/run.$$name.log 2>&1; \
	    verdict=$$(grep -v '^- \|^FIGURE \|^$$' $(TB_BUILD)/run.$$name.log | tail -1); \
	    seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    if grep -q 'BENCH FAIL\|%Error' $(TB_BUILD)/run.$$name.log || [ "$$verdict" != "BENCH PASS" ]; then \
	        failed=1; echo "bench: $$name FAIL ($$seconds ms), see $(TB_BUILD)/run.$$name.log"; \
	        grep -m 3 'BENCH FAIL\|%Error' $(TB_BUILD)/run.$$name.log; \
	    else echo "bench: $$name pass ($$seconds ms)"; fi; \
	    grep '^FIGURE' $(TB_BUILD)/run.$$name.log || true; \
	done; \
	exit $$failed

# Run one entry by name, e.g. make bench-one RUN=fault
bench-one: $(TB_PROGRAM)
	@entry=$$(for e in $(TB_RUNS); do case $$e in $(RUN):*) echo $$e;; esac; done); \
	if [ -z "$$entry" ]; then echo "bench-one: no run named '$(RUN)'"; exit 1; fi; \
	args=$$(echo $${entry#*:} | tr ',' ' '); \
	echo "bench-one: $(TB_PROGRAM) $$args $(TB_PERIOD)"; \
	$(TB_PROGRAM) $$args $(TB_PERIOD) | tee $(TB_BUILD)/run.$(RUN).log; \
	test "$$(grep -v '^- \|^FIGURE \|^$$' $(TB_BUILD)/run.$(RUN).log | tail -1)" = "BENCH PASS"

# Check that a run catches its fault, e.g. make bench-fault RUN=drain_park
# The run must pass on rtl/ and fail on a copy changed by tests/cases/RUN.patch.
FAULT_DIR = build/fault/$(RUN)

bench-fault: $(TB_PROGRAM)
	@entry=$$(for e in $(TB_RUNS); do case $$e in $(RUN):*) echo $$e;; esac; done); \
	if [ -z "$$entry" ]; then echo "bench-fault: no run named '$(RUN)'"; exit 1; fi; \
	if [ ! -f tests/cases/$(RUN).patch ]; then echo "bench-fault: tests/cases/$(RUN).patch is missing"; exit 1; fi
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR) && cp -r $(TB_RTL_DIR) $(FAULT_DIR)/rtl
	@echo "bench-fault: applying tests/cases/$(RUN).patch to $(FAULT_DIR)/rtl"
	@patch -s -p1 -d $(FAULT_DIR) < tests/cases/$(RUN).patch
	@if diff -rq $(TB_RTL_DIR) $(FAULT_DIR)/rtl > /dev/null; then echo "bench-fault: the patch changed nothing"; exit 1; fi
	@echo "bench-fault: building the bench on the changed copy"
	@$(MAKE) -f tb/tb.mk --no-print-directory bench-build TB_BUILD=$(FAULT_DIR) TB_RTL_DIR=$(FAULT_DIR)/rtl \
	    TB_RTL="$(patsubst $(TB_RTL_DIR)/%,$(FAULT_DIR)/rtl/%,$(TB_RTL))"
	@entry=$$(for e in $(TB_RUNS); do case $$e in $(RUN):*) echo $$e;; esac; done); \
	args=$$(echo $${entry#*:} | tr ',' ' '); \
	echo "bench-fault: $(TB_PROGRAM) $$args $(TB_PERIOD)"; \
	$(TB_PROGRAM) $$args $(TB_PERIOD) > $(FAULT_DIR)/run.pass.log 2>&1; \
	if [ "$$(grep -v '^- \|^FIGURE \|^$$' $(FAULT_DIR)/run.pass.log | tail -1)" != "BENCH PASS" ]; then \
	    echo "bench-fault: $(RUN) does not pass on $(TB_RTL_DIR)/, see $(FAULT_DIR)/run.pass.log"; exit 1; fi; \
	echo "bench-fault: $(RUN) passes on $(TB_RTL_DIR)/"; \
	echo "bench-fault: $(FAULT_DIR)/obj/bench $$args $(TB_PERIOD)"; \
	$(FAULT_DIR)/obj/bench $$args $(TB_PERIOD) > $(FAULT_DIR)/run.log 2>&1; \
	grep -m 6 '^BENCH FAIL' $(FAULT_DIR)/run.log; \
	if grep -q '^BENCH FAIL' $(FAULT_DIR)/run.log; then \
	    echo "bench-fault: $(RUN) fails on the changed copy, as it must"; \
	else echo "bench-fault: $(RUN) reported no failure on the changed copy, see $(FAULT_DIR)/run.log"; exit 1; fi

# Check every run of BENCH_FAULTS against its fault; fails when any run misses its fault
bench-faults: $(TB_PROGRAM)
	@failed=""; \
	for run in $(BENCH_FAULTS); do \
	    $(MAKE) -f tb/tb.mk --no-print-directory bench-fault RUN=$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-faults: failed:$$failed"; exit 1; fi; \
	echo "bench-faults: every run passes on rtl/ and fails on its fault"
