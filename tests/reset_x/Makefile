ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/reset_x
THREADS ?= 4

include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/simulation.mk

# The clock gate instantiates the kit's ICG cell, whose model is read where the kit keeps it.
CELL_MODELS ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

RTL_LIST := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))')
ifeq ($(strip $(RTL_LIST)),)
$(error no RTL files read from $(ROOT)/design.json)
endif

MODELS := $(wildcard $(ROOT)/models/*.sv) $(CELL_MODELS)
BENCH := $(CURDIR)/reset_x_tb.sv
PATCH := $(ROOT)/tests/cases/reset_x_drop_reset.patch
SUMMARY := '^[0-9]+ passed, [0-9]+ failed$$'

.PHONY: all bad clean

# RESET RUN
# The summary line must be there, so a run that stops early fails too.
define run
	cd $(1) && $(call simulate,reset_x_tb,$(addprefix $(1)/,$(RTL_LIST)) $(MODELS) $(BENCH)) > run.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' run.log; \
	  grep -E $(SUMMARY) run.log || { tail -20 run.log; echo "no summary in $(1)/run.log"; exit 1; }; \
	  exit $$status
endef

all:
	@rm -rf $(BUILD)/good && mkdir -p $(BUILD)/good
	@cd $(ROOT) && cp --parents $(RTL_LIST) $(BUILD)/good/
	@$(call run,$(BUILD)/good)

# BAD INPUT
# A copy of the RTL in which one control flop has lost its reset must fail on the output it drives.
bad:
	@rm -rf $(BUILD)/bad && mkdir -p $(BUILD)/bad
	@cd $(ROOT) && cp --parents $(RTL_LIST) $(BUILD)/bad/
	patch -p1 -d $(BUILD)/bad < $(PATCH)
	@if ($(call run,$(BUILD)/bad)); then echo "the reset test passed RTL with a flop left unreset"; exit 1; fi
	@grep -q '^FAIL cfg_in_ready known after reset' $(BUILD)/bad/run.log
	@echo "bad input failed as expected"

clean:
	rm -rf $(BUILD)
