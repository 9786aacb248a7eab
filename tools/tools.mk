# Tool commands for synthesis and layout. The flow's make rules and
# scripts name only these variables.

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
VIEWER_TOOL ?= openroad

# synthesis: script, output folder, lane count, file list
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
# one layout stage: script
PNR_RUN = $(PNR_TOOL) -exit
# pictures need the GUI build of OpenROAD, drawn offscreen
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER_TOOL) -exit
# design-rule check of the metal revision's boxes (see README.rst)
DRC_RUN = $(VIEWER_TOOL) -exit
