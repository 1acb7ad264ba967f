# WIRE CAPACITANCE FOR THE ESTIMATES
# The platform's per-layer values come from a correlation on small designs.
# On release-1's routed chip, the extracted wire capacitance of 400 nets
# longer than 300 um (half perimeter) was 1.40 times the placement estimate
# in sum (median 1.16 a net, 1.29 for nets of 600 to 1,200 um). Setup then
# read -0.48 ns at global route and -1.53 ns once extracted. The capacitance
# of every layer and of the default signal and clock wires is scaled by
# WIRE_CAP_SCALE, and for each corner by the factor that sign-off's corner
# parasitics apply to the extracted capacitance (WIRE_CAP_CORNER_SCALE).
# The platform's file is read, not changed. Wire resistance is left as it
# is, and each cut takes the technology LEF's resistance.
source [file join [file dirname [info script]] cut_resistance.tcl]
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file
foreach {corner corner_scale} $::env(WIRE_CAP_CORNER_SCALE) {
  set scale [expr { $::env(WIRE_CAP_SCALE) * $corner_scale }]
  foreach line $rc_lines {
    if { ![regexp {^\s*(set_layer_rc|set_wire_rc)\s.*-capacitance\s+(\S+)} $line -> command capacitance] } {
      continue
    }
    regsub -- {-capacitance\s+\S+} $line "-capacitance [expr { $capacitance * $scale }] -corner $corner" line
    eval $line
  }
  dict for {layer ohms} $::cut_resistance {
    if { $layer != "Cont" } {
      set_layer_rc -via $layer -resistance [expr { $ohms / 1000.0 }] -corner $corner
    }
  }
  utl::info FLW 931 "Wire capacitance of the estimates at the $corner corner scaled by $scale."
}
