source [file join [file dirname [info script]] wire_rc.tcl]
# PLACED TIMING REPAIR
# The stock flow repairs setup only after the clock tree. Placed timing is
# judged before that, so setup is repaired here on estimated wires.
source $::env(CES_CONSTRAINTS)/flow_scan.sdc
if { $::env(PLACE_REPAIR_TIMING) } {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -max_passes 5
  detailed_placement
  check_placement
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
}
source [file join [file dirname [info script]] global_connect.tcl]
