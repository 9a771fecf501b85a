# EQUIVALENCE CHECK
EQUIVALENCE     = eqcheck
EQ_THREADS      := 8
EQ_BUDGET_S     := 1800
EQ_DAMAGE       ?= --port cfg_out_valid

# The reset pipe and the sequencer set no more registers after 12 cycles of rst_n low (eqcheck resets), so 16 is held.
EQ_RESET_CYCLES := 16

EQ_LIBERTY = $(realpath $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
               $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
             $(foreach macro,fakeregfile_128x64 fakeram_256x128 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib))

eq_comma := ,
eq_empty :=
eq_space := $(eq_empty) $(eq_empty)
eq_liberty_list = $(subst $(eq_space),$(eq_comma)$(eq_space),$(patsubst %,'%',$(strip $(EQ_LIBERTY))))

# The newest layout database unless NETLIST_DB names one
eq_database = $(or $(NETLIST_DB),$(firstword $(shell ls -t $(addprefix $(1)/,final.odb route.odb cts.odb place.odb) 2>/dev/null)))

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real build folder with
# the inputs one level below.
eq_work = $(realpath $(1))/eq/$@

# $(1) holds the layout database and its synthesis stages (eq/stages), and $(2) the RTL list (rtl.f) of the
# reference. $(4) names other hints in place of those stages. $(3) is empty for a proof, or names the damage that
# must make the two differ.
define equivalence
	@test -f "$(eq_database)" || { echo "no layout database: $(or $(NETLIST_DB),no final route cts or place.odb in $(1))"; exit 1; }
	@test -d "$(or $(4),$(1)/eq/stages)" || { echo "no hints in $(or $(4),$(1)/eq/stages)"; exit 1; }
	rm -rf $(eq_work) && mkdir -p $(eq_work)/inputs

	env LAYOUT_DB=$(eq_database) NETLIST=$(eq_work)/layout.v $(LAYOUT) tests/scan/write_netlist.tcl > $(eq_work)/netlist.log 2>&1 \
	  || { tail -20 $(eq_work)/netlist.log; exit 1; }

	@# Scan outputs come off both sides, because the RTL ties them low and the chains drive them after stitching.
	perl -0pe 's/,\s*scan_out(?=[,)])//; s/^ output (\[\d+:0\] )?scan_out;/ wire $$1scan_out;/m' $(eq_work)/layout.v > $(eq_work)/inputs/netlist.v
	@if grep -Eq '^ output .*scan_out;|[(,]\s*scan_out[,)]' $(eq_work)/inputs/netlist.v; then echo "scan_out is still a port of $(eq_work)/inputs/netlist.v"; exit 1; fi
	$(REFERENCE) --remove-port scan_out --findings $(eq_work)/reference.findings -o $(eq_work)/inputs/reference.v \
	  $$(cat $(2)/rtl.f) > $(eq_work)/reference.log 2>&1 || { tail -20 $(eq_work)/reference.log; exit 1; }
	@# With damage, two inputs of one gate are swapped, and the run passes only when eqcheck finds the difference.
	$(if $(filter damage,$(3)),$(PYTHON) tests/cases/eq_damage.py $(eq_work)/inputs/netlist.v $(eq_work)/damaged.v $(EQ_DAMAGE) \
	  && mv $(eq_work)/damaged.v $(eq_work)/inputs/netlist.v)

	sed -e "s|@TOP@|helike_sc|" -e "s|@LIBERTY@|$(eq_liberty_list)|" -e "s|@HINTS@|$(realpath $(or $(4),$(1)/eq/stages))|" \
	  -e "s|@RESET_CYCLES@|$(EQ_RESET_CYCLES)|" -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	  tools/eqcheck_job.yaml.in > $(eq_work)/job.yaml

	@echo "$(EQUIVALENCE) --config job.yaml > $(eq_work)/run.log ($(eq_database))"
	@cd $(eq_work) && start=$$(date +%s); $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h -E 'Found difference for|Verdict:' run.log | sed 's/^.*\] //'; echo "exit $$status after $$(( $$(date +%s) - start )) s"; \
	  $(if $(3), \
	    test $$status -eq 1 || { echo "a netlist that must differ ($(3)) gave exit $$status instead of 1"; exit 1; }, \
	    test $$status -eq 0 && grep -q 'Verdict: EQUIVALENT (exit 0)' run.log || { tail -20 run.log; exit 1; })
endef

# REGISTER BY REGISTER AGAINST A SYNTHESIZED NETLIST
