# ------------------------------------------------------------------------------
# sdc_check.tcl : both modes on the synthesized netlist
# ------------------------------------------------------------------------------

source flow/synth/liberty.tcl

# Output-port timing groups in the kit Liberty, harmless
suppress_msg 1212

set corner $::env(SDC_CORNER)
foreach lib [kit_liberty $corner] {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design lcu

set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_setup -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 1

puts "sdc_check: done"
