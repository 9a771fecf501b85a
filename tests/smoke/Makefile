ROOT := $(abspath ../..)
include $(ROOT)/tools/tools.mk
BUILD ?= $(ROOT)/build/smoke
THREADS ?= 4
GROUPS ?= 300

# The clock gate instantiates the kit's ICG cell, whose model is read where the kit keeps it.
CELL_MODELS ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

SOURCES := $(ROOT)/rtl/helike_pkg.sv $(filter-out $(ROOT)/rtl/helike_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv)) \
           $(wildcard $(ROOT)/models/*.sv) $(CELL_MODELS) $(CURDIR)/smoke_tb.sv

VERILATOR_FLAGS := --binary --timing --assert -j $(THREADS) --top-module smoke_tb -Wno-fatal -Wno-UNOPTFLAT -Wno-INITIALDLY \
                   --x-assign unique --x-initial unique

.PHONY: all verilator simulator clean

all: verilator

$(BUILD)/verilator/Vsmoke_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/verilator $(SOURCES)

verilator: $(BUILD)/verilator/Vsmoke_tb
	$(BUILD)/verilator/Vsmoke_tb +verilator+rand+reset+0 +test=reset_state +groups=$(GROUPS)
	$(BUILD)/verilator/Vsmoke_tb +verilator+rand+reset+0 +test=workload +groups=$(GROUPS)

simulator:
	mkdir -p $(BUILD)/simulator
	cd $(BUILD)/simulator && $(call simulate,smoke_tb,$(SOURCES)) +test=reset_state +groups=$(GROUPS)
	cd $(BUILD)/simulator && $(call simulate,smoke_tb,$(SOURCES)) +test=workload +groups=$(GROUPS)

clean:
	rm -rf $(BUILD)
