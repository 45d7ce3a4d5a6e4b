# ------------------------------------------------------------------------------
# eco_clock.tcl : clock slew at the typical corner, on the routed database
# ------------------------------------------------------------------------------

# The specification limits clock slew at the typical corner, which no other
# stage loads. Run 16-full-pass gave 65.4 ps against 60 at eight flops of one
# ingress leaf net: its buffer stood 20 um south of its 15 sinks and fed them
# through a 20 um M3 wire of 630 ohm. The SLVT flavour of that buffer gave
# 64.2 ps, so the cure is a shorter wire, not a stronger driver.
#
# FLOW_ECO_STEP=measure reads the typical corner alone, extracts the wires and
# lists the leaf drivers of clock nets whose sinks are over the threshold
# below, with the centre of their sinks. With FLOW_ECO_TO set it writes that
# list; without it, it only reports (the check after the move).
# FLOW_ECO_STEP=move takes the list, moves each driver to the legal site
# nearest the centre of its sinks, gives its input and output nets new guides
# and routes the block again. With an empty list it keeps the database.

source flow/lib/flow.tcl
set build    [flow_env FLOW_BUILD]
set step     [flow_env FLOW_ECO_STEP]
set from     [flow_env FLOW_ECO_FROM]
set to       [flow_env FLOW_ECO_TO none]
set moves_file $build/5_2_eco_clock.moves

# 10% under the limit of 60 ps, for the wires that the move reroutes
set threshold_ps 54.0

# ------------------------------------------------------------------------------
# Measure step
# ------------------------------------------------------------------------------

if {$step eq "measure"} {
  set platform [flow_env FLOW_HOME]/platforms/asap7
  set lib_dir  $platform/lib/NLDM
  source $platform/liberty_suppressions.tcl

  # One corner only, as sign-off judges clock slew
  define_corners tt
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner tt [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib*]
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty -corner tt $lib_dir/$macro.lib
  }
  read_db $build/$from.odb
  set ::stage_name eco_clock_measure
  set ::stage_start [clock seconds]

  set ::clock_tree_built 1
  set ::scan_enable_free 1
  source [flow_env FLOW_SDC]

  # Extracted as the finish stage extracts. The file is written before it is
  # read, since the extractor's own values do not reach the timer.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_2_eco_clock_tt.spef
  read_spef $build/5_2_eco_clock_tt.spef

  # Every clock pin of a register, a clock gate or a register file
  set sinks [get_pins -hierarchical {*/CLK */rclk */wclk}]
  if {[llength $sinks] < 10000} {
    error "eco_clock: only [llength $sinks] clock pins found"
  }
  set worst 0.0
  set worst_pin ""
  set nets [dict create]
  foreach pin $sinks {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      error "eco_clock: no slew at [get_full_name $pin]"
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $threshold_ps} {
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
    }
  }

  set report [open $build/reports/eco_clock_${from}.rpt w]
  puts $report "clock slew at tt on $from: [llength $sinks] clock pins, worst [format %.1f $worst] ps at $worst_pin"
  puts $report "threshold [format %.1f $threshold_ps] ps: [dict size $nets] nets over it"
  set moves {}
  dict for {name net} $nets {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "eco_clock: net $name has [llength $driver] drivers"
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set xs {}
    set ys {}
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    # The centre of the sinks' box halves the longest branch
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set net_worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set net_worst [expr {max($net_worst, [get_property $pin slew_max])}]
    }
    lassign [$inst getLocation] old_x old_y
    puts $report "net $name: [llength $xs] sinks, worst [format %.1f $net_worst] ps,\
      driver [$inst getName] ([[$inst getMaster] getName]) at $old_x $old_y, sinks centred at $x $y"
    lappend moves [$inst getName] $x $y
  }
  close $report
  puts "eco_clock: [string trim [exec cat $build/reports/eco_clock_${from}.rpt]]"

  if {$to ne "none"} {
    set stream [open $moves_file w]
    puts $stream $moves
    close $stream
  }
  puts "stage eco_clock_measure: done after [expr {[clock seconds] - $::stage_start}] s"
  exit
}

# ------------------------------------------------------------------------------
# Move step
# ------------------------------------------------------------------------------

if {$step ne "move"} {
  error "eco_clock: unknown step $step"
}

source flow/lib/wires.tcl
set ::clock_tree_built 1
set stage_input $build/$from.odb
source flow/lcu/setup.tcl
stage_begin eco_clock_move

set block [ord::get_db_block]
set stream [open $moves_file]
set moves [read $stream]
close $stream
if {[llength $moves] == 0} {
  puts "eco_clock: no clock net over the threshold, database kept as it is"
  stage_save $to.odb
  exit
}

global_route -start_incremental

# The driver goes to the centre of its sinks, snapped to a site, and the
# placer legalises it with every other cell locked
set moved {}
set touched [dict create]
foreach {name x y} $moves {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_clock: no instance $name"
  }
  set master [$inst getMaster]
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend moved $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
legalise_cells $moved
check_placement -verbose
foreach inst $moved {
  puts "eco_clock: [$inst getName] placed at [$inst getLocation] [$inst getOrient]"
}

# Both nets of each moved driver get new guides: the tree's net above it and
# its leaf net
dict for {name net} $touched {
  puts "eco_clock: net $name gets new guides"
}
global_route -end_incremental

# The router's incremental mode, with the other wires kept, stopped in run
# 17-clock-slew ten minutes into its first pass on a pin that the move did not
# touch (DRT-1231, u_ring.ring_holding[4]_reg/SE has no access point), having
# walked the whole block as a full route does. Every wire is therefore removed
# and the block routed again from its guides, as the routing stage does.
set wires 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "eco_clock: wires of $wires nets removed, the block is routed again from its guides"
detailed_route -output_drc $build/reports/eco_clock_drc.rpt \
  -droute_end_iter [flow_env FLOW_DROUTE_ITER] -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build/reports/eco_clock_antennas.rpt
check_wires eco_clock
report_stage_area eco_clock
stage_save $to.odb
