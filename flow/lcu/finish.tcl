# ------------------------------------------------------------------------------
# finish.tcl : filler, parasitics and the final views
# ------------------------------------------------------------------------------

source flow/lib/flow.tcl
set ::clock_tree_built 1
set stage_input [flow_env FLOW_BUILD]/[flow_env FLOW_FINISH_FROM].odb
source flow/lcu/setup.tcl
stage_begin finish

# ------------------------------------------------------------------------------
# Filler
# ------------------------------------------------------------------------------

# Decap is left out after routing, because it can break spacing to the wires.
# Each threshold flavour needs fillers of its own implant.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

# Verilog keeps nets and instances in one name space, so a net that shares its
# name with an instance is renamed before the netlist is written.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "finish: net [$net getName] renamed [$net getName]_net"
    $net rename "[$net getName]_net"
  }
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches
write_def $build/6_final.def
write_verilog $build/6_final.v
write_sdc -no_timestamp $build/6_final.sdc
stage_save 6_final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner ss $build/6_final.spef
read_spef -corner ff $build/6_final.spef

# Port budgets from the extracted tree, as sign-off picks them
source [flow_env FLOW_SDC]
flow_margins

report_stage_timing final
report_checks -path_delay max -to [get_pins u_ctrl.lead_stall_reg/D] -format full > $build/reports/final_stall.rpt
report_stage_area final
