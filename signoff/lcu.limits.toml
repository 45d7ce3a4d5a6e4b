# ------------------------------------------------------------------------------
# lcu.limits.toml : sign-off limits of the lockstep compare unit
# ------------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Ceiling on the synthesized size: twice the planned 47,000 cells, because
# synthesis settings alone move the count by half.
cells = 94000

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the port registers
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["lead_rb_*", "trail_rb_*"]
modes    = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name     = ["l2_rd_*", "l2_credit_*"]
modes    = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name      = ["lead_stall", "trail_stall"]
modes     = ["func"]
output_ns = [0.0, 0.640]

[[timing.port]]
name      = ["l2_st*", "l2_ld*"]
modes     = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["lead_rs_*", "trail_rs_*", "lead_rd_*", "trail_rd_*"]
modes     = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["alarm_*"]
modes     = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name     = ["ring_in_*", "ring_node_id"]
modes    = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name      = ["ring_out_*"]
modes     = ["func"]
output_ns = [0.0, 2.5]

# Scan shift at 100 MHz: every timed port gets 30% of the shift period.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10

# ------------------------------------------------------------------------------
# Power, drop and routing
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 3

# Each SRAM is budgeted at 2 mW.
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64  = 2.0

# Signals on M1 to M7; M8 and M9 carry power.
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Sustained workload: bundles accepted per 1,000 cycles from each core.
[[goal]]
figure = "bench_bundles_per_kcycle"
min    = 990

# A mismatching trailing bundle reaches both stall pins within 5 cycles.
[[goal]]
figure = "bench_max_stall_latency_cycles"
max    = 5

# A restore completes within 72 cycles.
[[goal]]
figure = "bench_max_restore_cycles"
max    = 72

# Outline fixed at RTL freeze: 46% starting utilization at a north-south to
# east-west ratio of 1.6 gives a die of 140.832 x 222.480 um.
[[goal]]
figure = "die_area_um2"
max    = 31333
