set block [ord::get_db_block]
# PASSES
# Pass 1 runs in the fill step on 5_route.odb. The extraction after its
# route reorders the wires of its session, so that session cannot route
# again. A further pass therefore runs in a session of its own
# (eco_pass.tcl) on 6_1_fill.odb, as the guard of the pass before left it,
# and writes its own reports (6_eco2.rpt and so on).
set ::eco_pass [expr { [info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1 }]
if { $::eco_pass == 1 } {
  set ::eco_stem 6_eco
  set ::eco_input 5_route.odb
  set ::eco_kept "the routed database"
  set eco_moves $::env(ECO_MOVES)
  set eco_repairs $::env(ECO_REPAIRS)
} else {
  set ::eco_stem 6_eco$::eco_pass
  set ::eco_input 6_1_fill.odb
  set ::eco_kept "the database of pass [expr { $::eco_pass - 1 }]"
  set eco_moves [expr { [info exists ::env(ECO_LATER_MOVES)] ? $::env(ECO_LATER_MOVES) : "" }]
  set eco_repairs [expr { [info exists ::env(ECO_LATER_REPAIRS)] ? $::env(ECO_LATER_REPAIRS) : "" }]
}
set ::eco_report [open $::env(REPORTS_DIR)/$::eco_stem.rpt w]

proc eco_note { text } {
  puts $::eco_report $text
  puts "eco: $text"
}

# MISSES
proc eco_misses { when } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  eco_note [format "%s: worst setup %.3f ns, setup TNS %.3f ns, worst hold %.3f ns, %d slew, %d capacitance and %d fanout misses" \
    $when $setup $tns $hold $slew $capacitance $fanout]
  return [list $setup $tns $hold [expr { $slew + $capacitance + $fanout }]]
}

# CORNER PARASITICS
# Sign-off extracts once and scales the capacitance for each corner (the
# C_UNIT of its corner SPEF files). The ECO's extraction is read the same
# way, so that it repairs against the parasitics that sign-off will see.
proc eco_read_spef { spef } {
  foreach {corner scale} $::env(WIRE_CAP_CORNER_SCALE) {
    set corner_spef [file rootname $spef]_$corner.spef
    exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $spef > $corner_spef
    read_spef -corner $corner $corner_spef
  }
}

proc eco_stop { message } {
  eco_note "ECO pass $::eco_pass stopped, 6_1_fill.odb is $::eco_kept unchanged: [lindex [split $message \n] 0]"
  close $::eco_report
}

# EXTRACTED PARASITICS
# The extractor reorders every routed wire of its session into one chain per
# net. The detailed router misreads such a chain where it turns into an
# extended end, as at off-track SRAM and pad pins, and stops with DRT-1010
# (non-orthogonal wire) on nets that nobody changed. The routed database is
# therefore extracted in a session of its own.
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set spef $::env(OBJECTS_DIR)/${::eco_stem}_before.spef
set ::env(ECO_INPUT_ODB) $::env(RESULTS_DIR)/$::eco_input
set ::env(ECO_BEFORE_SPEF) $spef
if { [catch {
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] eco_extract.tcl] >@ stdout 2>@ stderr
  eco_read_spef $spef
} message] } {
  eco_stop $message
  return
}

report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS_DIR)/${::eco_stem}_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $::env(REPORTS_DIR)/${::eco_stem}_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $::env(REPORTS_DIR)/${::eco_stem}_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/${::eco_stem}_misses.rpt

set before_figures [eco_misses before]
lassign $before_figures before_setup before_tns before_hold before_misses
if { $before_setup >= 0 && $before_hold >= 0 && $before_misses == 0 } {
  eco_note "nothing to repair, $::eco_kept is kept"
  close $::eco_report
  return
}

# SNAPSHOT
# Every instance with its master, place and nets, so that the nets whose pins
# change can be rerouted and no others.
proc instance_state { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      lappend nets [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
}

# REPAIR AND ROUTE
# The flow has already copied 5_route.odb to 6_1_fill.odb. If the repair or
# its routing stops, that copy stands, and the report says so, so that the
# chip is still streamed and judged as routed.
if { [catch {
  # Sizing and buffering only, on the extracted wires, by the repairs that
  # ECO_REPAIRS names. Only new and resized
  # cells are legalized, and every other cell stays where it is. This stage
  # sets no routing layers of its own, and the routed wires fill the global
  # router's grid, so a handful of edges may stay over capacity.
  source [file join [file dirname [info script]] route_layers.tcl]
  remove_fillers
  # CHAIN HEADS
  # The hold repair left a chain head's scan input 0.21 ns short in shift at
  # the fast corner (eco-5, from utp_tx_data[2]), so each chain's scan-in
  # branch buffer becomes a delay cell. Shift leaves those paths 20 ns of
  # setup, and func does not time them.
  set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set heads 0
  foreach inst [$block getInsts] {
    if { [string match scan_in_buffer_* [$inst getName]] } {
      $inst swapMaster $delay_master
      incr heads
    }
  }
  eco_note "$heads scan-in branch buffers made delay cells"
  # Clock nets stay as the tree and its trunks left them.
  set held_nets {}
  foreach net [$block getNets] {
    if { ![$net isDoNotTouch] && ([$net getSigType] == "CLOCK" || [$net getNonDefaultRule] != "NULL") } {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  eco_note "[llength $held_nets] clock and trunk nets held from the repair"
  # The incremental detailed route reroutes parts of nets that nobody
  # changed. Where such a net has a non-default rule, it left the core and
  # UTOPIA trunk nets open at a clock buffer's input (eco-2, and again with
  # the clock nets held). The rules are therefore taken off for this route
  # and put back once it is done. The route then wrote every trunk net again
  # whole at the default width (trial trunks-1), so the trunk nets are
  # routed afresh under their rule (TRUNKS below).
  set ruled_nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule != "NULL" } {
      lappend ruled_nets [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  eco_note "[llength $ruled_nets] nets routed without their non-default rule"
  global_route -start_incremental
  # CELL SWAPS (eco_moves.tcl), before the repairs: lighter delay cells on
  # the paths that miss setup, stronger drivers on the nets over their slew
  # or capacitance limit, then stronger cells on the paths that still miss.
  source [file join [file dirname [info script]] eco_moves.tcl]
  if { "delay_cells" in $eco_moves } {
    eco_trim_delay_cells $::env(ECO_LIGHTER_CELLS) $::env(ECO_HOLD_MARGIN) 4
  }
  if { "drivers" in $eco_moves } {
    set violators $::env(REPORTS_DIR)/${::eco_stem}_violators.rpt
    report_check_types -max_slew -max_capacitance -violators > $violators
    set pins {}
    set stream [open $violators]
    while { [gets $stream line] >= 0 } {
      if { [string match "*(VIOLATED)*" $line] } {
        lappend pins [lindex $line 0]
      }
    }
    close $stream
    set pins [lsort -unique $pins]
    if { $pins == {} && [eco_electrical_misses] > 0 } {
      error "no violating pin read from $violators, while sta counts [eco_electrical_misses] misses"
    }
    eco_note "[llength $pins] pins over their slew or capacitance limit"
    eco_size_drivers $pins $::env(ECO_HOLD_MARGIN)
  }
  if { "paths" in $eco_moves } {
    eco_size_paths $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) 4
  }
  if { "repeaters" in $eco_moves } {
    eco_insert_repeaters $::env(ECO_REPEATER_CELLS) 40
  }
  eco_misses "after the cell swaps"
  # The hold repair's own summary (RSZ-0032) counts only its last pass's
  # buffers (release-8: 16, while its table passed 89 at iteration 90), so
  # the cells that the repairs add are counted here.
  set cells_before_repairs [llength [$block getInsts]]
  if { "design" in $eco_repairs } {
    repair_design -verbose
  }
  if { "setup" in $eco_repairs } {
    # Buffer removal crashed here (signal 11 in UnbufferMove on a routed
    # database), so it is left out.
    repair_timing -setup -skip_buffer_removal -skip_gate_cloning -max_passes 5 -verbose
  }
  if { "hold" in $eco_repairs } {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  }
  eco_note "[expr { [llength [$block getInsts]] - $cells_before_repairs }] cells added by the repairs ($eco_repairs)"
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [$inst getPlacementStatus] == "PLACED"
         && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [instance_state $inst]
    if { [dict exists $before $name] && [dict get $before $name] == $state } {
      dict unset before $name
      continue
    }
    foreach net [lindex $state 3] {
      dict set touched $net 1
    }
    if { [dict exists $before $name] } {
      foreach net [lindex [dict get $before $name] 3] {
        dict set touched $net 1
      }
      dict unset before $name
    }
  }
  dict for {name state} $before {
    foreach net [lindex $state 3] {
      dict set touched $net 1
    }
  }
  set rerouted 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  eco_note "[dict size $touched] nets touched by the repair, $rerouted routed nets to route again"
  global_route -end_incremental -allow_congestion

  # TRUNKS
  # Each trunk net gets its rule back and loses its wire, so that the
  # detailed route draws it whole from its global route, under the rule,
  # as the first route did. Kept with its old wire, the rule left the trunk
  # open at a clock buffer's input (eco-2).
  set trunk_nets 0
  foreach entry $ruled_nets {
    lassign $entry net rule
    if { [$rule getName] != "clock_trunk" } {
      continue
    }
    if { [llength [$net getGuides]] == 0 } {
      error "trunk net [$net getName] has no global route to route it again from"
    }
    $net setNonDefaultRule $rule
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr trunk_nets
  }
  eco_note "$trunk_nets trunk nets routed again under their rule"

  # ROUTE AND FILL AGAIN
  set route_args [list -output_drc $::env(REPORTS_DIR)/${::eco_stem}_route_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  set rounds 0
  while { [check_antennas] && $rounds < 5 } {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/${::eco_stem}_antennas.log]
  eco_note "after routing: $violations router violations, $antennas antenna violations, $rounds antenna rounds"
  if { $violations > 0 || $antennas > 0 } {
    error "the rerouted database is not clean"
  }
  foreach entry $ruled_nets {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
  filler_placement $::env(ECO_FILL_CELLS)
  check_placement
  source [file join [file dirname [info script]] global_connect.tcl]
} message] } {
  eco_stop $message
  return
}

set eco_database $::env(RESULTS_DIR)/6_1_eco[expr { $::eco_pass == 1 ? "" : $::eco_pass }].odb
orfs_write_db $eco_database

# TRUNKS AS DRAWN
# The router's own count has passed open trunk nets (eco-2), so the trunks
# of the written database are measured, and the guard below refuses it if
# they fail.
set trunk_log $::env(REPORTS_DIR)/${::eco_stem}_trunks.log
set trunk_check [file join [file dirname [info script]] .. scripts clock_trunks.py]
set trunks_drawn [expr { ![catch {
  exec $::env(OPENROAD_EXE) -python -no_init -exit $trunk_check $eco_database > $trunk_log 2>@1
}] }]
set trunk_verdict "no trunk check log"
catch { set trunk_verdict [string trim [exec tail -1 $trunk_log]] }
eco_note $trunk_verdict

# AFTER
# Extracted only once the database is written, since extraction reorders the
# wires. The repaired database replaces the routed one only if its trunks
# pass and it is no worse in worst setup, setup TNS, worst hold and the
# count of slew, capacitance and fanout misses, over both corners. A slack
# that is still met after the ECO (zero or more) counts as no worse, since
# sign-off judges it met either way: on release-3 the guard refused a hold
# repair (-0.076 to +0.016 ns) for 1 ps of setup that was missed before and
# after, and a met setup slack that gave up a picosecond to a hold buffer
# would have been refused too.
source [file join [file dirname [info script]] cut_resistance.tcl]
define_process_corner -ext_model_index 0 X
set spef $::env(OBJECTS_DIR)/${::eco_stem}_after.spef
if { [catch {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  eco_read_spef $spef
  lassign [eco_misses after] after_setup after_tns after_hold after_misses
  set worse {}
  foreach figure {setup tns hold} {
    if { [set after_$figure] < [set before_$figure] - 0.0005
         && ($figure eq "tns" || [set after_$figure] < 0) } {
      lappend worse $figure
    }
  }
  if { $after_misses > $before_misses } {
    lappend worse "electrical misses"
  }
  if { !$trunks_drawn } {
    lappend worse "clock trunks"
  }
  if { $worse == {} } {
    file copy -force $eco_database $::env(RESULTS_DIR)/6_1_fill.odb
    eco_note "the repaired database replaces the routed one"
  } else {
    eco_note "the repaired database is worse in [join $worse {, }] and is not used; 6_1_fill.odb is $::eco_kept unchanged"
  }
  report_checks -path_delay max -group_path_count 10 -format end >> $::env(REPORTS_DIR)/${::eco_stem}_paths.rpt
  report_checks -path_delay min -group_path_count 10 -format end >> $::env(REPORTS_DIR)/${::eco_stem}_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/${::eco_stem}_misses.rpt
} message] } {
  eco_note "after: not measured, so the repaired database is not used: [lindex [split $message \n] 0]"
  set after_setup -1e9
}
close $::eco_report

# NEXT PASS
# Another pass runs only while this one left setup or electrical misses in
# its own extraction, up to ECO_PASSES passes in all. It decides on its own
# extraction of 6_1_fill.odb and keeps or refuses its result by the same
# guard.
set eco_passes [expr { [info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 1 }]
if { $::eco_pass < $eco_passes && [info exists after_misses]
     && ($after_setup < 0 || $after_misses > 0) } {
  set ::env(ECO_PASS) [expr { $::eco_pass + 1 }]
  if { [catch {
    exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) \
      [file join [file dirname [info script]] eco_pass.tcl] >@ stdout 2>@ stderr
  } message] } {
    puts "eco: pass $::env(ECO_PASS) stopped, 6_1_fill.odb is what the passes before left: [lindex [split $message \n] 0]"
  }
}
