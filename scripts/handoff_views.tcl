read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# NETLISTS
write_verilog $::env(HANDOFF_DIR)/ces_chip.v
write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/ces_chip.pg.v

# SUPPLY PINS AT THE BOND PADS
# The supply ports also carry the core ring and grid straps as pins. Only
# their bond pads are bonded, so the other shapes are dropped from this
# session before the abstract is written. The database file is not changed.
set bond_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match COVER* [$master getType]] && [$master findMTerm pad] != "NULL" } {
    lappend bond_boxes [$inst getBBox]
  }
}

proc at_bond_pad { box } {
  foreach bond $::bond_boxes {
    if { [$box xMin] >= [$bond xMin] && [$box xMax] <= [$bond xMax] &&
         [$box yMin] >= [$bond yMin] && [$box yMax] <= [$bond yMax] } {
      return 1
    }
  }
  return 0
}

set bonded 0
foreach port [$block getBTerms] {
  if { [$port getSigType] ni {POWER GROUND} } {
    continue
  }
  set kept {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if { [at_bond_pad $box] } {
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
  foreach shape $kept {
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin {*}$shape
    $pin setPlacementStatus FIRM
    incr bonded
  }
  if { [llength $kept] == 0 } {
    error "abstract: supply port [$port getName] has no pin on a bond pad"
  }
}
puts "abstract: $bonded supply pins on bond pads"

# ABSTRACT
# Every layer that the chip uses is one obstruction over the die, so the
# abstract shows the outline and the bond-pad pins and nothing inside.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/ces_chip.lef
