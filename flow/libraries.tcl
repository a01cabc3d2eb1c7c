set platform $::env(PLATFORM_DIR)

# SLOW CORNER
foreach group $liberty_groups {
  foreach vt $vt_flavours {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
