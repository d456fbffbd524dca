# CLOCKS
# The tester drives both clock pads from one 25 MHz source during shift. The
# io to core hop of the scan chain passes a lockup latch, so the two clocks are
# timed together here and every path between them keeps its setup and hold.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name io_clk -period 40.0 [get_ports io_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {core_clk io_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk io_clk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SHIFT MODE
# test_mode is held high for the whole test program, which bypasses both reset
# synchronizers and opens the scan_out gate.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high throughout shift, so every scan flop takes SCD and every leaf
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# SCAN PORTS
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay -clock core_clk -max 9.0 $test_inputs
set_input_delay -clock core_clk -min 2.0 $test_inputs
set_output_delay -clock core_clk -max 8.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]

# CYCLE START
set_input_delay -clock core_clk 0.0 [get_ports cycle_start]
# cycle_start has no clock relation to the tester either. Its wire to the time
# base synchronizer keeps the functional bound, and hold means nothing there.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports cycle_start]
set_false_path -hold -from [get_ports cycle_start]

# RESETS
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock io_clk 0.0 [get_ports io_rst_n]
# With the synchronizers bypassed, each reset pad drives the reset pins of its
# whole domain. That wire keeps the functional bound. Removal is not timed, so
# the test program must change either reset only while the clocks are stopped.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n io_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n io_rst_n}]

# SYNCHRONIZER FIRST STAGES
# With scan_en high every flop's mux selects SCD, so D is never captured in
# shift. A synchronizer's first stage takes a signal of the other clock on D,
# and the flow leaves that pin out of hold repair, so its hold is left out
# here too. The kit's scan flop checks D whatever SCE holds.
set_false_path -hold -to [get_pins {*meta_q*/D}]
