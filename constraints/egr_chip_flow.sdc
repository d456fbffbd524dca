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
# test_mode and scan_en stay free here, so scan muxes, reset bypasses and leaf
# gate test enables are all timed, and shift paths get their hold repair.
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay -clock core_clk -max 9.0 $test_inputs
set_input_delay -clock core_clk -min 2.0 $test_inputs
set_output_delay -clock core_clk -max 8.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]
# These ports move only at the 25 MHz shift rate. They get the 40 ns shift
# period in place of a core cycle, and their hold stays on the same edge in
# whichever domain a chain starts or ends.
set_max_delay 40.0 -from $test_inputs
set_max_delay 40.0 -to [get_ports {scan_out[*]}]
set_min_delay 0.0 -from $test_inputs
set_min_delay 0.0 -to [get_ports {scan_out[*]}]

# CYCLE START
set_input_delay -clock core_clk 0.0 [get_ports cycle_start]
# cycle_start is asynchronous and caught by the time base synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports cycle_start]
set_false_path -hold -from [get_ports cycle_start]

# RESETS
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock io_clk 0.0 [get_ports io_rst_n]
# Both resets assert asynchronously, into their rst_sync chains or, through the
# test bypass, into every reset pin of their domain.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n io_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n io_rst_n}]

# CLOCK CROSSINGS
# io_clk and core_clk are asynchronous in use, so setup between them is only
# bounded below the core period. Hold is checked on the same edge, unlike at
# sign-off, because shift times the two clocks as one pair and the flow has to
# repair that hold here.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks io_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks io_clk]
set_min_delay 0.0 -from [get_clocks io_clk] -to [get_clocks core_clk]
set_min_delay 0.0 -from [get_clocks core_clk] -to [get_clocks io_clk]
# The first stage of every synchronizer samples a signal of the other clock
# or a port, and is never captured for hold: in func the clocks are
# unrelated, and in shift the scan mux selects SCD. Global route spent 45
# minutes on one such hold that its buffers never moved, so these pins are
# left out of hold repair here and out of hold in the shift SDC.
set_false_path -hold -to [get_pins {*meta_q*/D}]
