# ------------------------------------------------------------------------------
# floorplan.tcl : outline, pins, macros, spares, taps and grid
# ------------------------------------------------------------------------------

source flow/lib/flow.tcl
set stage_input [flow_env FLOW_NETLIST]
source flow/lcu/setup.tcl
stage_begin floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline was fixed at RTL freeze. It was sized for 46% utilisation of the
# frozen RTL's synthesised cells and macros, and no longer follows the netlist.
# Widths snap to 0.432 um (sites and M5 tracks) and heights to 2.16 um (rows
# and M4 tracks), so that macros placed on that grid have their M4 pins on track.
set utilisation 0.46
set aspect      1.6
set x_grid      0.432
set y_grid      2.16
set margin      2.16

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_width  136.512
set core_height 218.160
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
set core_x0     $margin
set core_y0     $margin
set core_x1     [expr {$margin + $core_width}]
set core_y1     [expr {$margin + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Synthesis leaves one tie cell of each kind for the whole block, so no tie
# net spans the block after this. Each tie-low load gets its own cell. The
# tie-high cells serve up to eight loads, because nearly all of them are the
# macros' write-mask pins, 576 in a column of 64 per macro.
foreach {cell port fanout} {TIELOx1_ASAP7_75t_L L 1 TIEHIx1_ASAP7_75t_L H 8} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 -max_fanout $fanout $library/$cell/$port
}

set out [open $build/reports/floorplan_size.rpt w]
puts $out "cell_area_um2     [format %.1f $cell_area]"
puts $out "macro_area_um2    [format %.1f $macro_area]"
puts $out "core_width_um     [format %.3f $core_width]"
puts $out "core_height_um    [format %.3f $core_height]"
puts $out "aspect            [format %.3f [expr {$core_height / $core_width}]]"
puts $out "utilisation_pct   [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]"
close $out

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Spares for the ECO are made here so that the scan swap and stitch take the
# flops like any other. They are moved beside u_ctrl and the store-buffer
# pointers after global placement. Gates keep dont_touch; flops must not,
# because the tree builder stops on a dont_touch flop.
set spare_gates {
  NAND2x1_ASAP7_75t_L 3
  NOR2x1_ASAP7_75t_L  3
  INVx1_ASAP7_75t_L   2
  AO22x1_ASAP7_75t_L  2
  OAI21x1_ASAP7_75t_L 2
  BUFx2_ASAP7_75t_L   2
}
set spare_flops 6

set db [ord::get_db]
set clock_net [$block findNet core_clk]
set spare_gate_insts {}
foreach group {ctrl stbuf} {
  set tie_net  [odb::dbNet_create $block spare_tie_$group]
  set tie_inst [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_tie_$group]
  [$tie_inst findITerm L] connect $tie_net

  for {set i 0} {$i < $spare_flops} {incr i} {
    set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] spare_ff_${group}_$i]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm D] connect $tie_net
  }

  foreach {cell count} $spare_gates {
    set kind [string tolower [lindex [split $cell _] 0]]
    for {set i 0} {$i < $count} {incr i} {
      set gate [odb::dbInst_create $block [$db findMaster $cell] spare_g_${group}_${kind}_$i]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend spare_gate_insts [$gate getName]
    }
  }
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

if {[flow_env FLOW_SCAN 1]} {
  source flow/lcu/scan.tcl
  scan_swap_flops
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Bit i of a leading port and of its trailing twin share one height, so the
# two bundles meet at the compare on one horizontal line. Inputs are on M6 and
# outputs on M4, each spread over the full edge. North and south pins are on
# M5. No pin is on M7, whose middle third the top level reserves.
proc bus_bits {name high low} {
  set bits {}
  for {set i $high} {$i >= $low} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc spread {first last count} {
  set step [expr {($last - $first) / double($count)}]
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    lappend points [expr {$first + ($i + 0.5) * $step}]
  }
  return $points
}

proc place_edge_pins {pins layer side points offset pitch} {
  set width [dict get {M4 0.024 M5 0.024 M6 0.032} $layer]
  if {$side in {west east}} {
    set size [list 0.2 $width]
  } else {
    set size [list $width 0.2]
  }
  set last -1e9
  foreach pin $pins point $points {
    set position [expr {$offset + round(($point - $offset) / $pitch) * $pitch}]
    if {$position - $last < 2 * $pitch - 1e-6} {
      error "pins on the $side edge ($layer) are closer than two tracks at $pin"
    }
    set last $position
    switch $side {
      west  { set location [list 0 $position] }
      east  { set location [list $::die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $::die_height] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

# West and east, listed south to north
set edge_inputs [concat [bus_bits rb_data 639 320] rb_valid [bus_bits rb_data 319 0]]
set edge_outputs [concat \
  rs_flush rs_valid rs_last [bus_bits rs_idx0 6 0] [bus_bits rs_data0 63 0] \
  [bus_bits rs_idx1 6 0] [bus_bits rs_data1 63 0] stall \
  rd_valid [bus_bits rd_id 7 0] [bus_bits rd_data 255 0]]

set edge_low  [expr {$core_y0 + 1.0}]
set edge_high [expr {$core_y1 - 1.0}]
foreach {side prefix} {west lead_ east trail_} {
  set inputs {}
  foreach name $edge_inputs {
    lappend inputs $prefix$name
  }
  set outputs {}
  foreach name $edge_outputs {
    lappend outputs $prefix$name
  }
  place_edge_pins $inputs M6 $side [spread $edge_low $edge_high [llength $inputs]] 0.016 0.064
  place_edge_pins $outputs M4 $side [spread $edge_low $edge_high [llength $outputs]] 0.012 0.048
}

# South, west to east: loads toward the south-west, lane 0 stores, read
# return and credits in the middle, lane 1 stores
set south {}
foreach link {0 1} {
  lappend south l2_ld${link}_valid {*}[bus_bits l2_ld${link}_addr 39 0] {*}[bus_bits l2_ld${link}_size 1 0] \
    {*}[bus_bits l2_ld${link}_attr 1 0] {*}[bus_bits l2_ld${link}_id 7 0]
}
set store0 [concat l2_st0_valid [bus_bits l2_st0_addr 39 0] [bus_bits l2_st0_data 63 0] \
  [bus_bits l2_st0_be 7 0] [bus_bits l2_st0_attr 1 0]]
set store1 [string map {l2_st0 l2_st1} $store0]
lappend south {*}$store0 {*}[bus_bits l2_credit_st 1 0] {*}[bus_bits l2_credit_ld 1 0] \
  l2_rd_valid {*}[bus_bits l2_rd_id 7 0] {*}[bus_bits l2_rd_data 255 0] {*}$store1
place_edge_pins $south M5 south [spread [expr {$core_x0 + 1.0}] [expr {$core_x1 - 1.0}] [llength $south]] 0.012 0.048

# North: ring, alarm, clocks and resets in the middle, with core_clk at the
# centre. The scan pairs spread over both sides, because the chains are cut
# into vertical strips ordered by the x of their scan_in pins.
set north_middle [concat ring_in_valid [bus_bits ring_in_data 15 0] [bus_bits ring_node_id 5 0] \
  ring_rst_n ring_clk alarm_p alarm_n core_clk rst_n test_mode scan_en \
  ring_out_valid [bus_bits ring_out_data 15 0]]
set middle_pitch 0.192
set middle_width [expr {$middle_pitch * [llength $north_middle]}]
set centre [expr {$die_width / 2.0}]
set clock_index [lsearch $north_middle core_clk]
set middle_first [expr {$centre - ($clock_index + 0.5) * $middle_pitch}]
set middle_points [spread $middle_first [expr {$middle_first + $middle_width}] [llength $north_middle]]

set scan_west [spread [expr {$core_x0 + 1.0}] [expr {$middle_first - 2.0}] 8]
set scan_east [spread [expr {$middle_first + $middle_width + 2.0}] [expr {$core_x1 - 1.0}] 8]
set north {}
set north_points {}
foreach k {0 1 2 3 4 5 6 7} point $scan_west {
  lappend north "scan_in\[$k\]" "scan_out\[$k\]"
  lappend north_points $point [expr {$point + $middle_pitch}]
}
lappend north {*}$north_middle
lappend north_points {*}$middle_points
foreach k {8 9 10 11 12 13 14 15} point $scan_east {
  lappend north "scan_in\[$k\]" "scan_out\[$k\]"
  lappend north_points $point [expr {$point + $middle_pitch}]
}
place_edge_pins $north M5 north $north_points 0.012 0.048

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}

# ------------------------------------------------------------------------------
# Reserved M7 band
# ------------------------------------------------------------------------------

# The top level routes the pair's L2 buses over the middle third on M7
set band_x0 [snap [expr {$die_width / 3.0}] 0.064]
set band_x1 [snap [expr {2.0 * $die_width / 3.0}] 0.064]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
  [expr {round($band_x0 * $dbu)}] 0 [expr {round($band_x1 * $dbu)}] [expr {round($die_height * $dbu)}]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Every macro has its pins on its west edge (M4). R0 keeps them west and MY
# turns them east, so each pair faces across a channel that holds its
# address, data and hold buffers. The macros stay out of the middle third,
# because no power via may cross the M7 band there, and their 2 mW each would
# otherwise reach the grid only sideways on M6. The west third holds the lane 0
# stores and the committed state, the east third the lane 1 stores and the log,
# whose third macro sits above log0 and faces the same channel.
set macro_width   8.36
set macro_height  [snap_up 33.6 $y_grid]
set channel       10.8
set south_gap     [snap [expr {max(14.0, 0.09 * $core_height)}] $y_grid]
set row_gap       6.48
set row1_y        [expr {$core_y0 + $south_gap}]
set row2_y        [expr {$row1_y + $macro_height + $row_gap}]
set row3_y        [expr {$row2_y + $macro_height + $row_gap}]

set pair_width [expr {2 * $macro_width + $channel}]
set west_x     [expr {($core_x0 + $band_x0 - $pair_width) / 2.0}]
set east_x     [expr {($band_x1 + $core_x1 - $pair_width) / 2.0}]
set facing_x   [expr {$macro_width + $channel}]
if {$west_x < $core_x0 + 1.0 || $west_x + $pair_width > $band_x0} {
  error "a macro pair ($pair_width um) does not fit beside the band ([expr {$band_x0 - $core_x0}] um)"
}

set macro_sites [list \
  st0_lo  MY $west_x                            $row1_y \
  st0_hi  R0 [expr {$west_x + $facing_x}]       $row1_y \
  cs_even MY $west_x                            $row2_y \
  cs_odd  R0 [expr {$west_x + $facing_x}]       $row2_y \
  st1_lo  MY $east_x                            $row1_y \
  st1_hi  R0 [expr {$east_x + $facing_x}]       $row1_y \
  log0    MY $east_x                            $row2_y \
  log1    R0 [expr {$east_x + $facing_x}]       $row2_y \
  log2    MY $east_x                            $row3_y]

foreach {tag orient x y} $macro_sites {
  set inst [macro_by_tag u_$tag]
  place_macro -macro_name [$inst getName] -location [list [snap_up $x $x_grid] $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Soft blockages keep the global placer out of the channels, which the hold
# buffers at the macro inputs fill later
proc macro_box {tag} {
  set box [[macro_by_tag u_$tag] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

foreach {west east} {st0_lo st0_hi cs_even cs_odd st1_lo st1_hi log0 log1} {
  lassign [macro_box $west] x0 y0 x1 y1
  lassign [macro_box $east] x2 y2 x3 y3
  create_blockage -region [list $x1 [expr {min($y0, $y2)}] $x2 [expr {max($y1, $y3)}]] -soft
}
lassign [macro_box log2] x0 y0 x1 y1
create_blockage -region [list $x1 $y0 [expr {$x1 + $channel}] $y1] -soft

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.296 \
  -halo_width_y 1.08

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source flow/lcu/pdn.tcl
set_dont_touch [get_cells $spare_gate_insts]

# ------------------------------------------------------------------------------
# Settings for the floorplan check
# ------------------------------------------------------------------------------

set out [open $build/reports/floorplan.json w]
puts $out "\{"
puts $out "  \"utilisation\": $utilisation,"
puts $out "  \"aspect\": $aspect,"
puts $out "  \"synth_area_um2\": [format %.2f [expr {$cell_area + $macro_area}]],"
puts $out "  \"band_um\": \[$band_x0, $band_x1\],"
puts $out "  \"signal_layers\": \"$signal_layers\","
puts $out "  \"supply_pin_layer\": \"$supply_pin_layer\""
puts $out "\}"
close $out

report_stage_area floorplan
stage_save 2_floorplan.odb
