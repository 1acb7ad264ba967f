# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE RING AND MESH
# Widths and pitches follow the current budget in the floorplan notes. The mesh
# covers a fifth of each top layer a net, which holds the spread from five
# pads to about 0.5% drop.
# The ring's two sides on a layer are 12 um wide and run the core's length, so
# on TopMetal2 (north and south) they stand 5 um apart, the kit's spacing
# beside a line wider than 5 um over a run of more than 50 um (TM2.bR).
# TopMetal1 (east and west) has no such rule and keeps 2 um, which leaves the
# rails and via stacks under it where they were.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 12.0 -spacings {2.0 5.0} \
  -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 50.0 -offset 20.0 \
  -spacing 15.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 50.0 -offset 20.0 \
  -spacing 15.0 -extend_to_core_ring

# A rail draws microamperes, so two cuts a level carry it. Full-width stacks
# under the 10 um straps would take a fifth of the vertical routing.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The macros take supply on Metal4 pins (VDD! in the 39 um band along the pin
# edge, VDDARRAY! over the array, VSS! throughout). Metal5 straps every 36 um
# cross all three, and TopMetal1 drops onto them.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 36.0 -offset 4.0 -spacing 16.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
