# A further ECO pass (ECO_PASS 2 and up), started by the pass before it in
# a session of its own, since the extraction after a route reorders that
# session's wires (see eco.tcl, PASSES). It reads 6_1_fill.odb as the guard
# of the pass before left it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 5_route.sdc
source [file join [file dirname [info script]] eco.tcl]
