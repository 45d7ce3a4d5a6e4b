# ------------------------------------------------------------------------------
# eco.tcl : repair on extracted wires of the routed database
# ------------------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/lib/wires.tcl
set ::clock_tree_built 1
set stage_input [flow_env FLOW_BUILD]/[flow_env FLOW_ECO_FROM].odb
source flow/lcu/setup.tcl
set mode [expr {[string match *shift* [flow_env FLOW_SDC]] ? "shift" : "func"}]
set step [flow_env FLOW_ECO_STEP]
stage_begin eco_${mode}_$step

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

  # Port budgets count from the register nearest the mean clock arrival, which
  # the SDC picks when it is read. Read at load time, before any parasitics,
  # it picked a late register in run 15-full-pass: inputs looked 78 ps worse
  # for setup and 10 ps better for hold than at sign-off. Read again on the
  # extracted wires, it picks as sign-off does.
  source [flow_env FLOW_SDC]
  set_max_transition 240 [current_design]
  report_stage_timing $label
  report_checks -path_delay max -to [get_pins u_ctrl.lead_stall_reg/D] -format full > $::build/reports/${label}_stall.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/reports/${label}_electrical.rpt
}

# A flavour swap keeps the layout: the three flavours of a cell share one
# footprint and pin shapes, so every wire stays valid. The swaps pass over
# dont_touch cells (the spare gates), which the database refuses to change.
proc layout_key {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} cell
  return [list $cell {*}[$inst getLocation] [$inst getOrient]]
}

# ------------------------------------------------------------------------------
# Apply step
# ------------------------------------------------------------------------------

# The repair step runs in a session of its own and leaves only its list of
# swaps. Inside that session the resizer reroutes every net that it changed
# through the global router, which drops the net's detailed wires: in run
# 13-full-pass the 37 setup swaps left 106 nets with no wire. Here the swaps
# go onto the routed database as it was read, and no router runs.
if {$step eq "apply"} {
  set stream [open $build/[flow_env FLOW_ECO_TO].swaps]
  set swaps [read $stream]
  close $stream
  foreach {name master_name} $swaps {
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "eco: swap of $name to $master_name names no instance or master"
    }
    set key [layout_key $inst]
    $inst swapMaster $master
    if {[layout_key $inst] ne $key} {
      error "eco: swap of $name to $master_name changes its layout"
    }
  }
  puts "eco: [expr {[llength $swaps] / 2}] threshold swaps applied"
  check_wires eco
  report_stage_area eco_$mode
  stage_save [flow_env FLOW_ECO_TO].odb

  # Extraction orders every net's wires again and drops the router's patches
  # (the M2 stubs that meet the minimum area at stacked vias), so it runs only
  # once the database is saved. Run 13-full-pass lost 190,000 patches this way
  # and broke the kit's DRC deck (V1.M2.EN.2) across the block.
  report_extracted eco_${mode}_after
  exit
}

# ------------------------------------------------------------------------------
# Repair step
# ------------------------------------------------------------------------------

report_extracted eco_${mode}_before

set before [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [layout_key $inst]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Slew by threshold swaps
# ------------------------------------------------------------------------------

# The routed wires still gave 7 pins over the slew limit in run
# 13-full-pass, after repair to a margin before routing. A buffer or a larger
# cell would need new wires; the fast flavour of the same driver keeps its
# footprint and drives harder. Each driver of a net with a pin over the limit
# takes its SLVT flavour, for at most three rounds.
proc slew_violators {} {
  set file $::build/reports/eco_slew_scan.rpt
  report_check_types -max_slew -violators > $file
  set pins {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: slew report line not understood: $line"
    }
  }
  close $stream
  return $pins
}

proc slew_swaps {block} {
  set swaps 0
  for {set round 0} {$round < 3} {incr round} {
    set drivers [dict create]
    foreach name [slew_violators] {
      set slash [string last / $name]
      if {$slash < 0} {
        continue
      }
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
      }
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: pin $name of the slew report not found"
      }
      foreach term [[$iterm getNet] getITerms] {
        if {[$term isOutputSignal]} {
          dict set drivers [[$term getInst] getName] [$term getInst]
        }
      }
    }
    set round_swaps 0
    dict for {name inst} $drivers {
      if {[$inst isDoNotTouch]} {
        continue
      }
      set cell [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_(L|R)$} $cell {_ASAP7_75t_SL} fast]} {
        continue
      }
      set master [[ord::get_db] findMaster $fast]
      if {$master eq "NULL"} {
        continue
      }
      $inst swapMaster $master
      incr round_swaps
    }
    puts "eco: slew round $round, [dict size $drivers] drivers, $round_swaps swapped to SLVT"
    if {$round_swaps == 0} {
      break
    }
    incr swaps $round_swaps
  }
  return $swaps
}

if {$mode eq "func"} {
  puts "eco: [slew_swaps $block] slew swaps, [llength [slew_violators]] pins over the limit after them"
}

# ------------------------------------------------------------------------------
# Hold by threshold swaps
# ------------------------------------------------------------------------------

# A hold buffer needs new wires, a slower flavour of a cell on the path does
# not. Each combinational cell on a path that misses hold takes the next
# slower flavour (SLVT to LVT, LVT to RVT) and keeps it only while every pin
# of the cell keeps positive setup slack, for at most four rounds. Registers
# and clock gates keep their flavour, since they load the clock tree.
proc slower_flavour {cell} {
  if {[regsub {_ASAP7_75t_SL$} $cell {_ASAP7_75t_L} slower]} {
    return $slower
  }
  if {[regsub {_ASAP7_75t_L$} $cell {_ASAP7_75t_R} slower]} {
    return $slower
  }
  return ""
}

proc setup_slack_of {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc faster_flavour {cell} {
  if {[regsub {_ASAP7_75t_R$} $cell {_ASAP7_75t_L} faster]} {
    return $faster
  }
  if {[regsub {_ASAP7_75t_L$} $cell {_ASAP7_75t_SL} faster]} {
    return $faster
  }
  return ""
}

proc hold_slack_of {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Combinational cells on the worst path of each endpoint under 0 ps. Paths
# are gone once a cell changes, so the cells are listed first.
proc path_cells {delay} {
  set cells [dict create]
  set ends [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 5000 -endpoint_path_count 1]
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} [get_property $cell ref_name]]} {
          dict set cells [get_full_name $cell] $cell
        }
      }
    }
  }
  return [list [llength $ends] $cells]
}

proc hold_swaps {} {
  set swaps 0
  for {set round 0} {$round < 4} {incr round} {
    lassign [path_cells min] end_count cells
    set round_swaps 0
    dict for {name cell} $cells {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst isDoNotTouch]} {
        continue
      }
      set old [$inst getMaster]
      set master [[ord::get_db] findMaster [slower_flavour [$old getName]]]
      if {$master eq "NULL"} {
        continue
      }
      $inst swapMaster $master
      if {[setup_slack_of $cell] < 0} {
        $inst swapMaster $old
        continue
      }
      incr round_swaps
    }
    puts "eco: hold round $round, $end_count endpoints under 0, $round_swaps swapped to a slower flavour"
    incr swaps $round_swaps
    if {$round_swaps == 0} {
      break
    }
  }
  return $swaps
}

# The resizer's threshold-swap sequence also sized up two cells in run
# 16-full-pass and swapped the pins of a third, which the routed wires do not
# follow. Setup swaps are therefore made here: each combinational cell on a
# failing path takes the next faster flavour, kept only where its setup slack
# improves and its hold slack stays positive.
proc setup_swaps {} {
  set swaps 0
  for {set round 0} {$round < 8} {incr round} {
    lassign [path_cells max] end_count cells
    set round_swaps 0
    dict for {name cell} $cells {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst isDoNotTouch]} {
        continue
      }
      set old [$inst getMaster]
      set master [[ord::get_db] findMaster [faster_flavour [$old getName]]]
      if {$master eq "NULL"} {
        continue
      }
      set before [setup_slack_of $cell]
      $inst swapMaster $master
      if {[setup_slack_of $cell] <= $before || [hold_slack_of $cell] < 0} {
        $inst swapMaster $old
        continue
      }
      incr round_swaps
    }
    puts "eco: setup round $round, $end_count endpoints under 0, $round_swaps swapped to a faster flavour"
    incr swaps $round_swaps
    if {$round_swaps == 0} {
      break
    }
  }
  return $swaps
}

# Setup is repaired by threshold swaps alone. Any other move needs new wires,
# and detailed routing of a routed block of this size takes as long and as
# much memory as the first routing: in run 13-full-pass a reroute for four
# slew buffers reached 41 GB at eight threads and reported 1.3 million
# violations after 11 minutes. Hold needs no margin here, since these
# parasitics are the ones sign-off extracts. The shift mode has the same
# wires and limits, so it repairs hold only.
# The swaps change only a cell's threshold suffix, so a hold buffer stays a
# hold buffer of the same layout (the resizer's own swaps may turn one into a
# plain buffer, and are not used). A hold buffer on a failing setup path is
# swapped like any other cell, and kept only if hold stays met.
stall_reserve 1
if {$mode eq "func"} {
  puts "eco: [setup_swaps] setup swaps"
}
puts "eco: [hold_swaps] hold swaps"
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_*]
repair_timing -hold -hold_margin 0
set_dont_use [get_lib_cells */HB*xp67_ASAP7_*]
stall_reserve 0

# Hold buffers would need a detailed route of the whole block, so the stage
# stops instead and the margin before routing must cover hold
set swaps {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [layout_key $inst]} {
    lappend changed $name
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend swaps $name [[$inst getMaster] getName]
  }
}
if {[llength $changed]} {
  report_checks -path_delay min -group_path_count 20 > $build/reports/eco_${mode}_hold_left.rpt
  error "eco: repair added or moved [llength $changed] cells ([lrange $changed 0 4]), which needs new wires"
}
set stream [open $build/[flow_env FLOW_ECO_TO].swaps w]
puts $stream $swaps
close $stream
puts "eco: [expr {[llength $swaps] / 2}] threshold swaps, no cell added or moved"
