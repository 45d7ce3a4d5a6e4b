# ------------------------------------------------------------------------------
# eco.tcl : repair on extracted wires of the routed database
# ------------------------------------------------------------------------------

source flow/lib/flow.tcl
set ::clock_tree_built 1
set stage_input [flow_env FLOW_BUILD]/[flow_env FLOW_ECO_FROM].odb
source flow/lcu/setup.tcl
set mode [expr {[string match *shift* [flow_env FLOW_SDC]] ? "shift" : "func"}]
stage_begin eco_$mode

set block [ord::get_db_block]

# On extracted wires only the rerouted nets can still move, so 10 ps of the
# slew limit is enough
set_max_transition 240 [current_design]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# Each report reads the wires as they stand, extracted as the finish stage does
define_process_corner -ext_model_index 0 X

proc report_extracted {label} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/5_2_$label.spef
  read_spef -corner ss $::build/5_2_$label.spef
  read_spef -corner ff $::build/5_2_$label.spef
  report_stage_timing $label
  report_checks -path_delay max -to [get_pins u_ctrl.lead_stall_reg/D] -format full > $::build/reports/${label}_stall.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/reports/${label}_electrical.rpt
}

report_extracted eco_${mode}_before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Every instance's layout and place is kept, so the nets of what repair adds,
# resizes or moves can be found afterwards and rerouted alone. A threshold
# flavour is no change of layout: the three flavours of a cell share one
# footprint and pin shapes, so a swap between them keeps every wire.
proc layout_key {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} cell
  return [list $cell {*}[$inst getLocation] [$inst getOrient]]
}

set before [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [layout_key $inst]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
stall_reserve 1

# Setup is repaired by threshold swaps alone. Any other move needs new wires,
# and detailed routing of a routed block of this size takes as long and as
# much memory as the first routing: in run 13-full-pass a reroute for four
# slew buffers reached 41 GB at eight threads and reported 1.3 million
# violations after 11 minutes. Slew is therefore left to the margin before
# routing and only reported here. Hold repair adds cells where it must, and
# those nets are rerouted. Hold needs no margin here, since these parasitics
# are the ones sign-off extracts. The shift mode has the same wires and
# limits, so it repairs hold only.
# The resizer counts a hold buffer (HB4xp67) and a plain buffer (BUFx4) as
# threshold flavours of one cell, and swapped three hold buffers in run
# 13-full-pass, which changes their layout. Hold buffers are kept as they are.
set hold_buffers [get_cells -quiet -filter "ref_name =~ HB*"]
if {$mode eq "func"} {
  set_dont_touch $hold_buffers
  repair_timing -setup -sequence vt_swap -repair_tns 100
  unset_dont_touch $hold_buffers
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_*]
repair_timing -hold -hold_margin 0
set_dont_use [get_lib_cells */HB*xp67_ASAP7_*]
stall_reserve 0

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched [dict create]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [layout_key $inst]} {
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr swapped
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: $swapped threshold swaps, [expr {[llength [$block getInsts]] - [dict size $before]}] cells added,\
  [dict size $touched] nets to reroute"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

if {[dict size $touched] > 0} {
  detailed_route -output_drc $build/reports/eco_${mode}_drc.rpt -droute_end_iter 64 -verbose 1
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

report_extracted eco_${mode}_after
report_stage_area eco_$mode
stage_save [flow_env FLOW_ECO_TO].odb
