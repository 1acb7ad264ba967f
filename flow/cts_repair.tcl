set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# WEST CLOCK BRANCH
# The branch buffer from port_timing.tcl joins the clock pad beside the
# buffer that feeds the tree.
set branch_input [[$block findInst core_clk_west_buffer] findITerm A]
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set clock_out [[$iterm getInst] findITerm p2c]
  if { $clock_out != "NULL" } {
    $branch_input connect [$clock_out getNet]
  }
}

# CONSTRAINTS WITH THE BUILT TREE
set ::clock_tree_built 1
source $::env(CES_CONSTRAINTS)/flow.sdc
source $::env(CES_CONSTRAINTS)/flow_scan.sdc
set_propagated_clock [all_clocks]

# CLOCK FANOUT
# The tree builder left branches of the gated read-data clocks with up to 21
# registers, against the Liberty fanout limit of 8. Such a net's loads are
# split by location into groups of 8, each behind a buffer at its centre, so
# every load on the net still sees one stage more.
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
set split_count 0
foreach driver [$block getInsts] {
  if { ![string match clkbuf_* [$driver getName]] && [[$driver getMaster] getName] != "sg13g2_slgcp_1" } {
    continue
  }
  foreach output [$driver getITerms] {
    set net [$output getNet]
    if { ![$output isOutputSignal] || $net == "NULL" } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $y $x $iterm]
      }
    }
    if { [llength $loads] <= 8 } {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    for { set first 0 } { $first < [llength $loads] } { incr first 8 } {
      set group [lrange $loads $first [expr { $first + 7 }]]
      set buffer [odb::dbInst_create $block $split_master clock_split_$split_count]
      set group_net [odb::dbNet_create $block clock_split_${split_count}_net]
      $group_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $group_net
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load y x iterm
        $iterm disconnect
        $iterm connect $group_net
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
      $buffer setPlacementStatus PLACED
      incr split_count
    }
  }
}
puts "clock fanout: $split_count buffers added"

# CLOCK GROUP BALANCE (flow/clock_balance.tcl)
if { [info exists ::env(CLOCK_BALANCE)] && $::env(CLOCK_BALANCE) == 1 } {
  source [file join [file dirname [info script]] clock_balance.tcl]
  ces_balance_clock_groups core_clk_trunk 4
}

# FAR REGISTERS ON CLOCK NETS
# A tree buffer drives its loads over wires that global route can stretch
# well beyond their half-perimeter. On release-10's tree, global-route
# parasitics put register clock pins 300 to 650 um from their buffer at 168 to
# 385 ps of slew at the slow corner (trial grt-clock, runs/clock_slew.rst),
# and on release-8b such a pin read 460 ps at the typical corner in sign-off,
# against 150 ps. A buffer of the placed estimates' clock trial kept every
# register pin under 150 ps with wires of at most 300 um. So each flip-flop
# whose clock pin lies more than CLOCK_FAR_SINK um (Manhattan) from the
# driver of its clock net is moved behind a buffer at the centre of its
# neighbours that are far too (within 150 um, at most 8 to a buffer). Those
# registers get one stage more; the timing repair below sees it. Clock gates
# are left where the balance put them.
set far_limit [expr { round([expr { [info exists ::env(CLOCK_FAR_SINK)] ? $::env(CLOCK_FAR_SINK) : 300 }] * $dbu) }]
set near_limit [expr { round(150 * $dbu) }]
set far_count 0
set far_pins 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$iterm isInputSignal] || ![$master isSequential] || [string match sg13g2_*lgcp* [$master getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > $far_limit } {
      lappend far [list $x $y $iterm]
    }
  }
  while { [llength $far] } {
    lassign [lindex $far 0] first_x first_y
    set group {}
    set rest {}
    foreach load $far {
      lassign $load x y iterm
      if { [llength $group] < 8 && abs($x - $first_x) + abs($y - $first_y) <= $near_limit } {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set far $rest
    set buffer [odb::dbInst_create $block $split_master clock_far_$far_count]
    set group_net [odb::dbNet_create $block clock_far_${far_count}_net]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $group_net
      incr sum_x $x
      incr sum_y $y
      incr far_pins
    }
    $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    incr far_count
  }
}
utl::info FLW 993 [format "clock nets: %d registers more than %.0f um from their tree buffer, behind %d buffers beside them" \
  $far_pins [expr { $far_limit / double($dbu) }] $far_count]

# TIMING REPAIR
# Setup and hold at both corners, with the margins of the configuration.
estimate_parasitics -placement
repair_timing_helper
# Chains of rebuffer cells left by the repair (flow/rebuffer_chains.tcl).
# On trial c1 this took the tree's worst setup from -1.41 to -0.94 ns, with
# hold unchanged (+0.04 ns).
source [file join [file dirname [info script]] rebuffer_chains.tcl]
ces_remove_rebuffer_chains
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CLOCK TRUNKS
# The core and UTOPIA trunks run from the pad to the first branch at twice
# the minimum width and spacing. The pad net feeds the pad buffer (and the
# west branch), which is followed down its chain of single buffers to the
# first net that feeds two or more cells.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set rule [$tech findLayer $layer]
  lappend widths $layer [expr { 2.0 * [$rule getWidth] / $dbu }]
  lappend spacings $layer [expr { 2.0 * [$rule getSpacing] / $dbu }]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_rule [$block findNonDefaultRule clock_trunk]

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getInst] getName] != "core_clk_west_buffer" } {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

set trunk_report [open $::env(REPORTS_DIR)/clock_trunks.rpt w]
foreach port {core_clk utp_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pad_out [[$iterm getInst] findITerm p2c]
    if { $pad_out != "NULL" } {
      set pad_net [$pad_out getNet]
    }
  }
  $pad_net setNonDefaultRule $trunk_rule
  puts $trunk_report "$port [$pad_net getName]"
  foreach root [net_loads $pad_net] {
    set buffer $root
    while { [string match sg13g2_buf* [[$buffer getMaster] getName]] } {
      set net [[$buffer findITerm X] getNet]
      $net setNonDefaultRule $trunk_rule
      puts $trunk_report "$port [$net getName]"
      set loads [net_loads $net]
      if { [llength $loads] != 1 } {
        break
      }
      set buffer [lindex $loads 0]
    }
  }
}
close $trunk_report

# SUMMARY
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
report_tns

source [file join [file dirname [info script]] global_connect.tcl]
