# ------------------------------------------------------------------------------
# lcu_func.sdc : functional mode constraints
# ------------------------------------------------------------------------------

# Units are ps and fF, as in the ASAP7 Liberty.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds the test controls low
set_case_analysis 0 [get_ports test_mode]

# scan_en is held low at sign-off. The flow leaves it free, so that placement
# and repair also see the shift paths and the scan enable tree.
if {!([info exists ::scan_enable_free] && $::scan_enable_free)} {
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/lcu_environment.tcl

set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# ------------------------------------------------------------------------------
# core_clk: leading and trailing cores
# ------------------------------------------------------------------------------

set bundles [get_ports {lead_rb_* trail_rb_*}]
set_input_delay {*}$core -max 530 $bundles
set_input_delay {*}$core -min 0   $bundles

set stalls [get_ports {lead_stall trail_stall}]
set_output_delay {*}$core -max 640 $stalls
set_output_delay {*}$core -min 0   $stalls

set returns [get_ports {lead_rs_* trail_rs_* lead_rd_* trail_rd_*}]
set_output_delay {*}$core -max 470 $returns
set_output_delay {*}$core -min 0   $returns

# ------------------------------------------------------------------------------
# core_clk: L2
# ------------------------------------------------------------------------------

set l2_inputs [get_ports {l2_rd_* l2_credit_*}]
set_input_delay {*}$core -max 590 $l2_inputs
set_input_delay {*}$core -min 0   $l2_inputs

set l2_outputs [get_ports {l2_st* l2_ld*}]
set_output_delay {*}$core -max 470 $l2_outputs
set_output_delay {*}$core -min 0   $l2_outputs

# ------------------------------------------------------------------------------
# core_clk: alarm
# ------------------------------------------------------------------------------

set alarm [get_ports {alarm_p alarm_n}]
set_output_delay {*}$core -max 420 $alarm
set_output_delay {*}$core -min 0   $alarm

# ------------------------------------------------------------------------------
# ring_clk: ring
# ------------------------------------------------------------------------------

# ring_node_id is tied off at the die level and timed as a ring input
set ring_inputs [get_ports {ring_in_* ring_node_id*}]
set_input_delay {*}$ring -max 2500 $ring_inputs
set_input_delay {*}$ring -min 0    $ring_inputs

set ring_outputs [get_ports {ring_out_*}]
set_output_delay {*}$ring -max 2500 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------

# 30% of the period, as in shift mode. Chain 15 holds the ring_clk flops.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  [get_ports scan_in\[$chain\]]
  lappend core_scan_out [get_ports scan_out\[$chain\]]
}
set controls [get_ports {scan_en test_mode}]

set_input_delay  {*}$core -max 353 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_input_delay  {*}$core -max 353 $controls
set_input_delay  {*}$core -min 0   $controls
set_output_delay {*}$core -max 353 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

set ring_scan_in  [get_ports {scan_in[15]}]
set ring_scan_out [get_ports {scan_out[15]}]
set_input_delay  {*}$ring -max 1500 $ring_scan_in
set_input_delay  {*}$ring -min 0    $ring_scan_in
set_output_delay {*}$ring -max 1500 $ring_scan_out
set_output_delay {*}$ring -min 0    $ring_scan_out

# With scan_en free, the flow would time it at the functional period into
# every scan flop and clock gate, and into the ring_clk flops, two clocks
# without a common period. scan_en is static in functional mode, and the shift
# mode times its setup and hold at 10 ns against each clock, so here the flow
# keeps only its hold checks into the core_clk registers.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
  set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
  set_false_path -setup -from [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n and ring_rst_n are asynchronous at the pins and reach only the first
# stage of their reset synchroniser. Their delay is bounded to one core_clk
# period, and the hold check has no meaning.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set reset_stages [get_cells {*.stage1_reg}]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to $reset_stages
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to $reset_stages

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

source constraints/lcu_crossings.tcl
