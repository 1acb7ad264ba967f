source [file join [file dirname [info script]] wire_rc.tcl]
source [file join [file dirname [info script]] route_layers.tcl]

# SRAM INPUT DIODES
# Each SRAM input already carries most of its antenna ratio inside the macro,
# and the macro's inputs are driven from up to a millimetre away. A diode is
# placed beside every input pin before routing, so that the router's antenna
# repair rarely has to reopen a routed net there. Clock pins are left alone.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [expr { [$diode_master getHeight] }]
set diode_count 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set box [$macro getBBox]
  set halo [$macro getHalo]
  set gap [expr { $halo == "NULL" ? 0 : [$halo yMin] }]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] || [$net getSigType] == "CLOCK" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if { !$found } {
      continue
    }
    if { $pin_y - [$box yMin] < [$box yMax] - $pin_y } {
      set diode_y [expr { [$box yMin] - $gap - $row_height }]
    } else {
      set diode_y [expr { [$box yMax] + $gap }]
    }
    set diode [odb::dbInst_create $block $diode_master "sram_diode_$diode_count"]
    [$diode findITerm A] connect $net
    $diode setLocation $pin_x $diode_y
    $diode setPlacementStatus PLACED
    incr diode_count
  }
}
utl::info FLW 921 "$diode_count diodes placed beside SRAM inputs."
detailed_placement
check_placement -verbose
source [file join [file dirname [info script]] global_connect.tcl]
