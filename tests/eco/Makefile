ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/eco_bench
THREADS ?= 4

include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/simulation.mk

ECO_OUT := $(ROOT)/build/helike_sc_eco1
RTL_LIST ?= $(ECO_OUT)/rtl.f
NETLIST ?= $(ECO_OUT)/final.v
RELEASE_NETLIST ?= $(ROOT)/build/helike_sc/final.v

# The runs that carry the reserved-index cases
TESTS ?= state reset

# The bench is the ECO's patched copy of the locked one. Release 1.1's RTL is the unpatched rtl/.
DESIGN_JSON := $(ROOT)/design.json
design_list = $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))$(1))')
BENCH := $(addprefix $(ECO_OUT)/sources/,$(call design_list,["bench"]["files"]))
RTL_FILES := $(call design_list,["files"])
RELEASE_RTL := $(addprefix $(ROOT)/,$(RTL_FILES))
PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
ifeq ($(strip $(BENCH)),)
$(error no bench files read from $(DESIGN_JSON))
endif
BENCH_TOP := helike_tb

# Entries of a file list are relative to the project's root unless they are absolute.
listed = $(foreach file,$(shell cat $(1)),$(if $(filter /%,$(file)),$(file),$(ROOT)/$(file)))

# CELL MODELS
# The clock gate in the RTL instantiates the kit's ICG cell, so the RTL runs read the sequential models too.
CELL_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
SEQ_MODELS := $(CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_MODELS := $(SEQ_MODELS) $(addprefix $(CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v \
               asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
MACRO_MODELS := $(wildcard $(ROOT)/models/*.sv)

# The failure that the reserved-index cases print. The bad runs must stop on it, at the index they start from.
MISMATCH := '^BENCH FAIL: group [0-9]+ result differs from the model \(states [0-9]+ to [0-9]+\)'
CASE := '(addressed|broadcast), (mid-traffic|first cycle after reset) \(cycle'
case_failure = $(MISMATCH)' in reserved state index '$(1)', '$(CASE)
BAD_FIRST ?= 4 5 8
CONTROL_FIRST := 63

RTL_RUNS := $(addprefix rtl-,$(TESTS))
NETLIST_RUNS := $(addprefix netlist-,$(TESTS))
BAD_RTL_RUNS := $(foreach test,$(TESTS),$(addprefix bad-rtl-$(test)-,$(BAD_FIRST)))
BAD_NETLIST_RUNS := $(foreach test,$(TESTS),$(addprefix bad-netlist-$(test)-,$(BAD_FIRST)))
CONTROL_RTL_RUNS := $(addprefix control-rtl-,$(TESTS))
CONTROL_NETLIST_RUNS := $(addprefix control-netlist-,$(TESTS))
DECODE_RUNS := $(foreach test,$(TESTS),bad-decode-$(test)-4 bad-decode-$(test)-5)

.PHONY: rtl netlist bad sources clean FORCE $(RTL_RUNS) $(NETLIST_RUNS) $(BAD_RTL_RUNS) $(BAD_NETLIST_RUNS) \
        $(CONTROL_RTL_RUNS) $(CONTROL_NETLIST_RUNS) $(DECODE_RUNS)

rtl: $(RTL_RUNS)
netlist: $(NETLIST_RUNS)
bad: $(BAD_RTL_RUNS) $(BAD_NETLIST_RUNS) $(CONTROL_RTL_RUNS) $(CONTROL_NETLIST_RUNS) $(DECODE_RUNS)
	@echo "release 1.1's RTL and netlist and the two decode faults failed in the reserved-index cases as expected"

# The top Makefile builds the sources before it calls this one, and says so, since two makes of the same sources
# side by side would race.
sources:
ifndef ECO_SOURCES_BUILT
	$(MAKE) -C $(ROOT) eco-sources
endif

# BENCH RUNS
# A run passes on exit 0 with BENCH PASS and no BENCH FAIL. $(1) is the run's folder, $(2) the simulator command
# with its files, $(3) the test and $(4) more plusargs.
define run
	rm -rf $(1) && mkdir -p $(1) && cd $(1) && start=$$(date +%s) && \
	  $(2) +test=$(3) +period_ns=$(PERIOD_NS) $(4) > run.log 2>&1; \
	  status=$$?; echo "SECONDS $$(( $$(date +%s) - start ))" >> run.log; \
	  grep -E '^(BENCH|SECONDS)' run.log; \
	  if test $$status -eq 0 && grep -q '^BENCH PASS$$' run.log && ! grep -q '^BENCH FAIL' run.log; then \
	    echo "PASS $(3): $(1)/run.log"; \
	  else \
	    tail -5 run.log; echo "FAIL $(3): $(1)/run.log"; exit 1; \
	  fi
endef

$(RTL_RUNS): rtl-%: sources
	@test -s $(RTL_LIST) || { echo "FAIL rtl: no file list $(RTL_LIST)"; exit 1; }
	@$(call run,$(BUILD)/rtl/$*,$(call simulate,$(BENCH_TOP),$(MACRO_MODELS) $(SEQ_MODELS) $(call listed,$(RTL_LIST)) \
	  $(BENCH)),$*)

# SIMULATION NETLIST
# The kit has cell models for RVT only. The three Vt flavours of a cell share function and pins, so the
# simulation copy names every cell by its RVT twin. Tap cells have no pins and no model, and are left out of it.
# The synthesized netlist indents its instances by two spaces and the routed one by one.
RVT_TWINS := sed -E '/^\s+TAPCELL_/d; s/^(\s+)(\w+)_ASAP7_75t_(L|SL) /\1\2_ASAP7_75t_R /'

$(BUILD)/netlist/netlist_sim.v: $(NETLIST) FORCE
	@mkdir -p $(@D)
	$(RVT_TWINS) $< > $@

$(BUILD)/bad_netlist/netlist_sim.v: $(RELEASE_NETLIST) FORCE
	@mkdir -p $(@D)
	$(RVT_TWINS) $< > $@

$(NETLIST_RUNS): netlist-%: sources $(BUILD)/netlist/netlist_sim.v
	@$(call run,$(BUILD)/netlist/$*,$(call simulate_netlist,$(BENCH_TOP),$(CELL_MODELS) $(MACRO_MODELS) \
	  $(BUILD)/netlist/netlist_sim.v $(BENCH)),$*)

# RELEASE 1.1
# Each run starts the reserved-index cases at one index that release 1.1 writes into a register (4 and 8 into
# group 0, 5 into group 1), and must stop on a result mismatch in a case of that index. Started at index 63,
# which 1.1 sends to the reserved group 3, the same runs must pass, so the rest of each test holds on 1.1.
$(BAD_RTL_RUNS): bad-rtl-%: sources
	@set -- $(subst -, ,$*); folder=$(BUILD)/bad_rtl/$*; \
	  if ($(call run,$$folder,$(call simulate,$(BENCH_TOP),$(MACRO_MODELS) $(SEQ_MODELS) $(RELEASE_RTL) $(BENCH)),$$1,\
	    +reserved_first=$$2)); then echo "FAIL bad: the $$1 run passed release 1.1's RTL from index $$2"; exit 1; fi; \
	  grep -E $(call case_failure,$$2) $$folder/run.log \
	    || { echo "FAIL bad: the $$1 run on release 1.1's RTL did not stop in a case of index $$2"; exit 1; }; \
	  echo "failed as expected: $$1 from index $$2 on release 1.1's RTL"

$(BAD_NETLIST_RUNS): bad-netlist-%: sources $(BUILD)/bad_netlist/netlist_sim.v
	@set -- $(subst -, ,$*); folder=$(BUILD)/bad_netlist/$*; \
	  if ($(call run,$$folder,$(call simulate_netlist,$(BENCH_TOP),$(CELL_MODELS) $(MACRO_MODELS) \
	    $(BUILD)/bad_netlist/netlist_sim.v $(BENCH)),$$1,+reserved_first=$$2)); then \
	    echo "FAIL bad: the $$1 run passed release 1.1's netlist from index $$2"; exit 1; fi; \
	  grep -E $(call case_failure,$$2) $$folder/run.log \
	    || { echo "FAIL bad: the $$1 run on release 1.1's netlist did not stop in a case of index $$2"; exit 1; }; \
	  echo "failed as expected: $$1 from index $$2 on release 1.1's netlist"

$(CONTROL_RTL_RUNS): control-rtl-%: sources
	@$(call run,$(BUILD)/control_rtl/$*,$(call simulate,$(BENCH_TOP),$(MACRO_MODELS) $(SEQ_MODELS) $(RELEASE_RTL) \
	  $(BENCH)),$*,+reserved_first=$(CONTROL_FIRST))

$(CONTROL_NETLIST_RUNS): control-netlist-%: sources $(BUILD)/bad_netlist/netlist_sim.v
	@$(call run,$(BUILD)/control_netlist/$*,$(call simulate_netlist,$(BENCH_TOP),$(CELL_MODELS) $(MACRO_MODELS) \
	  $(BUILD)/bad_netlist/netlist_sim.v $(BENCH)),$*,+reserved_first=$(CONTROL_FIRST))

# DECODE FAULTS
# A copy of the ECO's RTL whose fix ignores bit 4 (or bit 5) of the index writes group 0 on index 16 (or 32).
# The full run must pass every earlier index and stop on that one.
$(DECODE_RUNS): bad-decode-%: sources
	@set -- $(subst -, ,$*); folder=$(BUILD)/bad_decode/$*; index=$$(( 1 << $$2 )); \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(ECO_OUT)/sources/rtl $$folder/ && \
	  patch -s -d $$folder -p1 < $(ROOT)/tests/cases/eco_cfg_drop_index_bit$$2.patch || exit 1; \
	  if ($(call run,$$folder/run,$(call simulate,$(BENCH_TOP),$(MACRO_MODELS) $(SEQ_MODELS) \
	    $(addprefix $$folder/,$(RTL_FILES)) $(BENCH)),$$1)); then \
	    echo "FAIL bad: the $$1 run passed a decode without bit $$2"; exit 1; fi; \
	  grep -E $(call case_failure,$$index) $$folder/run/run.log \
	    || { echo "FAIL bad: the $$1 run on a decode without bit $$2 did not stop at index $$index"; exit 1; }; \
	  echo "failed as expected: $$1 on a decode without bit $$2"

$(ECO_OUT)/final.v $(RELEASE_NETLIST):
	@echo "FAIL: $@ is missing. Build it in $(ROOT), or give NETLIST or RELEASE_NETLIST."; exit 1

clean:
	rm -rf $(BUILD)
