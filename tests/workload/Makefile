ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/workload
THREADS ?= 4
SEED ?= 7
STAGE ?= final
WINDOW ?= steady
START ?= unknown

include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/simulation.mk

# The netlist of one stage's database: the folder's routed netlist for final, else one written from the stage's
# database
DATABASE ?= $(ROOT)/build/helike_sc
LAYOUT_DB := $(DATABASE)/$(STAGE).odb
ifeq ($(STAGE),final)
NETLIST ?= $(DATABASE)/final.v
else
NETLIST ?= $(BUILD)/netlist.v
endif

CELL_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v \
               asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
MODELS := $(CELL_MODELS) $(wildcard $(ROOT)/models/*.sv)

# The locked bench, its files and the clock period as the speed grade's design description (DESIGN_JSON) gives them
DESIGN_JSON ?= $(ROOT)/design.json
BENCH := $(addprefix $(ROOT)/,$(shell $(PYTHON) -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["bench"]["files"])'))
PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
ifeq ($(strip $(BENCH)),)
$(error no bench files read from $(DESIGN_JSON))
endif
ifeq ($(strip $(PERIOD_NS)),)
$(error no clock period read from $(DESIGN_JSON))
endif
BENCH_TOP := helike_tb
SCOPE := $(BENCH_TOP).dut
SAIF_SCOPE := $(BENCH_TOP)/dut
START_OPTIONS := $(if $(filter random,$(START)),$(call two_state_start,$(SEED),helike_sc))

.PHONY: all bad clean

# SIMULATION NETLIST
# The kit has cell models for RVT only. The three Vt flavours of a cell share function and pins, so the
# simulation copy names every cell by its RVT twin, and the instance names stay as in the database. Tap cells
# have no pins and no model, and are left out of it.
$(BUILD)/netlist.v: $(LAYOUT_DB) $(CURDIR)/write_netlist.tcl
	@mkdir -p $(@D)
	cd $(ROOT) && env LAYOUT_DB=$(LAYOUT_DB) NETLIST=$@.new $(LAYOUT) $(CURDIR)/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -20 $(@D)/netlist.log; exit 1; }
	@mv $@.new $@

$(BUILD)/netlist_sim.v: $(NETLIST)
	@mkdir -p $(@D)
	sed -E '/^ TAPCELL_/d; s/^ (\w+)_ASAP7_75t_(L|SL) / \1_ASAP7_75t_R /' $< > $@

# WORKLOAD RUNS
# A run passes on exit 0 with BENCH PASS and no BENCH FAIL. $(1) is the run's folder, $(2) the netlist copy,
# $(3) the test and $(4) more options.
define run
	rm -rf $(1) && mkdir -p $(1) && cd $(1) && start=$$(date +%s) && \
	  $(call simulate_netlist,$(BENCH_TOP),$(MODELS) $(2) $(BENCH)) +test=$(3) +period_ns=$(PERIOD_NS) \
	  $(START_OPTIONS) $(4) > run.log 2>&1; \
	  status=$$?; echo "SECONDS $$(( $$(date +%s) - start ))" >> run.log; \
	  grep -E '^(BENCH|FIGURE|SECONDS)' run.log; \
	  if test $$status -eq 0 && grep -q '^BENCH PASS$$' run.log && ! grep -q '^BENCH FAIL' run.log; then \
	    grep '^FIGURE' run.log > figures.txt; \
	  else \
	    tail -20 run.log; echo "FAIL workload run: $(1)/run.log"; exit 1; \
	  fi
endef

WINDOW_TIMES = $(PYTHON) $(CURDIR)/window.py $(BUILD)/whole/run.log $(BUILD)/whole/whole.saif --period-ns $(PERIOD_NS) \
               --scope $(SAIF_SCOPE)
SAIF_WINDOW = $(PYTHON) $(ROOT)/flow/saif_window.py --netlist $(NETLIST) --scope $(SAIF_SCOPE)

# The whole run gives the bench's verdict and the window. The simulator counts activity from a time to the end
# of the run, so the steady window is the difference of two more runs of the same test, counted from its start
# and from its end. Both must print the same figures as the first.
all: $(BUILD)/netlist_sim.v
	@$(call run,$(BUILD)/whole,$(BUILD)/netlist_sim.v,workload,$(call activity,whole.saif,$(SCOPE),0))
ifeq ($(WINDOW),whole)
	@$(SAIF_WINDOW) $(BUILD)/whole/whole.saif --out $(BUILD)/activity.saif
else
	@$(WINDOW_TIMES) > $(BUILD)/window.txt; status=$$?; cat $(BUILD)/window.txt; exit $$status
	@set -- $$(sed -n 's/^WINDOW //p' $(BUILD)/window.txt); \
	  echo "window from $$1 to $$2 ticks"; \
	  $(call run,$(BUILD)/from,$(BUILD)/netlist_sim.v,workload,$(call activity,from.saif,$(SCOPE),$$1)); \
	  $(call run,$(BUILD)/to,$(BUILD)/netlist_sim.v,workload,$(call activity,to.saif,$(SCOPE),$$2)); \
	  for part in from to; do \
	    cmp -s $(BUILD)/whole/figures.txt $(BUILD)/$$part/figures.txt \
	      || { echo "FAIL workload run: the $$part run printed other figures than the whole run"; exit 1; }; \
	  done; \
	  $(SAIF_WINDOW) $(BUILD)/from/from.saif --end $(BUILD)/to/to.saif --duration $$(( $$2 - $$1 )) \
	    --out $(BUILD)/activity.saif
endif

# BAD INPUTS
# The buffer on res_data[0] turned into an inverter must fail the bench, and a test that prints no steady
# window must stop the window. The window must also stop on a length that the two counts do not give, and on
# a SAIF file that has lost the net of the clock port.
bad: $(BUILD)/netlist_sim.v
	$(PYTHON) $(ROOT)/tests/cases/invert_port_driver.py $(BUILD)/netlist_sim.v $(BUILD)/netlist_inverted.v 'res_data[0]'
	@if ($(call run,$(BUILD)/bad_bench,$(BUILD)/netlist_inverted.v,workload)); then \
	  echo "the workload run passed a netlist with an inverted output"; exit 1; fi
	@grep -q '^BENCH FAIL' $(BUILD)/bad_bench/run.log
	@$(call run,$(BUILD)/bad_window,$(BUILD)/netlist_sim.v,combine,$(call activity,whole.saif,$(SCOPE),0))
	@if $(PYTHON) $(CURDIR)/window.py $(BUILD)/bad_window/run.log $(BUILD)/bad_window/whole.saif \
	    --period-ns $(PERIOD_NS) --scope $(SAIF_SCOPE) > $(BUILD)/bad_window/window.txt; then \
	  cat $(BUILD)/bad_window/window.txt; echo "the window passed a run without one"; exit 1; fi
	@cat $(BUILD)/bad_window/window.txt
	@grep -q '^FAIL workload window: the run printed no FIGURE steady_from_ns' $(BUILD)/bad_window/window.txt
	@set -- $$(sed -n 's/^WINDOW //p' $(BUILD)/window.txt); \
	  if $(SAIF_WINDOW) $(BUILD)/from/from.saif --end $(BUILD)/to/to.saif --duration $$(( $$2 - $$1 + 1 )) \
	      --out $(BUILD)/bad_window/length.saif > $(BUILD)/bad_window/length.txt; then \
	    echo "the window passed a length one tick long"; exit 1; fi
	@cat $(BUILD)/bad_window/length.txt
	@grep -q '^ERROR saif window: the files give a window of' $(BUILD)/bad_window/length.txt
	@sed '/^(clk (T0/d' $(BUILD)/whole/whole.saif > $(BUILD)/bad_window/no_clock.saif
	@if $(SAIF_WINDOW) $(BUILD)/bad_window/no_clock.saif --out $(BUILD)/bad_window/no_clock_pins.saif \
	    > $(BUILD)/bad_window/no_clock.txt; then \
	  echo "the window passed a SAIF file without the clock net"; exit 1; fi
	@grep -E '^(FIGURE pins_without_net|FAIL)' $(BUILD)/bad_window/no_clock.txt
	@grep -q '^FAIL saif window: [0-9]* cell pins are on nets' $(BUILD)/bad_window/no_clock.txt
	@echo "bad inputs failed as expected"

$(DATABASE)/final.v $(LAYOUT_DB):
	@echo "$@ is missing: build it with make final in $(ROOT), or give DATABASE"; exit 1

clean:
	rm -rf $(BUILD)
