# SYNTHESIS

SYNTH_TOOL = gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# LAYOUT

PNR_TOOL = laypnr
PNR_RUN = $(PNR_TOOL) -exit
PNR_HOOKS = tools/hooks

# PICTURES

# The layout tool draws no pictures, so the open tool renders the DEF.
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# GDS MERGE

GDS_RUN = klayout -zz

# TOOL VERSIONS

tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) --version
	@poppy --version
	@eqcheck --version
	@openroad -version
	@klayout -v
