# ASAP7 slow and fast corners

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# Setup is judged at SS, hold at SS and FF.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {R L} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    foreach group {INVBUF_${vt}VT_${tag}_nldm_220122 SIMPLE_${vt}VT_${tag}_nldm_211120 AO_${vt}VT_${tag}_nldm_211120 OA_${vt}VT_${tag}_nldm_211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[subst $group].lib.gz
    }
  }
}
