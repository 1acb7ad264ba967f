# CELL SWAPS
# No cell is added or removed, so each swap is timed on the extracted wires
# that the ECO read. A swap is undone unless the slacks it touches are no
# worse.

# Drivers of the input nets
proc eco_input_drivers { inst } {
  set drivers {}
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      lappend drivers $driver
    }
  }
  return $drivers
}

# Slacks a swap of inst can change: setup and hold at its output pins, and
# setup at the drivers of its inputs, whose load the swap changes.
proc eco_swap_state { inst } {
  set state {}
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    lappend state [list $pin max [get_property $pin slack_max]]
    lappend state [list $pin min [get_property $pin slack_min]]
  }
  foreach driver [eco_input_drivers $inst] {
    lappend state [list $driver max [get_property $driver slack_max]]
  }
  return $state
}

# A slack is no worse if it is at least what it was, or if it stays at the
# floor or above it (0 for setup, the hold margin for hold): sign-off judges
# a met slack met however much it has left.
proc eco_swap_no_worse { state hold_margin } {
  foreach entry $state {
    lassign $entry pin kind before
    set after [get_property $pin slack_$kind]
    set floor [expr { $kind eq "max" ? 0.0 : $hold_margin }]
    if { $after < $before - 1e-4 && $after < $floor } {
      return 0
    }
  }
  return 1
}

# DELAY CELLS ON PATHS THAT MISS SETUP
# The earlier hold repairs placed delay cells against estimated clocks and
# wires. On release-7 three of them made 2.76 ns of the worst setup path,
# with hold to spare once extracted, so each such cell takes the lightest
# cell that keeps its hold slack at the margin.
proc eco_trim_delay_cells { lighter hold_margin rounds } {
  set kept 0
  for { set round 0 } { $round < $rounds } { incr round } {
    set ends [find_timing_paths -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0]
    set cells [dict create]
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] != "output" } {
          continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if { $cell != "" && [string match sg13g2_dlygate* [get_property $cell ref_name]] } {
          dict set cells [get_full_name $cell] [list $cell $pin]
        }
      }
    }
    set round_kept 0
    dict for {name entry} $cells {
      lassign $entry cell out
      set master [get_property $cell ref_name]
      set setup_before [get_property $out slack_max]
      set state [eco_swap_state $cell]
      foreach to $lighter {
        if { $to eq $master } {
          break
        }
        replace_cell $cell $to
        if { [get_property $out slack_max] > $setup_before + 1e-4
             && [eco_swap_no_worse $state $hold_margin] } {
          eco_note [format "delay cell %s: %s to %s, setup at its output %.3f to %.3f ns, hold %.3f ns" \
            $name $master $to $setup_before [get_property $out slack_max] [get_property $out slack_min]]
          incr round_kept
          set master $to
          break
        }
        replace_cell $cell $master
      }
    }
    eco_note "delay cells, round $round: [llength $ends] endpoints miss setup, [dict size $cells] delay cells on their paths, $round_kept made lighter"
    incr kept $round_kept
    if { $round_kept == 0 } {
      break
    }
  }
  return $kept
}

# DRIVERS OVER THEIR SLEW OR CAPACITANCE LIMIT
# The next larger drive of the same cell (sg13g2_<function>_<drive>), kept
# if the chip's slew and capacitance misses fall and the slacks it touches
# are no worse. Pins of the pad cells and clock nets are left alone.
proc eco_stronger_masters { master } {
  if { ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base drive] } {
    return {}
  }
  set stronger {}
  foreach cell [get_lib_cells -quiet */${base}_*] {
    set name [get_name $cell]
    if { [regexp "^${base}_(\[0-9\]+)\$" $name -> other] && $other > $drive
         && [lsearch -exact $stronger $name] < 0 && ![eco_dont_use $name] } {
      lappend stronger [list $name $other]
    }
  }
  set masters {}
  foreach entry [lsort -integer -index 1 $stronger] {
    lappend masters [lindex $entry 0]
  }
  return $masters
}

proc eco_dont_use { name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc eco_electrical_misses {} {
  return [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
}

# Masters to try for a driver: the next larger drives of its kind, or for a
# delay cell the buffers of ECO_DELAY_DRIVERS, kept only where hold at its
# output stays at the margin (release-8: delay cells of earlier hold repairs
# on nets of 350 to 470 fF, with 0.9 to 2.1 ns of hold to spare).
proc eco_driver_masters { master } {
  if { [string match sg13g2_dlygate* $master] } {
    return [expr { [info exists ::env(ECO_DELAY_DRIVERS)] ? $::env(ECO_DELAY_DRIVERS) : "" }]
  }
  return [eco_stronger_masters $master]
}

# Cells whose sizing can bring a pin under its limit: the driver of its
# net, then the drivers of that driver's inputs, since a slow input makes a
# slow output. On release-8, 48 SRAM data inputs were over their 0.60 ns
# limit behind sg13g2_o21ai_1 gates, which have no larger drive, because
# the write data multiplexer's select gate before them switched in 1.8 ns.
proc eco_slew_candidates { net } {
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  set candidates {}
  foreach driver $drivers {
    lappend candidates [list $driver $net]
  }
  foreach driver $drivers {
    set cell [get_cells -of_objects $driver]
    foreach upstream [eco_input_drivers $cell] {
      lappend candidates [list $upstream [get_nets -of_objects $upstream]]
    }
  }
  return $candidates
}

proc eco_size_drivers { pins hold_margin } {
  set kept 0
  set tried 0
  set misses [eco_electrical_misses]
  set seen [dict create]
  set unknown 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      set pin [get_ports -quiet $name]
      if { $pin == "" } {
        incr unknown
        eco_note "drivers: pin $name of the report not found"
      }
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      continue
    }
    foreach candidate [eco_slew_candidates $net] {
      lassign $candidate driver net
      set cell [get_cells -of_objects $driver]
      set inst_name [get_full_name $cell]
      if { [dict exists $seen $inst_name] } {
        continue
      }
      dict set seen $inst_name 1
      if { [catch { sta::sta_to_db_inst $cell } dbinst] || $dbinst == "NULL"
           || [$dbinst isDoNotTouch] || [[$dbinst getMaster] isPad] } {
        continue
      }
      set dbnet [sta::sta_to_db_net $net]
      if { [$dbnet getSigType] == "CLOCK" || [$dbnet isDoNotTouch] } {
        continue
      }
      set master [get_property $cell ref_name]
      set state [eco_swap_state $cell]
      foreach to [eco_driver_masters $master] {
        incr tried
        replace_cell $cell $to
        set now [eco_electrical_misses]
        if { $now < $misses && [eco_swap_no_worse $state $hold_margin] } {
          eco_note "driver $inst_name: $master to $to, slew and capacitance misses $misses to $now"
          set misses $now
          incr kept
          set master $to
          break
        }
        replace_cell $cell $master
      }
    }
  }
  eco_note "drivers: $tried swaps tried, $kept kept, $misses slew and capacitance misses left, $unknown pins not found"
  return $kept
}

# CELLS ON PATHS THAT STILL MISS SETUP
# Each cell on such a path, from the endpoint back, takes the next larger
# drive of its kind if that gains slack at the endpoint and the slacks it
# touches are no worse, until the endpoint has setup_margin left: the
# incremental route after the swaps and the hold repair still move a path
# by some picoseconds. The clock network and the pad cells are left alone.
proc eco_size_paths { setup_margin hold_margin rounds } {
  set kept 0
  for { set round 0 } { $round < $rounds } { incr round } {
    # The path ends of a query are freed by the next timing update, so each
    # path is read into its pins before any cell is swapped. Pins stay valid
    # through a swap, which keeps the instance and its pins.
    set paths {}
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max $setup_margin] {
      set outputs {}
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] == "output" } {
          set outputs [linsert $outputs 0 $pin]
        }
      }
      lappend paths [list [get_property $end endpoint] $outputs]
    }
    set round_kept 0
    foreach path $paths {
      lassign $path endpoint outputs
      foreach pin $outputs {
        set slack [get_property $endpoint slack_max]
        if { $slack >= $setup_margin } {
          break
        }
        set cell [get_cells -quiet -of_objects $pin]
        if { $cell == "" } {
          continue
        }
        # An output port ends some paths under the margin (the UTOPIA
        # budgets); it has no instance to swap.
        if { [catch { sta::sta_to_db_inst $cell } dbinst] || $dbinst == "NULL" } {
          continue
        }
        if { [$dbinst isDoNotTouch] || [[$dbinst getMaster] isPad] } {
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if { $net == "" || [[sta::sta_to_db_net $net] getSigType] == "CLOCK" } {
          continue
        }
        set master [get_property $cell ref_name]
        set state [eco_swap_state $cell]
        foreach to [eco_stronger_masters $master] {
          replace_cell $cell $to
          set now [get_property $endpoint slack_max]
          if { $now > $slack + 1e-3 && [eco_swap_no_worse $state $hold_margin] } {
            eco_note [format "path cell %s: %s to %s, endpoint slack %.3f to %.3f ns" \
              [get_full_name $cell] $master $to $slack $now]
            incr round_kept
            break
          }
          replace_cell $cell $master
        }
      }
    }
    eco_note "path cells, round $round: [llength $paths] endpoints under the setup margin, $round_kept cells made stronger"
    incr kept $round_kept
    if { $round_kept == 0 } {
      break
    }
  }
  return $kept
}

# REPEATERS ON NETS THAT NO SWAP MENDED
# On release-8, after the swaps, the misses left were long nets: eleven of
# 400 to 1,800 um from gates with no larger drive or none that brought them
# under the limit, one fanout buffer across 1.8 mm, and the test mode pad's
# core-side pin with 44 loads over 2 mm (runs/eco.rst, eco2-a). repair_design
# on the routed database made the chip far worse (eco2-b), so each such net
# gets one strong buffer of its own, a tenth of the way from its driver to
# its loads' centre, off the macros. Nets of the chip's ports and clock nets are left
# alone. A new net has no extracted wires in this session, so the repeaters
# are judged by the guard on the extraction after the route.
proc eco_repeater_blocked { blocked px py } {
  foreach b $blocked {
    lassign $b x0 y0 x1 y1
    if { $px > $x0 && $px < $x1 && $py > $y0 && $py < $y1 } {
      return $b
    }
  }
  return {}
}

# The first point at one of the fractions of the way from (x, y) to
# (tx, ty) that lies in the core and off the macros (with 20 um kept clear);
# a point on a macro is moved to the nearest clear spot beside it.
proc eco_repeater_spot { block fractions x y tx ty } {
  set blocked {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend blocked [list [expr { [$box xMin] - 20000 }] [expr { [$box yMin] - 20000 }] \
                            [expr { [$box xMax] + 20000 }] [expr { [$box yMax] + 20000 }]]
    }
  }
  set core [$block getCoreArea]
  foreach f $fractions {
    set px [expr { round($x + $f * ($tx - $x)) }]
    set py [expr { round($y + $f * ($ty - $y)) }]
    set candidates [list [list $px $py]]
    set b [eco_repeater_blocked $blocked $px $py]
    if { $b != {} } {
      lassign $b x0 y0 x1 y1
      set candidates {}
      foreach c [list [list [expr { $x0 - 1000 }] $py] [list [expr { $x1 + 1000 }] $py] \
                      [list $px [expr { $y0 - 1000 }]] [list $px [expr { $y1 + 1000 }]]] {
        lappend candidates [list [expr { abs([lindex $c 0] - $px) + abs([lindex $c 1] - $py) }] $c]
      }
      set sorted {}
      foreach c [lsort -integer -index 0 $candidates] {
        lappend sorted [lindex $c 1]
      }
      set candidates $sorted
    }
    foreach c $candidates {
      lassign $c cx cy
      if { $cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax] } {
        continue
      }
      if { [eco_repeater_blocked $blocked $cx $cy] == {} } {
        return [list $cx $cy]
      }
    }
  }
  return {}
}

proc eco_insert_repeaters { cells limit } {
  set block [ord::get_db_block]
  set violators $::env(REPORTS_DIR)/${::eco_stem}_repeaters.rpt
  report_check_types -max_slew -max_capacitance -violators > $violators
  set nets [dict create]
  set stream [open $violators]
  while { [gets $stream line] >= 0 } {
    if { ![string match "*(VIOLATED)*" $line] } {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if { $pin == "" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net != "" } {
      dict set nets [get_full_name $net] $net
    }
  }
  close $stream
  set added 0
  dict for {name net} $nets {
    if { $added >= $limit } {
      eco_note "repeaters: limit of $limit reached"
      break
    }
    set dbnet [sta::sta_to_db_net $net]
    if { [$dbnet getSigType] != "SIGNAL" || [$dbnet isDoNotTouch] || [llength [$dbnet getBTerms]] > 0 } {
      continue
    }
    set driver {}
    set loads {}
    foreach iterm [$dbnet getITerms] {
      lassign [$iterm getAvgXY] found px py
      if { !$found } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        set driver [list $px $py]
      } elseif { [[[$iterm getInst] getMaster] getType] != "CORE_ANTENNACELL" } {
        lappend loads [list $px $py]
      }
    }
    if { $driver == {} || $loads == {} } {
      continue
    }
    set sx 0
    set sy 0
    foreach load $loads {
      set sx [expr { $sx + [lindex $load 0] }]
      set sy [expr { $sy + [lindex $load 1] }]
    }
    set cx [expr { $sx / [llength $loads] }]
    set cy [expr { $sy / [llength $loads] }]
    # The repeater stands close to the driver, which then drives only a
    # short wire, and drives the long wire itself: a spot halfway moved off
    # a macro made a detour of 470 um on release-8's worst net.
    set fractions { 0.1 0.05 0.2 0.3 }
    set cell [lindex $cells [expr { [llength $loads] > 4 ? 1 : 0 }]]
    set spot [eco_repeater_spot $block $fractions {*}$driver $cx $cy]
    if { $spot == {} } {
      eco_note "repeater for $name: no free spot between its driver and its loads"
      continue
    }
    set um [[$block getTech] getDbUnitsPerMicron]
    set x [expr { double([lindex $spot 0]) / $um }]
    set y [expr { double([lindex $spot 1]) / $um }]
    set length [expr { (abs([lindex $driver 0] - $cx) + abs([lindex $driver 1] - $cy)) / $um }]
    insert_buffer -net $name -buffer_cell $cell -location [list $x $y] \
      -buffer_name eco_repeater -net_name eco_repeater_net
    eco_note [format "repeater for %s: %s at (%.1f, %.1f) um, %d loads, %.0f um from driver to their centre" \
      $name $cell $x $y [llength $loads] $length]
    incr added
  }
  eco_note "repeaters: $added inserted on [dict size $nets] nets over their limits"
  return $added
}
