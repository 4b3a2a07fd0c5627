# RVT CELLS
# Hold is repaired on the routed database by swapping cells to their RVT twins. The twins differ from LVT only in
# the threshold implant, so every wire stays. Each script that times the ECO database reads them as well.
proc rvt_libs {corner} {
  set dir $::env(PLATFORM_DIR)/lib/NLDM
  return [list $dir/asap7sc7p5t_AO_RVT_${corner}_nldm_211120.lib.gz $dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_OA_RVT_${corner}_nldm_211120.lib.gz $dir/asap7sc7p5t_SIMPLE_RVT_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib]
}

proc read_rvt {} {
  foreach lib [rvt_libs SS] {
    read_liberty -corner slow $lib
  }
  foreach lib [rvt_libs FF] {
    read_liberty -corner fast $lib
  }
}
