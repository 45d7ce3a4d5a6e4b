# ------------------------------------------------------------------------------
# lcu_func.sdc : functional mode of a small lcu
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 1176.0000 [get_ports {core_clk}]
set_case_analysis 0 [get_ports {test_mode}]
set_input_delay 530.0000 -clock [get_clocks {core_clk}] -max [get_ports {din[0] din[1]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max [get_ports {dout[0] dout[1]}]
