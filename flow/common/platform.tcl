# ASAP7 slow corner

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

foreach vt {R L} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  foreach group {INVBUF_${vt}VT_SS_nldm_220122 SIMPLE_${vt}VT_SS_nldm_211120 AO_${vt}VT_SS_nldm_211120 OA_${vt}VT_SS_nldm_211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group].lib.gz
  }
}
