# SYNTHESIS
SYNTHESIS = gatesyn
SYNTHESIS_CMD = $(SYNTHESIS) $(PROJECT_ROOT)/tools/synth.tcl

# Cells that synthesis must leave to layout: scan flops are swapped in after
# the floorplan, and gating cells come only from the clock gate wrapper.
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*

# LAYOUT
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT_CMD = $(LAYOUT_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit

# CLOCK TREE
# The router's tree builder spends skew on purpose unless -max_skew bounds it.
# At the top it clocked the SRAMs up to 0.9 ns before the registers, and the
# registers came 0.3 ns later than with a bound. A level's settings give it.
export LAYOUT_CTS_ARGS = $(if $(PUFFIN_CLOCK_SKEW),-max_skew $(PUFFIN_CLOCK_SKEW))

# PICTURES
# The router writes no picture, so OpenROAD draws the layout from a DEF.
PICTURE_CMD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# SIMULATION
SIMULATOR = poppy

# EQUIVALENCE
EQUIVALENCE = eqcheck

# VERSIONS
TOOL_VERSIONS = $(SYNTHESIS) --version; $(LAYOUT_EXE) --version; $(SIMULATOR) --version; $(EQUIVALENCE) --version

# PROJECT CHECKS
RESET_X_CMD = $(PROJECT_ROOT)/tools/reset_x.sh
SCAN_SHIFT_CMD = $(PROJECT_ROOT)/tools/scan_shift.sh
EQUIVALENCE_CMD = $(PROJECT_ROOT)/tools/equiv.sh
