# ------------------------------------------------------------------------------
# pdn.tcl : power grid from M1 to M9
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------

# The straps hold the block's own static drop under 1.5% of the supply on each
# rail, half of the 3% limit, because the die's grid adds its own. M5 and M6
# keep the kit's usual density, since they carry most of the long signal
# routes. M7 to M9 are denser than usual, because they must feed the middle
# third, where M6 alone carries the current sideways.
set m5_width  0.12
set m5_pitch  2.16
set m6_width  0.288
set m6_pitch  4.32
set m7_width  0.288
set m7_pitch  4.32
set m8_width  1.16
set m8_pitch  4.32
set m9_width  1.16
set m9_pitch  4.32
set supply_pin_layer M9

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 1.08
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 2.16

# M7 straps stand only in the west and east thirds, so that neither a strap
# nor a via crosses the M7 band that the top level reserves. M6 carries the
# current across the band.
set side_width  [expr {$band_x0 - $core_x0 - 1.0}]
set side_straps [expr {int($side_width / $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.096 -pitch $m7_pitch \
  -offset 1.0 -number_of_straps $side_straps
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.096 -pitch $m7_pitch \
  -offset [expr {$band_x1 - $core_x0 + 1.0}] -number_of_straps $side_straps

add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.0 -pitch $m8_pitch -offset 2.16
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 1.0 -pitch $m9_pitch -offset 2.16

# The M6 to M7 cuts are spread to 78 nm, because pdngen's default array
# breaks the V6 spacing rule. M8 to M9 likewise at 114 nm for the GDS.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Register file grid
# ------------------------------------------------------------------------------

# The register files have VDD and VSS as M4 bars across their width. M5
# straps over each macro take them up to the core grid's M6. The straps keep
# clear of the pin edge.
define_pdn_grid -macro -name macros -cells $macros -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
