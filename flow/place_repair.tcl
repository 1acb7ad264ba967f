source [file join [file dirname [info script]] wire_rc.tcl]
# PLACED TIMING REPAIR
# The stock flow repairs setup only after the clock tree. Placed timing is
# judged before that, so setup is repaired here on estimated wires.
source $::env(CES_CONSTRAINTS)/flow_scan.sdc

# SRAM BIST INPUTS
# The BIST address, data and controls come from the register file in the
# middle channel, and the macros allow 0.6 ns of slew on them at the slow
# corner. Repair buffered them for wires lighter than the routed ones, which
# reach round the macro rows (1.9 ns on trial wire-rc-1). Each BIST input
# that is not tied gets a buffer of its own beside its pin, so that only the
# buffer's input sees the long net. The buffers are left free for the
# repairs: held with dont_touch, they stopped the repair at global route
# (RSZ-3006, no buffer can go before a dont_touch load).
set block [ord::get_db_block]
set bist_master [[ord::get_db] findMaster sg13g2_buf_2]
set bist_count 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set box [$macro getBBox]
  set halo [$macro getHalo]
  set gap [expr { $halo == "NULL" ? 0 : [$halo yMin] }]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] || ![string match A_BIST_* [[$iterm getMTerm] getName]]
         || [$net getSigType] == "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if { $pin_y - [$box yMin] < [$box yMax] - $pin_y } {
      set buffer_y [expr { [$box yMin] - $gap - 2 * [$bist_master getHeight] }]
    } else {
      set buffer_y [expr { [$box yMax] + $gap + [$bist_master getHeight] }]
    }
    set buffer [odb::dbInst_create $block $bist_master sram_bist_buffer_$bist_count]
    set pin_net [odb::dbNet_create $block sram_bist_net_$bist_count]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    $buffer setLocation $pin_x $buffer_y
    $buffer setPlacementStatus PLACED
    incr bist_count
  }
}
utl::info FLW 941 "$bist_count buffers placed beside SRAM BIST inputs."
source [file join [file dirname [info script]] global_connect.tcl]
detailed_placement
if { $::env(PLACE_REPAIR_TIMING) } {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -max_passes 5
  # Chains of rebuffer cells left by the repair (flow/rebuffer_chains.tcl)
  source [file join [file dirname [info script]] rebuffer_chains.tcl]
  ces_remove_rebuffer_chains
  detailed_placement
  check_placement
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
}
source [file join [file dirname [info script]] global_connect.tcl]
