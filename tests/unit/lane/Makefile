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

.PHONY: test bad clean
test: $(SIMULATOR) $(VECTORS)
	$(SIMULATOR) $(VECTORS)

# PLANTED FAULTS
# Copies of the multiply-add whose M2 loses the sticky bit or the lowest row bit of the aligned addend must fail.
FAULTS := sticky row
FAULT_SCRIPT := ../../cases/fma_drop_addend_bit.py

bad: $(VECTORS) $(foreach fault,$(FAULTS),$(BUILD_DIR)/faults/$(fault)/obj/Vhelike_lane)
	@for fault in $(FAULTS); do \
	  $(BUILD_DIR)/faults/$$fault/obj/Vhelike_lane $(VECTORS) > $(BUILD_DIR)/faults/$$fault/run.log; status=$$?; \
	  tail -1 $(BUILD_DIR)/faults/$$fault/run.log | awk -v fault=$$fault '{ print "without the " fault " bit " $$3 " of " $$1 + $$3 " vectors fail" }'; \
	  test $$status -eq 1 && grep -q '^MISMATCH' $(BUILD_DIR)/faults/$$fault/run.log || \
	    { echo "the vectors did not fail a multiply-add without its $$fault bit (exit $$status)"; exit 1; }; \
	done

.PRECIOUS: $(BUILD_DIR)/faults/%/helike_fma.sv
$(BUILD_DIR)/faults/%/helike_fma.sv: $(RTL_DIR)/helike_fma.sv $(FAULT_SCRIPT)
	mkdir -p $(@D)
	python3 $(FAULT_SCRIPT) --drop $* $< $@

$(BUILD_DIR)/faults/%/obj/Vhelike_lane: $(BUILD_DIR)/faults/%/helike_fma.sv $(RTL) lane_tb.cpp
	verilator --cc --exe --build -j 4 -O2 -Wno-fatal -Wno-UNOPTFLAT --top-module helike_lane \
		-Mdir $(BUILD_DIR)/faults/$*/obj $(subst $(RTL_DIR)/helike_fma.sv,$<,$(RTL)) $(CURDIR)/lane_tb.cpp

$(VECTORS): make_vectors.py lane_model.py
	mkdir -p $(BUILD_DIR)
	python3 make_vectors.py --seed $(SEED) --random $(RANDOM_VECTORS) --pack $(PACK_VECTORS) $@

$(SIMULATOR): $(RTL) lane_tb.cpp
	mkdir -p $(BUILD_DIR)
	verilator --cc --exe --build -j 4 -O2 -Wno-fatal -Wno-UNOPTFLAT \
		--top-module helike_lane -Mdir $(BUILD_DIR)/obj $(RTL) $(CURDIR)/lane_tb.cpp

clean:
	rm -rf $(BUILD_DIR)
