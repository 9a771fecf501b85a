# EQUIVALENCE OF THE RTL WITH RELEASE 2.1
RTL_RELEASE       ?= 69945fa
RTL_EQ_THREADS    := 4
RTL_EQ_BUDGET_S   := 900

# Units whose function changed on purpose after release 2.1, and so are not compared: the input buffer (the slot
# that follows a start) and the top (a packet applied only while pix_ready is low).
RTL_EQ_CHANGED    := helike_ib helike_sc

# Every other RTL file that differs from release 2.1, or the multiply-add where none does, so that the check
# always runs.
RTL_EQ_DIFFERING  := $(basename $(notdir $(shell git diff --name-only $(RTL_RELEASE) -- rtl/ 2>/dev/null)))
RTL_EQ_UNITS      ?= $(or $(filter-out $(RTL_EQ_CHANGED),$(RTL_EQ_DIFFERING)),helike_fma)

# The multiply-add's latency: after four ticks its ports depend on the inputs alone, from any power-up. Other units
# are compared from their reset on.
RTL_EQ_SETTLED      := helike_fma
RTL_EQ_SETTLE_TICKS := 4

# The copies of the multiply-add that rtl-equivalence-bad must find to differ (tests/cases/fma_drop_addend_bit.py)
RTL_EQ_FAULTS     := sticky row

# $(1) is the work folder, and $(2) empty for a proof or a fault that must make the multiply-add differ.
rtl_equivalence = env RTL_RELEASE=$(RTL_RELEASE) THREADS=$(RTL_EQ_THREADS) BUDGET_S=$(RTL_EQ_BUDGET_S) \
  SETTLE_TICKS=$(RTL_EQ_SETTLE_TICKS) SETTLED_UNITS="$(RTL_EQ_SETTLED)" PERIOD_PS=$(SYNTH_PERIOD_PS) PYTHON=$(PYTHON) \
  bash tools/rtl_equivalence.sh $(1) $(if $(2),helike_fma --drop $(2),$(RTL_EQ_UNITS))
