BUILD_DIR ?= ../../../build/unit/lane
SEED ?= 1
RANDOM_VECTORS ?= 120000
PACK_VECTORS ?= 40000
RTL_DIR := ../../../rtl

RTL := \
	$(RTL_DIR)/helike_lzc.sv \
	$(RTL_DIR)/helike_unpack_unorm8.sv \
	$(RTL_DIR)/helike_unpack_fp16.sv \
	$(RTL_DIR)/helike_operand.sv \
	$(RTL_DIR)/helike_fma.sv \
	$(RTL_DIR)/helike_pack_ufloat.sv \
	$(RTL_DIR)/helike_pack_fp16.sv \
	$(RTL_DIR)/helike_pack_float11.sv \
	$(RTL_DIR)/helike_pack_unorm8.sv \
	$(RTL_DIR)/helike_fp_compare.sv \
	$(RTL_DIR)/helike_lane.sv

VECTORS := $(BUILD_DIR)/vectors_$(SEED).txt
SIMULATOR := $(BUILD_DIR)/obj/Vhelike_lane

.PHONY: test clean
test: $(SIMULATOR) $(VECTORS)
	$(SIMULATOR) $(VECTORS)

$(VECTORS): make_vectors.py lane_model.py
	mkdir -p $(BUILD_DIR)
	python3 make_vectors.py --seed $(SEED) --random $(RANDOM_VECTORS) --pack $(PACK_VECTORS) $@

$(SIMULATOR): $(RTL) lane_tb.cpp
	mkdir -p $(BUILD_DIR)
	verilator --cc --exe --build -j 4 -O2 -Wno-fatal -Wno-UNOPTFLAT \
		--top-module helike_lane -Mdir $(BUILD_DIR)/obj $(RTL) $(CURDIR)/lane_tb.cpp

clean:
	rm -rf $(BUILD_DIR)
