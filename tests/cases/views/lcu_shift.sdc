# ------------------------------------------------------------------------------
# lcu_shift.sdc : shift mode of a small lcu
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 10000.0000 [get_ports {core_clk}]
set_case_analysis 1 [get_ports {test_mode}]
