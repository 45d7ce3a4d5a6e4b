# ------------------------------------------------------------------------------
# droute.tcl : detailed route and antenna check
# ------------------------------------------------------------------------------

source flow/lib/flow.tcl
set ::clock_tree_built 1
set stage_input [flow_env FLOW_BUILD]/5_1_grt_shift.odb
source flow/lcu/setup.tcl
stage_begin droute

detailed_route -output_drc $build/reports/droute_drc.rpt \
  -droute_end_iter [flow_env FLOW_DROUTE_ITER] -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $build/reports/droute_antennas.rpt
stage_save 5_route.odb
