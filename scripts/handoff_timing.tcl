set corner $::env(FIGURES_CORNER)
set view $::env(FIGURES_VIEW)
set figures [open $::env(FIGURES_FILE).partial w]

proc figure {args} {
  global figures corner view
  puts $figures [join [list $view $corner {*}$args] " "]
}

proc ns {seconds} {
  return [format %.5f [expr {$seconds * 1e9}]]
}

# Worst slack of one check at a port, and the pin at the other end
proc port_slack {delay side port} {
  set ends [find_timing_paths -path_delay $delay $side [get_ports $port] -group_path_count 1]
  if {[llength $ends] == 0} {
    error "no $delay path $side $port"
  }
  return [format %.4f [get_property [lindex $ends 0] slack]]
}

foreach library $::env(FIGURES_LIBS) {
  read_liberty $library
}

# DESIGN
# The flat view is the hand-off netlist with its own SPEF. The model view
# puts the hand-off timing model in a wrapper with the same ports, so that
# the func SDC applies to it unchanged.
if {$view eq "flat"} {
  read_verilog $::env(FIGURES_NETLIST)
  link_design egr_chip
  read_spef $::env(FIGURES_SPEF)
} else {
  set netlist [open $::env(FIGURES_NETLIST)]
  set header {}
  while {[gets $netlist line] >= 0 && ![regexp {^\s*wire\s} $line]} {
    lappend header $line
  }
  close $netlist
  set ports [regsub -all {\s+} [regsub {^\s*module\s+egr_chip\s*\((.*?)\);.*$} [join $header " "] {\1}] ""]
  set declarations [lsearch -all -inline -regexp $header {^\s*(input|output|inout)\s}]
  if {[llength $declarations] == 0} {
    error "no port declaration in $::env(FIGURES_NETLIST)"
  }
  set wrapper [open $::env(FIGURES_WRAPPER) w]
  puts $wrapper "module egr_board ([join [split $ports ,] {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "egr_chip u_chip ([join [lmap port [split $ports ,] {format ".%s(%s)" $port $port}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_liberty $::env(FIGURES_MODEL)
  read_verilog $::env(FIGURES_WRAPPER)
  link_design egr_board
}

# CONSTRAINTS
read_sdc $::env(FIGURES_SDC)
set_propagated_clock [all_clocks]

# SLACK
if {$view eq "flat"} {
  figure worst_setup [ns [sta::worst_slack_cmd max]]
  figure worst_hold [ns [sta::worst_slack_cmd min]]
  foreach delay {max min} {
    set failing [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    figure failing_endpoints_$delay [llength [lmap end $failing {expr {[get_property $end slack] < 0 ? $end : [continue]}}]]
  }
}

foreach port {host_ready txa_txd[0]} {
  figure setup $port [port_slack max -to $port]
  figure hold $port [port_slack min -to $port]
}
foreach port {host_valid host_data[0]} {
  figure setup $port [port_slack max -from $port]
  figure hold $port [port_slack min -from $port]
}

# HOST INPUT REGISTERS
# Mean clock arrival at the registers that the host inputs reach, without
# the derates, as the board sees the tree's insertion delay.
if {$view eq "flat"} {
  set host_inputs [get_ports {host_data[*] host_valid host_sop host_eop host_bytes[*]}]
  set clock_pins {}
  foreach end [find_timing_paths -path_delay min -from $host_inputs -group_path_count 100000 -endpoint_path_count 1] {
    set register [get_cells -of_objects [get_property $end endpoint]]
    lappend clock_pins [get_full_name [get_pins -of_objects $register -filter "is_register_clock==1"]]
  }
  set clock_pins [lsort -unique $clock_pins]
  if {[llength $clock_pins] == 0} {
    error "no register behind the host inputs"
  }
  unset_timing_derate
  set total 0.0
  foreach pin $clock_pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  figure host_register_clock [llength $clock_pins] [format %.4f [expr {$total / [llength $clock_pins]}]]
}

# INPUT PIN CAPACITANCE OF THE MODEL
if {$view eq "model"} {
  set inputs {host_data[*] host_bytes[*] host_valid host_sop host_eop core_clk io_clk core_rst_n io_rst_n
              cycle_start test_mode scan_en scan_in[*]}
  set loads [lmap pin [get_lib_pins [lmap name $inputs {format egr_chip/%s $name}]] {get_property $pin capacitance}]
  figure host_input_capacitance [format %.4f [tcl::mathfunc::min {*}$loads]] [format %.4f [tcl::mathfunc::max {*}$loads]]
}

close $figures
file rename -force $::env(FIGURES_FILE).partial $::env(FIGURES_FILE)
puts "Timing figures written to $::env(FIGURES_FILE)"
