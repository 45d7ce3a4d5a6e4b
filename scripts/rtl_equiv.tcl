# ------------------------------------------------------------------------------
# rtl_equiv.tcl : RTL against the synthesized netlist, by register
# ------------------------------------------------------------------------------

yosys -import

set top      lcu
set netlist  $::env(EQUIV_NETLIST)
set work     $::env(EQUIV_WORK)
file mkdir $work

# The verdict goes through the yosys log, because a Tcl puts can land in the
# middle of a log line
proc fail {message} {
  yosys log "rtl_equiv: FAIL, $message"
  exit 1
}

proc file_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc selected {args} {
  set text [string trim [tee -q -s result.string select -list {*}$args]]
  set names {}
  foreach entry [split $text "\n"] {
    if {$entry ne ""} {
      lappend names [string range $entry [string first / $entry]+1 end]
    }
  }
  return $names
}

# ------------------------------------------------------------------------------
# Kit models
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow synth liberty.tcl]

# Flops, clock gates and register files are cut on both sides, so their
# Liberty is read as black boxes and only the logic cells get a model
set all_libs [kit_liberty SS]
set flop_lib [lsearch -inline $all_libs *SEQ_LVT_SS*]
foreach lib $all_libs {
  if {[string match *_SEQ_* $lib] || [string match *fakeregfile* $lib]} {
    read_liberty -lib $lib
  } else {
    read_liberty $lib
  }
}
design -save kit

set cut_cells {t:DFFHQN* t:ICG* t:fakeregfile_* t:constant_register}
set uncut_cells [list $top/t:* $top/t:\$* %d]
foreach pattern $cut_cells {
  lappend uncut_cells $top/$pattern %d
}

# ------------------------------------------------------------------------------
# Synthesized netlist
# ------------------------------------------------------------------------------

read_verilog $netlist
hierarchy -check -top $top
flatten

set gate_flops [selected $top/t:DFFHQN*]
set gate_gates [selected $top/t:ICG*]
set gate_macros [selected $top/t:fakeregfile_*]
set other_cells [selected {*}$uncut_cells]
if {[llength $other_cells]} {
  fail "netlist cells without a model, such as [lindex $other_cells 0]"
}

expose -evert {*}$cut_cells
yosys rename $top gate
design -stash netlist

# ------------------------------------------------------------------------------
# RTL, elaborated as for synthesis
# ------------------------------------------------------------------------------

design -load kit
read_slang --top $top {*}$::env(EQUIV_RTL)
hierarchy -check -top $top
yosys proc

if {[llength [selected {t:$adff} {t:$dffsr} {t:$aldff} {t:$dlatch}]]} {
  fail "the RTL holds an asynchronous register or a latch"
}
simplemap {t:$dff}
yosys rename -wire -suffix _reg {t:$_DFF_P_}
flatten

# Read ports stay asynchronous so that no output register is folded into a
# memory and renamed
memory -nomap -nordff
memory_map
simplemap {t:$dff}
yosys rename -wire -suffix _reg {t:$_DFF_P_}

# An X of the RTL and an undriven net are taken as 0, as synthesis ties
# them, which is stricter than letting an X match either value
setundef -undriven -zero

# ------------------------------------------------------------------------------
# Register matching
# ------------------------------------------------------------------------------

set gold_flops [selected {t:$_DFF_P_}]
if {[llength [selected {t:$*ff*} {t:$*DFF*} %u {t:$*latch*} %u {t:$*LATCH*} %u {t:$_SR_*} %u {t:$mem*} %u {t:$_DFF_P_} %d]]} {
  fail "the elaborated RTL holds registers other than single positive-edge flops"
}

foreach flop $gate_flops {
  set in_gate($flop) 1
}
foreach flop $gold_flops {
  set in_gold($flop) 1
}

# Synthesis can reshape a memory before mapping it (two words of 1,536 bits
# in place of one of 3,072), so memory flops that keep no name are matched by
# their bit position in the memory
proc memory_widths {flops} {
  array set width {}
  foreach flop $flops {
    if {[regexp {^(.*)\[(\d+)\]\[(\d+)\]_reg$} $flop -> memory word bit]} {
      if {![info exists width($memory)] || $bit >= $width($memory)} {
        set width($memory) [expr {$bit + 1}]
      }
    }
  }
  return [array get width]
}
array set gold_width [memory_widths $gold_flops]
array set gate_width [memory_widths $gate_flops]

set remapped {}
foreach flop $gold_flops {
  if {[info exists in_gate($flop)]} {
    continue
  }
  if {![regexp {^(.*)\[(\d+)\]\[(\d+)\]_reg$} $flop -> memory word bit]} {
    continue
  }
  if {![info exists gate_width($memory)]} {
    continue
  }
  set position [expr {$word * $gold_width($memory) + $bit}]
  set target "$memory\[[expr {$position / $gate_width($memory)}]\]\[[expr {$position % $gate_width($memory)}]\]_reg"
  lappend remapped $flop $target
}
yosys cd $top
foreach {flop target} $remapped {
  yosys rename $flop $flop.remap
}
foreach {flop target} $remapped {
  yosys rename $flop.remap $target
  unset in_gold($flop)
  set in_gold($target) 1
}
yosys cd

set gold_only {}
foreach flop [array names in_gold] {
  if {![info exists in_gate($flop)]} {
    lappend gold_only $flop
  }
}
set gate_only {}
foreach flop [array names in_gate] {
  if {![info exists in_gold($flop)]} {
    lappend gate_only $flop
  }
}
if {[llength $gate_only]} {
  fail "[llength $gate_only] netlist registers missing from the RTL, such as [lindex $gate_only 0]"
}

# ------------------------------------------------------------------------------
# Constant registers
# ------------------------------------------------------------------------------

# Synthesis removes a register whose next state is its reset value or its own
# value. Such a register is tied to 0 in the RTL, and its next state is
# compared against a constant 0 in the netlist, which proves that it stays 0.
set constant_stub [file join $work constant_register.v]
set handle [open $constant_stub w]
puts $handle "// constant_register.v : generated by rtl_equiv.tcl"
puts $handle "module constant_register (input D);"
puts $handle "endmodule"
close $handle
read_verilog -lib $constant_stub

set constant_map [file join $work constant_register_map.v]
set handle [open $constant_map w]
puts $handle "// constant_register_map.v : generated by rtl_equiv.tcl"
puts $handle "module \\\$_DFF_P_ (input C, input D, output Q);"
puts $handle "  assign Q = 1'b0;"
puts $handle "  constant_register _TECHMAP_REPLACE_ (.D(D));"
puts $handle "endmodule"
close $handle

if {[llength $gold_only]} {
  yosys select -none
  foreach flop $gold_only {
    yosys select -add $top/$flop
  }
  techmap -map $constant_map %
  yosys select -clear
}

# ------------------------------------------------------------------------------
# Cut points
# ------------------------------------------------------------------------------

dfflibmap -liberty $flop_lib -dont_use DFFHQx4_* -dont_use DFFLQ* -dont_use DFFASRHQNx1_* -dont_use DHL* -dont_use DLL*
if {[llength [selected {t:$_DFF_P_}]]} {
  fail "flops left unmapped in the RTL"
}
set other_cells [selected {*}$uncut_cells]
if {[llength $other_cells]} {
  fail "RTL cells without a model, such as [lindex $other_cells 0]"
}

expose -evert {*}$cut_cells
yosys rename $top gold
design -copy-from netlist -as gate gate
design -delete netlist
design -delete kit

yosys cd gate
foreach flop $gold_only {
  yosys add -output $flop.D 1
  yosys connect -set $flop.D 1'b0
}
yosys cd

# ------------------------------------------------------------------------------
# Ports of the cut designs
# ------------------------------------------------------------------------------

set gold_ports [lsort [selected gold/i:* gold/o:* %u]]
set gate_ports [lsort [selected gate/i:* gate/o:* %u]]
foreach port $gold_ports {
  set gold_port($port) 1
}
foreach port $gate_ports {
  set gate_port($port) 1
}
set unmatched {}
foreach port $gate_ports {
  if {![info exists gold_port($port)]} {
    lappend unmatched "netlist $port"
  }
}
foreach port $gold_ports {
  if {![info exists gate_port($port)]} {
    lappend unmatched "RTL $port"
  }
}

set handle [open [file join $work unmatched.txt] w]
puts $handle [join $unmatched "\n"]
close $handle
if {[llength $unmatched]} {
  fail "[llength $unmatched] unmatched ports or cut points, such as [lindex $unmatched 0]"
}

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# ABC builds the miter itself and pairs the inputs and outputs of the two
# sides by the names in the AIGER symbol tables
design -save cut
foreach side {gold gate} {
  design -load cut
  hierarchy -top $side
  techmap
  aigmap
  opt_clean
  write_aiger -symbols [file join $work $side.aig]
}

set abc [expr {[info exists ::env(EQUIV_ABC)] ? $::env(EQUIV_ABC) : "yosys-abc"}]
set gold_aig [file join $work gold.aig]
set gate_aig [file join $work gate.aig]

proc run_abc {log commands} {
  global abc
  if {[catch {exec $abc -c $commands > $log 2>@1} message]} {
    fail "ABC stopped: $message"
  }
  return [file_text $log]
}

# The verdict comes from one miter output, the OR of all compared bits. With
# a miter of many outputs, &cec -m looks at the first output alone.
set abc_text [run_abc [file join $work abc.log] "read $gold_aig; print_io; miter -c $gold_aig $gate_aig; print_stats; &get -n; &cec -m"]
if {![regexp {Primary inputs \((\d+)\):} $abc_text -> inputs] || ![regexp {Primary outputs \((\d+)\):([^\n]*)} $abc_text -> outputs output_list]} {
  fail "ABC did not read the RTL side"
}
if {![regexp {_miter\s*:.*i/o\s*=\s*\d+/\s*1\s} $abc_text]} {
  fail "ABC built no miter"
}

set summary "[llength $gate_flops] registers, [llength $gate_gates] clock gates, [llength $gate_macros] register files, [llength $gold_only] constant registers, [expr {[llength $remapped] / 2}] memory bits matched by position, $outputs compared bits over $inputs inputs"
if {[regexp -line {^Networks are equivalent} $abc_text]} {
  yosys log "rtl_equiv: PASS, $summary"
  exit 0
}
if {![regexp -line {^Networks are NOT EQUIVALENT} $abc_text]} {
  fail "$summary, not proved equivalent"
}

# A second miter keeps one output per bit, in the order of their names, so
# that the first failing bit can be named
set locate_text [run_abc [file join $work locate.log] "miter -c -m $gold_aig $gate_aig; iprove"]
if {[regexp {SATISFIABLE \(output = (\d+)\)} $locate_text -> index]} {
  set entries [regexp -all -inline {\d+=\S+} $output_list]
  set names [lsort [lmap entry $entries {string range $entry [string first = $entry]+1 end}]]
  fail "$summary, not equivalent at [lindex $names $index]"
}
fail "$summary, not equivalent"
