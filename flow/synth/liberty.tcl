# ------------------------------------------------------------------------------
# liberty.tcl : kit Liberty files by corner
# ------------------------------------------------------------------------------

# Standard cells of the three Vt flavours, LVT first, then the register files
proc kit_liberty {corner} {
  set directory $::env(PLATFORM_DIR)/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files \
      $directory/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $directory/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $directory/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $directory/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $directory/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend files \
    $directory/fakeregfile_128x64.lib \
    $directory/fakeregfile_64x64.lib
  foreach file $files {
    if {![file exists $file]} {
      error "missing Liberty file $file"
    }
  }
  return $files
}
