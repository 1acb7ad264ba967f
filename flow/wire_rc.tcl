# WIRE CAPACITANCE FOR THE ESTIMATES
# The platform's per-layer values come from a correlation on small designs.
# On release-1's routed chip, the extracted wire capacitance of 400 nets
# longer than 300 um (half perimeter) was 1.40 times the placement estimate
# in sum (median 1.16 a net, 1.29 for nets of 600 to 1,200 um). Setup then
# read -0.48 ns at global route and -1.53 ns once extracted. The capacitance
# of every layer and of the default signal and clock wires is scaled by
# WIRE_CAP_SCALE; the platform's file is read, not changed. Resistance is
# left as it is.
set scale $::env(WIRE_CAP_SCALE)
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if { ![regexp {^\s*(set_layer_rc|set_wire_rc)\s.*-capacitance\s+(\S+)} $line -> command capacitance] } {
    continue
  }
  regsub -- {-capacitance\s+\S+} $line "-capacitance [expr { $capacitance * $scale }]" line
  eval $line
}
close $rc_file
utl::info FLW 931 "Wire capacitance of the estimates scaled by $scale."
