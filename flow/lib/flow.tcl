# ------------------------------------------------------------------------------
# flow.tcl : procedures shared by the stage scripts
# ------------------------------------------------------------------------------

proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "environment variable $name is not set"
  }
  return $default
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

# Instances are found by a tag in their flattened name, never by full path
proc insts_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_by_tag {tag} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${tag}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro tag $tag matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc centroid {insts} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst $insts {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

# ------------------------------------------------------------------------------
# Stage bookkeeping
# ------------------------------------------------------------------------------

proc stage_begin {name} {
  set ::stage_name $name
  set ::stage_start [clock seconds]
  file mkdir $::build/reports
  puts "stage $name: begin"
}

proc stage_save {file} {
  write_db $::build/$file
  set seconds [expr {[clock seconds] - $::stage_start}]
  puts "stage $::stage_name: wrote $file after $seconds s"
}

proc report_stage_timing {label} {
  set file $::build/reports/${label}_timing.rpt
  set out [open $file w]
  foreach corner {ss ff} {
    puts $out "corner $corner"
    puts $out "  wns_setup_ps [format %.1f [sta::worst_slack -corner $corner -max]]"
    puts $out "  tns_setup_ps [format %.1f [sta::total_negative_slack -corner $corner -max]]"
    puts $out "  wns_hold_ps  [format %.1f [sta::worst_slack -corner $corner -min]]"
    puts $out "  tns_hold_ps  [format %.1f [sta::total_negative_slack -corner $corner -min]]"
  }
  close $out
  report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $::build/reports/${label}_setup_paths.rpt
  report_checks -path_delay min -scenes ff -group_path_count 10 \
    > $::build/reports/${label}_hold_paths.rpt
  puts "stage $::stage_name: [string trim [exec cat $file]]"
}

proc report_stage_area {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0.0
  set macros 0.0
  set count 0
  set vt {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
      incr count
      regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
      dict incr vt $flavour
    }
  }
  set out [open $::build/reports/${label}_area.rpt w]
  puts $out "core_area_um2    [format %.1f $core_area]"
  puts $out "cell_area_um2    [format %.1f $cells]"
  puts $out "macro_area_um2   [format %.1f $macros]"
  puts $out "cells            $count"
  puts $out "utilisation_pct  [format %.1f [expr {100.0 * ($cells + $macros) / $core_area}]]"
  dict for {flavour number} $vt {
    puts $out "cells_[format %-11s $flavour] $number ([format %.1f [expr {100.0 * $number / $count}]]%)"
  }
  close $out
}

# ------------------------------------------------------------------------------
# Stall loop reserve
# ------------------------------------------------------------------------------

# The stall loop keeps 60 ps of setup slack for the term that the ECO adds to
# it, so repair sees its register with that much more uncertainty. Reports
# are written with the reserve taken off again.
proc stall_reserve {on} {
  set uncertainty [expr {$on ? 95 : 35}]
  set_clock_uncertainty -setup $uncertainty [get_pins u_ctrl.lead_stall_reg/CLK]
}

# ------------------------------------------------------------------------------
# Flow margins
# ------------------------------------------------------------------------------

# Routed wires gave up to 81 ps more slew than the estimates that repair had
# met (43 pins over the 250 ps limit in run 11-full-pass), so the stages before
# routing repair slew to 220 ps. The ECO stage sets its own margin.
proc flow_margins {} {
  set_max_transition 220 [current_design]
}
