# ------------------------------------------------------------------------------
# reset_pop.tcl : no pop in the cycle after a reset cycle
# ------------------------------------------------------------------------------

yosys -import

read_slang rtl/lcu_pkg.sv rtl/lcu_ctrl.sv --top lcu_ctrl
hierarchy -check -top lcu_ctrl
yosys proc
flatten
opt_clean

# The first step starts from any state with any inputs
sat -verify -seq 2 -set-at 1 reset 1 -prove pop 0 -prove-skip 1 -show-inputs lcu_ctrl
