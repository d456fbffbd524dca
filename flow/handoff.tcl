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

# TIMING MODEL
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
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
