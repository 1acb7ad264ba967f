set corner $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set pads $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram $::env(HANDOFF_SRAM_VIEWS)/RM_IHPSG13_1P_1024x64_c2_bm_bist

# LIBRARIES OF THE CORNER
# The kit has no -40 C view of the macro, so the fast corner takes the -55 C one.
switch $corner {
  slow_1p08V_125C {
    read_liberty $platform/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $pads/sg13g2_io_slow_1p08V_3p0V_125C.lib
    read_liberty ${sram}_slow_1p08V_125C.lib
  }
  typ_1p20V_25C {
    read_liberty $platform/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty $pads/sg13g2_io_typ_1p2V_3p3V_25C.lib
    read_liberty ${sram}_typ_1p20V_25C.lib
  }
  fast_1p32V_m40C {
    read_liberty $platform/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $pads/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    read_liberty ${sram}_fast_1p32V_m55C.lib
  }
  default {
    error "timing model: no libraries for corner $corner"
  }
}

# ROUTED CHIP
read_db $::env(HANDOFF_ODB)

# The mode variable makes func.sdc drop the scan data checks, as in sign-off.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

# SLACK AS READ
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_worst_slack -max
report_worst_slack -min

# MODEL
write_timing_model -library_name ces_chip_$corner -cell_name ces_chip $::env(HANDOFF_LIB)
