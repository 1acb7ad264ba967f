# REBUFFER CHAINS
# repair_timing can leave long strings of small rebuffer* cells on a side
# path, each driving only the next. On trial c1 the tree's repair left 36
# sg13g2_buf_1 in series ahead of one register file counter bit (3.9 ns),
# which made it the worst endpoint at -1.41 ns against -0.55 ns for its
# neighbours. Any series of CES_REBUFFER_CHAIN or more such cells is taken
# out with remove_buffers, which is given the names one by one: called with
# no name it would strip every buffer, the clock trees too.
proc ces_remove_rebuffer_chains { } {
  set block [ord::get_db_block]
  set min_length [expr { [info exists ::env(CES_REBUFFER_CHAIN)] ? $::env(CES_REBUFFER_CHAIN) : 4 }]
  # A link is a rebuffer cell whose output net has one load, itself a rebuffer cell.
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match rebuffer* $name] || [$inst isDoNotTouch] } {
      continue
    }
    set output [$inst findITerm X]
    if { $output == "NULL" || [$output getNet] == "NULL" } {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] == 1 && [llength [[$output getNet] getBTerms]] == 0 } {
      set load [[lindex $loads 0] getInst]
      if { [string match rebuffer* [$load getName]] && ![$load isDoNotTouch] } {
        dict set next $name [$load getName]
        dict set has_previous [$load getName] 1
      }
    }
  }
  set names {}
  set chains 0
  dict for {start follower} $next {
    if { [dict exists $has_previous $start] } {
      continue
    }
    set chain [list $start]
    set current $start
    while { [dict exists $next $current] } {
      set current [dict get $next $current]
      lappend chain $current
    }
    if { [llength $chain] >= $min_length } {
      lappend names {*}$chain
      incr chains
    }
  }
  if { [llength $names] == 0 } {
    utl::info FLW 953 "rebuffer chains: none of $min_length or more cells."
    return 0
  }
  remove_buffers {*}[lmap name $names { get_cells $name }]
  utl::info FLW 954 "rebuffer chains: $chains chains of $min_length or more, [llength $names] cells removed."
  return [llength $names]
}
