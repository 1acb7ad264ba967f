# CUT RESISTANCE
# The platform's RC settings leave 2 ohm a cut in the database, and the
# extractor takes cut resistance from there. The technology LEF gives 20 ohm
# for Via1 to Via4, which sign-off's extraction uses, so the ECO's
# extraction and the estimates (wire_rc.tcl) take the LEF's values.
set tech [ord::get_db_tech]
set ::cut_resistance [dict create]
set lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
while { [gets $lef line] >= 0 } {
  if { [regexp {^\s*LAYER\s+(\S+)} $line -> name] } {
    set layer $name
    set cut 0
  } elseif { [regexp {^\s*TYPE\s+CUT\s*;} $line] } {
    set cut 1
  } elseif { $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
    [$tech findLayer $layer] setResistance $ohms
    dict set ::cut_resistance $layer $ohms
  } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name == $layer } {
    set cut 0
  }
}
close $lef
utl::info FLW 951 "Cut resistance from the technology LEF: $::cut_resistance ohm."
