BUILD ?= ../../build/chain
SEED ?= 1
ROOT := $(abspath ../..)
CELLS := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

RTL := $(shell python3 -c "import json; print(' '.join('$(ROOT)/' + f for f in json.load(open('$(ROOT)/design.json'))['files']))")
MODELS := $(wildcard $(ROOT)/models/*.sv)
BENCH := \
	$(ROOT)/tb/helike_model_pkg.sv \
	$(ROOT)/tb/helike_bench_pkg.sv \
	$(ROOT)/tb/helike_pixel_source.sv \
	$(ROOT)/tb/helike_cfg_source.sv \
	$(ROOT)/tb/helike_monitor.sv \
	$(CURDIR)/helike_chain_tb.sv

SIMULATOR := $(BUILD)/obj/Vhelike_chain_tb

.PHONY: test clean
test: $(SIMULATOR)
	$(SIMULATOR) +seed=$(SEED) > $(BUILD)/chain.log; status=$$?; \
	grep -v '^- ' $(BUILD)/chain.log; \
	test $$status -eq 0 && grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/chain.log

$(SIMULATOR): $(RTL) $(MODELS) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module helike_chain_tb -Mdir $(BUILD)/obj $(CELLS) $(MODELS) $(RTL) $(BENCH)

clean:
	rm -rf $(BUILD)
