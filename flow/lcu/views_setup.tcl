# ------------------------------------------------------------------------------
# views_setup.tcl : one corner, the final database and its parasitics
# ------------------------------------------------------------------------------

set build    [flow_env FLOW_BUILD]
set platform [flow_env FLOW_HOME]/platforms/asap7
set lib_dir  $platform/lib/NLDM
set macros   {fakeregfile_128x64 fakeregfile_64x64}

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# The register files have a typical view only, which every corner reads
source $platform/liberty_suppressions.tcl
set tag [string toupper $view_corner]
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_db $build/6_final.odb

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# FLOW_VIEW_SPEF=0 leaves the wires unannotated. It serves only trials on a
# placed database, which has no SPEF.
if {[flow_env FLOW_VIEW_SPEF 1]} {
  read_spef $build/6_final.spef
} else {
  puts "views: no parasitics read, wires are ideal"
}

# ------------------------------------------------------------------------------
# Mode settings
# ------------------------------------------------------------------------------

# As at sign-off, the tree is propagated and scan_en is held by the mode
set ::clock_tree_built 1
set ::scan_enable_free 0
