# ------------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ------------------------------------------------------------------------------

source flow/lib/flow.tcl
set ::clock_tree_built 1
set stage_input [flow_env FLOW_BUILD]/5_route.odb
source flow/lcu/setup.tcl
stage_begin eco

# The stall loop keeps 60 ps of setup slack for the term the ECO adds to it,
# so repair sees its register with that much more uncertainty.
set_clock_uncertainty -setup 95 [get_pins u_ctrl.lead_stall_reg/CLK]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_eco_before.spef
read_spef -corner ss $build/5_2_eco_before.spef
read_spef -corner ff $build/5_2_eco_before.spef
report_stage_timing eco_before
report_checks -path_delay max -to [get_pins u_ctrl.lead_stall_reg/D] -format full > $build/reports/eco_before_stall.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Every instance's master and place is kept, so the nets of what repair adds,
# resizes or moves can be found afterwards and rerouted alone.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_timing -setup -repair_tns 100 -skip_gate_cloning
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_*]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells */HB*xp67_ASAP7_*]
detailed_placement

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets to reroute"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

if {[dict size $touched] > 0} {
  detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# The finish stage extracts the final wires and reports their timing
report_stage_area eco
stage_save 5_2_eco.odb
