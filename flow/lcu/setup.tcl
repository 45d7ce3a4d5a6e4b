# ------------------------------------------------------------------------------
# setup.tcl : kit, corners, parasitics and constraints of lcu
# ------------------------------------------------------------------------------

set build    [flow_env FLOW_BUILD]
set platform [flow_env FLOW_HOME]/platforms/asap7
set lib_dir  $platform/lib/NLDM
set macros   {fakeregfile_128x64 fakeregfile_64x64}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# ss times setup and hold, ff times hold. The register files have a typical
# view only, which both corners read.
source $platform/liberty_suppressions.tcl
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {[file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $stage_input
  link_design lcu
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

source $platform/setRC.tcl

# Clock nets are estimated on M5 instead of the platform's average of
# 51 ohm/um, because the tree is routed on M5 and above. It keeps the
# platform's M5 values.
set_wire_rc -clock -layer M5

# The platform's values made the estimates lighter than the extraction of a
# routed run: setup -16 ps at placement and -33 ps at global route against
# -53 ps extracted (run 12-wire-calibration). Scaled as below, both estimates
# give the extracted wire capacitance and about the extracted slack on that
# database.
set_wire_rc -signal -resistance [expr {3.23151E-02 * 1.30}] -capacitance [expr {1.73323E-01 * 1.11}]
foreach {layer r c} {
  M2 4.62311E-02 1.84542E-01
  M3 3.63251E-02 1.53955E-01
  M4 2.03083E-02 1.89434E-01
  M5 1.93005E-02 1.71593E-01
  M6 1.18619E-02 1.76146E-01
  M7 1.25311E-02 1.47030E-01
} {
  set_layer_rc -layer $layer -resistance [expr {$r * 1.55}] -capacitance [expr {$c * 0.92}]
}

# M8 and M9 have no resistance in the platform, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# The floorplan stage sets the layers once it has made the tracks
set signal_layers M2-M7
set clock_layers  M4-M7
if {[file extension $stage_input] eq ".odb"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ------------------------------------------------------------------------------
# Cells kept out
# ------------------------------------------------------------------------------

# The platform bars the fractional-drive cells, because they crowd the pins.
# DFFHQx4 has no scan twin. The clock stage lets the hold buffers (HB*xp67)
# back in for hold repair alone.
set_dont_use [get_lib_cells {*/*xp*_ASAP7_* */*x1p*_ASAP7_* */DFFHQx4_ASAP7_*}]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
set ::scan_enable_free 1
puts "constraints: begin [flow_env FLOW_SDC]"
source [flow_env FLOW_SDC]
flow_margins
puts "constraints: end"
