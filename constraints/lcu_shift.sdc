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

# Shift mode: every scan flop takes SI, the clock gates pass the clock, and the
# reset synchronisers are bypassed so that the tester drives the resets
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# Crossings
# ------------------------------------------------------------------------------

source constraints/lcu_crossings.tcl
