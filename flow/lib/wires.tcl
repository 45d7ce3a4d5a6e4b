# ------------------------------------------------------------------------------
# wires.tcl : legalising, wire check and routing after an edit of a routed
#             database
# ------------------------------------------------------------------------------

# Legalises only the given instances: every other placed cell is locked while
# detailed placement runs, so that the routed cells keep their places
proc legalise_cells {free} {
  set keep [dict create]
  foreach inst $free {
    dict set keep $inst 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $keep $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Every net with two pins or more must have its wires
proc check_wires {label} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "$label: [llength $unrouted] nets have no wires: [lrange $unrouted 0 9]"
  }
  puts "$label: every net with two pins or more has its wires"
}

# ------------------------------------------------------------------------------
# Routing changed nets on a routed database
# ------------------------------------------------------------------------------

# The router prints a pin as INSTANCE/PIN with escaped brackets; the database
# may hold the name with or without the escapes. NULL if no instance has the
# name.
proc pin_net {pin} {
  set block [ord::get_db_block]
  set slash [string last / $pin]
  set name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set plain [string map {\\ {}} $name]
    foreach candidate [$block getInsts] {
      if {[string map {\\ {}} [$candidate getName]] eq $plain} {
        set inst $candidate
        break
      }
    }
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "wires: pin $pin has no net"
  }
  return [$iterm getNet]
}

# Ends the incremental global route that the edit began, takes the wires off
# the given nets and off the nets of the pins in FLOW_ECO_EXTRA_PINS, and
# routes them with every other wire kept. The router computes pin access for
# the whole block again with the kept wires in place and can find a pin of an
# untouched net without an access point (DRT-1231); make then starts a new
# session with that pin in FLOW_ECO_EXTRA_PINS, so that its net is routed
# again too. Fillers go back if the edit removed them. Returns the names of
# the nets routed again.
proc route_changed_nets {label nets fillers_removed} {
  global_route -end_incremental
  set rerouted [dict create]
  set extra {}
  foreach pin [flow_env FLOW_ECO_EXTRA_PINS none] {
    if {$pin ne "none"} {
      set net [pin_net $pin]
      if {$net eq "NULL"} {
        puts "$label: pin $pin given, but the database has no such instance; passed over"
        continue
      }
      puts "$label: pin $pin given, net [$net getName] loses its wires too"
      lappend extra $net
    }
  }
  foreach net [concat $nets $extra] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted [$net getName] 1
  }
  puts "$label: wires of [dict size $rerouted] nets removed, every other net keeps its wires"
  detailed_route -output_drc $::build/reports/${label}_drc.rpt \
    -droute_end_iter [flow_env FLOW_DROUTE_ITER 64] -drc_report_iter_step 5 -verbose 1
  puts "$label: nets_rerouted [dict size $rerouted]"
  check_antennas -report_file $::build/reports/${label}_antennas.rpt
  if {$fillers_removed} {
    set fillers {}
    foreach vt {L R SL} {
      lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    filler_placement $fillers
  }
  global_connect
  check_wires $label
  return [lsort [dict keys $rerouted]]
}
