# ------------------------------------------------------------------------------
# lcu_environment.tcl : drivers, loads, derates and electrical limits
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Propagation
# ------------------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have only a typical view, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ------------------------------------------------------------------------------
# Electrical limits
# ------------------------------------------------------------------------------

# Slew is held to 250 ps, under the Liberty default of 320 ps. At the slow
# corner a 320 ps input slew adds about 50 ps to a NAND2 against an 80 ps one.
set_max_transition 250 [current_design]
set_max_fanout     32  [current_design]
