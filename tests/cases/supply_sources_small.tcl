set ::so::net "VDD"
set ::so::sources [list [list "TopMetal2" [list "390000" "100000" "410000" "110000"]]]
