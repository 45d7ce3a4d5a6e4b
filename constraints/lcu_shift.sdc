# ------------------------------------------------------------------------------
# lcu_shift.sdc : scan shift mode constraints
# ------------------------------------------------------------------------------

# Units are ps and fF, as in the ASAP7 Liberty.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester drives both clocks at 100 MHz, still without a fixed phase
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test mode bypasses the reset synchronisers, so that the tester drives the
# resets
set_case_analysis 1 [get_ports test_mode]

# scan_en has no case analysis here, so that its change between the last shift
# edge and the capture edge is timed at the shift period into every scan flop
# and every clock gate test enable. The scan muxes and the clock gates are then
# not fixed, and the functional paths are timed at 10 ns as well.

source constraints/lcu_environment.tcl

set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# ------------------------------------------------------------------------------
# core_clk ports
# ------------------------------------------------------------------------------

# Every port gets 30% of the shift period
set core_inputs [get_ports {lead_rb_* trail_rb_* l2_rd_* l2_credit_* rst_n scan_en test_mode}]
set core_outputs [get_ports {lead_stall trail_stall lead_rs_* trail_rs_* lead_rd_* trail_rd_* l2_st* l2_ld* alarm_*}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs  [get_ports scan_in\[$chain\]]
  lappend core_outputs [get_ports scan_out\[$chain\]]
}

set_input_delay  {*}$core -max 3000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ------------------------------------------------------------------------------
# ring_clk ports
# ------------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_* ring_node_id* ring_rst_n scan_in[15]}]
set ring_outputs [get_ports {ring_out_* scan_out[15]}]
set controls     [get_ports {scan_en test_mode}]

set_input_delay  {*}$ring -max 3000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_input_delay  {*}$ring -max 3000 -add_delay $controls
set_input_delay  {*}$ring -min 0    -add_delay $controls
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# ------------------------------------------------------------------------------
# scan_en between the clocks
# ------------------------------------------------------------------------------

# The tester gives the two clocks no fixed phase, so the registers of each
# clock take scan_en against that clock's budget above. Into the registers of
# the other clock it is a crossing, bounded to one shift period without a hold
# check. These bounds stand ahead of the crossing file, because OpenSTA finds
# no path for a -through filter that follows a filter without one, and
# sign-off matches the exceptions to paths in the order of the file.
set shift_period 10000

# core_clk budget into the ring_clk registers
set_max_delay $shift_period -ignore_clock_latency \
  -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk]

# ring_clk budget into the core_clk registers
set_max_delay $shift_period -ignore_clock_latency \
  -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

source constraints/lcu_crossings.tcl

# The crossing bounds name their registers, so at the SE pins of those
# registers they take precedence over the scan_en bounds above. scan_en is
# bounded there to one shift period again, from the port, which also stands in
# for the clocked setup check of those pins.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports scan_en] \
  -to [concat $core_synchronisers $core_copy $ring_synchronisers $ring_snapshot]
