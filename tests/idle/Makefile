ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/idle
THREADS ?= 4
WINDOW_CYCLES ?= 2000
SEED ?= 7

include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/simulation.mk

# The routed netlist of the database folder
DATABASE ?= $(ROOT)/build/helike_sc
NETLIST := $(DATABASE)/final.v

CELL_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v \
               asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
MODELS := $(CELL_MODELS) $(wildcard $(ROOT)/models/*.sv)
BENCH := $(ROOT)/tb/helike_model_pkg.sv $(ROOT)/tb/helike_bench_pkg.sv $(CURDIR)/idle_tb.sv

# The clock period of the speed grade's design description
DESIGN_JSON ?= $(ROOT)/design.json
PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
ifeq ($(strip $(PERIOD_NS)),)
$(error no clock period read from $(DESIGN_JSON))
endif

SUMMARY := '^[0-9]+ passed, [0-9]+ failed$$'

.PHONY: all random bad clean

# IDLE RUN
# The kit has cell models for RVT only. The three Vt flavours of a cell share function and pins, so the
# simulation copy of the netlist names every cell by its RVT twin, and the instance names stay as routed. Tap
# cells have no pins and no model, and are left out of it.
define run
	mkdir -p $(1) && sed -E '/^ TAPCELL_/d; s/^ (\w+)_ASAP7_75t_(L|SL) / \1_ASAP7_75t_R /' $(NETLIST) > $(1)/netlist_sim.v && \
	  cd $(1) && start=$$(date +%s) && \
	  $(call simulate_netlist,idle_tb,$(MODELS) $(1)/netlist_sim.v $(BENCH)) +vcd=$(1)/idle.vcd \
	  +period_ns=$(PERIOD_NS) +window_cycles=$(WINDOW_CYCLES) $(2) > run.log 2>&1; \
	  status=$$?; echo "SECONDS $$(( $$(date +%s) - start ))" >> run.log; \
	  grep -E '^(PASS|FAIL|FIGURE|SECONDS)' run.log; \
	  grep -Eq $(SUMMARY) run.log || { tail -20 run.log; echo "no summary in $(1)/run.log"; exit 1; }; \
	  test $$status -eq 0 && grep -Eq '^[0-9]+ passed, 0 failed$$' run.log
endef

all: $(NETLIST)
	@$(call run,$(BUILD)/good)
	@grep -E $(SUMMARY) $(BUILD)/good/run.log

# The same run with the block in two states from drawn values, for the flops that no reset or write defines
random: $(NETLIST)
	@$(call run,$(BUILD)/random,$(call two_state_start,$(SEED),helike_sc))
	@grep -E $(SUMMARY) $(BUILD)/random/run.log

# BAD INPUT
# One group sent inside the window must fail the run on the result that leaves.
bad: $(NETLIST)
	@if ($(call run,$(BUILD)/bad_pixel,+fault=pixel)); then echo "the idle run passed a window with a group"; exit 1; fi
	@grep -q '^FAIL no result left during the window' $(BUILD)/bad_pixel/run.log
	@echo "bad input failed as expected"

$(NETLIST):
	@echo "$@ is missing: build it with make final in $(ROOT), or give DATABASE"; exit 1

clean:
	rm -rf $(BUILD)
