ROOT    := ../../..
BUILD   := $(ROOT)/build/egress
RTL_DIR ?= $(ROOT)/rtl/egress
RTL     := $(ROOT)/rtl/common/mpls_pkg.sv $(ROOT)/rtl/common/ebr_ram.sv $(RTL_DIR)/egress_block.sv $(RTL_DIR)/egress_port.sv \
           $(RTL_DIR)/egress_event_counters.sv $(RTL_DIR)/egress_tunnel_stats.sv $(RTL_DIR)/egress_drain_fence.sv
SIM     ?= $(BUILD)/sim
TEST    ?= all
SEED    ?= 1
export TMPDIR ?= /tmp

.PHONY: test lint synth ready timing clean

test: $(SIM)/Vegress_tb
	$(SIM)/Vegress_tb +test=$(TEST) +verilator+seed+$(SEED)

$(SIM)/Vegress_tb: $(RTL) egress_tb.sv
	mkdir -p $(SIM)
	verilator --binary --timing -O2 -j 8 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module egress_tb --Mdir $(SIM) -o Vegress_tb $(RTL) egress_tb.sv

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module egress_block $(RTL)

synth: $(BUILD)/egress.json

$(BUILD)/egress.json: $(RTL)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/yosys.log \
	  -p "read_slang -D SYNTHESIS $(RTL) --top egress_block" \
	  -p "synth_ecp5 -top egress_block -nowidelut -json $@" \
	  -p "tee -q -o $(BUILD)/utilization.txt stat"
	python3 $(ROOT)/flow/utilization.py $(BUILD)/utilization.txt

# The readies into the ingress block must come straight from a flip-flop.
ready: $(BUILD)/egress.json
	python3 ready_check.py $< egress_block ev_ready st_ready

# Out of context with a third of margin over the 125 MHz core clock.
timing: $(BUILD)/egress.json
	mkdir -p $(BUILD)/seed$(SEED)
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	  --placer heap --seed $(SEED) --freq 166 \
	  --json $< --report $(BUILD)/seed$(SEED)/report.json --detailed-timing-report \
	  --log $(BUILD)/seed$(SEED)/nextpnr.log > /dev/null
	python3 $(ROOT)/flow/timing_summary.py $(BUILD)/seed$(SEED)/report.json --paths 5 --require-met

clean:
	rm -rf $(BUILD)
