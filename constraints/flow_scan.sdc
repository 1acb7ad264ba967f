# UTOPIA INPUTS IN SHIFT
# The functional 2 ns minimum on the UTOPIA inputs is 0 ns in shift, where
# utp_tx_soc reached a slot's clock gate 0.23 ns early at the fast corner on
# trial wire-rc-1. The flow repairs hold against the shift minimum.
set_input_delay -clock utp_clk -min 0.0 [get_ports {utp_rx_enb_n utp_rx_addr[*] utp_tx_data[*] utp_tx_soc utp_tx_prty utp_tx_enb_n utp_tx_addr[*]}]

# SCAN-IN PADS IN THE FLOW
# In shift the tester drives the scan-in pads with no hold margin against the
# clock of each chain (0 ns minimum in the shift constraints), so a chain head
# far down its tree misses hold by the insertion delay. The flow gives the pads
# the same minimum against those clocks, which makes it repair hold from each
# pad to its chain head. Chains 0 to 5 are on core_clk, chain 6 on utp_clk and
# chain 7 on trib_clk (scan_chains.rpt). No maximum is given, so setup is timed
# as in the functional constraints. For utp_tx_data[6] the 0 ns minimum
# replaces the functional 2 ns, which only adds hold margin.
set_input_delay -clock core_clk -min 0.0 -add_delay [get_ports {utp_tx_data[0] utp_tx_data[1] utp_tx_data[2] utp_tx_data[3] utp_tx_data[4] utp_tx_data[5]}]
set_input_delay -clock utp_clk -min 0.0 [get_ports {utp_tx_data[6]}]
set_input_delay -clock trib_clk -min 0.0 -add_delay [get_ports {utp_tx_data[7]}]

# In functional operation scan_en is 0 and no flop takes SCD, so the UTOPIA
# data launched into a chain head's SCD is never captured. Setup is not timed
# there, and hold stays timed for shift.
set_false_path -setup -from [get_ports {utp_tx_data[0] utp_tx_data[1] utp_tx_data[2] utp_tx_data[3] utp_tx_data[4] utp_tx_data[5] utp_tx_data[6] utp_tx_data[7]}] -to [get_pins */SCD]

