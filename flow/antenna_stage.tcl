# ANTENNA TOUCH-UP ON THE REPAIRED DATABASE
# The repair's last detailed route can leave a net over the antenna ratio
# that no repair judged: on the closure run of 7a091f4 the route after the
# gate step left a bank address register's input at 1.87 times the Metal3
# limit. Each gate that the check names gets more gate area and the nets are
# routed again, up to two times. The database is written even when a net is
# still over, and the stage then fails.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ANTENNA_ODB)] 5_1_grt.sdc
if {![grt::have_routes]} {
  utl::error FLW 47 "$::env(ANTENNA_ODB) holds no global routes"
}
source $::env(FLOW_DIR)/eco_procs.tcl
set_dont_use $::env(DONT_USE_CELLS)

set route_args [list \
  -output_drc $::env(REPORTS_DIR)/5_route_antenna_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_antenna.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1]

set report $::env(REPORTS_DIR)/antenna_stage.log
set passes 0
while {$passes < 2 && [check_antennas -report_file $report]} {
  eco_antenna_gates $report
  detailed_route {*}$route_args
  incr passes
}
set over [check_antennas -report_file $report]
puts "Antenna touch-up: $passes passes, $over nets over the ratio"

if {![design_is_routed]} {
  utl::error FLW 48 "the touched-up design has unrouted nets"
}
orfs_write_db $::env(ANTENNA_ODB)
if {$over > 0} {
  utl::error FLW 49 "$over nets stay over the antenna ratio, see $report"
}
