# ------------------------------------------------------------------------------
# wires.tcl : wire check after an edit of a routed database
# ------------------------------------------------------------------------------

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
