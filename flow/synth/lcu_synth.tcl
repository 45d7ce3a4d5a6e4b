# ------------------------------------------------------------------------------
# lcu_synth.tcl : yosys synthesis of the lcu block
# ------------------------------------------------------------------------------

yosys -import

set top         lcu
set netlist     $::env(SYNTH_NETLIST)
set report_dir  $::env(SYNTH_REPORT_DIR)
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Liberty, slow corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] liberty.tcl]

# LVT comes first, and gives the flops, the ties and the port buffers
set all_libs   [kit_liberty SS]
set cell_libs  [lsearch -all -inline -not $all_libs *fakeregfile*]
set flop_lib   [lsearch -inline $cell_libs *SEQ_LVT_SS*]

foreach lib $all_libs {
  read_liberty -lib $lib
}

# DFFHQx4 has no scan twin, so flops must map to DFFHQN cells
set flop_dont_use {DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHL* DLL*}
set logic_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------

read_slang --top $top {*}$::env(SYNTH_RTL)
hierarchy -check -top $top
yosys proc

# ------------------------------------------------------------------------------
# ECO hooks
# ------------------------------------------------------------------------------

# The device-store ECO is a script on the routed database that finds its taps
# by name, so these nets are kept as wires through mapping. The device bit of
# each head store gets a wire of its own, head_st_attr.
set hooks {
  u_ctrl.close_request
  u_ctrl.pop
  u_ctrl.fix
  u_ctrl.rollback
  u_ctrl.reset
  u_ctrl.head_st_en
}
yosys select -assert-count [llength $hooks] {*}[lmap hook $hooks {string cat w: $hook}]

set package [open [lsearch -inline $::env(SYNTH_RTL) *lcu_pkg.sv]]
set package_text [read $package]
close $package
foreach constant {ST_WIDTH ST_ATTR} {
  if {![regexp "localparam int $constant\\s*=\\s*(\\d+);" $package_text -> value]} {
    error "$constant not found in the package"
  }
  set $constant $value
}
yosys add -wire head_st_attr 2
yosys connect -set head_st_attr "head_store\[[expr {$ST_WIDTH + $ST_ATTR}]\],head_store\[$ST_ATTR\]"
lappend hooks head_st_attr

setattr -set keep 1 {*}[lmap hook $hooks {string cat w: $hook}]

# Split the registers into single flops while each still drives its own RTL
# variable, and name every flop after it. Passes that add an enable or a reset
# replace a flop under a new name, so the name also goes into an attribute and
# is restored before mapping. Equivalence, scan and the constraints rely on it.
if {[llength [tee -q -s result.string select -list {t:$adff} {t:$dffsr} {t:$aldff} {t:$dlatch}]]} {
  error "the RTL holds an asynchronous register or a latch"
}
simplemap {t:$dff}
yosys rename -wire -suffix _reg {t:$_DFF_P_}

proc flop_names {} {
  set names {}
  foreach entry [split [string trim [tee -q -s result.string select -list {t:$_DFF_P_}]] "\n"] {
    lappend names [string range $entry [string first / $entry]+1 end]
  }
  return $names
}

foreach flop [flop_names] {
  rtlil::set_attr -string $top $flop register_name $flop
}

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

# State registers keep the RTL encoding, which the ring reads as STATUS
synth -top $top -flatten -nofsm -noabc
opt_clean -purge

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------

dfflegalize -cell {$_DFF_P_} x
yosys cd $top
set renamed 0
foreach flop [flop_names] {
  if {![rtlil::has_attr $top $flop register_name]} {
    continue
  }
  set name [rtlil::get_attr -string $top $flop register_name]
  if {$name ne $flop} {
    yosys rename $flop $name
    incr renamed
  }
}
yosys cd
puts "lcu_synth: $renamed flops renamed back"

# Flops made from memories carry no attribute and take the name of their output
yosys rename -wire -suffix _reg {t:$_DFF_P_}

set flop_args {}
foreach pattern $flop_dont_use {
  lappend flop_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$flop_args
opt -purge

# ------------------------------------------------------------------------------
# Logic mapping
# ------------------------------------------------------------------------------

# Driver and load that ABC sizes against, the platform's values
set constraints [file join $report_dir abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

set abc_args {}
foreach lib $cell_libs {
  lappend abc_args -liberty $lib
}
foreach pattern $logic_dont_use {
  lappend abc_args -dont_use $pattern
}
# The platform flow's delay script restructures in five rounds. On this design
# it met the period with ideal clocks where the yosys default script missed by
# 324 ps, for 6% more cells.
set abc_script $::env(PLATFORM_DIR)/../../scripts/abc_speed.script

# ABC would fold the close request into its readers and leave the kept net
# without loads. The gate that drives it is mapped in a run of its own, so
# every reader takes the request from that net and the ECO adds its term at
# one place.
yosys select -set close_gate w:u_ctrl.close_request %ci1 t:* %i
yosys select -assert-count 1 @close_gate
abc -D $::env(SYNTH_PERIOD_PS) -script $abc_script -constr $constraints {*}$abc_args * @close_gate %d
abc -D $::env(SYNTH_PERIOD_PS) -script $abc_script -constr $constraints {*}$abc_args @close_gate

# ABC sizes the gates against its own fanout buffers, which placement removes
# before it buffers again from placed wires. They are taken out here, so that
# the netlist holds only what placement keeps.
set unbuffer [file join $report_dir unbuffer.v]
set handle [open $unbuffer w]
foreach size {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24} {
  foreach vt {L R SL} {
    puts $handle "module BUF${size}_ASAP7_75t_$vt (input A, output Y);"
    puts $handle "  assign Y = A;"
    puts $handle "endmodule"
  }
}
close $handle
techmap -map $unbuffer

setundef -zero
splitnets
opt_clean -purge

# ------------------------------------------------------------------------------
# Ties, buffers and output
# ------------------------------------------------------------------------------

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# ------------------------------------------------------------------------------
# Hook names
# ------------------------------------------------------------------------------

# Placement removes every synthesis buffer and keeps the net on its input
# side, so a hook name behind buffers moves to the net of the first gate
proc selected {args} {
  set names {}
  foreach entry [split [string trim [tee -q -s result.string select -list {*}$args]] "\n"] {
    lappend names [string range $entry [string first / $entry]+1 end]
  }
  return $names
}

yosys cd $top
foreach hook $hooks {
  foreach wire [selected w:$hook w:$hook\[*\] %u] {
    set source $wire
    while {[llength [set buffer [selected w:$source %ci1:+\[Y\] t:BUF* %i]]]} {
      set source [lindex [selected [lindex $buffer 0] %ci1:+\[A\] w:* %i] 0]
    }
    if {$source eq $wire} {
      continue
    }
    if {[string index $source 0] ne "\$"} {
      error "hook $wire is buffered from the named net $source"
    }
    yosys rename -hide w:$wire
    yosys rename $source $wire
  }
}
yosys cd

tee -o [file join $report_dir synth_check.rpt] check -assert -mapped
set liberty_args {}
foreach lib $all_libs {
  lappend liberty_args -liberty $lib
}
tee -o [file join $report_dir synth_stat.rpt] stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $netlist
