# SYNTHESIS

SYNTH_TOOL = gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# The release's synthesis again, unchanged, writing beside its netlist the record of how
# its operators were built (report_choices), and a revision's synthesis that builds its
# operators after that record (synthesize -like). SYNTH_BUILD_RECORD names the record.
SYNTH_RECORD_RUN = $(SYNTH_TOOL) tools/synth_choices.tcl
SYNTH_FOLLOW_RUN = $(SYNTH_TOOL) tools/synth_like.tcl
SYNTH_FOLLOW_SCRIPTS = tools/synth_choices.tcl tools/synth_like.tcl

# Trials of the record's key (make eco-key-trials): the release's script on a trial's copy,
# after a record and with the trial's options, writing the trial's own record. A trial
# named *_names_by_content numbers the made-up names by what they compute. The count of
# operators that followed the record is taken from the synthesis' note.
SYNTH_TRIAL_RUN = $(SYNTH_TOOL) tools/synth_trial.tcl
SYNTH_TRIAL_SCRIPTS = tools/synth_trial.tcl
SYNTH_TRIAL_OPTION_names_by_content = -content_names
SYNTH_FOLLOWED = sed -n 's/.*\[FLOW-063\] \([0-9][0-9]*\) of \([0-9][0-9]*\) operators.*/\1 \2/p'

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
