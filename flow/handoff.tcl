set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_DIR)

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# PARASITICS
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(HANDOFF_RCX)
adjust_rc -cc_factor $::env(HANDOFF_CAP_SCALE) -gndc_factor $::env(HANDOFF_CAP_SCALE)
write_spef $folder/egr_chip_$corner.spef
read_spef $folder/egr_chip_$corner.spef

# CONSTRAINTS
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# PIN TIMING
# Output arrivals are ns after the io_clk edge at its pin. The integration
# notes take their board timing from this report.
proc pin_path {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $ends] == 0} {
    error "no path for $args"
  }
  set end [lindex $ends 0]
  set last [lindex [get_property $end points] end]
  return [format "%.3f %.3f %s %s" [get_property $end slack] [get_property $last arrival] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

set host_inputs [get_ports {host_data[*] host_valid host_sop host_eop host_bytes[*]}]
set rmii_outputs [get_ports {txa_txd[*] txa_tx_en txb_txd[*] txb_tx_en}]
set report [open $folder/egr_chip_${corner}_pins.txt w]
puts $report "figure slack arrival startpoint endpoint"
puts $report "host_inputs_setup [pin_path -path_delay max -from $host_inputs]"
puts $report "host_inputs_hold [pin_path -path_delay min -from $host_inputs]"
puts $report "host_ready_latest [pin_path -path_delay max -to [get_ports host_ready]]"
puts $report "host_ready_earliest [pin_path -path_delay min -to [get_ports host_ready]]"
puts $report "rmii_latest [pin_path -path_delay max -to $rmii_outputs]"
puts $report "rmii_earliest [pin_path -path_delay min -to $rmii_outputs]"
close $report

# TIMING MODEL
# The model leaves out the SDC's 5% derates whether they are set or not. Its
# clock-to-output arcs match sign-off once the top derates them, but its
# setup and hold arcs carry no variation of the paths inside.
write_timing_model -library_name egr_chip_$corner -cell_name egr_chip \
  $folder/egr_chip_$corner.lib

# ABSTRACT AND NETLIST
# Both are the same at every corner, so only the slow session writes them.
# Fill, pad fillers and bond pads carry no logic. The antenna diodes stay in
# the netlist, because the SPEF loads their pins.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/egr_chip.lef

  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $folder/egr_chip.v
}
