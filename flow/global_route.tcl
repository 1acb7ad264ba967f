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

# OVERFLOW KEPT THROUGH THE INCREMENTAL ROUTES
# global_route sets its -allow_congestion flag afresh on every call, and the
# stock script's incremental routes after the repairs do not pass it. An
# overflow that the first route kept for the detailed router then stops the
# stage at the end of the repairs (GRT-0116, release-6, after 1 h 50 min).
# While GLOBAL_ROUTE_ARGS asks for it, every incremental end keeps it too.
if { [lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0
     && [info commands ces_stock_global_route] == "" } {
  rename global_route ces_stock_global_route
  proc global_route { args } {
    if { [lsearch -exact $args -end_incremental] >= 0
         && [lsearch -exact $args -allow_congestion] < 0 } {
      lappend args -allow_congestion
    }
    ces_stock_global_route {*}$args
  }
  utl::info FLW 922 "Incremental global routes keep overflow for the detailed router."
}

# GLOBAL ROUTES LOST IN THE ANTENNA REPAIR
# On release-9 the stock script's estimate after repair_antennas stopped the
# stage with EST-0005 ("Run global_route before estimating parasitics for
# global routing") after 1 h 59 min: the repair's last round had inserted a
# diode and left the global router with no routes, where release-7's run,
# whose last round inserted a jumper, went on. The routes are then made
# again by a full global route, so that the estimate and the guides that the
# detailed router reads match the database, and the stage goes on.
if { [info commands ces_stock_estimate_parasitics] == "" } {
  rename estimate_parasitics ces_stock_estimate_parasitics
  proc estimate_parasitics { args } {
    if { [catch { ces_stock_estimate_parasitics {*}$args } message] } {
      if { [lsearch -exact $args -global_routing] < 0 || ![string match *EST-0005* $message] } {
        error $message
      }
      utl::warn FLW 923 "Global routes lost before the estimate ($message); routing again."
      global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_again.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
      ces_stock_estimate_parasitics {*}$args
    }
  }
}
