# ------------------------------------------------------------------------------
# mutant_sec.tcl : mutant and RTL as one sequential miter
# ------------------------------------------------------------------------------

yosys -import

set top     $::env(EQUIV_TOP)
set wrapper $::env(EQUIV_WRAPPER)
set modules $::env(EQUIV_MODULES)

set overrides {}
foreach parameter $::env(EQUIV_PARAMETERS) {
  lappend overrides -G $parameter
}

# The clock gates are black boxes from the kit Liberty and are then removed, so
# the flops behind them load in every cycle. Both copies get the same cut, which
# no output can see because a gated slice is read only in the cycle after a load.
foreach {side folder} [list gold $::env(EQUIV_GOLD) gate $::env(EQUIV_GATE)] {
  read_liberty -lib $::env(EQUIV_LIBERTY)
  read_slang {*}[lmap module $modules {file join $folder $module}] $wrapper --top $top {*}$overrides \
    --no-implicit-memories
  hierarchy -check -top $top
  yosys proc
  flatten
  delete t:ICG*
  yosys rename $top $side
  opt_clean
  design -stash $side
}

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
opt -fast

# An X of the RTL is 0 in both copies, and both copies start from the zero state
setundef -zero
setundef -zero -init
techmap
dffunmap
aigmap
opt_clean

# write_aiger takes the miter's inputs for undriven bits and makes each a free
# input of the file, which is what they are, so its warning for them is dropped
logger -nowarn "Treating .*undriven bit"
write_aiger $::env(EQUIV_AIGER)
