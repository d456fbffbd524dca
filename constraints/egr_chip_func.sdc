# CLOCKS
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name io_clk -period 20.0 [get_ports io_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks io_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk io_clk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# FUNCTIONAL MODE
# test_mode is strapped low on the board, which holds the reset bypass and
# the scan_out gate in their functional state.
set_case_analysis 0 [get_ports test_mode]
# scan_en is strapped low on the board, so every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]
# The scan inputs are strapped low with them. They reach only the flops' SCD
# pins, whose setup check does not depend on SCE and would otherwise hold a
# 9 ns board delay to one core cycle.
set_case_analysis 0 [get_ports {scan_in[*]}]

# DESIGN RULES
set_max_fanout 8 [current_design]   ;# the kit's limit, clock nets included

# BOARD
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# HOST BUS
set host_inputs [get_ports {host_data[*] host_valid host_sop host_eop host_bytes[*]}]
set_input_delay -clock io_clk -max 9.0 $host_inputs
set_input_delay -clock io_clk -min 2.0 $host_inputs
set_output_delay -clock io_clk -max 8.0 [get_ports host_ready]
set_output_delay -clock io_clk -min 0.0 [get_ports host_ready]

# RMII CHANNELS A AND B
set rmii_outputs [get_ports {txa_txd[*] txa_tx_en txb_txd[*] txb_tx_en}]
set_output_delay -clock io_clk -max 8.0 $rmii_outputs
set_output_delay -clock io_clk -min 0.0 $rmii_outputs

# TEST PORTS
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay -clock core_clk -max 9.0 $test_inputs
set_input_delay -clock core_clk -min 2.0 $test_inputs
set_output_delay -clock core_clk -max 8.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]

# CYCLE START
set_input_delay -clock core_clk 0.0 [get_ports cycle_start]
# cycle_start comes from the companion chip with no clock relation to ours and
# is caught by the time base synchronizer. Its wire to the first stage is kept
# under a core period, and a hold check on an asynchronous edge means nothing.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports cycle_start]
set_false_path -hold -from [get_ports cycle_start]

# RESETS
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock io_clk 0.0 [get_ports io_rst_n]
# Both resets assert asynchronously and reach only their rst_sync chains here.
# The wire is kept under a core period, and removal is left to the synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n io_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n io_rst_n}]

# CLOCK CROSSINGS
# io_clk and core_clk are asynchronous and meet only at sync_cell first stages
# and at the read side of the three FIFOs. Every such path is bounded below the
# core period, so the bits of a Gray pointer reach their synchronizer within one
# sample of each other. Hold between unrelated edges has no meaning.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks io_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks io_clk]
set_false_path -hold -from [get_clocks io_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks io_clk]
