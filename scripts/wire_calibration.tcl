# ------------------------------------------------------------------------------
# wire_calibration.tcl : pre-route wire estimates against extracted wires
# ------------------------------------------------------------------------------

# Reads a routed database and its SPEF, and compares the wire capacitance and
# the setup slack that placement and global-route estimates give with the
# extracted ones. Environment: FLOW_BUILD (report folder), CALIBRATION_DB,
# CALIBRATION_SPEF, CALIBRATION_R (resistance factors to try),
# CALIBRATION_C_PLACEMENT and CALIBRATION_C_GROUTE (capacitance factors).

source flow/lib/flow.tcl
set ::clock_tree_built 1
set stage_input [flow_env CALIBRATION_DB]
source flow/lcu/setup.tcl
set_propagated_clock [all_clocks]

# Every 25th signal net with at least one load
set sample {}
set index 0
foreach net [get_nets -hierarchical *] {
  incr index
  if {$index % 25 != 0} {
    continue
  }
  set name [get_full_name $net]
  if {[llength [get_pins -of_objects $net]] < 2} {
    continue
  }
  lappend sample $name
}

proc wire_cap {name} {
  sta::redirect_string_begin
  report_net -digits 5 $name
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+(?:[eE][-+]?[0-9]+)?)} $text -> value]} {
    error "calibration: no wire capacitance for $name"
  }
  return $value
}

proc measure {label} {
  set total 0.0
  foreach name $::sample {
    set value [wire_cap $name]
    dict set ::caps $label $name $value
    set total [expr {$total + $value}]
  }
  set wns [sta::worst_slack -corner ss -max]
  set tns [sta::total_negative_slack -corner ss -max]
  puts $::report [format "%-22s %10.1f %9.1f %10.1f" $label $total $wns $tns]
  return $total
}

file mkdir $build/reports
set report [open $build/reports/wire_calibration.rpt w]
puts $report "sample_nets [llength $sample]"
puts $report [format "%-22s %10s %9s %10s" model wire_cap_fF wns_ps tns_ps]

# ------------------------------------------------------------------------------
# Extracted wires
# ------------------------------------------------------------------------------

read_spef -corner ss [flow_env CALIBRATION_SPEF]
read_spef -corner ff [flow_env CALIBRATION_SPEF]
set extracted [measure extracted]

# ------------------------------------------------------------------------------
# Estimates, with resistance and capacitance scaled
# ------------------------------------------------------------------------------

# The placement estimate scales the platform's signal wire values, the global
# route estimate its layer values
set c_placement [flow_env CALIBRATION_C_PLACEMENT 1.0]
set c_groute    [flow_env CALIBRATION_C_GROUTE 1.0]
foreach r_scale [flow_env CALIBRATION_R 1.0] {
  source $platform/setRC.tcl
  set_wire_rc -signal -resistance [expr {3.23151E-02 * $r_scale}] -capacitance [expr {1.73323E-01 * $c_placement}]
  foreach {layer r c} {M2 4.62311E-02 1.84542E-01 M3 3.63251E-02 1.53955E-01 M4 2.03083E-02 1.89434E-01
                       M5 1.93005E-02 1.71593E-01 M6 1.18619E-02 1.76146E-01 M7 1.25311E-02 1.47030E-01} {
    set_layer_rc -layer $layer -resistance [expr {$r * $r_scale}] -capacitance [expr {$c * $c_groute}]
  }
  estimate_parasitics -placement
  set placement [measure "placement r$r_scale c$c_placement"]
  estimate_parasitics -global_routing
  set groute [measure "global_route r$r_scale c$c_groute"]
  puts $report [format "  ratio extracted/placement %.3f, extracted/global_route %.3f" \
    [expr {$extracted / $placement}] [expr {$extracted / $groute}]]
}
close $report
puts [exec cat $build/reports/wire_calibration.rpt]
