# ------------------------------------------------------------------------------
# eco_size.tcl : setup by larger drive strengths on the routed database
# ------------------------------------------------------------------------------

# Threshold swaps keep every wire, but once a failing path is SLVT throughout
# they can do no more (run 22-four-faults: two endpoints 20.5 ps short after
# 66 swaps, with their capture registers clocked 124 ps before the launching
# one). This step takes the endpoints under a margin to it in two ways, both
# of which need new wires:
# - useful skew: a capture register whose input has hold slack to spare and
#   whose output has setup slack to spare is clocked later, through a buffer
#   chain in front of its clock pin;
# - larger drive strengths of the same function and flavour for the cells on
#   the paths still under the margin.
# Added and resized cells are legalised with every other cell locked, and the
# nets of every added, resized or moved cell are routed again with all other
# wires kept. When no endpoint is under the margin nothing is done, and the
# input database is saved as it is.

source flow/lib/flow.tcl
source flow/lib/wires.tcl
set ::clock_tree_built 1
set stage_input [flow_env FLOW_BUILD]/[flow_env FLOW_ECO_FROM].odb
source flow/lcu/setup.tcl
stage_begin eco_size

set block [ord::get_db_block]
set db    [ord::get_db]

# The same slew margin as the threshold swaps
set_max_transition 240 [current_design]

define_process_corner -ext_model_index 0 X

# Setup margin in ps, so that the rerouted nets' new parasitics do not take
# the endpoints under zero again. In run 22 the route of the edited nets made
# one wire of a path 22 ps slower than its estimate.
set margin 10.0

# ------------------------------------------------------------------------------
# Parasitics of the input database
# ------------------------------------------------------------------------------

# The threshold swaps' apply step extracted its database after saving it.
# Reading that extraction keeps the router's patches, which an extraction in
# this session would drop before the database is saved.
set spef [flow_env FLOW_ECO_SPEF]
read_spef -corner ss $spef
read_spef -corner ff $spef
source [flow_env FLOW_SDC]
set_max_transition 240 [current_design]
report_stage_timing eco_size_before

# ------------------------------------------------------------------------------
# Cells and paths
# ------------------------------------------------------------------------------

# The larger drive strengths of a cell: the same function (the name before the
# drive), the same flavour and the same signal pins, larger area. Fractional
# drives stay barred as in every stage.
proc signal_pins {master} {
  set pins {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {SIGNAL CLOCK}} {
      lappend pins [$term getName]
    }
  }
  return [lsort $pins]
}

proc larger_drives {master} {
  set name [$master getName]
  if {![regexp {^(.+?)x(\d+f?)_ASAP7_75t_(L|R|SL)$} $name -> function drive flavour]} {
    return {}
  }
  if {[regexp {^(HB|DFF|SDF|DHL|DLL|ICG|TIE)} $function]} {
    return {}
  }
  set pins [signal_pins $master]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set other_name [$other getName]
      if {![regexp "^${function}x(\\d+f?)_ASAP7_75t_${flavour}\$" $other_name]} {
        continue
      }
      set other_area [expr {double([$other getWidth]) * [$other getHeight]}]
      if {$other_area <= $area} {
        continue
      }
      if {[signal_pins $other] eq $pins} {
        lappend found [list $other_area $other]
      }
    }
  }
  return [lmap entry [lsort -real -index 0 $found] {lindex $entry 1}]
}

# Combinational cells on the worst path of each endpoint under the margin
proc cells_under {margin} {
  set cells [dict create]
  set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 -endpoint_path_count 1]
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|HB)} [get_property $cell ref_name]]} {
          dict set cells [get_full_name $cell] $cell
        }
      }
    }
  }
  return [list [llength $ends] $cells]
}

proc slack_of {cell which} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin $which]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------

set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
set added {}
set skewed {}
set resized [dict create]
set new_masters [dict create]
stall_reserve 1
lassign [cells_under $margin] end_count cells
puts "eco_size: $end_count endpoints under $margin ps"
if {$end_count} {
  global_route -start_incremental
  remove_fillers
}

# Useful skew. Each buffer delays the register's clock by about 27 ps at SS
# and less at FF. A chain of up to two buffers covers the endpoint's
# shortfall under the margin, as far as the register's input keeps 15 ps of
# hold slack and its outputs 40 ps of setup slack after 25 ps and 30 ps a
# buffer. Each endpoint's own register is skewed only once; the checks after
# the route report the result.
set skew_master [$db findMaster BUFx2_ASAP7_75t_R]
set skew_step_ps 25.0
set skew_hold_ps 15.0
set skew_output_step_ps 30.0
set skew_setup_ps 40.0
set skew_most 2
if {$end_count} {
  # The path ends are gone once the netlist changes, so their pins come first
  set end_pins [lmap path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 \
    -endpoint_path_count 1] {get_full_name [get_property $path_end endpoint]}]
  foreach pin_name $end_pins {
    set pin [get_pins $pin_name]
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst in $skewed} {
      continue
    }
    set hold_before [get_property $pin slack_min]
    set setup_before [get_property $pin slack_max]
    set outputs_slack 1e30
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $out slack_max]
      if {$slack ne "" && $slack < $outputs_slack} {
        set outputs_slack $slack
      }
    }
    set stages [expr {min(int(ceil(($margin - $setup_before) / $skew_step_ps)),
                          int(floor(($hold_before - $skew_hold_ps) / $skew_step_ps)),
                          int(floor(($outputs_slack - $skew_setup_ps) / $skew_output_step_ps)),
                          $skew_most)}]
    if {$stages < 1} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set k [llength $skewed]
    $clock_pin disconnect
    set from $leaf
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $skew_master eco_skew_${k}_$stage]
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block eco_skew_${k}_${stage}_clk]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $from
      [$buffer findITerm Y] connect $net
      lappend added $buffer
      set from $net
    }
    $clock_pin connect $from
    lappend skewed $inst
    puts "eco_size: [$inst getName] clocked through $stages buffers eco_skew_${k}_* from [$leaf getName],\
      setup [format %.1f $setup_before] ps, hold slack at [get_full_name $pin] [format %.1f $hold_before] ps before\
      and [format %.1f [get_property $pin slack_min]] ps after, outputs [format %.1f $outputs_slack] ps"
  }
}

# Larger drives. Each cell takes the one that gives it the best setup slack,
# if that slack is better than before, its hold slack stays met and the
# block's worst setup slack gets no worse (a larger input loads the cells
# before it). At most eight rounds; the stall loop keeps its reserve.
for {set round 0} {$end_count && $round < 8} {incr round} {
  lassign [cells_under $margin] round_ends cells
  set round_resized 0
  dict for {name cell} $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isDoNotTouch] || $inst in $added} {
      continue
    }
    set old [$inst getMaster]
    set best ""
    set best_slack [slack_of $cell slack_max]
    set worst_before [sta::worst_slack -corner ss -max]
    foreach master [larger_drives $old] {
      $inst swapMaster $master
      set slack [slack_of $cell slack_max]
      if {$slack > $best_slack + 0.5 && [slack_of $cell slack_min] >= 0
          && [sta::worst_slack -corner ss -max] >= $worst_before} {
        set best $master
        set best_slack $slack
      }
      $inst swapMaster $old
    }
    if {$best ne ""} {
      $inst swapMaster $best
      if {![dict exists $resized $name]} {
        dict set resized $name [$old getName]
      }
      dict set new_masters $name [$best getName]
      incr round_resized
    }
  }
  puts "eco_size: round $round, $round_ends endpoints under $margin ps, $round_resized cells resized"
  if {$round_ends == 0 || $round_resized == 0} {
    break
  }
}
stall_reserve 0
puts "eco_size: [llength $skewed] registers skewed, [dict size $resized] cells resized,\
  setup [format %.1f [sta::worst_slack -corner ss -max]] ps before the route"

set rerouted {}
if {$end_count} {
  # Only the added and resized cells are legalised; every other cell is
  # locked meanwhile
  legalise_cells [concat $added [lmap name [dict keys $resized] {$block findInst $name}]]
  check_placement -verbose

  set touched [dict create]
  set moved 0
  foreach inst [concat $added [lmap name [dict keys $resized] {$block findInst $name}]] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [$inst getLocation] ne [dict get $locations $name]} {
      incr moved
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && ![dict exists $resized $name]
        && [$inst getLocation] ne [dict get $locations $name]} {
      error "eco_size: locked cell $name moved"
    }
  }
  puts "eco_size: [llength $added] cells added, [dict size $resized] resized ($moved of them moved),\
    [dict size $touched] nets to route"
  set rerouted [route_changed_nets eco_size [dict values $touched] 1]
}

set out [open $build/reports/eco_size_cells.rpt w]
puts $out "cells_added    [llength $added]"
foreach inst $skewed {
  puts $out "skewed         [$inst getName]"
}
puts $out "cells_resized  [dict size $resized]"
puts $out "nets_rerouted  [llength $rerouted]"
dict for {name old_name} $resized {
  puts $out "resized        $name $old_name [dict get $new_masters $name]"
}
foreach name $rerouted {
  puts $out "rerouted       $name"
}
close $out

report_stage_area eco_size
stage_save [flow_env FLOW_ECO_TO].odb

# ------------------------------------------------------------------------------
# Timing after the edit
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so it runs once the database is saved
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/[flow_env FLOW_ECO_TO].spef
read_spef -corner ss $build/[flow_env FLOW_ECO_TO].spef
read_spef -corner ff $build/[flow_env FLOW_ECO_TO].spef
source [flow_env FLOW_SDC]
set_max_transition 240 [current_design]
report_stage_timing eco_size_after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_size_after_electrical.rpt
