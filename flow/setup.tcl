set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

# liberty noise: output pin timing groups in the kit, one macro view read for both corners
suppress_message STA 1212
suppress_message STA 1140

# SS for setup, FF for hold, macros in their typical view at both
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE INVBUF} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2111*.lib* $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2201*.lib*]
    }
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

