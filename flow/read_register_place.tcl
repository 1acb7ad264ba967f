# SRAM READ REGISTERS BESIDE THEIR MACROS
# Each memory port's read register takes A_DOUT on its D pins with nothing in
# between, and the macro's clock-to-output leaves about 1.6 ns of the core
# period at the slow corner for that wire. Global placement puts the register
# between the macro and its loads, which for circuits 0 and 3 lie in the
# middle channel (release-3: circuit 3's receive memory B read data among the
# worst setup endpoints). Each register that A_DOUT drives alone is moved to
# the pin's column, in the first two rows beyond the macro's halo on its pin
# edge, and its clock gate to the middle of those rows; the detailed placement
# that follows legalises them. The register's own output then has the whole
# period to reach its loads. Sourced by the global placement hook, before the
# scan chains are stitched by location.
set block [ord::get_db_block]
set moved_registers 0
set moved_gates 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set box [$macro getBBox]
  set halo [$macro getHalo]
  set gap [expr { $halo == "NULL" ? 0 : [$halo yMin] }]
  set gates [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![string match A_DOUT* [[$iterm getMTerm] getName]] } {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        lappend loads $load
      }
    }
    if { [llength $loads] != 1 } {
      continue
    }
    set register [[lindex $loads 0] getInst]
    if { [[lindex $loads 0] getMTerm] == "NULL" || [[[lindex $loads 0] getMTerm] getName] ne "D"
         || [$register findITerm CLK] == "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set height [[$register getMaster] getHeight]
    set row [expr { [regexp {\[(\d+)\]} [[$iterm getMTerm] getName] -> bit] ? $bit % 2 : 0 }]
    if { $pin_y - [$box yMin] < [$box yMax] - $pin_y } {
      set register_y [expr { [$box yMin] - $gap - (2 + $row) * $height }]
    } else {
      set register_y [expr { [$box yMax] + $gap + (1 + $row) * $height }]
    }
    set register_x [expr { $pin_x - [[$register getMaster] getWidth] / 2 }]
    $register setLocation $register_x $register_y
    $register setPlacementStatus PLACED
    incr moved_registers
    set clock_net [[$register findITerm CLK] getNet]
    if { $clock_net != "NULL" && [$clock_net getFirstOutput] != "NULL" } {
      set gate [[$clock_net getFirstOutput] getInst]
      if { [[$gate getMaster] getName] eq "sg13g2_slgcp_1" } {
        dict lappend gates [$gate getName] [list $register_x $register_y]
      }
    }
  }
  dict for {name places} $gates {
    set gate [$block findInst $name]
    set sum_x 0
    foreach place $places {
      set sum_x [expr { $sum_x + [lindex $place 0] }]
    }
    set gate_x [expr { $sum_x / [llength $places] }]
    set gate_y [lindex [lindex $places 0] 1]
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    incr moved_gates
  }
}
utl::info FLW 942 "$moved_registers SRAM read registers and $moved_gates read clock gates moved beside their macros."
