# ------------------------------------------------------------------------------
# groute.tcl : global route and repair on its parasitics
# ------------------------------------------------------------------------------

source flow/lib/flow.tcl
set ::clock_tree_built 1
set stage_input [flow_env FLOW_BUILD]/4_cts.odb
source flow/lcu/setup.tcl
stage_begin groute


# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# M2 and M3 lose more capacity than the stock 0.25 to the cell pins. With 0.50
# and 0.35 here, detailed routing left 5,268 spacing and end-of-line violations
# after two passes, most on M2 and M3 (run 08-route), so global route keeps
# more of those two layers back and moves the demand up to M4 to M6, which
# were a third full. M7 keeps two thirds of its tracks, since its middle third
# is a blockage already.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4-M7 0.20

pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing

# Port budgets count from the register nearest the mean clock arrival, which
# the SDC picks when it is read. Read at load time, before any parasitics, it
# picked a register that the routed tree clocks late (run 15-full-pass), and
# hold repair met input budgets about 10 ps easier than sign-off's.
source [flow_env FLOW_SDC]
flow_margins
report_stage_timing groute

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------

stall_reserve 1
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
# Hold at FF lost 8 ps from here to the extracted wires in run 15-full-pass
# (+9.1 to +1.1 ps), and a hold buffer after routing needs a whole-block
# reroute, so the margin here is 15 ps
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_*]
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
set_dont_use [get_lib_cells */HB*xp67_ASAP7_*]
# A hold buffer is a weak driver: in run 13-full-pass one that hold repair had
# put on a long net drove it at 336 ps of slew once routed, the worst pin of
# the block. The nets that hold buffers now drive are repaired for slew here.
repair_design
stall_reserve 0
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Hold buffers and the reroute around them took setup from +0.3 to -29.5 ps
# in run 13-full-pass, so setup is repaired once more on the new routes, by
# threshold swaps, which move no cell and no wire
estimate_parasitics -global_routing
stall_reserve 1
repair_timing -setup -sequence vt_swap -repair_tns 100
stall_reserve 0

# The kit has no antenna rules, so this repairs nothing today. It stays to
# act on any rule that a later kit release adds.
repair_antennas -iterations 5 -ratio_margin 30

estimate_parasitics -global_routing
report_stage_timing groute_repaired
report_checks -path_delay max -to [get_pins u_ctrl.lead_stall_reg/D] -format full > $build/reports/groute_stall.rpt
report_stage_area groute
stage_save 5_1_grt.odb
