# ------------------------------------------------------------------------------
# eco_device.tcl : device-store checkpoint close on the frozen database
# ------------------------------------------------------------------------------

# FLOW_ECO_PLACED=1 runs the edit on a placed database as a trial. That has
# no clock tree, so its clocks stay ideal and the routing steps are left out.
source flow/lib/flow.tcl
source flow/lib/wires.tcl
set routed [expr {![flow_env FLOW_ECO_PLACED 0]}]
set ::clock_tree_built $routed
set stage_input [flow_env FLOW_ECO_BASE]
source flow/lcu/setup.tcl
stage_begin eco_device

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set wires 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set wires 1
    break
  }
}
if {$wires != $routed} {
  error "eco_device: [flow_env FLOW_ECO_BASE] [expr {$wires ? {has} : {has no}}] routed wires, against FLOW_ECO_PLACED"
}
puts "eco_device: [expr {$routed ? {routed} : {placed}}] input [flow_env FLOW_ECO_BASE]"

# ------------------------------------------------------------------------------
# Timing before the edit
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X

# Extraction orders every net's wires again and drops the router's patches,
# so before the edit the base revision's own SPEF is read, and after it the
# database is saved before it is extracted
proc report_timing_now {label} {
  if {$::routed && $label eq "before"} {
    set spef [file rootname [flow_env FLOW_ECO_BASE]].spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef
  } elseif {$::routed} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/eco_device_$label.spef
    read_spef -corner ss $::build/eco_device_$label.spef
    read_spef -corner ff $::build/eco_device_$label.spef
  } else {
    estimate_parasitics -placement
  }
  report_stage_timing eco_device_$label
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::build/reports/eco_device_${label}_electrical.rpt
  report_checks -path_delay max -to [get_pins u_ctrl.lead_stall_reg/D] -format full \
    > $::build/reports/eco_device_${label}_stall.rpt
  set slack [get_property [get_pins u_ctrl.lead_stall_reg/D] slack_max]
  puts "eco_device: $label, setup slack into u_ctrl.lead_stall_reg [format %.1f $slack] ps"
}

report_timing_now before

# ------------------------------------------------------------------------------
# Hook nets and spares
# ------------------------------------------------------------------------------

# Synthesis keeps these nets by name. The close request is the only one whose
# readers change, and synthesis makes it the single net that carries it.
proc hook_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    error "eco_device: hook net $name is missing or has no driver"
  }
  return $net
}

# A hook that repair has buffered is tapped on the copy whose driver lies
# nearest the spares, so that the new loads add little wire to its tree
set spare_gates [insts_matching spare_g_ctrl_*]
set spare_flops [insts_matching spare_ff_ctrl_*]
lassign [centroid $spare_gates] anchor_x anchor_y

proc distance_to_anchor {inst} {
  lassign [centroid [list $inst]] x y
  return [expr {abs($x - $::anchor_x) + abs($y - $::anchor_y)}]
}

proc nearest_copy {net} {
  set best $net
  set best_distance [distance_to_anchor [[$net getFirstOutput] getInst]]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set copy [[$inst findITerm Y] getNet]
      if {$copy eq "NULL"} {
        continue
      }
      lappend queue $copy
      set distance [distance_to_anchor $inst]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
  }
  puts "eco_device: [$net getName] tapped on [$best getName], [format %.1f $best_distance] um from the spares"
  return $best
}

set close_request [hook_net u_ctrl.close_request]
set pop           [nearest_copy [hook_net u_ctrl.pop]]
set fix           [nearest_copy [hook_net u_ctrl.fix]]
set rollback      [nearest_copy [hook_net u_ctrl.rollback]]
set reset         [nearest_copy [hook_net u_ctrl.reset]]
set store_enable  {}
set store_device  {}
foreach bit {0 1} {
  lappend store_enable [nearest_copy [hook_net "u_ctrl.head_st_en\\\[$bit\\\]"]]
  lappend store_device [nearest_copy [hook_net "head_st_attr\\\[$bit\\\]"]]
}

# Repair may have cloned the request's gate, and a clone would keep some
# readers on the old request
proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return [lsort $nets]
}

set close_driver [[$close_request getFirstOutput] getInst]
set close_inputs [input_nets $close_driver]
set first_input  [$block findNet [lindex $close_inputs 0]]
foreach iterm [$first_input getITerms] {
  set other [$iterm getInst]
  if {$other ne $close_driver && [$other getMaster] eq [$close_driver getMaster]
      && [input_nets $other] eq $close_inputs} {
    error "eco_device: [$other getName] is a clone of the close request's gate [$close_driver getName]"
  }
}

set close_loads {}
foreach iterm [$close_request getITerms] {
  if {[$iterm isInputSignal]} {
    lappend close_loads $iterm
  }
}
if {[llength $close_loads] == 0} {
  error "eco_device: u_ctrl.close_request has no reader"
}

# Spares of the controller group: gates with every input on the group's tie,
# and flops whose D is on it
set spare_tie_cell [$block findInst spare_tie_ctrl]
if {$spare_tie_cell eq "NULL" || [set spare_tie [[$spare_tie_cell findITerm L] getNet]] eq "NULL"} {
  error "eco_device: no spare_tie_ctrl cell or net"
}
puts "eco_device: [llength $spare_gates] spare gates and [llength $spare_flops] spare flops in group ctrl"

# Every master and place is kept, so that cells added and moved are counted
# against the database as it was read
set before [dict create]
# Each signal net's pins, so that the nets whose pins the edit changes are
# found after it
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set added {}

# Takes the free spare of a master nearest the anchor, or adds a cell of that
# master where the group has none left. A routed database loses its filler
# before the first cell is added.
set used {}
set fillers_removed 0

proc take_spare {master} {
  set kind [string tolower [lindex [split $master _] 0]]
  set best ""
  set best_distance 0
  foreach inst $::spare_gates {
    if {![string match "spare_g_ctrl_${kind}_*" [$inst getName]] || $inst in $::used} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne $::spare_tie} {
        set free 0
      }
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    set distance [distance_to_anchor $inst]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    $best setDoNotTouch 0
    lappend ::used $best
    return $best
  }

  set name eco_device_${kind}_[llength $::added]
  set inst [add_cell $master $name $::anchor_x $::anchor_y]
  lappend ::used $inst
  puts "eco_device: no free $kind spare, added $name"
  return $inst
}

proc add_cell {master name x y} {
  if {$::routed && !$::fillers_removed} {
    remove_fillers
    set ::fillers_removed 1
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco_device: cell $name exists already"
  }
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc connect_pins {inst connections} {
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco_device: net $name exists already"
  }
  return $net
}

# ------------------------------------------------------------------------------
# Spare flop
# ------------------------------------------------------------------------------

# The free flop nearest the spare gates becomes the device-close register.
# Its clock, scan input and scan output stay as they are, and its inverted
# output is taken from the scan net that it already drives.
set flop ""
foreach inst $spare_flops {
  if {[[$inst findITerm D] getNet] ne $spare_tie} {
    continue
  }
  set distance [distance_to_anchor $inst]
  if {$flop eq "" || $distance < $flop_distance} {
    set flop $inst
    set flop_distance $distance
  }
}
if {$flop eq ""} {
  error "eco_device: no free spare flop in group ctrl"
}

proc flop_links {flop} {
  set links [dict create]
  foreach pin {CLK SI SE QN} {
    set net [[$flop findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "eco_device: [$flop getName]/$pin is open"
    }
    dict set links $pin [$net getName]
  }
  set readers {}
  set scan_out [[$flop findITerm QN] getNet]
  foreach iterm [$scan_out getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend readers "[[$iterm getInst] getName]/SI"
    }
  }
  foreach port [$scan_out getBTerms] {
    lappend readers [$port getName]
  }
  dict set links readers [lsort $readers]
  return $links
}
set flop_before [flop_links $flop]
set device_close_n [[$flop findITerm QN] getNet]
puts "eco_device: [$flop getName] takes device_close, clock [dict get $flop_before CLK],\
  scan in [dict get $flop_before SI], scan out to [dict get $flop_before readers]"

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------

if {$routed} {
  global_route -start_incremental
}

# device_close next state, with its inverted output q_n:
#   store  = st_en[0] & attr[0] | st_en[1] & attr[1]
#   hold   = ~((q_n | fix) & ~(pop & store))    = pop & store | device_close & ~fix
#   next   = hold & ~(reset | rollback)
set device_store   [new_net u_ctrl.device_store]
set device_set_n   [new_net u_ctrl.device_set_n]
set device_hold    [new_net u_ctrl.device_hold]
set device_keep    [new_net u_ctrl.device_keep]
set device_next_n  [new_net u_ctrl.device_next_n]
set device_next    [new_net u_ctrl.device_next]

connect_pins [take_spare AO22x1_ASAP7_75t_L] [list \
  A1 [lindex $store_enable 0] A2 [lindex $store_device 0] \
  B1 [lindex $store_enable 1] B2 [lindex $store_device 1] Y $device_store]
connect_pins [take_spare NAND2x1_ASAP7_75t_L] [list A $pop B $device_store Y $device_set_n]
connect_pins [take_spare OAI21x1_ASAP7_75t_L] [list \
  A1 $device_close_n A2 $fix B $device_set_n Y $device_hold]
connect_pins [take_spare NOR2x1_ASAP7_75t_L] [list A $reset B $rollback Y $device_keep]
connect_pins [take_spare NAND2x1_ASAP7_75t_L] [list A $device_hold B $device_keep Y $device_next_n]
connect_pins [take_spare INVx1_ASAP7_75t_L] [list A $device_next_n Y $device_next]
connect_pins $flop [list D $device_next]

# The request keeps its name on the new term, as in the patched RTL, and its
# readers move to it
$close_request rename u_ctrl.close_request_base
set close_request_n [new_net u_ctrl.close_request_n]
set close_request_device [new_net u_ctrl.close_request]
connect_pins [take_spare INVx1_ASAP7_75t_L] [list A $close_request Y $close_request_n]
connect_pins [take_spare NAND2x1_ASAP7_75t_L] [list A $close_request_n B $device_close_n Y $close_request_device]
foreach iterm $close_loads {
  $iterm disconnect
  $iterm connect $close_request_device
}

# ------------------------------------------------------------------------------
# Long taps
# ------------------------------------------------------------------------------

# A spare input far from every pin of its hook net would hang a long branch
# on that net. In run 21 the branch of head_st_attr[1] gave the spare AO22
# 293 ps of slew against 250, even after its driver had taken the fastest
# flavour. A branch longer than 30 um, which adds about 6 fF to the net or as
# much as ten inverter inputs, gets buffers of its own instead. The first stands
# beside the net's pin nearest the spare, so that the hook net gains one input
# pin. On longer branches the wire alone sets the slew (on the placement
# estimate a BUFx4 gave 84 ps at the end of 78 um and 283 ps at the end of
# 162 um), so the buffers are spread evenly toward the spare, one per 80 um.
set tap_limit  30.0
set tap_span   80.0
set tap_master BUFx4_ASAP7_75t_L

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set hook_taps [list pop $pop fix $fix rollback $rollback reset $reset \
  store_enable_0 [lindex $store_enable 0] store_device_0 [lindex $store_device 0] \
  store_enable_1 [lindex $store_enable 1] store_device_1 [lindex $store_device 1]]
set tap_buffers 0
foreach {label net} $hook_taps {
  set spare_pins {}
  set net_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] in $used} {
      lappend spare_pins $iterm
    } else {
      lappend net_pins $iterm
    }
  }
  foreach spare_pin $spare_pins {
    lassign [pin_point $spare_pin] x y
    set nearest ""
    foreach iterm $net_pins {
      lassign [pin_point $iterm] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $iterm
        set nearest_distance $distance
      }
    }
    set spare_inst [$spare_pin getInst]
    set spare_name "[$spare_inst getName]/[[$spare_pin getMTerm] getName]"
    set nearest_name "[[$nearest getInst] getName]/[[$nearest getMTerm] getName]"
    set branch "[format %.1f $nearest_distance] um from $nearest_name"
    if {$nearest_distance <= $tap_limit} {
      puts "eco_device: tap $spare_name on [$net getName], $branch"
      continue
    }

    lassign [pin_point $nearest] start_x start_y
    set count [expr {int(ceil($nearest_distance / $tap_span))}]
    set source $net
    for {set k 0} {$k < $count} {incr k} {
      set step [expr {double($k) / $count}]
      set buffer [add_cell $tap_master eco_device_tap_${label}_$k \
        [expr {$start_x + ($x - $start_x) * $step}] [expr {$start_y + ($y - $start_y) * $step}]]
      set tap_net [new_net u_ctrl.${label}_tap_$k]
      connect_pins $buffer [list A $source Y $tap_net]
      set source $tap_net
    }
    connect_pins $spare_inst [list [[$spare_pin getMTerm] getName] $source]
    incr tap_buffers $count
    puts "eco_device: tap $spare_name on [$net getName], $branch, buffered by $count x $tap_master"
  }
}
puts "eco_device: $tap_buffers buffers on the hook taps longer than $tap_limit um"

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

# Only added cells are legalised. Every other cell is locked meanwhile.
if {[llength $added]} {
  legalise_cells $added
}
check_placement -verbose

# Cells added or moved, and the nets of every cell that was rewired or moved
set rewired [concat $used [list $flop]]
set cells_added 0
set cells_moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr cells_added
  } elseif {[lrange [dict get $before $name] 1 end] ne [$inst getLocation]} {
    incr cells_moved
    lappend rewired $inst
  }
}
# A net is routed again when the edit gave it other pins (the new nets among
# them), or when one of its cells moved. The clock, scan enable and scan nets
# of the rewired flop keep their pins and their wires.
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst $rewired {
  if {$inst in $used || $inst eq $flop} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  puts "eco_device: net $name, [llength [$net getITerms]] pins, routed again"
}
puts "eco_device: [llength $used] gates and 1 flop rewired, $cells_added cells added, $cells_moved moved,\
  [dict size $touched] nets to route"

# The touched nets get new guides and lose their wires; every other wire is
# kept. A full route of the block for a functional ECO changes the parasitics
# of every net, which a top-level owner does not accept as a late change.
#
# The router computes pin access again for the whole block, now with the kept
# wires in place. In run 17-clock-slew, and in run 21-rtl-memory on run 20's
# database, that left one pin of an untouched net without an access point
# (DRT-1231, u_ring.ring_holding[4]_reg/SE), and the router stopped. A
# pin_access of the session's own ahead of a route with -no_pin_access stopped
# on the same pin (run 21); the routing stage's access points alone cannot
# serve either, since the spares' outputs had no net then and so no access
# point. With that pin's net unrouted as well, the route went past it (run
# 21). A pin that the router reports without an access point therefore has
# its net's wires removed too, in a new session that make starts with the
# pins so far (route_changed_nets in flow/lib/wires.tcl, flow/eco.mk).
set rerouted {}
if {$routed} {
  set rerouted [route_changed_nets eco_device [dict values $touched] $fillers_removed]
}

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

set flop_after [flop_links $flop]
foreach key {CLK SI SE QN readers} {
  if {[dict get $flop_before $key] ne [dict get $flop_after $key]} {
    error "eco_device: [$flop getName] $key changed from [dict get $flop_before $key] to [dict get $flop_after $key]"
  }
}
puts "eco_device: [$flop getName] kept its clock, scan enable and scan neighbours"

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# A placed database has not yet had the finish stage's renaming of nets that
# share a name with an instance, which Verilog cannot hold
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "eco_device: net [$net getName] renamed [$net getName]_net"
    $net rename "[$net getName]_net"
  }
}

set result [flow_env FLOW_ECO_TO]
write_def $build/$result.def
write_verilog $build/$result.v
write_sdc -no_timestamp $build/$result.sdc
stage_save $result.odb

# ------------------------------------------------------------------------------
# Timing after the edit
# ------------------------------------------------------------------------------

report_timing_now after
if {$routed} {
  file copy -force $build/eco_device_after.spef $build/[flow_env FLOW_ECO_TO].spef
}
report_checks -path_delay max -through [get_nets u_ctrl.close_request] -format full \
  > $build/reports/eco_device_close_request.rpt
report_checks -path_delay max -to [get_pins [$flop getName]/D] -format full \
  > $build/reports/eco_device_flop.rpt

# Slew and load on every net that the edit changed
set nets_report $build/reports/eco_device_nets.rpt
file delete $nets_report
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set stream [open $nets_report a]
  puts $stream "net [$net getName]"
  close $stream
  report_check_types -max_slew -max_capacitance -max_fanout -verbose \
    -net [get_nets [$net getName]] >> $nets_report
}
set edit_pins {}
foreach inst [lsort -unique [concat $used $added]] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $spare_tie} {
      lappend edit_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach pin [lsort $edit_pins] {
  set slew [get_property [get_pins $pin] slew_max]
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  puts "eco_device: slew at $pin [format %.1f $slew] ps, net $net"
}

set out [open $build/reports/eco_device_cells.rpt w]
puts $out "input          [flow_env FLOW_ECO_BASE]"
puts $out "routed         $routed"
puts $out "cells_added    $cells_added"
puts $out "cells_moved    $cells_moved"
if {$routed} {
  puts $out "nets_rerouted  [llength $rerouted]"
  foreach name $rerouted {
    puts $out "rerouted       $name"
  }
}
puts $out "device_close   [$flop getName]"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rewired] {
  puts $out "rewired        [$inst getName] [[$inst getMaster] getName]"
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added] {
  puts $out "added          [$inst getName] [[$inst getMaster] getName]"
}
close $out
report_stage_area eco_device

