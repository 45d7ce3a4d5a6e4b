# ------------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by location
# ------------------------------------------------------------------------------

# Chains 0 to 14 take the core_clk flops, chain 15 the ring_clk flops
set scan_core_chains 15
set scan_ring_chain  15

# A chain must not end on the first stage of a synchroniser
set scan_first_stages {*.meta*_reg *.stage1_reg}

# ------------------------------------------------------------------------------
# Swap, after the floorplan
# ------------------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same drive and Vt, under the same name.
# dbInst::swapMaster needs equal pin lists, so the flop is rebuilt instead.
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set enable_port [$block findBTerm scan_en]
  if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "scan_swap_flops: no scan_en port net"
  }
  set enable_net [$enable_port getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(ICG|SDFH)} $master_name]} {
      continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
      if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
        error "scan_swap_flops: [$inst getName] is a $master_name, which has no scan twin"
      }
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "scan_swap_flops: no SDFHx${drive}_ASAP7_75t_$vt in the library"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set placed [$inst isPlaced]
    if {$placed} {
      set location [$inst getLocation]
      set orient   [$inst getOrient]
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    if {$placed} {
      $scan_flop setOrient $orient
      $scan_flop setLocation {*}$location
      $scan_flop setPlacementStatus PLACED
    }
    incr swapped
  }
  if {$swapped == 0} {
    error "scan_swap_flops: no flop found"
  }
  puts "scan_swap_flops: $swapped flops swapped to SDFH"
}

# ------------------------------------------------------------------------------
# Stitching, after global placement
# ------------------------------------------------------------------------------

# The clock port behind a clock pin, through clock gates and buffers
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set level 0} {$level < 32} {incr level} {
    if {$net eq "NULL"} {
      error "scan_clock_port: [[$iterm getInst] getName] has an open clock pin"
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      if {$inversions % 2} {
        error "scan_clock_port: [[$iterm getInst] getName] takes an inverted clock"
      }
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_clock_port: clock net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match INV* $master_name]} {
      set net [[$cell findITerm A] getNet]
      incr inversions
    } else {
      error "scan_clock_port: clock net [$net getName] is driven by a $master_name"
    }
  }
  error "scan_clock_port: no clock port within 32 levels of [[$iterm getInst] getName]"
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Moves a first synchroniser stage away from the end of the chain
proc scan_safe_end {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set excluded 0
    foreach pattern $::scan_first_stages {
      if {[string match $pattern [lindex $order $index 1]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      break
    }
  }
  if {$index < 0} {
    error "scan_safe_end: every flop of a chain is a synchroniser stage"
  }
  if {$index != $last} {
    set keep [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $keep
  }
  return $order
}

proc scan_stitch_chains {{report ""}} {
  set block [ord::get_db_block]

  # Scan flops by clock, with their places
  set core {}
  set ring {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan_stitch_chains: [$inst getName] is not placed"
    }
    lassign [scan_center $inst] x y
    set entry [list $inst [$inst getName] $x $y]
    switch [scan_clock_port [$inst findITerm CLK]] {
      core_clk { lappend core $entry }
      ring_clk { lappend ring $entry }
      default  { error "scan_stitch_chains: [$inst getName] is on neither core_clk nor ring_clk" }
    }
  }
  if {[llength $core] < $::scan_core_chains || [llength $ring] == 0} {
    error "scan_stitch_chains: [llength $core] core_clk and [llength $ring] ring_clk scan flops"
  }

  # Core chains by scan_in pin position, west to east
  set pin_order {}
  for {set chain 0} {$chain < $::scan_core_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set x $chain
    foreach pin [$port getBPins] {
      set x [[$pin getBBox] xMin]
    }
    lappend pin_order [list $chain $x]
  }
  set chain_by_strip {}
  foreach entry [lsort -integer -index 1 $pin_order] {
    lappend chain_by_strip [lindex $entry 0]
  }

  # Strips of equal count; each runs south down its west half and north up
  # its east half, so that both ends of a chain lie near the north edge
  set chains {}
  set by_x [lsort -integer -index 2 $core]
  set count [llength $by_x]
  for {set strip 0} {$strip < $::scan_core_chains} {incr strip} {
    set first [expr {$strip * $count / $::scan_core_chains}]
    set last  [expr {($strip + 1) * $count / $::scan_core_chains - 1}]
    set members [lrange $by_x $first $last]
    set half [expr {[llength $members] / 2}]
    set west [lsort -integer -decreasing -index 3 [lrange $members 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 3 [lrange $members $half end]]
    dict set chains [lindex $chain_by_strip $strip] [scan_safe_end [concat $west $east]]
  }

  # Ring chain, in rows of 5 um from the north, alternating direction
  set rows {}
  set row_height [expr {5 * [$block getDbUnitsPerMicron]}]
  foreach entry $ring {
    dict lappend rows [expr {-([lindex $entry 3] / $row_height)}] $entry
  }
  set order {}
  set westward 0
  foreach row [lsort -integer [dict keys $rows]] {
    set members [lsort -integer -index 2 [dict get $rows $row]]
    if {$westward} {
      set members [lreverse $members]
    }
    set order [concat $order $members]
    set westward [expr {!$westward}]
  }
  dict set chains $::scan_ring_chain [scan_safe_end $order]

  # Connections. Stitching runs once and before port buffering, so every
  # scan_in port is still open and every scan_out port still on its tie.
  set tie_nets {}
  dict for {chain order} $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $port connect $previous
    } elseif {[llength [$previous getITerms]]} {
      error "scan_stitch_chains: scan_in\[$chain\] already drives [llength [$previous getITerms]] pins"
    }
    foreach entry $order {
      set inst [lindex $entry 0]
      set scan_in [$inst findITerm SI]
      if {[$scan_in getNet] ne "NULL"} {
        error "scan_stitch_chains: [$inst getName] already has its SI connected"
      }
      $scan_in connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $previous
      }
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie [$port getNet]
    if {$tie ne "NULL"} {
      $port disconnect
      lappend tie_nets $tie
    }
    $port connect $previous
  }

  # The RTL ties the scan outputs low, and synthesis may give each its own
  # buffer. Buffers and ties left without a load are removed, down to the tie.
  set removed 0
  set destroyed {}
  while {[llength $tie_nets]} {
    set net [lindex $tie_nets 0]
    set tie_nets [lrange $tie_nets 1 end]
    if {$net in $destroyed || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_stitch_chains: scan output net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if {[regexp {^BUF} $master_name]} {
      lappend tie_nets [[$cell findITerm A] getNet]
    } elseif {![regexp {^TIELO} $master_name]} {
      error "scan_stitch_chains: scan output was driven by a $master_name, not a tie"
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    lappend destroyed $net
    incr removed
  }

  # Report
  set lengths {}
  dict for {chain order} [lsort -stride 2 -integer -index 0 $chains] {
    lappend lengths [llength $order]
  }
  if {$report ne ""} {
    set out [open $report w]
    puts $out "# chain position instance clock"
    dict for {chain order} [lsort -stride 2 -integer -index 0 $chains] {
      set clock [expr {$chain == $::scan_ring_chain ? "ring_clk" : "core_clk"}]
      set position 0
      foreach entry $order {
        puts $out "$chain $position [string map {\\ {}} [lindex $entry 1]] $clock"
        incr position
      }
    }
    close $out
  }
  puts "scan_stitch_chains: [llength $core] core_clk and [llength $ring] ring_clk flops in [dict size $chains] chains, lengths $lengths, $removed tie cells and buffers removed"
}
