# Bad input for scripts/pin_list.py: the pad cell of irq_n removed from the
# routed database, so the ring holds 95 pads. The pin list must stop.
read_db $::env(PIN_LIST_ODB)
set block [ord::get_db_block]
foreach iterm [[[$block findBTerm irq_n] getNet] getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getType] eq "PAD_OUTPUT" } {
    odb::dbInst_destroy $inst
  }
}
write_db $::env(PIN_LIST_BAD_ODB)
