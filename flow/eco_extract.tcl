# Extraction of the database that an ECO pass starts from, in a session of
# its own (see eco.tcl): ECO_INPUT_ODB in, ECO_BEFORE_SPEF out.
read_db $::env(ECO_INPUT_ODB)
source [file join [file dirname [info script]] cut_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_BEFORE_SPEF)
