# SCAN SHIFT SIMULATION
FLOW_DIR ?= build/flow
NETLIST ?= $(FLOW_DIR)/final.v
CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SCAN_THREADS ?= 4
SCAN_SIMULATOR ?= verilator

.PHONY: scan-sim scan-sim-case

scan-sim: $(NETLIST)
	python3 scripts/scan_shift.py --netlist $(NETLIST) --chains $(CHAINS) --out $(FLOW_DIR)/scan \
	  --threads $(SCAN_THREADS) --simulator $(SCAN_SIMULATOR)

# BROKEN CHAIN
# A copy of the netlist has the SI nets of two flops of chain 7 swapped. The
# simulation must fail on chain 7 and pass the other fifteen.
scan-sim-case: $(NETLIST)
	@mkdir -p $(FLOW_DIR)/scan_case
	! python3 scripts/scan_shift.py --netlist $(NETLIST) --chains $(CHAINS) --out $(FLOW_DIR)/scan_case \
	  --threads $(SCAN_THREADS) --simulator $(SCAN_SIMULATOR) --swap 7:10:20 > $(FLOW_DIR)/scan_case/run.log
	@grep -q "^SCAN MISMATCH chain 7 " $(FLOW_DIR)/scan_case/run.log || { echo "broken chain 7 not caught"; exit 1; }
	@test "$$(grep -c 'mismatches 0$$' $(FLOW_DIR)/scan_case/run.log)" -eq 15 || { echo "a sound chain failed"; exit 1; }
	@echo "scan shift simulation caught the broken chain 7"
