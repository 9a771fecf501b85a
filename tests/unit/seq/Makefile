RTL_DIR := $(abspath ../../../rtl)
BUILD_DIR ?= $(CURDIR)/build
SEED ?= 1
STATES ?= 2000
PROGRAMS ?= $(abspath ../../cases/programs.txt)
THREADS ?= 4

# The clock gate instantiates the kit's ICG cell, whose model is read where the kit keeps it.
CELL_MODELS ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

SOURCES := $(RTL_DIR)/helike_pkg.sv $(RTL_DIR)/helike_clock_gate.sv $(RTL_DIR)/helike_seq_template.sv \
           $(RTL_DIR)/helike_seq.sv $(CELL_MODELS) tb_seq.sv

.PHONY: all clean

all: $(BUILD_DIR)/Vtb_seq
	$(BUILD_DIR)/Vtb_seq +seed=$(SEED) +states=$(STATES) +programs=$(PROGRAMS)

$(BUILD_DIR)/Vtb_seq: $(SOURCES)
	mkdir -p $(BUILD_DIR)/obj
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY --top-module tb_seq \
	  -j $(THREADS) -Mdir $(BUILD_DIR)/obj -o ../Vtb_seq $(SOURCES)

clean:
	rm -rf $(BUILD_DIR)
