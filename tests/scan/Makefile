ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/scan
THREADS ?= 4
CHAINS := 16

include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/simulation.mk

LAYOUT_DB ?= $(ROOT)/build/helike_sc/final.odb

# The state cells' file goes first, because the trace takes every flop it defines as one that a chain must hold.
CELL_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v \
               asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
MODELS := $(CELL_MODELS) $(wildcard $(ROOT)/models/*.sv)
BREAK := $(PYTHON) $(ROOT)/tests/cases/scan_break_chain.py

# TRACE AND SHIFT
# Both take the folder that holds layout.v. The kit has cell models for RVT only, and the three Vt flavours of a
# cell share function and pins, so the simulation copy of the netlist names every cell by its RVT twin.
define trace
	$(PYTHON) $(CURDIR)/scan_chains.py --netlist $(1)/layout.v --models $(MODELS) --chains $(CHAINS) \
	  --include $(1)/scan_chains.svh --list $(1)/chains.txt > $(1)/trace.txt; \
	  status=$$?; cat $(1)/trace.txt; exit $$status
endef

define shift
	sed -E 's/^ (\w+)_ASAP7_75t_(L|SL) / \1_ASAP7_75t_R /' $(1)/layout.v > $(1)/layout_sim.v && \
	  cd $(1) && $(call simulate_netlist,scan_tb,-I $(1) $(MODELS) $(1)/layout_sim.v $(CURDIR)/scan_tb.sv) > shift.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' shift.log; \
	  grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' shift.log || { tail -20 shift.log; echo "no summary in $(1)/shift.log"; exit 1; }; \
	  exit $$status
endef

.PHONY: all bad clean

all: $(BUILD)/good/layout.v
	@$(call trace,$(BUILD)/good)
	@$(call shift,$(BUILD)/good)
	@cat $(BUILD)/good/trace.txt $(BUILD)/good/shift.log | awk '/^[0-9]+ passed, [0-9]+ failed$$/ { p += $$1; f += $$3 } \
	  END { printf "%d passed, %d failed\n", p, f; exit f != 0 }'

# NETLIST
$(BUILD)/good/layout.v: $(LAYOUT_DB) $(CURDIR)/write_netlist.tcl
	@mkdir -p $(@D)
	cd $(ROOT) && env LAYOUT_DB=$(LAYOUT_DB) NETLIST=$@ $(LAYOUT) tests/scan/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -20 $(@D)/netlist.log; exit 1; }

$(LAYOUT_DB):
	@echo "$@ is missing: build it with make final in $(ROOT)"; exit 1

# BAD INPUTS
# Two swapped scan inputs leave flops outside every chain, and a cut one stops the trace. A flop whose scan enable
# is tied low still traces, so the shift itself must find it.
bad: $(BUILD)/good/layout.v
	@$(call trace,$(BUILD)/good) > /dev/null
	@for mode in swap cut scan_enable; do rm -rf $(BUILD)/bad_$$mode; mkdir -p $(BUILD)/bad_$$mode; done
	$(BREAK) $(BUILD)/good/layout.v $(BUILD)/good/chains.txt $(BUILD)/bad_swap/layout.v swap --chain 3 --position 100 700
	@if ($(call trace,$(BUILD)/bad_swap)); then echo "the trace passed a netlist with two swapped links"; exit 1; fi
	@grep -q '^FAIL every state cell in one chain' $(BUILD)/bad_swap/trace.txt
	$(BREAK) $(BUILD)/good/layout.v $(BUILD)/good/chains.txt $(BUILD)/bad_cut/layout.v cut --chain 5 --position 500
	@if ($(call trace,$(BUILD)/bad_cut)); then echo "the trace passed a netlist with a cut link"; exit 1; fi
	@grep -q '^FAIL chain 5 traced' $(BUILD)/bad_cut/trace.txt
	$(BREAK) $(BUILD)/good/layout.v $(BUILD)/good/chains.txt $(BUILD)/bad_scan_enable/layout.v scan_enable --chain 9 --position 300
	@$(call trace,$(BUILD)/bad_scan_enable) | tail -1
	@if ($(call shift,$(BUILD)/bad_scan_enable)); then echo "the shift passed a flop with its scan enable low"; exit 1; fi
	@grep -q '^FAIL chain 9:' $(BUILD)/bad_scan_enable/shift.log
	@echo "bad inputs failed as expected"

clean:
	rm -rf $(BUILD)
