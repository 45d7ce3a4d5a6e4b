# ------------------------------------------------------------------------------
# clock.tcl : clock tree, macro clock pins and hold repair
# ------------------------------------------------------------------------------

source flow/lib/flow.tcl
set stage_input [flow_env FLOW_BUILD]/3_place.odb
source flow/lcu/setup.tcl
stage_begin cts

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder puts the register files on a macro tree of their own, which
# clocks them well ahead of the flops and costs hold buffers. Their clock pins
# are taken off before the tree is built and hung on the register tree after.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin has no clock net"
    }
    dict set macro_clocks [$inst getName] [$net getName]
    $iterm disconnect
  }
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

set buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# ------------------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------------------

# Each macro gets a buffer of its own beside its clock pins, fed from the net
# two levels above the nearest leaf of its clock. The macro is then clocked
# about as late as the flops around it, with a sharp edge, instead of at the
# end of a long leaf wire. The two clock pins load 50 fF, so the buffer is the
# largest one: a BUFx4f gave them 160 ps of slew.
# Leaves of the clock gates' own branch arrive about 190 ps before the
# register leaves, so only leaves that clock flops are candidates.
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set below {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE" && [string match BUF* [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend below [$out getNet]
          }
        }
      }
    }
    if {[llength $below] == 0} {
      if {[drives_registers $net]} {
        lappend leaves $net
      }
    } else {
      lappend pending {*}$below
    }
  }
  return $leaves
}

set dbu [$block getDbUnitsPerMicron]
set index 0
dict for {macro root_name} $macro_clocks {
  set inst [$block findInst $macro]
  set pin_box [[$inst findITerm rclk] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set best ""
  set best_distance 1e18
  foreach net [leaf_nets [$block findNet $root_name]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $root_name for $macro"
  }
  set parent [[[$best getInst] findITerm A] getNet]

  # One level higher again, because the buffer's own 60 ps on the two clock
  # pins came on top of the leaf level: in run 13-full-pass the register files
  # were clocked 60 ps after the mean register arrival, which the read paths
  # into the filter counters lost
  set upper [$parent getFirstOutput]
  if {$upper ne "NULL" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
    set parent [[[$upper getInst] findITerm A] getNet]
  }

  # The buffer stands 1.5 um outside the pin edge, on the channel side
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set bx [expr {double([$box xMax]) / $dbu + 1.5}]
  } else {
    set bx [expr {double([$box xMin]) / $dbu - 1.5}]
  }
  set pins {}
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] connect $parent
    lappend pins [get_pins -of_objects [get_cells $macro] -filter "name == $pin"]
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$parent getName]] -load_pins $pins \
    -location [list $bx [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
  puts "macro clock $macro on [$parent getName] through clkbuf_macro_$index"
  incr index
}

# ------------------------------------------------------------------------------
# Leaf buffers behind the ingress clock gates
# ------------------------------------------------------------------------------

# The tree builder can leave a leaf buffer of a gated branch far from its
# sinks. In run 16-full-pass one behind an ingress clock gate stood 20 um south
# of its 15 sinks, and the routed 20 um M3 wire of 630 ohm between them gave
# 65.4 ps of clock slew at TT, over the limit of 60. Every leaf buffer of the
# trees below the ingress clock gates therefore goes to the centre of its
# sinks' box, which halves its longest branch, and the detailed placement
# below legalises it. A leaf driven by the gate itself keeps the gate where it
# is.
proc sinks_centre {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc driver_offset {net} {
  set inst [[$net getFirstOutput] getInst]
  set box [$inst getBBox]
  lassign [sinks_centre $net] x y
  set dx [expr {([$box xMin] + [$box xMax]) / 2 - $x}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2 - $y}]
  return [expr {hypot($dx, $dy) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set ingress_gates [insts_matching u_ingress.*.u_icg]
if {[llength $ingress_gates] == 0} {
  error "clock: no ingress clock gate found"
}
set ingress_leaves {}
foreach gate $ingress_gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    error "clock: [$gate getName] drives no net"
  }
  foreach net [leaf_nets $gated] {
    set driver [[$net getFirstOutput] getInst]
    if {$driver eq $gate} {
      continue
    }
    set master [$driver getMaster]
    lassign [sinks_centre $net] x y
    dict set ingress_leaves [$net getName] [driver_offset $net]
    $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $driver setPlacementStatus PLACED
  }
}
if {[dict size $ingress_leaves] == 0} {
  error "clock: no leaf buffer below the [llength $ingress_gates] ingress clock gates"
}

# ------------------------------------------------------------------------------
# Constraints with the built tree
# ------------------------------------------------------------------------------

# Port budgets now count from the mean clock arrival at the registers, found
# on the placement parasitics of the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
detailed_placement

# Each ingress leaf buffer's distance from its sinks' centre, as the tree
# builder left it and as legalised
set out [open $build/reports/cts_ingress_leaves.rpt w]
set worst_before 0.0
set worst_after 0.0
dict for {name before} $ingress_leaves {
  set after [driver_offset [$block findNet $name]]
  set worst_before [expr {max($worst_before, $before)}]
  set worst_after [expr {max($worst_after, $after)}]
  puts $out [format "%-70s %7.2f %7.2f" $name $before $after]
}
close $out
puts [format "clock: %d ingress leaf buffers at their sinks' centre, farthest %.1f um before and %.1f um after" \
  [dict size $ingress_leaves] $worst_before $worst_after]
estimate_parasitics -placement
source [flow_env FLOW_SDC]
flow_margins
set_propagated_clock [all_clocks]
report_clock_skew > $build/reports/cts_skew.rpt
report_clock_latency -include_internal_latency > $build/reports/cts_latency.rpt

# Port registers against the mean arrival
proc clock_arrival {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  return $values
}

set core_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match *DF* [get_property [get_cells -of_objects $pin] ref_name]] &&
      "core_clk" in [get_name [get_property $pin clocks]]} {
    lappend core_pins $pin
    set core_register([get_full_name $pin]) 1
  }
}
set all_arrivals [clock_arrival $core_pins]
set mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]

# Scan and test ports reach every flop and are left out
set functional_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_name $port]] && [get_name $port] ne "test_mode"} {
    lappend functional_inputs $port
  }
}
set functional_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_name $port]]} {
    lappend functional_outputs $port
  }
}
set port_pins {}
foreach pin [concat [get_fanout -from $functional_inputs -endpoints_only -flat] \
    [get_fanin -to $functional_outputs -startpoints_only -flat]] {
  if {[get_property $pin is_port]} {
    continue
  }
  set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
  if {$clock_pin ne "" && [info exists core_register([get_full_name $clock_pin])]} {
    lappend port_pins $clock_pin
  }
}
set port_arrivals [lsort -real [clock_arrival [lsort -unique $port_pins]]]
set out [open $build/reports/cts_port_registers.rpt w]
puts $out "register_mean_ps       [format %.1f $mean]"
puts $out "port_registers         [llength $port_arrivals]"
puts $out "port_earliest_ps       [format %.1f [lindex $port_arrivals 0]]"
puts $out "port_latest_ps         [format %.1f [lindex $port_arrivals end]]"
close $out

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

stall_reserve 1
repair_design
repair_timing -setup -repair_tns 100

# Hold is repaired at both corners. The hold buffers (HB*xp67) are let in for
# this step alone, because they give the most delay for their area.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
set_dont_use [get_lib_cells */HB*xp67_ASAP7_*]
stall_reserve 0

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_stage_timing cts
report_stage_area cts
stage_save 4_cts.odb
