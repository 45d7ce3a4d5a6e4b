# ------------------------------------------------------------------------------
# check_gate.tcl : constraints, macros and supplies of a placed database
# ------------------------------------------------------------------------------

source flow/lib/flow.tcl
set stage_input [flow_env GATE_ODB]

source flow/lcu/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report_dir [flow_env FLOW_BUILD]/gate
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  > $report_dir/check_setup.rpt
set lines [split [string trim [exec cat $report_dir/check_setup.rpt]] "\n"]
puts "gate: check_setup [llength [lsearch -all -regexp $lines {\S}]] [lindex $lines 0]"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set faults {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "$name is in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getName] > $name &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
puts "gate: macros [llength $faults] [llength $macros] macros [lrange $faults 0 4]"

set placement_rpt $report_dir/check_placement.rpt
if {[catch {check_placement -verbose -report_file_name $placement_rpt} message]} {
  puts "gate: placement 1 $message"
} else {
  puts "gate: placement 0 legal"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [dict get {POWER VDD GROUND VSS} $type]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "gate: supply_pins [llength $open] [lrange $open 0 4]"

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/grid_$net.rpt} message]} {
    puts "gate: grid_$net 1 $message"
  } else {
    puts "gate: grid_$net 0 connected"
  }
}

puts "gate: done"
