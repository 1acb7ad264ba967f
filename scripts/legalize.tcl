# Legalizes a globally placed database (LEGALIZE_IN) into LEGALIZE_OUT, for
# the checks that CI runs on the chip placed to global placement only.
foreach name { LEGALIZE_IN LEGALIZE_OUT } {
  if { ![info exists ::env($name)] } {
    puts "legalize: $name is not set"
    exit 1
  }
}
read_db $::env(LEGALIZE_IN)
detailed_placement
if { [catch { check_placement } message] } {
  puts "legalize: check_placement failed: $message"
  exit 1
}
write_db $::env(LEGALIZE_OUT)
puts "legalize: $::env(LEGALIZE_OUT) written"
