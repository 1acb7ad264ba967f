# CLOCK GROUP BALANCE
# Sourced from cts_repair.tcl once the tree is built, when CLOCK_BALANCE is 1.
#
# The tree builder builds a tree below each clock gate and below each channel
# feed (clock_channels.tcl), and hangs the gate or feed on its parent tree
# like a register, without allowing for the tree below it. On trial c1
# (tree database, placement parasitics, slow corner) the registers behind
# the four UTOPIA receive slot gates (1,664 of them) were clocked 0.73 to
# 0.82 ns after the ungated registers (mean 3.91 ns), and those behind the
# memory read gates 0.74 ns before to 0.13 ns after them. With one tree per
# channel, the north and south channels' registers came 0.68 and 0.49 ns
# before the middle channel's. The setup paths that start at the slot
# registers, and the hold repair, pay for that skew.
#
# Each group's root (a clock gate that drives registers, or a channel feed)
# is moved to another net of the ungated tree: the one whose buffer output
# arrival, plus an allowance for the wire to the root, brings the group's
# mean register arrival nearest to that of the largest group, with a weight
# on the new wire's length. Only nets of fewer than 8 loads are taken, so
# that no net passes the Liberty fanout limit, and a gate takes no net that
# lies across a macro from it. The groups are measured again with the timer
# after each round.
# The macro clock gates, whose nets drive only a memory's clock pins and get
# no tree, are left where the plan puts them.

namespace eval ces_balance {
  variable wire_ps_per_um 0.25
  variable tolerance 0.04
  variable max_distance_um 1200.0
  # Weight of a move's length against its timing error (0.3 ns a millimetre)
  variable distance_ns_per_um 0.0003
}

# Whether the box between two points overlaps a macro: a gate's clock wire
# then has to find a gap between macro columns (Metal5, the only layer over
# a memory, runs east-west), which the global router may not give it. The
# channel feeds cross the macro rows by design.
proc ces_balance::crosses_macro { x1 y1 x2 y2 } {
  variable macro_boxes
  if { ![info exists macro_boxes] } {
    set macro_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if { [[$inst getMaster] isBlock] } {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set lx [expr { min($x1, $x2) }]
  set hx [expr { max($x1, $x2) }]
  set ly [expr { min($y1, $y2) }]
  set hy [expr { max($y1, $y2) }]
  foreach box $macro_boxes {
    lassign $box bx1 by1 bx2 by2
    if { $lx < $bx2 && $hx > $bx1 && $ly < $by2 && $hy > $by1 } {
      return 1
    }
  }
  return 0
}

proc ces_balance::is_tree_cell { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                 || $master == "sg13g2_slgcp_1" }]
}

proc ces_balance::is_root { inst } {
  set master [[$inst getMaster] getName]
  if { $master == "sg13g2_slgcp_1" } {
    return 1
  }
  return [string match *_buffer [$inst getName]]
}

proc ces_balance::clock_input { inst } {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" } {
      return $iterm
    }
  }
  return "NULL"
}

proc ces_balance::arrival { iterm } {
  set value [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
  if { ![string is double -strict $value] } {
    utl::error FLW 970 "clock balance: no arrival at [$iterm getName]."
  }
  return $value
}

# Walk the tree below a net. Fills, by root name, the registers' arrivals
# (groups), the roots met (roots), and the buffer output nets that no clock
# gate lies above (taps), each with the roots above it.
proc ces_balance::walk { trunk } {
  variable groups
  variable taps
  variable roots
  array unset groups
  set taps {}
  set roots {}
  set stack [list [list $trunk "" 0 {}]]
  set seen [dict create [$trunk getId] 1]
  while { [llength $stack] > 0 } {
    lassign [lindex $stack end] net root gated above
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "CLK" && [$inst findITerm Q] != "NULL" } {
        lappend groups($root) [arrival $iterm]
        continue
      }
      if { ![is_tree_cell $inst] } {
        continue
      }
      set next_root $root
      set next_gated $gated
      set next_above $above
      if { [is_root $inst] } {
        set next_root [$inst getName]
        lappend next_above $next_root
        lappend roots $inst
        if { [[$inst getMaster] getName] == "sg13g2_slgcp_1" } {
          set next_gated 1
        }
      }
      foreach output [$inst getITerms] {
        if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
          continue
        }
        set next [$output getNet]
        if { [dict exists $seen [$next getId]] } {
          continue
        }
        dict set seen [$next getId] 1
        lappend stack [list $next $next_root $next_gated $next_above]
        if { !$next_gated && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
          lappend taps [list $next $output $next_above]
        }
      }
    }
  }
}

proc ces_balance::mean { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [expr { $sum / [llength $values] }]
}

proc ces_balance::load_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# One round over the roots of one kind (feed or gate): returns the number of
# roots moved.
proc ces_balance::round { trunk_name kind round_number } {
  variable groups
  variable taps
  variable roots
  variable wire_ps_per_um
  variable tolerance
  variable max_distance_um
  variable distance_ns_per_um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set trunk [$block findNet $trunk_name]
  walk $trunk

  # The largest group sets the target.
  set target_root ""
  set target_count -1
  foreach root [array names groups] {
    if { [llength $groups($root)] > $target_count } {
      set target_count [llength $groups($root)]
      set target_root $root
    }
  }
  set target [mean $groups($target_root)]
  utl::info FLW 971 [format "clock balance, %ss, round %d: target %.3f ns, group %s of %d registers" \
    $kind $round_number $target [expr { $target_root == "" ? "ungated" : $target_root }] $target_count]

  # Each tap's output arrival and place.
  set tap_data {}
  foreach tap $taps {
    lassign $tap net output above
    lassign [$output getAvgXY] found x y
    lappend tap_data [list $net [arrival $output] $x $y $above]
  }

  set moved 0
  foreach inst $roots {
    set name [$inst getName]
    set is_gate [expr { [[$inst getMaster] getName] == "sg13g2_slgcp_1" }]
    if { ($kind == "gate") != $is_gate } {
      continue
    }
    if { $name == $target_root || ![info exists groups($name)] } {
      continue
    }
    set input [clock_input $inst]
    set input_arrival [arrival $input]
    set group_mean [mean $groups($name)]
    set internal [expr { $group_mean - $input_arrival }]
    set wanted [expr { $target - $internal }]
    set error [expr { $group_mean - $target }]
    if { abs($error) <= $tolerance } {
      utl::info FLW 972 [format "clock balance: %s, %d registers, mean %.3f ns (%+.3f), kept" \
        $name [llength $groups($name)] $group_mean $error]
      continue
    }
    lassign [$input getAvgXY] found root_x root_y
    set current [$input getNet]
    set best ""
    set best_cost ""
    foreach entry $tap_data {
      lassign $entry net tap_arrival x y above
      if { $net == $current || [lsearch -exact $above $name] >= 0 } {
        continue
      }
      if { [load_count $net] >= 8 } {
        continue
      }
      set distance [expr { (abs($x - $root_x) + abs($y - $root_y)) / double($dbu) }]
      if { $distance > $max_distance_um } {
        continue
      }
      if { $kind == "gate" && [crosses_macro $x $y $root_x $root_y] } {
        continue
      }
      set predicted [expr { $tap_arrival + $wire_ps_per_um * $distance / 1000.0 }]
      set cost [expr { abs($predicted - $wanted) + $distance_ns_per_um * $distance }]
      if { $best_cost == "" || $cost < $best_cost } {
        set best_cost $cost
        set best [list $net $predicted $distance]
      }
    }
    if { $best == "" } {
      utl::warn FLW 973 [format "clock balance: %s, mean %.3f ns (%+.3f), no net to move to" \
        $name $group_mean $error]
      continue
    }
    lassign $best net predicted distance
    # Only a move that is predicted to close the error by more than the
    # tolerance
    set new_error [expr { $predicted - $wanted }]
    if { abs($new_error) > abs($error) - $tolerance } {
      utl::info FLW 974 [format "clock balance: %s, mean %.3f ns (%+.3f), best net %s predicts %+.3f, kept" \
        $name $group_mean $error [$net getName] $new_error]
      continue
    }
    $input disconnect
    $input connect $net
    incr moved
    utl::info FLW 975 [format "clock balance: %s, %d registers, mean %.3f ns (%+.3f), moved to %s (%.0f um), predicted %+.3f" \
      $name [llength $groups($name)] $group_mean $error [$net getName] $distance $new_error]
  }
  return $moved
}

# The channel feeds first, then the gates: a gate may hang on a channel's
# tree, which moves with its feed. The gates' new loads slow the trees they
# join, so the feeds are balanced once more at the end. Each kind is
# measured again after each round, and a round that moves nothing ends it.
proc ces_balance_clock_groups { trunk_name rounds } {
  foreach kind {feed gate feed} {
    for { set round 1 } { $round <= $rounds } { incr round } {
      estimate_parasitics -placement
      if { [ces_balance::round $trunk_name $kind $round] == 0 } {
        break
      }
    }
  }
  # Final state
  estimate_parasitics -placement
  ces_balance::walk [[ord::get_db_block] findNet $trunk_name]
  foreach root [lsort [array names ces_balance::groups]] {
    set values $ces_balance::groups($root)
    utl::info FLW 976 [format "clock balance result: %s, %d registers, arrival min %.3f mean %.3f max %.3f ns" \
      [expr { $root == "" ? "ungated" : $root }] [llength $values] [tcl::mathfunc::min {*}$values] \
      [ces_balance::mean $values] [tcl::mathfunc::max {*}$values]]
  }
}
