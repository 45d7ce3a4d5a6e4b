# ------------------------------------------------------------------------------
# hold_shift.tcl : shift-mode hold repair before detailed routing
# ------------------------------------------------------------------------------

source flow/lib/flow.tcl
set ::clock_tree_built 1
set stage_input [flow_env FLOW_BUILD]/5_1_grt.odb
source flow/lcu/setup.tcl
stage_begin hold_shift

# The earlier stages repair hold with the functional constraints, in which the
# reset inputs have no hold check. In the shift mode the tester drives rst_n
# into the first synchroniser stage as data, and run 11-full-pass missed hold
# there by 19 ps on extracted wires, so the shift mode gets its own repair
# while the wires can still move freely.
estimate_parasitics -global_routing

# Port budgets from the global-route parasitics, as in the global-route stage
source [flow_env FLOW_SDC]
flow_margins
report_stage_timing hold_shift_before

global_route -start_incremental
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_*]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells */HB*xp67_ASAP7_*]
# Slew of the nets that the new hold buffers drive, as in the global-route stage
repair_design
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage_timing hold_shift_after
report_stage_area hold_shift
stage_save 5_1_grt_shift.odb
