# Liberty files of the ASAP7 cells for a corner (SS, TT or FF) and a list of
# threshold flavours.
proc asap7_libs {corner vts} {
  set dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt $vts {
    lappend files \
      $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}
