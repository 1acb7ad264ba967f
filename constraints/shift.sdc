# CLOCKS
# The tester drives all three clock pads in phase at 25 MHz, so the clocks are
# timed together in shift.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name utp_clk -period 40.0 [get_ports utp_clk]
create_clock -name trib_clk -period 40.0 [get_ports trib_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -setup 1.0 [get_clocks {utp_clk trib_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Test mode: resets bypass their synchronizers and the chain outputs drive the
# UTOPIA receive pads.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester holds rst_n high through shift, since through the synchronizer
# bypass it would clear every chain.
set_case_analysis 1 [get_ports rst_n]

# SCAN DATA ONLY
# Every flop is a scan flop with its SCE on the scan_en pad net, so no flop
# takes D in shift, but the kit's Liberty checks D whatever SCE is. Sign-off
# drops those checks here, as func drops the SCD checks. The flow sets no
# SIGNOFF_MODE.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # D is unselected while scan_en is 1.
  set_disable_timing -from CLK -to D [get_lib_cells {*/sg13g2_sdfrbpq_1 */sg13g2_sdfrbpq_2}]
}

# TESTER
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 9.5 [all_outputs]
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORTS
# The tester strobes at half the shift period. Each pad is timed against the
# clock of the logic behind it. The stitch step puts chains 0 to 5 on core_clk,
# chain 6 on utp_clk and chain 7 on trib_clk (scan_chains.rpt), so the scan bits
# are listed apart.
set core_inputs [get_ports {rst_n spi_sclk spi_cs_n spi_mosi test_mode scan_en utp_tx_data[0] utp_tx_data[1] utp_tx_data[2] utp_tx_data[3] utp_tx_data[4] utp_tx_data[5]}]
set core_outputs [get_ports {spi_miso irq_n utp_rx_data[0] utp_rx_data[1] utp_rx_data[2] utp_rx_data[3] utp_rx_data[4] utp_rx_data[5]}]
set utopia_inputs [get_ports {utp_rx_enb_n utp_rx_addr[*] utp_tx_data[6] utp_tx_data[8] utp_tx_data[9] utp_tx_data[10] utp_tx_data[11] utp_tx_data[12] utp_tx_data[13] utp_tx_data[14] utp_tx_data[15] utp_tx_soc utp_tx_prty utp_tx_enb_n utp_tx_addr[*]}]
set utopia_outputs [get_ports {utp_rx_data[6] utp_rx_data[8] utp_rx_data[9] utp_rx_data[10] utp_rx_data[11] utp_rx_data[12] utp_rx_data[13] utp_rx_data[14] utp_rx_data[15] utp_rx_soc utp_rx_prty utp_rx_clav utp_tx_clav}]
set tributary_inputs [get_ports {trib_sync trib_add_data[*] trib_add_valid utp_tx_data[7]}]
set tributary_outputs [get_ports {trib_drop_data[*] trib_drop_valid utp_rx_data[7]}]

set_input_delay -clock core_clk -max 20.0 $core_inputs
set_input_delay -clock core_clk -min 0.0 $core_inputs
set_output_delay -clock core_clk -max 20.0 $core_outputs
set_output_delay -clock core_clk -min 0.0 $core_outputs
set_input_delay -clock utp_clk -max 20.0 $utopia_inputs
set_input_delay -clock utp_clk -min 0.0 $utopia_inputs
set_output_delay -clock utp_clk -max 20.0 $utopia_outputs
set_output_delay -clock utp_clk -min 0.0 $utopia_outputs
set_input_delay -clock trib_clk -max 20.0 $tributary_inputs
set_input_delay -clock trib_clk -min 0.0 $tributary_inputs
set_output_delay -clock trib_clk -max 20.0 $tributary_outputs
set_output_delay -clock trib_clk -min 0.0 $tributary_outputs
