# ------------------------------------------------------------------------------
# lcu_crossings.tcl : bounds on the ring and core clock crossings
# ------------------------------------------------------------------------------

# Every bound is one functional core_clk period, in both modes. The receiving
# side waits at least two of its own cycles after a synchroniser sees a toggle,
# so data that settles within one core period is stable when it is taken.
set crossing_bound 1176

# An empty list would widen an exception to the whole clock, so stop instead
proc crossing_registers {pattern} {
  set registers [get_cells -quiet $pattern]
  if {![llength $registers]} {
    error "no crossing register matches $pattern"
  }
  return $registers
}

set core_synchronisers [crossing_registers {u_cfg_core.u_sync.meta*_reg}]
set ring_synchronisers [crossing_registers {u_ring.u_sync.meta*_reg}]
set core_copy     [crossing_registers {u_cfg_core.control*_reg u_cfg_core.inj_*_reg}]
set ring_snapshot [crossing_registers {u_ring.snapshot*_reg}]

# ------------------------------------------------------------------------------
# Ring to core
# ------------------------------------------------------------------------------

# Acknowledge toggle and ring-side parity error into their two-flop
# synchronisers on core_clk. The clocks are asynchronous, so only the delay is
# bounded and the hold check has no meaning.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $core_synchronisers
set_false_path -hold -from [get_clocks ring_clk] -to $core_synchronisers

# Ring holding register into the core configuration copy. The copy loads only
# after the synchronised acknowledge, while the holding register stands still.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $core_copy
set_false_path -hold -from [get_clocks ring_clk] -to $core_copy

# ------------------------------------------------------------------------------
# Core to ring
# ------------------------------------------------------------------------------

# Request toggle into its two-flop synchroniser on ring_clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $ring_synchronisers
set_false_path -hold -from [get_clocks core_clk] -to $ring_synchronisers

# Core holding register into the ring snapshot. The snapshot loads only after
# the synchronised request, while the holding register stands still.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $ring_snapshot
set_false_path -hold -from [get_clocks core_clk] -to $ring_snapshot
