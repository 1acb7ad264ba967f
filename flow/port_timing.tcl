source [file join [file dirname [info script]] wire_rc.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set row_height [expr { round(3.78 * $dbu) }]

proc pad_inst { port } {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
      return $inst
    }
  }
  utl::error FLW 911 "Port $port reaches no pad cell."
}

# Core point nearest to the middle of a pad
proc beside_pad { port } {
  set core [[ord::get_db_block] getCoreArea]
  set inset [expr { round(4 * [[ord::get_db_block] getDbUnitsPerMicron]) }]
  set box [[pad_inst $port] getBBox]
  set x [expr { max([$core xMin] + $inset, min([$core xMax] - 5 * $inset, ([$box xMin] + [$box xMax]) / 2)) }]
  set y [expr { max([$core yMin] + $inset, min([$core yMax] - 2 * $inset, ([$box yMin] + [$box yMax]) / 2)) }]
  return [list $x $y]
}

proc place_at { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A buffer on each of the pad's inputs (data, and enable on a tri-state
# pad), so that the pad sees a sharp edge
proc drive_pad { port x y } {
  set block [ord::get_db_block]
  # Bus brackets stay out of new names, which parasitics files misread.
  set stem [string map {[ _ ] {}} $port]
  foreach pin {c2p c2p_en} suffix {pad_driver pad_enable_driver} {
    set pad_input [[pad_inst $port] findITerm $pin]
    if { $pad_input == "NULL" } {
      continue
    }
    # Placement repair may have buffered the wire from the logic towards the
    # pad, leaving the logic's own gate to drive the first stretch: on
    # release-5's placed database a nand3_1 drove 0.15 pF to the first of two
    # such buffers (2.1 ns of slew, -1.75 ns on utp_rx_clav at the tree).
    # Those buffers (each with one load) are removed, walking back from the
    # pad, so that the strong buffer below goes beside the logic itself. An
    # empty list must not reach remove_buffers, which would strip them all.
    set chain {}
    set driver [[$pad_input getNet] getFirstOutput]
    while { $driver != "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
            && ![[$driver getInst] isDoNotTouch] && [llength [[$driver getNet] getITerms]] == 2 } {
      lappend chain [[$driver getInst] getName]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if { [llength $chain] > 0 } {
      remove_buffers {*}$chain
    }
    set source_net [$pad_input getNet]
    set pad_net [odb::dbNet_create $block "${stem}_${suffix}_net"]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "${stem}_${suffix}"]
    $pad_input disconnect
    $pad_input connect $pad_net
    [$driver findITerm X] connect $pad_net
    [$driver findITerm A] connect $source_net
    place_at $driver $x $y

    # A source far from the pad gets a strong buffer of its own, so that no
    # small gate drives the long wire.
    set source [[$source_net getFirstOutput] getInst]
    lassign [$source getLocation] source_x source_y
    set distance [expr { abs($source_x - $x) + abs($source_y - $y) }]
    if { $distance > 300 * [$block getDbUnitsPerMicron] } {
      set wire_net [odb::dbNet_create $block "${stem}_${suffix}_wire"]
      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "${stem}_${suffix}_source"]
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $wire_net
      [$repeater findITerm A] connect $source_net
      [$repeater findITerm X] connect $wire_net
      place_at $repeater $source_x $source_y
      $repeater setDoNotTouch 1
    }
    $driver setDoNotTouch 1
  }
}

# WEST CLOCK BRANCH
# spi_miso and irq_n are timed against core_clk at the pin, and their pads
# take 3.2 ns of the 4.5 ns left after the output delay. Their registers are
# clocked from a buffer at the clock pad and placed beside it, each with its
# pad driver. cts_repair.tcl joins the buffer to the pad once the tree is
# built. Joined now, the buffer would become a sink of the main tree.
lassign [beside_pad core_clk] clock_x clock_y
set branch_net [odb::dbNet_create $block core_clk_west]
$branch_net setSigType CLOCK
set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] core_clk_west_buffer]
[$branch_buffer findITerm X] connect $branch_net
place_at $branch_buffer [expr { $core_x + round(6 * $dbu) }] $clock_y

foreach port {spi_miso irq_n} offset {-2 2} {
  # The timer's paths name the register, since get_fanin crashes on this
  # design.
  set registers {}
  foreach path [find_timing_paths -to [get_ports $port] -path_delay max \
      -group_path_count 100 -endpoint_path_count 100] {
    set inst [sta::sta_to_db_inst [[get_property $path startpoint] instance]]
    if { [$inst findITerm CLK] != "NULL" } {
      lappend registers $inst
    }
  }
  set registers [lsort -unique $registers]
  if { [llength $registers] != 1 } {
    utl::error FLW 912 "$port has [llength $registers] registers in its fan-in, not one."
  }
  set register [lindex $registers 0]
  set clock_pin [$register findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $branch_net
  set register_y [expr { $clock_y + $offset * $row_height }]
  place_at $register [expr { $core_x + round(2 * $dbu) }] $register_y
  utl::info FLW 913 "$port register [$register getName] moved to the west branch."

  # Placement repair buffered the pad's input towards the register's old
  # place. The buffers between pad and register are removed, walking back
  # from the pad, and inverters join the register. An empty list must not
  # reach remove_buffers, which would strip them all.
  set chain {}
  set driver [[[pad_inst $port] findITerm c2p] getNet]
  set driver [$driver getFirstOutput]
  while { [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName] -> kind] } {
    if { $kind == "buf" } {
      lappend chain [[$driver getInst] getName]
    } else {
      place_at [$driver getInst] [expr { $core_x + round(8 * $dbu) }] $register_y
    }
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if { [$driver getInst] != $register } {
    utl::error FLW 914 "$port is not driven by [$register getName] through buffers and inverters."
  }
  if { [llength $chain] > 0 } {
    remove_buffers {*}$chain
  }
  drive_pad $port [expr { $core_x + round(12 * $dbu) }] $register_y
}

# UTOPIA OUTPUT PAD DRIVERS
# A 10 pF tri-state pad is 0.3 ns slower on a slow input edge, and the Clav
# compare that drives its enable sits up to a millimetre from the pad.
foreach port [concat {utp_rx_soc utp_rx_prty utp_rx_clav utp_tx_clav} \
    [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { string cat "utp_rx_data\[$bit\]" }]] {
  drive_pad $port {*}[beside_pad $port]
}

# CLOCK PAD BUFFERS
# The input pad drives a long wire to the tree root weakly (0.25 pF at a
# 0.7 ns slew took 1.6 ns from the UTOPIA pad to its root). A strong buffer
# beside each clock pad takes the pad's loads and drives the trunk instead.
foreach port {core_clk utp_clk trib_clk} {
  set pad_net [[[pad_inst $port] findITerm p2c] getNet]
  set trunk_net [odb::dbNet_create $block ${port}_trunk]
  $trunk_net setSigType CLOCK
  foreach iterm [$pad_net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $trunk_net
    }
  }
  set pad_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${port}_pad_buffer]
  [$pad_buffer findITerm A] connect $pad_net
  [$pad_buffer findITerm X] connect $trunk_net
  place_at $pad_buffer {*}[beside_pad $port]
}

# MACRO CLOCK GATES
# Each SRAM's clock gate drives only its A_CLK and A_BIST_CLK. Placed by the
# logic it was 0.13 pF away and put the macro clock up to 0.35 ns after the
# read-data registers, against the 1.65 ns read budget. It goes beside the
# clock pin, and its net gets no tree.
set skip_nets [list $branch_net]
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set clock_pin [$macro findITerm A_CLK]
  set clock_net [$clock_pin getNet]
  set gate [[$clock_net getFirstOutput] getInst]
  if { [[$gate getMaster] getName] != "sg13g2_slgcp_1" } {
    utl::error FLW 915 "[$macro getName] A_CLK is driven by [$gate getName], not a clock gate."
  }
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  set halo [expr { [$macro getHalo] == "NULL" ? 0 : [[$macro getHalo] yMin] }]
  if { $pin_y - [$box yMin] < [$box yMax] - $pin_y } {
    set gate_y [expr { [$box yMin] - $halo - $row_height }]
  } else {
    set gate_y [expr { [$box yMax] + $halo }]
  }
  place_at $gate $pin_x $gate_y
  lappend skip_nets $clock_net
}

# UTOPIA CLOCK GATES
# The transmit slot gates stood beside their enable logic in the middle
# channel and drove 1.2 mm of wire to their 832 registers in the east margin,
# which put those registers 1.37 ns after the port registers (release-7).
# Each gate on the UTOPIA trunk goes to the centre of its registers.
set utp_trunk [$block findNet utp_clk_trunk]
if { $utp_trunk != "NULL" } {
  foreach iterm [$utp_trunk getITerms] {
    set gate [$iterm getInst]
    if { ![$iterm isInputSignal] || [[$gate getMaster] getName] != "sg13g2_slgcp_1" } {
      continue
    }
    set gated_net NULL
    foreach output [$gate getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        set gated_net [$output getNet]
      }
    }
    if { $gated_net == "NULL" } {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach load [$gated_net getITerms] {
      if { [$load isInputSignal] } {
        lassign [$load getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if { $count == 0 } {
      continue
    }
    place_at $gate [expr { $sum_x / $count }] [expr { $sum_y / $count }]
    utl::info FLW 990 [format "UTOPIA clock gate %s placed at (%.1f, %.1f) um, beside its %d registers" \
      [$gate getName] [expr { $sum_x / $count / double($dbu) }] [expr { $sum_y / $count / double($dbu) }] $count]
  }
}

# REGISTERS OUT OF THE MACRO GAPS
# The placer leaves a few registers in the 60 um gaps between the macro
# columns, beside the SRAM rows (seven link skid registers on release-10's
# placement). Their leaf nets then run along a gap, and the gaps carry all the
# traffic between channels: at global route those leaves' guides ran 2.5 to 6
# times their half-perimeter, and the registers' clock pins read 283 to 1,586
# ps of slew at the slow corner (trial grt-clock, runs/clock_slew.rst), where
# sign-off allows 150 ps at the typical. Each register whose centre lies
# between two macros side by side goes to the nearer mouth of that gap, just
# outside the macro rows, before the tree is built; the tree's detailed
# placement legalizes it there. Its data nets cross the gap as plain wires,
# which the repairs buffer.
proc ces_macro_stack { macros x_min x_max y } {
  # Vertical extent of the macros beside the gap [x_min, x_max] that overlap
  # height y, grown through macros of the same columns that lie within 20 um
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr { 20 * $dbu }]
  set side {}
  foreach box $macros {
    lassign $box left bottom right top
    if { $right <= $x_min + $reach && $right >= $x_min - $reach
         || $left >= $x_max - $reach && $left <= $x_max + $reach } {
      lappend side $box
    }
  }
  set low $y
  set high $y
  set grown 1
  while { $grown } {
    set grown 0
    foreach box $side {
      lassign $box left bottom right top
      if { $top >= $low - $reach && $bottom <= $high + $reach } {
        if { $bottom < $low } {
          set low $bottom
          set grown 1
        }
        if { $top > $high } {
          set high $top
          set grown 1
        }
      }
    }
  }
  return [list $low $high]
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr { $halo == "NULL" ? 0 : [$halo yMin] }]
    lappend macro_boxes [list [$box xMin] [expr { [$box yMin] - $grow }] [$box xMax] [expr { [$box yMax] + $grow }]]
  }
}
set gap_moves 0
set core_area [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] || [$inst isFixed] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set left_edge ""
  set right_edge ""
  foreach macro $macro_boxes {
    lassign $macro m_left m_bottom m_right m_top
    if { $y < $m_bottom || $y > $m_top } {
      continue
    }
    if { $m_right <= $x && ($left_edge eq "" || $m_right > $left_edge) } {
      set left_edge $m_right
    }
    if { $m_left >= $x && ($right_edge eq "" || $m_left < $right_edge) } {
      set right_edge $m_left
    }
  }
  if { $left_edge eq "" || $right_edge eq "" || $right_edge - $left_edge > 100 * $dbu } {
    continue
  }
  lassign [ces_macro_stack $macro_boxes $left_edge $right_edge $y] low high
  set height [$master getHeight]
  if { $high - $y <= $y - $low && $high + 2 * $height < [$core_area yMax] } {
    set new_y [expr { $high + $height }]
  } else {
    set new_y [expr { $low - 2 * $height }]
  }
  place_at $inst [$box xMin] $new_y
  incr gap_moves
  utl::info FLW 991 [format "register %s moved out of the macro gap from (%.1f, %.1f) to (%.1f, %.1f) um" \
    [$inst getName] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] \
    [expr { [$box xMin] / double($dbu) }] [expr { $new_y / double($dbu) }]]
}
utl::info FLW 992 "$gap_moves registers moved out of the gaps between macros."

# CLOCK CHANNELS (flow/clock_channels.tcl)
# The UTOPIA trunk also gets a feed for loads east or west of the macros.
if { [info exists ::env(CLOCK_CHANNELS)] && $::env(CLOCK_CHANNELS) == 1 } {
  source [file join [file dirname [info script]] clock_channels.tcl]
  ces_clock_channels core_clk_trunk
  ces_clock_channels utp_clk_trunk 1
  ces_clock_channels trib_clk_trunk
}

# By database net, since the timer's name patterns miss escaped brackets
foreach net $skip_nets {
  cts::set_skip_clock_nets $net
}
source [file join [file dirname [info script]] global_connect.tcl]
