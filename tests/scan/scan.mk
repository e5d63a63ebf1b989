# Scan shift simulation on the netlist

SCAN_ODB ?= $(IMPL)/9_final.odb
SCAN_DIR := build/scan
SCAN_FAULT_DIR := build/scan-fault
SCAN_FAULT_CHAIN ?= 6
SCAN_SIM ?= verilator
SCAN_SEED ?= 1
VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp
SCAN_KIT_MODELS := $(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SCAN_MODELS := sim/ICGx1_ASAP7_75t_L.sv sim/fakeram7_128x64.sv sim/fakeram7_256x34.sv sim/fakeram_256x64.sv \
    sim/fakeram_256x128.sv
SCAN_SOURCES = tests/scan/scan_tb.sv $(1)/netlist.v $(SCAN_DIR)/cells.v $(SCAN_MODELS)

# Run a step with its log and elapsed time: name, folder, command
define scan_step
	@echo "$(1): started"; start=$$(date +%s); \
	if ! ( $(3) ) > $(2)/$(1).log 2>&1; then tail -30 $(2)/$(1).log; echo "$(1): failed, see $(2)/$(1).log"; exit 1; fi; \
	echo "$(1): finished in $$(( $$(date +%s) - start )) s"
endef

# Write the netlist and the chain list of SCAN_ODB into a folder, cutting one chain when asked
scan_netlist = SCAN_ODB=$(SCAN_ODB) SCAN_OUT=$(1) SCAN_CUT=$(2) $(OPENROAD_RUN) tests/scan/scan_netlist.tcl

# Build and run the testbench on a folder's netlist, in Verilator from a random start state, or in
# Icarus from an unknown one. Verilator has two states, so an unknown value reaches scan_out there as
# wrong data, and only Icarus counts unknown samples. Icarus takes about 25 minutes on the whole design.
ifeq ($(SCAN_SIM),icarus)
scan_build = $(IVERILOG) -g2012 -s scan_tb -o $(1)/scan_sim.vvp $(SCAN_SOURCES)
scan_run = $(VVP) -n $(1)/scan_sim.vvp +chains=$(1)/chains.txt
else ifeq ($(SCAN_SIM),verilator)
scan_build = $(VERILATOR) --binary --timing -j $(THREADS) --top-module scan_tb -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -Mdir $(1)/obj -o scan_sim $(SCAN_SOURCES)
scan_run = $(1)/obj/scan_sim +chains=$(1)/chains.txt +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED)
else
$(error SCAN_SIM must be verilator or icarus, not $(SCAN_SIM))
endif

# Cell models in both flavours, from the kit's RVT models
$(SCAN_DIR)/cells.v: tests/scan/cell_models.py $(SCAN_KIT_MODELS)
	@test -n "$(SCAN_KIT_MODELS)" || { echo "scan: no cell models in $(PLATFORM)/verilog/stdcell"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) tests/scan/cell_models.py --output $@ --skip ICGx1_ASAP7_75t_L $(SCAN_KIT_MODELS)

scan-shift: $(SCAN_ODB) $(SCAN_DIR)/cells.v
	@echo "scan-shift: $(SCAN_ODB) in $(SCAN_SIM)"
	$(call scan_step,scan_netlist,$(SCAN_DIR),$(call scan_netlist,$(SCAN_DIR),))
	@grep '^scan_netlist: \(chain\|name clash\)' $(SCAN_DIR)/scan_netlist.log
	$(call scan_step,scan_build,$(SCAN_DIR),$(call scan_build,$(SCAN_DIR)))
	@start=$$(date +%s); $(call scan_run,$(SCAN_DIR)) | tee $(SCAN_DIR)/scan_run.log; \
		echo "scan_run: finished in $$(( $$(date +%s) - start )) s"
	@if grep -q '^scan_netlist: name clash' $(SCAN_DIR)/scan_netlist.log; then \
		echo "scan-shift: the netlist joins nets that the database keeps apart, so it is not the database's"; exit 1; fi
	@grep -q '^scan_tb: PASS' $(SCAN_DIR)/scan_run.log

# Cut the link into the middle flop of one chain in a copy of the netlist, and expect exactly that chain to fail
scan-shift-fault: $(SCAN_ODB) $(SCAN_DIR)/cells.v
	@mkdir -p $(SCAN_FAULT_DIR)
	@echo "scan-shift-fault: $(SCAN_ODB) in $(SCAN_SIM), chain $(SCAN_FAULT_CHAIN) cut"
	$(call scan_step,scan_netlist,$(SCAN_FAULT_DIR),$(call scan_netlist,$(SCAN_FAULT_DIR),$(SCAN_FAULT_CHAIN)))
	@grep '^scan_netlist: \(cut\|name clash\)' $(SCAN_FAULT_DIR)/scan_netlist.log
	$(call scan_step,scan_build,$(SCAN_FAULT_DIR),$(call scan_build,$(SCAN_FAULT_DIR)))
	@start=$$(date +%s); $(call scan_run,$(SCAN_FAULT_DIR)) | tee $(SCAN_FAULT_DIR)/scan_run.log; \
		echo "scan_run: finished in $$(( $$(date +%s) - start )) s"
	@log=$(SCAN_FAULT_DIR)/scan_run.log; chain=$$(printf '%2d' $(SCAN_FAULT_CHAIN)); \
	if grep -q '^scan_tb: PASS' $$log; then \
		echo "scan-shift-fault: the simulation passed a netlist with chain $(SCAN_FAULT_CHAIN) cut"; exit 1; fi; \
	if ! grep -q "^scan_tb: chain $$chain FAIL" $$log; then \
		echo "scan-shift-fault: chain $(SCAN_FAULT_CHAIN) was not reported as failing"; exit 1; fi; \
	others=$$(grep -c '^scan_tb: chain .* PASS' $$log); \
	if [ "$$others" -ne 15 ]; then \
		echo "scan-shift-fault: $$others other chains passed, 15 expected"; exit 1; fi; \
	echo "scan-shift-fault: chain $(SCAN_FAULT_CHAIN) failed and the other 15 passed, as expected"

.PHONY: scan-shift scan-shift-fault
