# TOOL COMMANDS
SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT    = laypnr -threads $(THREADS) -no_splash -exit
PICTURE   = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit
SHRINK    = convert -resize x640 -colors 64
RENDER_MVG = convert
SIGNOFF   = signoff run
PYTHON    = python3
REFERENCE = gatesyn ref --top helike_sc --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
            $(foreach macro,fakeregfile_128x64 fakeram_256x128 fakeram7_256x32,--lib $(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
include $(dir $(lastword $(MAKEFILE_LIST)))simulation.mk
include $(dir $(lastword $(MAKEFILE_LIST)))eqcheck.mk
include $(dir $(lastword $(MAKEFILE_LIST)))rtl_equivalence.mk

# CLOCK TREE AND STREAM-OUT
# The tree builder's own skew bound, the flow's skew target, without which it spends skew on timing, and the slew
# that its leaves aim at on the registers' clock pins, in ps at SS. Without -max_slew it aims at the libraries'
# 37.5 ps and eases that only where the rows lack room, so that the tree's size followed the placement: 808 to
# 1,014 buffers on four placements, and 694 on 1.1's, where the aim had been eased to 45 ps.
BACK_SETTINGS_FILE := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../flow/settings_back.tcl)
SKEW_TARGET_PS := $(shell sed -n 's/^set skew_target  *\([0-9.]*\).*/\1/p' $(BACK_SETTINGS_FILE))
$(if $(SKEW_TARGET_PS),,$(error $(BACK_SETTINGS_FILE) gives no skew_target))
export CTS_ARGS = -max_skew $(SKEW_TARGET_PS) -max_slew 45
STREAM    = $(or $(PYTHON_EXE),/opt/eda/bin/python3) flow/gds.py
