include tools/tools.mk

DESIGN  := helike_sc
BUILD   ?= build
OUT     := $(BUILD)/$(DESIGN)
# The routed layout that the views, hand-off and checks read
LAYOUT_OUT ?= $(OUT)
THREADS ?= 8
# Cores for each sign-off run, and for the layout run, which in CI starts once the others have ended
SIGNOFF_JOBS ?= 8
LAYOUT_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)

export PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export BUILD_DIR := $(abspath $(OUT))
export THREADS

# SPEED GRADES
# One layout serves both grades. Its stages read the 1.25 GHz grade's period, and synthesis reads
# SYNTH_PERIOD_PS. The SDC takes the period from CLOCK_PERIOD_PS, and each stamp below holds the period file
# of its stage, so that a stage runs again when its period changes.
LAYOUT_PERIOD_PS ?= 800
SYNTH_PERIOD_PS ?= 800
export CLOCK_PERIOD_PS := $(LAYOUT_PERIOD_PS)

# The RTL and its order are those of design.json, which sign-off reads too.
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["files"])')
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,fakeregfile_128x64 fakeram_256x128 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: synth floorplan place early picture check-floorplan check-floorplan-bad check-floorplan-spare-bad clean FORCE
synth: $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
place: $(OUT)/place.odb

# A stage runs again only when the content of one of its inputs changes. Each stamp holds the sums of the
# inputs and is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_logged
	@echo "$(2) > $(OUT)/$(1).log"
	@$(2) > $(OUT)/$(1).log 2>&1 || { tail -20 $(OUT)/$(1).log; exit 1; }
endef

# SYNTHESIS
$(OUT)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(OUT)/period_%.txt: FORCE
	@mkdir -p $(@D)
	@echo $(if $(filter synth,$*),$(SYNTH_PERIOD_PS),$(LAYOUT_PERIOD_PS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(OUT)/synth.stamp: $(OUT)/rtl.f $(OUT)/period_synth.txt FORCE
	$(call stamp,$(OUT)/rtl.f $(RTL_FILES) tools/synth.tcl constraints/func.sdc $(OUT)/period_synth.txt)

$(OUT)/synth.v: $(OUT)/synth.stamp
	$(call run_logged,synth,env CLOCK_PERIOD_PS=$(SYNTH_PERIOD_PS) $(SYNTHESIS) $(OUT)/rtl.f constraints/func.sdc $(OUT))
	$(call run_logged,reference,$(REFERENCE) --findings $(OUT)/eq/ref.findings -o $(OUT)/eq/ref.v $(RTL_FILES))

# FLOORPLAN, POWER GRID AND SCAN FLOPS
$(OUT)/floorplan.stamp: $(OUT)/synth.v $(OUT)/period_layout.txt FORCE
	$(call stamp,$(OUT)/synth.v flow/settings.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl constraints/func.sdc \
	  $(OUT)/period_layout.txt)

$(OUT)/floorplan.odb: $(OUT)/floorplan.stamp
	$(call run_logged,floorplan,$(LAYOUT) flow/floorplan.tcl)

# PLACEMENT AND SCAN CHAINS
$(OUT)/place.stamp: $(OUT)/floorplan.odb FORCE
	$(call stamp,$(OUT)/floorplan.odb flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl \
	  constraints/func.sdc $(OUT)/period_layout.txt)

$(OUT)/place.odb: $(OUT)/place.stamp
	$(call run_logged,place,$(LAYOUT) flow/place.tcl)

$(OUT)/picture.stamp: $(OUT)/place.odb FORCE
	$(call stamp,$(OUT)/place.def flow/settings.tcl flow/picture.tcl)

$(OUT)/place.png: $(OUT)/picture.stamp
	$(call run_logged,picture,env STAGE=place IMAGE=$(OUT)/place_full.png $(PICTURE) flow/picture.tcl)
	@$(SHRINK) $(OUT)/place_full.png $@

$(OUT)/final.png: $(OUT)/final.def flow/picture.tcl
	$(call run_logged,picture_final,env STAGE=final IMAGE=$(OUT)/final_full.png $(PICTURE) flow/picture.tcl)
	@$(SHRINK) $(OUT)/final_full.png $@

# The routed block with its units in colour and its macros with their halos, the clock nets alone, and the
# spare cells alone
$(OUT)/final_%.png: $(OUT)/final.def flow/picture.tcl
	$(call run_logged,picture_$*,env STAGE=final VIEW=$* IMAGE=$(OUT)/final_$*_full.png $(PICTURE) flow/picture.tcl)
	@$(SHRINK) $(OUT)/final_$*_full.png $@

picture: $(OUT)/place.png $(OUT)/final.png $(OUT)/final_units.png $(OUT)/final_clock.png $(OUT)/final_spares.png

# CLOCK TREE, ROUTING, ECO AND FINAL DATABASE
.PHONY: cts route final gds eco check-clock check-clock-bad check-clock-spare-bad check-clock-target-bad clock-corners
cts: $(OUT)/cts.odb
route: $(OUT)/route.odb
eco: $(OUT)/eco.odb
final: $(OUT)/final.def
gds: $(OUT)/final.gds

BACK_SETTINGS = flow/settings.tcl flow/settings_back.tcl constraints/func.sdc $(OUT)/period_layout.txt

# The tree builder's options are kept in a file, so that a change to them builds the tree again.
$(OUT)/cts_args.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(CTS_ARGS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(OUT)/cts.stamp: $(OUT)/place.odb $(OUT)/period_layout.txt $(OUT)/cts_args.txt FORCE
	$(call stamp,$(OUT)/place.odb $(BACK_SETTINGS) flow/cts.tcl flow/scan_order.tcl $(OUT)/cts_args.txt)

$(OUT)/cts.odb: $(OUT)/cts.stamp
	$(call run_logged,cts,$(LAYOUT) flow/cts.tcl)

$(OUT)/route.stamp: $(OUT)/cts.odb FORCE
	$(call stamp,$(OUT)/cts.odb $(BACK_SETTINGS) flow/route.tcl)

$(OUT)/route.odb: $(OUT)/route.stamp
	$(call run_logged,route,$(LAYOUT) flow/route.tcl)

# The last violations are repaired on the routed database.
$(OUT)/eco.stamp: $(OUT)/route.odb FORCE
	$(call stamp,$(OUT)/route.odb $(BACK_SETTINGS) flow/eco.tcl flow/vt_recovery.tcl)

$(OUT)/eco.odb: $(OUT)/eco.stamp
	$(call run_logged,eco,$(LAYOUT) flow/eco.tcl)

$(OUT)/final.stamp: $(OUT)/eco.odb FORCE
	$(call stamp,$(OUT)/eco.odb $(OUT)/vt_swaps.txt $(BACK_SETTINGS) flow/final.tcl flow/vt_recovery.tcl)

$(OUT)/final.def: $(OUT)/final.stamp
	$(call run_logged,final,$(LAYOUT) flow/final.tcl)

CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(OUT)/final.gds: $(OUT)/final.def flow/gds.py
	$(call run_logged,gds,$(STREAM) --def $(OUT)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEF_FILES) \
	  --gds $(CELL_GDS) --black-box fakeregfile_128x64 fakeram_256x128 fakeram7_256x32 --top $(DESIGN) --out $@)

# HAND-OFF VIEWS
# Each corner's Liberty view is written in a session of its own; the SS session also writes the LEF abstract,
# the netlist, the parasitics and the constraints, the functional ones once for each speed grade. The Liberty
# views are written at the layout's period and serve both grades, since their one figure taken from slack, the
# block's minimum period, is the same at either to within rounding.
.PHONY: views
VIEW_CORNERS := SS TT FF
views: $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_OUT)/views/$(DESIGN)_$(corner).lib)

$(LAYOUT_OUT)/views/$(DESIGN)_%.lib: $(LAYOUT_OUT)/final.def flow/views.tcl constraints/views.sdc constraints/func.sdc \
    constraints/shift.sdc
	@echo "views $* > $(LAYOUT_OUT)/views_$*.log"
	@env VIEW_CORNER=$* VIEW_GRADES="$(GRADES)" $(LAYOUT) flow/views.tcl > $(LAYOUT_OUT)/views_$*.log 2>&1 \
	  || { tail -20 $(LAYOUT_OUT)/views_$*.log; exit 1; }

# SPEED GRADE OF THE CHECKS
# The one layout is signed off at both grades. The checks below judge it at the grade that GRADE_PS gives (its
# period at SS in ps), with that grade's sign-off configuration, design description and limits, and the views,
# stack and sign-off targets take every grade in turn.
GRADES := 800 851
GRADE_PS ?= 800
CONFIG_800 := $(DESIGN)_1250
CONFIG_851 := $(DESIGN)
ifneq ($(words $(filter $(GRADES),$(GRADE_PS))) $(words $(GRADE_PS)),1 1)
$(error GRADE_PS is '$(GRADE_PS)': give 800 for 1.25 GHz or 851 for 1.175 GHz)
endif
GRADE_CONFIG := $(CONFIG_$(GRADE_PS))
GRADE_FILES := $(shell $(PYTHON) flow/grade.py signoff/$(GRADE_CONFIG).toml $(GRADE_PS))
ifneq ($(words $(GRADE_FILES)),2)
$(error the files of signoff/$(GRADE_CONFIG).toml do not give the $(GRADE_PS) ps grade)
endif
GRADE_DESIGN_JSON := $(word 1,$(GRADE_FILES))
GRADE_LIMITS := $(word 2,$(GRADE_FILES))
GRADE_SIGNOFF := $(BUILD)/signoff/$(GRADE_CONFIG)
SIGNOFF_CONFIGS := $(foreach grade,$(GRADES),$(CONFIG_$(grade)))

# TABLES FOR THE INTEGRATION NOTES
# The pin table comes from the abstract, the chain table from the scan order and the spare table from the DEF
# of the routed block; all are committed under doc/.
.PHONY: doc-tables
doc-tables: $(OUT)/views/$(DESIGN)_SS.lib
	$(PYTHON) flow/pin_table.py $(OUT)/views/$(DESIGN).lef --out doc/pins.rst
	$(PYTHON) flow/chain_table.py $(OUT)/scan_order.txt --chains 16 --out doc/chains.rst
	$(PYTHON) flow/spare_table.py $(OUT)/final.def --settings flow/settings.tcl --rst doc/spares.rst

# HAND-OFF FOLDER
# The routed GDS and every view (one LEF, three Liberty, the netlist, three SPEF, and the SDC of the functional
# mode at each grade and of shift), with a manifest of their sizes and sums. The commit is marked when the
# checkout holds changes that are not committed.
.PHONY: handoff
HANDOFF ?= $(BUILD)/handoff
HANDOFF_SDC = $(foreach grade,$(GRADES),$(DESIGN)_func_$(grade).sdc) $(DESIGN)_shift.sdc
handoff: views $(LAYOUT_OUT)/final.gds
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(LAYOUT_OUT)/final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(addprefix $(LAYOUT_OUT)/views/$(DESIGN),.lef .v _*.lib _*.spef) $(addprefix $(LAYOUT_OUT)/views/,$(HANDOFF_SDC)) \
	  $(HANDOFF)/
	$(PYTHON) flow/handoff_manifest.py $(HANDOFF) --expect 12 --spares $(LAYOUT_OUT)/final.def --settings flow/settings.tcl \
	  --commit "$$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with local changes')" > $(HANDOFF)/MANIFEST
	@cat $(HANDOFF)/MANIFEST

# CLOCK INSERTION AND SKEW
# The limits are absolute and the arrivals do not depend on the period, which the SDC still needs.
CLOCK_CHECK = env CLOCK_PERIOD_PS=$(GRADE_PS) $(LAYOUT) checks/clock_insertion.tcl

check-clock: $(LAYOUT_OUT)/final.def
	CLOCK_DATABASE=$(LAYOUT_OUT)/final.odb $(CLOCK_CHECK)

# Insertion delay and skew at TT and FF, for the array's clock balance
clock-corners: $(LAYOUT_OUT)/final.def
	@for corner in TT FF; do \
	  CLOCK_DATABASE=$(LAYOUT_OUT)/final.odb CLOCK_CORNER=$$corner $(CLOCK_CHECK) > $(LAYOUT_OUT)/clock_$$corner.txt 2>&1; status=$$?; \
	  grep -E '^(CLOCK (database|flops|macros)|FIGURE|PASS|FAIL|ERROR)' $(LAYOUT_OUT)/clock_$$corner.txt; \
	  test $$status -eq 0 || exit 1; \
	done

# No tree meets a skew limit of 0 ps, so the check must fail on the same database.
check-clock-bad: $(LAYOUT_OUT)/final.def
	@if CLOCK_DATABASE=$(LAYOUT_OUT)/final.odb SKEW_LIMIT=0 $(CLOCK_CHECK) > $(LAYOUT_OUT)/clock_bad.txt 2>&1; then \
	  grep -E '^(FIGURE|PASS)' $(LAYOUT_OUT)/clock_bad.txt; echo "the clock check passed a skew limit of 0 ps"; exit 1; \
	else \
	  grep -E '^(FIGURE|FAIL|ERROR)' $(LAYOUT_OUT)/clock_bad.txt; grep -q '^FAIL clock_insertion: skew' $(LAYOUT_OUT)/clock_bad.txt; \
	fi

# A spare flop renamed without the prefix has no clock arrival and must fail the check.
check-clock-spare-bad: $(LAYOUT_OUT)/final.def
	$(PYTHON) tests/cases/rename_instance.py $(LAYOUT_OUT)/final.def $(LAYOUT_OUT)/final_spare_renamed.def $(SPARE_FLOP) extra_flop
	@if CLOCK_DATABASE=$(LAYOUT_OUT)/final_spare_renamed.def $(CLOCK_CHECK) > $(LAYOUT_OUT)/clock_spare_bad.txt 2>&1; then \
	  grep -E '^(CLOCK (spare|flops)|FIGURE|PASS)' $(LAYOUT_OUT)/clock_spare_bad.txt; \
	  echo "the clock check passed a spare flop without the prefix"; exit 1; \
	else \
	  grep -E '^(CLOCK (spare|flop)|FAIL|ERROR)' $(LAYOUT_OUT)/clock_spare_bad.txt; \
	  grep -q '^FAIL clock_insertion: 1 flop clock pins have no clock arrival' $(LAYOUT_OUT)/clock_spare_bad.txt; \
	fi

# A tree above its own target must fail the check: the two buffers nearest to the latest flop's clock pin are turned
# to RVT, which adds 25 to 28 ps of skew, and the limit is set out of reach so that only the target judges.
check-clock-target-bad: $(LAYOUT_OUT)/final.def
	@CLOCK_DATABASE=$(LAYOUT_OUT)/final.odb $(CLOCK_CHECK) > $(LAYOUT_OUT)/clock_target_good.txt 2>&1 \
	  || { grep -E '^(FIGURE|FAIL|ERROR)' $(LAYOUT_OUT)/clock_target_good.txt; exit 1; }
	sink=$$(sed -n 's|^CLOCK latest .* ps at \(.*\)/CLK$$|\1|p' $(LAYOUT_OUT)/clock_target_good.txt); \
	  test -n "$$sink" || { echo "the clock check named no latest flop"; exit 1; }; \
	  $(PYTHON) tests/cases/slow_clock_path.py $(LAYOUT_OUT)/final.def $(LAYOUT_OUT)/final_slow_clock.def "$$sink" 2
	@if CLOCK_DATABASE=$(LAYOUT_OUT)/final_slow_clock.def SKEW_LIMIT=1000 $(CLOCK_CHECK) > $(LAYOUT_OUT)/clock_target_bad.txt 2>&1; then \
	  grep -E '^(FIGURE|PASS)' $(LAYOUT_OUT)/clock_target_bad.txt; echo "the clock check passed a tree above its target"; exit 1; \
	else \
	  grep -E '^(FIGURE|FAIL|ERROR)' $(LAYOUT_OUT)/clock_target_bad.txt; \
	  grep -q "^FAIL clock_insertion: skew .* over the tree's target" $(LAYOUT_OUT)/clock_target_bad.txt; \
	fi

# CLOCK TREE CENSUS AND PICTURE
# The tree of one saved stage (CENSUS_STAGE, a database of the build folder) as a table, its summary and a picture
# of the tree by level. CENSUS_COMPARE names other census tables to set beside it, with CENSUS_LABELS for all.
.PHONY: clock-census clock-census-bad
CENSUS_STAGE ?= final
CENSUS_TABLE = $(LAYOUT_OUT)/clock_census_$(CENSUS_STAGE).tsv
CENSUS_COMPARE ?=
CENSUS_LABELS ?= $(CENSUS_STAGE) $(notdir $(basename $(CENSUS_COMPARE)))
CENSUS_TITLE ?= clock tree by level, $(CENSUS_STAGE) stage

$(CENSUS_TABLE): $(LAYOUT_OUT)/$(CENSUS_STAGE).odb flow/clock_census.tcl
	@env CENSUS_DB=$(LAYOUT_OUT)/$(CENSUS_STAGE).odb CENSUS_OUT=$@ $(LAYOUT) flow/clock_census.tcl \
	  > $(LAYOUT_OUT)/clock_census_$(CENSUS_STAGE).log 2>&1 || { tail -20 $(LAYOUT_OUT)/clock_census_$(CENSUS_STAGE).log; exit 1; }

clock-census: $(CENSUS_TABLE)
	$(PYTHON) flow/clock_census.py $(CENSUS_TABLE) $(CENSUS_COMPARE) --labels $(CENSUS_LABELS) \
	  --mvg $(LAYOUT_OUT)/clock_levels_$(CENSUS_STAGE).mvg --title "$(CENSUS_TITLE)" \
	  > $(LAYOUT_OUT)/clock_census_$(CENSUS_STAGE).txt; status=$$?; cat $(LAYOUT_OUT)/clock_census_$(CENSUS_STAGE).txt; \
	  test $$status -eq 0
	$(RENDER_MVG) MVG:$(LAYOUT_OUT)/clock_levels_$(CENSUS_STAGE).mvg -colors 64 PNG8:$(LAYOUT_OUT)/clock_levels_$(CENSUS_STAGE).png

# A census table with a field missing from one row must stop the summary.
clock-census-bad: $(CENSUS_TABLE)
	awk -F'\t' -v OFS='\t' 'NR == 100 { NF = NF - 1 } { print }' $(CENSUS_TABLE) > $(LAYOUT_OUT)/clock_census_bad.tsv
	@if $(PYTHON) flow/clock_census.py $(LAYOUT_OUT)/clock_census_bad.tsv > $(LAYOUT_OUT)/clock_census_bad.txt; then \
	  echo "the census passed a table with a field missing"; exit 1; fi
	@grep '^ERROR' $(LAYOUT_OUT)/clock_census_bad.txt && grep -q 'fields, 14 expected' $(LAYOUT_OUT)/clock_census_bad.txt

# EQUIVALENCE OF THE LAST LAYOUT NETLIST WITH THE RTL
# equivalence-bad swaps two inputs of one gate in a copy of the netlist and must find the difference.
.PHONY: equivalence equivalence-bad
equivalence: $(OUT)/final.def FORCE ; $(call equivalence,$(OUT),$(OUT))
equivalence-bad: $(OUT)/final.def FORCE ; $(call equivalence,$(OUT),$(OUT),damage)

# EQUIVALENCE OF THE RTL WITH RELEASE 2.1
# Each changed RTL unit is proved equal to its 2.1 version as a sequential circuit. rtl-equivalence-bad plants
# copies of the multiply-add that lose the lowest bits of the aligned addend, and must find each one to differ.
.PHONY: rtl-equivalence rtl-equivalence-bad
rtl-equivalence: FORCE ; $(call rtl_equivalence,$(BUILD)/rtl_equivalence)
rtl-equivalence-bad: FORCE ; $(foreach fault,$(RTL_EQ_FAULTS),$(call rtl_equivalence,$(BUILD)/rtl_equivalence_bad/$(fault),$(fault)) &&) true

# CHECKS
FLOORPLAN_CHECK = $(PYTHON) checks/floorplan_check.py --netlist $(OUT)/synth.v --settings flow/settings.tcl --lef $(LEF_FILES)

check-floorplan: $(OUT)/place.odb
	$(FLOORPLAN_CHECK) --def $(OUT)/place.def

# The placed DEF with one chain pin moved off the x of its twin must fail the check.
check-floorplan-bad: $(OUT)/place.odb
	$(PYTHON) tests/cases/move_pin.py $(OUT)/place.def $(OUT)/place_pin_moved.def 'scan_out[3]' 1.0
	@if $(FLOORPLAN_CHECK) --def $(OUT)/place_pin_moved.def > $(OUT)/place_pin_moved.txt; then \
	  cat $(OUT)/place_pin_moved.txt; echo "the check passed a DEF with a moved pin"; exit 1; \
	else \
	  grep -E '^(FAIL|ERROR)' $(OUT)/place_pin_moved.txt; grep -q '^FAIL chain_pairs' $(OUT)/place_pin_moved.txt; \
	fi

# A spare flop renamed without the prefix must fail the scan check: it is on no chain and its enable is tied.
SPARE_FLOP ?= spare_00_flop0
check-floorplan-spare-bad: $(OUT)/place.odb
	$(PYTHON) tests/cases/rename_instance.py $(OUT)/place.def $(OUT)/place_spare_renamed.def $(SPARE_FLOP) extra_flop
	@if $(FLOORPLAN_CHECK) --def $(OUT)/place_spare_renamed.def > $(OUT)/place_spare_renamed.txt; then \
	  cat $(OUT)/place_spare_renamed.txt; echo "the check passed a spare flop without the prefix"; exit 1; \
	else \
	  grep -E '^(FAIL|ERROR)' $(OUT)/place_spare_renamed.txt; grep -q '^FAIL scan_chains: .*extra_flop' $(OUT)/place_spare_renamed.txt; \
	fi

# Constraints and taps before routing, on the placed DEF, under the grade's configuration
early: $(OUT)/place.odb
	$(SIGNOFF) signoff/$(GRADE_CONFIG).toml -j $(SIGNOFF_JOBS) --early $(OUT)/place.def

clean:
	rm -rf $(OUT)

FORCE:

# POWER
# Power tables of a routed database folder, the build's own unless POWER_DB names another: the standard-cell
# leakage at SS, and the whole block at TT over an idle window of a run of its routed netlist. Each table is
# broken down by cell class, unit and threshold voltage with the netlist of the same folder, and
# power-breakdown does the same for the table of a sign-off run. Each run clocks the block at the grade's period,
# which the power run takes from the SDC, and the breakdown takes the grade's macro estimates. Each grade has
# output folders of its own.
.PHONY: power-breakdown power-leakage-ss power-idle power-idle-bad power-breakdown-bad power-workload power-workload-bad \
        power-signoff-activity
POWER_DB ?= $(OUT)
POWER_SPEF_DIR ?= $(HANDOFF)
POWER_REPORT ?= $(GRADE_SIGNOFF)/power/instances.tsv
POWER_OUT = $(BUILD)/power/$(GRADE_PS)
IDLE_BUILD = $(abspath $(BUILD))/tests/idle/$(GRADE_PS)
POWER_RUN = env CLOCK_PERIOD_PS=$(GRADE_PS) $(LAYOUT) flow/power.tcl
POWER_NETLIST = $(POWER_DB)/final.v
POWER_BREAKDOWN = $(PYTHON) flow/power_breakdown.py --netlist $(POWER_NETLIST) --lef $(LEF_FILES) \
                  --limits $(GRADE_LIMITS)

define power_summary
	$(POWER_BREAKDOWN) $(1) > $(2); status=$$?; cat $(2); exit $$status
endef

power-breakdown:
	@mkdir -p $(POWER_OUT)
	@$(call power_summary,$(POWER_REPORT),$(POWER_OUT)/workload.txt)

power-leakage-ss:
	@mkdir -p $(POWER_OUT)
	env POWER_DATABASE=$(POWER_DB) POWER_CORNER=SS POWER_SPEF=$(POWER_SPEF_DIR)/$(DESIGN)_SS.spef \
	  POWER_TABLE=$(POWER_OUT)/leakage_ss.tsv $(POWER_RUN) > $(POWER_OUT)/leakage_ss.log 2>&1 \
	  || { tail -20 $(POWER_OUT)/leakage_ss.log; exit 1; }
	@grep '^ACTIVITY' $(POWER_OUT)/leakage_ss.log
	@$(call power_summary,$(POWER_OUT)/leakage_ss.tsv,$(POWER_OUT)/leakage_ss.txt)

# IDLE_START=random runs the block in two states from drawn values instead of four states from unknown.
IDLE_START ?= unknown
IDLE_RUN = $(if $(filter random,$(IDLE_START)),random,good)
IDLE_NAME = idle$(if $(filter random,$(IDLE_START)),_random)
IDLE_POWER = env POWER_DATABASE=$(POWER_DB) POWER_CORNER=TT POWER_SPEF=$(POWER_SPEF_DIR)/$(DESIGN)_TT.spef \
             POWER_VCD=$(IDLE_BUILD)/$(IDLE_RUN)/idle.vcd

power-idle:
	@mkdir -p $(POWER_OUT)
	$(MAKE) -C tests/idle $(if $(filter random,$(IDLE_START)),random,all) BUILD=$(IDLE_BUILD) \
	  DATABASE=$(abspath $(POWER_DB)) DESIGN_JSON=$(abspath $(GRADE_DESIGN_JSON)) THREADS=$(THREADS)
	@echo "power run > $(POWER_OUT)/$(IDLE_NAME).log"
	@$(IDLE_POWER) POWER_SCOPE=idle_tb/dut POWER_TABLE=$(POWER_OUT)/$(IDLE_NAME).tsv $(POWER_RUN) \
	  > $(POWER_OUT)/$(IDLE_NAME).log 2>&1; \
	  status=$$?; grep -E '^(ACTIVITY|FIGURE|PASS|FAIL)' $(POWER_OUT)/$(IDLE_NAME).log; \
	  test $$status -eq 0 || { tail -20 $(POWER_OUT)/$(IDLE_NAME).log; exit 1; }
	@$(call power_summary,$(POWER_OUT)/$(IDLE_NAME).tsv,$(POWER_OUT)/$(IDLE_NAME).txt)

# A group sent inside the window must fail the idle run, and the run's activity read one scope too high, where
# no name matches an instance, must fail the annotation check. So must the run read against the other grade's
# period, since its clock then toggles other than twice a period.
OTHER_GRADE_PS = $(filter-out $(GRADE_PS),$(GRADES))

power-idle-bad:
	@mkdir -p $(POWER_OUT)
	$(MAKE) -C tests/idle all bad BUILD=$(IDLE_BUILD) DATABASE=$(abspath $(POWER_DB)) \
	  DESIGN_JSON=$(abspath $(GRADE_DESIGN_JSON)) THREADS=$(THREADS)
	@if $(IDLE_POWER) POWER_SCOPE=idle_tb POWER_TABLE=$(POWER_OUT)/idle_bad_scope.tsv $(POWER_RUN) \
	    > $(POWER_OUT)/idle_bad_scope.log 2>&1; then \
	  grep -E '^(FIGURE|PASS)' $(POWER_OUT)/idle_bad_scope.log; echo "the annotation check passed a wrong scope"; exit 1; \
	else \
	  grep -E '^(FIGURE|FAIL)' $(POWER_OUT)/idle_bad_scope.log; grep -q '^FAIL power annotation' $(POWER_OUT)/idle_bad_scope.log; \
	fi
	@if $(IDLE_POWER) POWER_SCOPE=idle_tb/dut POWER_TABLE=$(POWER_OUT)/idle_bad_period.tsv \
	    env CLOCK_PERIOD_PS=$(OTHER_GRADE_PS) $(LAYOUT) flow/power.tcl > $(POWER_OUT)/idle_bad_period.log 2>&1; then \
	  grep -E '^(ACTIVITY|FIGURE|PASS)' $(POWER_OUT)/idle_bad_period.log; \
	  echo "the annotation check passed a run at the other grade's period"; exit 1; \
	else \
	  grep -E '^(ACTIVITY|FIGURE clock|FAIL)' $(POWER_OUT)/idle_bad_period.log; \
	  grep -q '^FAIL power annotation: the fastest register clock pin toggles' $(POWER_OUT)/idle_bad_period.log; \
	fi

# The locked bench's workload test on the netlist of one stage's database (POWER_STAGE: place, cts, global_route,
# route, eco or final), with the activity of its steady window, or of the whole run with POWER_WINDOW=whole.
# Routed stages read their extraction, and earlier ones estimate their wires. WORKLOAD_START=random runs the
# block in two states from drawn values.
POWER_STAGE ?= final
POWER_WINDOW ?= steady
WORKLOAD_START ?= unknown
WORKLOAD_NAME = workload_$(POWER_STAGE)$(if $(filter whole,$(POWER_WINDOW)),_whole)$(if $(filter random,$(WORKLOAD_START)),_random)
POWER_NAME = $(WORKLOAD_NAME)$(if $(filter command line,$(origin WORKLOAD_SPEF)),_given_spef)
WORKLOAD_BUILD = $(abspath $(BUILD))/tests/workload/$(GRADE_PS)/$(WORKLOAD_NAME)
WORKLOAD_NETLIST = $(if $(filter final,$(POWER_STAGE)),$(abspath $(POWER_DB))/final.v,$(WORKLOAD_BUILD)/netlist.v)
WORKLOAD_SPEF ?= $(if $(filter final,$(POWER_STAGE)),$(POWER_SPEF_DIR)/$(DESIGN)_TT.spef,$(POWER_DB)/$(POWER_STAGE).spef)
WORKLOAD_TEST = $(MAKE) -C tests/workload BUILD=$(WORKLOAD_BUILD) DATABASE=$(abspath $(POWER_DB)) STAGE=$(POWER_STAGE) \
                NETLIST=$(WORKLOAD_NETLIST) WINDOW=$(POWER_WINDOW) START=$(WORKLOAD_START) THREADS=$(THREADS) \
                DESIGN_JSON=$(abspath $(GRADE_DESIGN_JSON))
WORKLOAD_POWER = env POWER_DATABASE=$(POWER_DB) POWER_STAGE=$(POWER_STAGE) POWER_CORNER=TT POWER_SPEF=$(WORKLOAD_SPEF) \
                 POWER_SAIF=$(WORKLOAD_BUILD)/activity.saif

power-workload power-workload-bad: POWER_NETLIST = $(WORKLOAD_NETLIST)

power-workload:
	@mkdir -p $(POWER_OUT)
	$(WORKLOAD_TEST) all
	@echo "power run > $(POWER_OUT)/$(POWER_NAME).log"
	@start=$$(date +%s); $(WORKLOAD_POWER) POWER_SCOPE=helike_tb/dut POWER_TABLE=$(POWER_OUT)/$(POWER_NAME).tsv \
	  $(POWER_RUN) > $(POWER_OUT)/$(POWER_NAME).log 2>&1; \
	  status=$$?; echo "SECONDS $$(( $$(date +%s) - start ))" >> $(POWER_OUT)/$(POWER_NAME).log; \
	  grep -E '^(PARASITICS|ACTIVITY|FIGURE|PASS|FAIL|SECONDS)' $(POWER_OUT)/$(POWER_NAME).log; \
	  test $$status -eq 0 || { tail -20 $(POWER_OUT)/$(POWER_NAME).log; exit 1; }
	@$(call power_summary,$(POWER_OUT)/$(POWER_NAME).tsv,$(POWER_OUT)/$(POWER_NAME).txt)

# A netlist with an inverted output must fail the bench, a test without a steady window must stop the window,
# and the activity read one scope too high must fail the annotation check.
power-workload-bad:
	@mkdir -p $(POWER_OUT)
	$(WORKLOAD_TEST) all bad
	@if $(WORKLOAD_POWER) POWER_SCOPE=helike_tb POWER_TABLE=$(POWER_OUT)/$(POWER_NAME)_bad_scope.tsv $(POWER_RUN) \
	    > $(POWER_OUT)/$(POWER_NAME)_bad_scope.log 2>&1; then \
	  grep -E '^(FIGURE|PASS)' $(POWER_OUT)/$(POWER_NAME)_bad_scope.log; \
	  echo "the annotation check passed a wrong scope"; exit 1; \
	else \
	  grep -E '^(FIGURE|FAIL)' $(POWER_OUT)/$(POWER_NAME)_bad_scope.log; \
	  grep -q '^FAIL power annotation' $(POWER_OUT)/$(POWER_NAME)_bad_scope.log; \
	fi

# The power run on the activity and parasitics of a sign-off run (POWER_SIGNOFF), to compare with its own table
POWER_SIGNOFF ?= $(GRADE_SIGNOFF)
POWER_SIGNOFF_SPEF ?= $(POWER_SIGNOFF)/parasitics/TT.spef
SIGNOFF_ACTIVITY_NAME = signoff_activity$(if $(filter $(POWER_SIGNOFF)/%,$(POWER_SIGNOFF_SPEF)),,_own_spef)

power-signoff-activity:
	@mkdir -p $(POWER_OUT)
	$(PYTHON) flow/signoff_activity_saif.py $(POWER_SIGNOFF)/activity/activity.tcl --out $(POWER_OUT)/signoff_activity.saif
	@echo "power run > $(POWER_OUT)/$(SIGNOFF_ACTIVITY_NAME).log"
	@env POWER_DATABASE=$(POWER_DB) POWER_CORNER=TT POWER_SPEF=$(POWER_SIGNOFF_SPEF) \
	  POWER_SAIF=$(POWER_OUT)/signoff_activity.saif POWER_SCOPE=top POWER_TABLE=$(POWER_OUT)/$(SIGNOFF_ACTIVITY_NAME).tsv \
	  $(POWER_RUN) > $(POWER_OUT)/$(SIGNOFF_ACTIVITY_NAME).log 2>&1; \
	  status=$$?; grep -E '^(PARASITICS|ACTIVITY|FIGURE|PASS|FAIL)' $(POWER_OUT)/$(SIGNOFF_ACTIVITY_NAME).log; \
	  test $$status -eq 0 || { tail -20 $(POWER_OUT)/$(SIGNOFF_ACTIVITY_NAME).log; exit 1; }
	@$(call power_summary,$(POWER_OUT)/$(SIGNOFF_ACTIVITY_NAME).tsv,$(POWER_OUT)/$(SIGNOFF_ACTIVITY_NAME).txt)

# One lane's power by group (LANE, 0 to 7) from a power table of the final netlist, such as a workload run's.
# A table without the lane's cells must stop it.
.PHONY: power-lane-groups power-lane-groups-bad
LANE ?= 0
LANE_TABLE ?= $(POWER_OUT)/workload_final_whole.tsv
LANE_GROUPS = $(PYTHON) flow/lane_groups.py --netlist $(POWER_DB)/final.v --lef $(LEF_FILES) --lane $(LANE)

power-lane-groups:
	@mkdir -p $(POWER_OUT)
	@$(LANE_GROUPS) $(LANE_TABLE) > $(POWER_OUT)/lane$(LANE)_groups.txt; status=$$?; \
	  cat $(POWER_OUT)/lane$(LANE)_groups.txt; exit $$status

power-lane-groups-bad:
	@mkdir -p $(POWER_OUT)
	grep -v -F 'g_lane[$(LANE)].' $(LANE_TABLE) > $(POWER_OUT)/lane_groups_bad.tsv
	@if $(LANE_GROUPS) $(POWER_OUT)/lane_groups_bad.tsv > $(POWER_OUT)/lane_groups_bad.txt; then \
	  echo "the lane breakdown passed a table without the lane's registers"; exit 1; fi
	@grep '^ERROR' $(POWER_OUT)/lane_groups_bad.txt

# Damaged copies of a power table, and a table that is not there, must each stop the breakdown with its reason.
POWER_BAD_BASE ?= $(POWER_REPORT)

define power_bad
	$(PYTHON) tests/cases/power_damage.py $(POWER_BAD_BASE) $(POWER_OUT)/bad/$(1).tsv $(1)
	@if $(POWER_BREAKDOWN) $(POWER_OUT)/bad/$(1).tsv > $(POWER_OUT)/bad/$(1).txt; then \
	  echo "the breakdown passed a table damaged by $(1)"; exit 1; fi
	@grep '^ERROR' $(POWER_OUT)/bad/$(1).txt && grep -q '$(2)' $(POWER_OUT)/bad/$(1).txt
endef

power-breakdown-bad:
	@rm -rf $(POWER_OUT)/bad && mkdir -p $(POWER_OUT)/bad
	@if $(POWER_BREAKDOWN) $(POWER_OUT)/bad/absent.tsv > $(POWER_OUT)/bad/absent.txt; then \
	  echo "the breakdown passed a table that is not there"; exit 1; fi
	@grep '^ERROR' $(POWER_OUT)/bad/absent.txt && grep -q 'cannot read power table' $(POWER_OUT)/bad/absent.txt
	$(call power_bad,truncate,6 expected)
	$(call power_bad,column,missing column leakage_w)
	$(call power_bad,value,is not a number)
	$(call power_bad,cell,cannot be classified)
	$(call power_bad,total,is not the sum of its parts)
	@echo "bad inputs failed as expected"

# TESTS
# Each test folder keeps its objects under the build folder.
.PHONY: stage-report ci signoff signoff-layout test-model test-lane test-seq test-smoke test-chain test-reset-x test-scan signoff-function check-vt check-vt-bad vt-census
TEST_BUILD := $(abspath $(BUILD))/tests

test-model:
	$(PYTHON) -m pytest tests/model -q

test-lane:
	$(MAKE) -C tests/unit/lane test bad BUILD_DIR=$(TEST_BUILD)/lane

test-seq:
	$(MAKE) -C tests/unit/seq BUILD_DIR=$(TEST_BUILD)/seq THREADS=$(THREADS)

test-smoke:
	$(MAKE) -C tests/smoke BUILD=$(TEST_BUILD)/smoke THREADS=$(THREADS)

test-chain:
	$(MAKE) -C tests/chain BUILD=$(TEST_BUILD)/chain THREADS=$(THREADS)

test-reset-x:
	$(MAKE) -C tests/reset_x all bad BUILD=$(TEST_BUILD)/reset_x THREADS=$(THREADS)

test-scan: $(LAYOUT_OUT)/final.def
	$(MAKE) -C tests/scan all bad BUILD=$(abspath $(LAYOUT_OUT))/tests/scan LAYOUT_DB=$(abspath $(LAYOUT_OUT))/final.odb \
	  THREADS=$(THREADS)

# The sign-off command's function checks on the RTL: lock, design rules, every bench run, coverage and mutants.
signoff-function:
	$(SIGNOFF) signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Legality, supplies, routing and slack of the routed design under the first grade's configuration, then slack
# alone under the other's, one run after the other, each with the lock check of its own locked files. Only slack
# depends on the grade, so the other items, which read the layout alone, are run once. The lock check rides in
# these runs because alone, in a checkout with no lock beside it, it judges nothing and the run fails. A miss that
# signoff/pending lists leaves a run open, and any other miss fails it. The constraints are judged by the early
# run on the placed design, since the whole run's constraint audit takes about 40 minutes here.
LAYOUT_ITEMS := lock,macros,placement,grid,routing,slack

signoff-layout: $(OUT)/final.gds
	@status=0; items=$(LAYOUT_ITEMS); for config in $(SIGNOFF_CONFIGS); do \
	  echo "$(SIGNOFF) signoff/$$config.toml -j $(LAYOUT_SIGNOFF_JOBS) --only $$items --out $(BUILD)/signoff/layout_$$config"; \
	  $(SIGNOFF) signoff/$$config.toml -j $(LAYOUT_SIGNOFF_JOBS) --only $$items --out $(BUILD)/signoff/layout_$$config \
	    || status=1; \
	  items=lock,slack; \
	done; exit $$status

check-vt: $(LAYOUT_OUT)/final.def
	$(PYTHON) checks/vt_share.py $(LAYOUT_OUT)/final.def

# Threshold flavours after each stage, and what each stage changed
vt-census: $(OUT)/final.def
	$(PYTHON) flow/vt_census.py synthesis=$(OUT)/synth.v placement=$(OUT)/place.def tree=$(OUT)/cts.def \
	  route=$(OUT)/route.def eco=$(OUT)/eco.def final=$(OUT)/final.def

# A DEF with half its logic cells in SLVT must fail the share check.
check-vt-bad:
	@if $(PYTHON) checks/vt_share.py tests/cases/vt_share_over.def; then \
	  echo "the check passed a DEF over the SLVT limit"; exit 1; \
	else \
	  echo "bad input failed as expected"; \
	fi

# The steps that every landing must pass. The flow comes first, since it is the longest chain, and the other
# steps run beside it under make -j. The layout is built once, at LAYOUT_PERIOD_PS, and judged at both grades.
ci: gds early check-floorplan check-floorplan-bad check-floorplan-spare-bad signoff-function test-model \
    test-seq test-lane test-smoke test-chain test-reset-x signoff-layout equivalence rtl-equivalence rtl-equivalence-bad

# Every result from the RTL to GDS, the project's own checks on the layout, and the whole sign-off run of each
# grade's configuration, one after the other, each with its own folder and log. SIGNOFF_FLAGS applies to both:
# --release applies the release bars, and --record writes each configuration's rows of runs/signoff.csv.
.PHONY: signoff-run
signoff: gds views handoff check-views check-views-bad check-stack check-stack-bad check-floorplan check-floorplan-bad \
    check-floorplan-spare-bad check-vt check-vt-bad test-scan test-reset-x test-chain check-clock check-clock-bad \
    check-clock-spare-bad check-clock-target-bad clock-corners equivalence
	$(MAKE) --no-print-directory signoff-run

signoff-run:
	@mkdir -p $(BUILD)/signoff
	@status=0; for config in $(SIGNOFF_CONFIGS); do \
	  echo "$(SIGNOFF) signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$config" \
	    "> $(BUILD)/signoff/$$config.log"; \
	  $(SIGNOFF) signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$config \
	    > $(BUILD)/signoff/$$config.log 2>&1 || status=1; \
	  tail -4 $(BUILD)/signoff/$$config.log; \
	done; exit $$status

# Hold buffers of the routed database by the endpoints they serve and the stage that added them
.PHONY: hold-census
hold-census: $(OUT)/final.def
	env CENSUS_STAGE=final $(LAYOUT) flow/hold_census.tcl | grep '^HOLD'

# Worst setup path, total negative slack and failing endpoints of each pipeline stage and port group of a saved
# database (STAGE=place, cts, global_route, route)
stage-report:
	env STAGE=$(or $(STAGE),place) $(LAYOUT) flow/stage_slack.tcl | grep -E '^(BLOCK|STAGE)'

# Worst write and read path of each macro on the routed block's extraction at SS, with its clock branches and
# the pessimism that the derates leave on them
.PHONY: macro-paths
macro-paths: $(OUT)/final.def
	$(LAYOUT) flow/macro_paths.tcl > $(OUT)/macro_paths.log 2>&1 || { tail -20 $(OUT)/macro_paths.log; exit 1; }
	@grep '^MACRO' $(OUT)/macro_paths.log

# HAND-OFF CHECKS
# The views against flat timing of the routed block at each corner, and two abutted instances timed flat on
# the chains, each at both grades. The bad inputs are run at GRADE_PS.
.PHONY: check-views check-views-bad check-stack check-stack-bad $(addprefix check-views-,$(GRADES)) \
        $(addprefix check-stack-,$(GRADES))
VIEWS_CHECK = $(LAYOUT) checks/views_agreement.tcl
STACK_CHECK = $(LAYOUT) checks/stacked_chains.tcl
BAD_VIEW = $(LAYOUT_OUT)/views_check/bad/$(DESIGN)_SS.lib

check-views: $(addprefix check-views-,$(GRADES))

$(addprefix check-views-,$(GRADES)): check-views-%: $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_OUT)/views/$(DESIGN)_$(corner).lib)
	CLOCK_PERIOD_PS=$* VIEWS_CHECK_DIR=$(LAYOUT_OUT)/views_check/$* $(VIEWS_CHECK)

# A copy of the SS view whose late clock to scan_out[3] is 20 ps slower must fail the check at that port.
check-views-bad: $(LAYOUT_OUT)/views/$(DESIGN)_SS.lib
	@mkdir -p $(dir $(BAD_VIEW))
	$(PYTHON) tests/cases/shift_view_arc.py $< $(BAD_VIEW) 'scan_out[3]' 20
	@if CLOCK_PERIOD_PS=$(GRADE_PS) VIEW_CORNERS=SS VIEW_MODEL_SS=$(BAD_VIEW) VIEWS_CHECK_DIR=$(dir $(BAD_VIEW)) \
	    $(VIEWS_CHECK) > $(LAYOUT_OUT)/views_bad_$(GRADE_PS).txt 2>&1; then \
	  grep -E '^(PERIOD|CORNER|FIGURE|PASS)' $(LAYOUT_OUT)/views_bad_$(GRADE_PS).txt; \
	  echo "the views check passed a view shifted by 20 ps"; exit 1; \
	else \
	  grep -E '^(PERIOD|CORNER|FIGURE|FAIL|ERROR)' $(LAYOUT_OUT)/views_bad_$(GRADE_PS).txt; \
	  grep -q '^FAIL views_agreement: SS scan_out\[3\] setup' $(LAYOUT_OUT)/views_bad_$(GRADE_PS).txt; \
	fi

check-stack: $(addprefix check-stack-,$(GRADES))

$(addprefix check-stack-,$(GRADES)): check-stack-%: $(LAYOUT_OUT)/final.def
	CLOCK_PERIOD_PS=$* STACK_DIR=$(LAYOUT_OUT)/stack/$* $(STACK_CHECK)

# The north instance clocked 150 ps after the south one must fail hold on the chain.
STACK_BAD = $(LAYOUT_OUT)/stack_bad_$(GRADE_PS)

check-stack-bad: $(LAYOUT_OUT)/final.def
	@if CLOCK_PERIOD_PS=$(GRADE_PS) NORTH_CLOCK_DELAY=150 STACK_DIR=$(STACK_BAD) $(STACK_CHECK) > $(STACK_BAD).txt 2>&1; then \
	  grep -E '^(MODE|CLOCK|FIGURE|PASS)' $(STACK_BAD).txt; echo "the stack check passed a north clock 150 ps late"; exit 1; \
	else \
	  grep -E '^(MODE|CLOCK|FIGURE|FAIL|ERROR)' $(STACK_BAD).txt; \
	  grep -qE '^FAIL stacked_chains: (func|shift) hold' $(STACK_BAD).txt; \
	fi
