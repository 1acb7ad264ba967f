# CLOCKS
create_clock -name core_clk -period 9.615 [get_ports core_clk]
create_clock -name utp_clk -period 30.303 [get_ports utp_clk]
create_clock -name trib_clk -period 25.720 [get_ports trib_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -setup 1.0 [get_clocks {utp_clk trib_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan is off in functional operation.
set_case_analysis 0 [get_ports test_mode]
# Scan is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# SCAN INPUTS
# Every SCE is on the scan_en pad net, so no scan flop takes SCD here, but the
# kit's Liberty checks SCD whatever SCE is. Sign-off drops those checks and
# times the scan paths in shift. The flow sets no SIGNOFF_MODE, so it still
# repairs hold on them.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # SCD is unselected while scan_en is 0.
  set_disable_timing -from CLK -to SCD [get_lib_cells {*/sg13g2_sdfrbpq_1 */sg13g2_sdfrbpq_2}]
}

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 9.5 [get_ports {utp_rx_data[*] utp_rx_soc utp_rx_prty utp_rx_clav utp_tx_clav}]
set_load 5.0 [get_ports {trib_drop_data[*] trib_drop_valid}]
set_load 3.0 [get_ports {spi_miso irq_n}]
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# UTOPIA INTERFACE
# Delays count from utp_clk at its pad, so the insertion delay is charged to
# the budget.
set utopia_inputs [get_ports {utp_rx_enb_n utp_rx_addr[*] utp_tx_data[*] utp_tx_soc utp_tx_prty utp_tx_enb_n utp_tx_addr[*]}]
set_input_delay -clock utp_clk -max 19.7 $utopia_inputs
set_input_delay -clock utp_clk -min 2.0 $utopia_inputs
set utopia_outputs [get_ports {utp_rx_data[*] utp_rx_soc utp_rx_prty utp_rx_clav utp_tx_clav}]
set_output_delay -clock utp_clk -max 19.7 $utopia_outputs
set_output_delay -clock utp_clk -min 0.0 $utopia_outputs

# TRIBUTARY INTERFACE
set tributary_inputs [get_ports {trib_sync trib_add_data[*] trib_add_valid}]
set_input_delay -clock trib_clk -max 11.6 $tributary_inputs
set_input_delay -clock trib_clk -min 0.0 $tributary_inputs
set tributary_outputs [get_ports {trib_drop_data[*] trib_drop_valid}]
set_output_delay -clock trib_clk -max 11.6 $tributary_outputs
set_output_delay -clock trib_clk -min 0.0 $tributary_outputs

# SPI AND STATIC PINS
set static_inputs [get_ports {rst_n spi_sclk spi_cs_n spi_mosi test_mode scan_en}]
set_input_delay -clock core_clk -max 4.8 $static_inputs
set_input_delay -clock core_clk -min 0.0 $static_inputs
set static_outputs [get_ports {spi_miso irq_n}]
set_output_delay -clock core_clk -max 4.8 $static_outputs
set_output_delay -clock core_clk -min 0.0 $static_outputs

# The reset and SPI inputs are asynchronous and reach the logic only through
# synchronizers. They are bounded to one core period, and hold is not checked
# on a path into a synchronizer.
set_max_delay 9.615 -ignore_clock_latency -from [get_ports {rst_n spi_sclk spi_cs_n spi_mosi}]
# Hold is meaningless into the synchronizers bounded above.
set_false_path -hold -from [get_ports {rst_n spi_sclk spi_cs_n spi_mosi}]

# CLOCK DOMAIN CROSSINGS
# Cell slots are held data qualified by a synchronized full flag, so the slot
# data must settle within one core period of the flag.
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks utp_clk] -to [get_clocks core_clk]
# Hold is not checked on the held slot data and flag synchronizers above.
set_false_path -hold -from [get_clocks utp_clk] -to [get_clocks core_clk]
# The slot full and free flags and the PHY base go back through synchronizers
# into utp_clk within one core period.
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks utp_clk]
# Hold is not checked on the synchronized paths above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks utp_clk]
# Tributary FIFO Gray pointers and add octets cross into the core within one
# core period.
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks trib_clk] -to [get_clocks core_clk]
# Hold is not checked on the Gray pointer synchronizers above.
set_false_path -hold -from [get_clocks trib_clk] -to [get_clocks core_clk]
# Drop octets, Gray pointers and the held rate word cross into trib_clk within
# one core period.
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks trib_clk]
# Hold is not checked on the Gray pointer and rate word paths above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks trib_clk]
