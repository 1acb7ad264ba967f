set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNIT GROUPS
# The placer otherwise gathers circuits 0 and 3 into the middle channel, far
# from their macro rows, whose pins face the north and south channels. Each
# of the two circuits is fenced into its own channel with its pad-side port
# for global placement only. unit_fences_remove.tcl takes them off before
# the later stages, so that the tree and repair buffers may go anywhere.
set groups_file $::env(OBJECTS_DIR)/unit_groups.txt
exec $::env(OPENROAD_EXE) -no_init -python -exit [file join [file dirname [info script]] unit_groups.py] \
  $::env(RESULTS_DIR)/3_2_place_iop.odb $groups_file $::env(UNIT_FENCE_SHARE) >@ stdout 2>@ stderr
set members [dict create]
set file [open $groups_file]
while { [gets $file line] >= 0 } {
  regexp {^(\S+) (.*)$} $line -> unit name
  dict lappend members $unit $name
}
close $file

# FENCES
# Each fence is its channel between the core edge and the macro halo, full
# width. The two circuits' macro rows are the northmost and southmost.
set macro_y0 {}
set macro_y1 {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_y0 [$box yMin]
    lappend macro_y1 [$box yMax]
  }
}
set core [$block getCoreArea]
set halo [expr { round(10.0 * $dbu) }]
set north_y0 [expr { [tcl::mathfunc::max {*}$macro_y1] + $halo }]
set south_y1 [expr { [tcl::mathfunc::min {*}$macro_y0] - $halo }]
set fences [list \
  north [list circuit0 utp_rx] [list [$core xMin] $north_y0 [$core xMax] [$core yMax]] \
  south [list circuit3 trib] [list [$core xMin] [$core yMin] [$core xMax] $south_y1]]
foreach {side units box} $fences {
  set region [odb::dbRegion_create $block fence_$side]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region fence_${side}_cells]
  set count 0
  foreach unit $units {
    foreach name [dict get $members $unit] {
      set inst [$block findInst $name]
      if { $inst != "NULL" } {
        $group addInst $inst
        incr count
      }
    }
  }
  puts "unit fences: $side channel, $units, $count cells"
}
