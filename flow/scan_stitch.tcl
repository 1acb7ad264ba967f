set block [ord::get_db_block]
source [file join [file dirname [info script]] unit_fences_remove.tcl]
if { [info exists ::env(READ_REGISTER_PLACE)] && $::env(READ_REGISTER_PLACE) } {
  source [file join [file dirname [info script]] read_register_place.tcl]
}
set dbu [$block getDbUnitsPerMicron]

# Core-side net of the I/O cell on a chip port (the bond pad has no such pin)
proc pad_net {port pin} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set core_pin [[$iterm getInst] findITerm $pin]
    if {$core_pin ne "NULL"} {
      return [$core_pin getNet]
    }
  }
  error "scan: no $pin pin on the pad of port $port"
}

# Clock port behind a clock pin, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
    }
    if {[string match sg13g2_inv* $master]} {
      return "an inverter"
    }
    if {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "$master"
    }
  }
  return "undriven"
}

# SCAN FLOPS BY DOMAIN
set domains {core_clk utp_clk trib_clk}
set flops [dict create]
foreach domain $domains {
  dict set flops $domain {}
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set domain [clock_root [$inst findITerm CLK]]
  if {$domain ni $domains} {
    error "scan: [$inst getName] is clocked from $domain, not from a clock pad"
  }
  dict lappend flops $domain $inst
}

# CHAINS PER DOMAIN
# Every domain gets one chain, and each further chain goes to the domain whose
# chains are then the longest.
set chain_count 8
set chains_of [dict create]
foreach domain $domains {
  dict set chains_of $domain 1
}
for {set spare [expr {$chain_count - [llength $domains]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0
  foreach domain $domains {
    set length [expr {double([llength [dict get $flops $domain]]) / [dict get $chains_of $domain]}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

# ORDER AND CUT
# Flops are taken in 40 um bands from south to north, alternately west to
# east and back, and each domain's run is cut into equal chains. A chain is
# turned round if that brings its ends nearer to its pads.
set band [expr {40 * $dbu}]
set chains {}
set index 0
foreach domain $domains {
  set keyed {}
  foreach inst [dict get $flops $domain] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }

  set count [dict get $chains_of $domain]
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    lappend chains [list $index $domain [lrange $ordered $first $last]]
    incr index
  }
}

# STITCH
set scan_enable [pad_net scan_en p2c]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set order [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $report [format "%-5s %-8s %6s  %s" chain domain length "first flop / last flop"]
puts $order "chain\tposition\tdomain\tflop"

foreach chain $chains {
  lassign $chain index domain members
  set scan_in [pad_net "utp_tx_data\[$index\]" p2c]
  set scan_out [pad_net "utp_rx_data\[$index\]" c2p]

  # The scan-out mux input sits in the pad output's fan-in cone, on the
  # scan-in net, where synthesis joined the two ends.
  set cone [list [[$scan_out getFirstOutput] getInst]]
  set mux_inputs {}
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach inst $cone {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[$iterm getNet] eq $scan_in} {
          lappend mux_inputs $iterm
          continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
          lappend next [$driver getInst]
        }
      }
    }
    set cone [concat $cone $next]
  }
  set mux_inputs [lsort -unique $mux_inputs]
  if {[llength $mux_inputs] != 1} {
    error "scan: [llength $mux_inputs] scan-out mux inputs found for chain $index"
  }
  set mux_input [lindex $mux_inputs 0]
  set mux_cell [$mux_input getInst]

  lassign [[[$scan_in getFirstOutput] getInst] getLocation] in_x in_y
  lassign [$mux_cell getLocation] out_x out_y
  lassign [[lindex $members 0] getLocation] head_x head_y
  lassign [[lindex $members end] getLocation] tail_x tail_y
  set forward [expr {abs($head_x - $in_x) + abs($head_y - $in_y) + abs($tail_x - $out_x) + abs($tail_y - $out_y)}]
  set backward [expr {abs($tail_x - $in_x) + abs($tail_y - $in_y) + abs($head_x - $out_x) + abs($head_y - $out_y)}]
  if {$backward < $forward} {
    set members [lreverse $members]
  }

  # A synchronizer's first stage must not drive the scan-out pad, so the
  # nearest other flop is moved to the end.
  if {[string match *stage1_q* [[lindex $members end] getName]]} {
    for {set position [expr {[llength $members] - 2}]} {$position >= 0} {incr position -1} {
      if {![string match *stage1_q* [[lindex $members $position] getName]]} {
        break
      }
    }
    set moved [lindex $members $position]
    set members [concat [lreplace $members $position $position] [list $moved]]
  }

  # The scan-in pad net also feeds the UTOPIA transmit logic. The chain head
  # takes it through a buffer of its own beside the head, so that the hold
  # delay the flow adds for shift lands on this branch and not on the pad
  # net ahead of the functional loads.
  set branch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_in_buffer_$index"]
  set branch_net [odb::dbNet_create $block "scan_in_branch_$index"]
  [$branch findITerm A] connect $scan_in
  [$branch findITerm X] connect $branch_net
  $branch setLocation $head_x $head_y
  $branch setPlacementStatus PLACED
  set previous $branch_net
  set position 0
  foreach inst $members {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_q_[$inst getId]"]
    }
    set previous [$q getNet]
    puts $order "$index\t$position\t$domain\t[$inst getName]"
    incr position
  }
  $mux_input disconnect
  $mux_input connect $previous

  puts $report [format "%-5d %-8s %6d  %s" $index $domain [llength $members] [[lindex $members 0] getName]]
  puts $report [format "%-5s %-8s %6s  %s" "" "" "" [[lindex $members end] getName]]
  puts "scan: chain $index on $domain, [llength $members] flops, ends at [$mux_cell getName]"
}
close $report
close $order

source [file join [file dirname [info script]] global_connect.tcl]
