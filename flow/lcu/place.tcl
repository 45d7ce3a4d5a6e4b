# ------------------------------------------------------------------------------
# place.tcl : timing-driven placement, spares, scan chains and repair
# ------------------------------------------------------------------------------

source flow/lib/flow.tcl
set stage_input [flow_env FLOW_BUILD]/2_floorplan.odb
source flow/lcu/setup.tcl
stage_begin place

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Spare anchors
# ------------------------------------------------------------------------------

# The spares go beside the controller's registers and the store-buffer
# pointers. The pointers are found as the registers that drive the store
# macros' address pins.
set control {}
foreach inst [insts_matching *u_ctrl*] {
  if {[[$inst getMaster] isSequential]} {
    lappend control $inst
  }
}

set address_pins {}
foreach tag {st0_lo st0_hi st1_lo st1_hi} {
  set macro [get_cells [[macro_by_tag u_$tag] getName]]
  lappend address_pins {*}[get_pins -of_objects $macro -filter "name =~ *addr_in*"]
}
set pointers {}
foreach pin [get_fanin -to $address_pins -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    lappend pointers [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  }
}

if {[llength $control] == 0 || [llength $pointers] == 0} {
  error "spares: found [llength $control] u_ctrl registers and [llength $pointers] store-buffer pointers"
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Synthesis buffers go first, so that the timing-driven placer sizes the nets
# itself. The spare buffers are dont_touch and stay.
remove_buffers
stall_reserve 1

global_placement -timing_driven -routability_driven -density 0.62

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# Each spare group is set down around the centre of the logic it serves and
# legalised with the rest.
proc place_spares {group anchor} {
  lassign $anchor x y
  set spares [insts_matching "spare_*_${group}*"]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set columns 6
  set index 0
  foreach inst $spares {
    set dx [expr {($index % $columns - $columns / 2) * 1.08}]
    set dy [expr {($index / $columns - 2) * 0.54}]
    $inst setLocation [expr {round(($x + $dx) * $dbu)}] [expr {round(($y + $dy) * $dbu)}]
    $inst setPlacementStatus PLACED
    incr index
  }
  puts "spares $group: [llength $spares] cells around [format {%.1f %.1f} $x $y]"
}

place_spares ctrl [centroid $control]
place_spares stbuf [centroid $pointers]

# ------------------------------------------------------------------------------
# Scan chains and port buffers
# ------------------------------------------------------------------------------

if {[flow_env FLOW_SCAN 1]} {
  source flow/lcu/scan.tcl
  scan_stitch_chains $build/reports/scan_chains.rpt
}

buffer_ports
global_connect
detailed_placement
estimate_parasitics -placement
report_stage_timing place_global
stage_save 3_place_gp.odb

# CI stops here, with the chains stitched and every cell legal
if {[flow_env FLOW_PLACE_STOP none] eq "global"} {
  write_def $build/3_place_gp.def
  exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design
detailed_placement
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
stall_reserve 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_stage_timing place
report_stage_area place
write_def $build/3_place.def
stage_save 3_place.odb
