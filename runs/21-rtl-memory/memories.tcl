# ------------------------------------------------------------------------------
# memories.tcl : the arrays that Yosys collects into memories, with their ports
# ------------------------------------------------------------------------------

# Written for run 21. Reads the RTL of MEM_RTL (a folder) in the file order of
# design.json, with the clock gate and register file cells from the Liberty files of
# MEM_LIBERTY, elaborates and flattens it, collects each array into one
# memory cell and prints one line for each: name, words, bits, read ports and
# write ports. Nothing is mapped, so the frozen RTL runs in seconds too.

yosys -import

set folder $::env(MEM_RTL)
set files  [lmap name $::env(MEM_FILES) {file join $folder $name}]
foreach lib $::env(MEM_LIBERTY) {
  read_liberty -lib $lib
}
read_slang --top lcu --ignore-assertions --ignore-timing -I$folder {*}$files
hierarchy -top lcu
yosys proc -norom
flatten
opt_clean
memory_collect

set count 0
yosys cd lcu
foreach entry [split [string trim [tee -q -s result.string select -list t:\$mem_v2]] "\n"] {
  if {$entry eq ""} {
    continue
  }
  set cell [string range $entry [string first / $entry]+1 end]
  set name  [rtlil::get_param -string lcu $cell MEMID]
  set words [rtlil::get_param -uint lcu $cell SIZE]
  set bits  [rtlil::get_param -uint lcu $cell WIDTH]
  set reads [rtlil::get_param -uint lcu $cell RD_PORTS]
  set wrs   [rtlil::get_param -uint lcu $cell WR_PORTS]
  puts [format "memory %-28s %5d x %-3d read %5d write %5d" $name $words $bits $reads $wrs]
  incr count
}
puts "memories: $count"
