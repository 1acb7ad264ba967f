set corner $::env(CLOCK_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set failures 0

proc result {name ok detail} {
  puts "[expr {$ok ? {PASS} : {FAIL}}]  $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

proc ns {value} {
  format %.3f $value
}

# LIBRARIES OF THE CORNER
switch $corner {
  slow {
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
  }
  fast {
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib
  }
  default {
    error "clock report: corner must be slow or fast, not $corner"
  }
}
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pad_net {port pin} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set core_pin [[$iterm getInst] findITerm $pin]
    if {$core_pin ne "NULL"} {
      return [$core_pin getNet]
    }
  }
  error "clock report: no $pin pin on the pad of port $port"
}

proc sinks {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set iterm
  }
}

# CLOCK TREE PRESENT
# Without a tree the pad drives the clock pins itself, and no figure below
# would mean anything.
foreach clock {core_clk utp_clk trib_clk} {
  set direct 0
  foreach iterm [sinks [pad_net $clock p2c]] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK A_CLK A_BIST_CLK}} {
      incr direct
    }
  }
  if {$direct > 8} {
    puts "FAIL  $clock tree: the pad drives $direct clock pins itself, so [file tail $::env(CLOCK_ODB)] has no clock tree"
    error "clock report: no clock tree"
  }
}

# TRUNKS
# The trunk is the pad net and any chain of single-load buffers after it, up
# to the first net that feeds two or more cells. Each of its nets must carry a
# rule of twice the minimum width and spacing on every signal layer the router
# may use (Metal2 to Metal5). The wires drawn under it are measured by
# scripts/clock_trunks.py.
set tech [ord::get_db_tech]
foreach clock {core_clk utp_clk} {
  set pad_net [pad_net $clock p2c]
  set trunk [list $pad_net]
  foreach load [sinks $pad_net] {
    set inst [$load getInst]
    while {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm X] getNet]
      set loads [sinks $net]
      if {[llength $loads] != 1} {
        break
      }
      lappend trunk $net
      set inst [[lindex $loads 0] getInst]
    }
  }
  foreach net $trunk {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      result "$clock trunk [$net getName]" 0 "default width and spacing"
      continue
    }
    set short {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 5} {
        continue
      }
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} {
        lappend short "[$layer getName] has no entry"
        continue
      }
      if {[$layer_rule getWidth] < 2 * [$layer getWidth] || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
        lappend short "[$layer getName] [expr {[$layer_rule getWidth] / double($dbu)}] wide, [expr {[$layer_rule getSpacing] / double($dbu)}] apart"
      }
    }
    result "$clock trunk [$net getName]" [expr {![llength $short]}] \
      "rule [$rule getName], [llength [sinks $net]] loads[expr {[llength $short] ? ", under twice minimum: [join $short {; }]" : ""}]"
  }
}

# CORE
set core [$block getCoreArea]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {([$master isCore] && ![$master isFiller]) || [$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  }
}
set utilization [expr {100.0 * $cell_area / ($width * $height)}]
result "square core" [expr {abs($width - $height) <= $row_height}] [format "%.2f x %.2f um" $width $height]
result "core utilization" [expr {$utilization >= 50.0 && $utilization <= 54.0}] \
  [format "%.1f%% in cells and macros (52 +-2%%)" $utilization]

# TIMING SETUP
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
# Routed wires are extracted with the platform's rules, at one RC corner.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$routed} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  set spef $::env(CLOCK_OUT)/$corner.spef
  write_spef $spef
  read_spef $spef
  set wires "parasitics extracted from the routed nets"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from placement"
}
puts "clock report: $corner corner, $wires"

# INSERTION
# Arrival of the rising clock edge at each register, from the clock port and
# through its pad.
foreach clock {core_clk utp_clk trib_clk} {
  set earliest 1e9
  set latest -1e9
  set count 0
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late]} {
      continue
    }
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
    incr count
  }
  if {!$count} {
    result "$clock insertion" 0 "no register clock pin has an arrival"
    continue
  }
  set text "[ns $earliest] to [ns $latest] ns over $count register clock pins"
  if {$clock eq "utp_clk"} {
    result "$clock insertion" [expr {$latest <= 3.5}] "$text (at most 3.5 ns)"
  } else {
    puts "      $clock insertion: $text"
  }
}

# PORT REGISTERS
# The first register behind each input and the last ahead of each output,
# with its clock arrival. Sign-off judges their spread against the mean, so
# they are only listed here. The timer's paths are used, since get_fanin
# crashes on this design.
set port_registers [dict create]
set register_of [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {core_clk utp_clk trib_clk}} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 10000 -endpoint_path_count 1]
    set pins [lmap path $paths {get_property $path endpoint}]
  } else {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 10000 -endpoint_path_count 1]
    set pins [lmap path $paths {get_property $path startpoint}]
  }
  foreach pin $pins {
    if {[get_property $pin lib_pin_name] in {SCD SCE}} {
      continue
    }
    set inst [$pin instance]
    if {[string match sg13g2_slgcp* [get_property $inst ref_name]]} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {![llength $clock_pin]} {
      continue
    }
    foreach clock [get_property $clock_pin clocks] {
      dict set port_registers [get_name $clock] [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise]
      dict lappend register_of $name [get_full_name $clock_pin]
    }
  }
}
foreach clock {core_clk utp_clk trib_clk} {
  if {![dict exists $port_registers $clock]} {
    result "$clock port registers" 0 "none found"
    continue
  }
  set arrivals [dict values [dict get $port_registers $clock]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts "      $clock port registers: [llength $arrivals], arrival [ns $earliest] to [ns $latest] ns, mean [ns $mean] ns"
  foreach {pin arrival} [dict get $port_registers $clock] {
    if {$arrival == $earliest || $arrival == $latest} {
      puts "        [ns $arrival] ns  $pin"
    }
  }
}

# WEST BRANCH
# The spi_miso and irq_n registers hang on a short branch of their own from
# the core_clk pad. The branch, from the pad's core-side pin to each register,
# must stay under 0.6 ns, and the two registers within 300 ps of each other.
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[[$iterm getInst] findITerm p2c] ne "NULL"} {
    set pad_pin [get_pins "[[$iterm getInst] getName]/p2c"]
  }
}
set pad_arrival [get_property $pad_pin arrival_max_rise]
puts "      core_clk at the pad's core-side pin: [ns $pad_arrival] ns"
set west {}
foreach port {spi_miso irq_n} {
  if {![dict exists $register_of $port] || [llength [dict get $register_of $port]] != 1} {
    result "$port register" 0 "[expr {[dict exists $register_of $port] ? [llength [dict get $register_of $port]] : 0}] registers drive the port, not one"
    continue
  }
  set clock_pin [lindex [dict get $register_of $port] 0]
  set arrival [get_property [get_pins $clock_pin] arrival_max_rise]
  lappend west $arrival
  result "$port register branch" [expr {$arrival - $pad_arrival < 0.6}] \
    "[ns [expr {$arrival - $pad_arrival}]] ns from the pad to $clock_pin, [ns $arrival] ns from the port (branch under 0.6 ns)"
}
if {[llength $west] == 2} {
  set apart [expr {abs([lindex $west 0] - [lindex $west 1])}]
  result "west branch spread" [expr {$apart <= 0.3}] "[ns $apart] ns between the spi_miso and irq_n registers (at most 0.300 ns)"
}

if {$failures} {
  error "clock report: $failures checks failed"
}
puts "CLOCK REPORT PASS"
