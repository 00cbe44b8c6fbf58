source flow/open.tcl

# One corner is loaded, and its own rules give the parasitics.
extract_parasitics -ext_model_file $::env(RCX_RULES_[string toupper $::env(CORNERS)])
write_spef $::env(SPEF)
