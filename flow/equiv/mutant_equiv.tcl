# ------------------------------------------------------------------------------
# mutant_equiv.tcl : induction proof of a mutant against the RTL
# ------------------------------------------------------------------------------

yosys -import

set top     $::env(EQUIV_TOP)
set wrapper $::env(EQUIV_WRAPPER)
set modules $::env(EQUIV_MODULES)

# Every flop becomes an output before any is swept, so both copies keep the
# same ports and the induction step starts from equal states in both
foreach {side folder} [list gold $::env(EQUIV_GOLD) gate $::env(EQUIV_GATE)] {
  read_slang {*}[lmap module $modules {file join $folder $module}] $wrapper --top $top
  hierarchy -top $top
  yosys proc
  flatten
  yosys rename $top $side
  expose -dff $side
  opt_clean
  design -stash $side
}

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
opt -fast

sat -verify -tempinduct -set-init-zero -maxsteps $::env(EQUIV_STEPS) \
  -prove trigger 0 -prove gold_invariant 1 miter
