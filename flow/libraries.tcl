set platform $::env(PLATFORM_DIR)

# CORNERS
# Every stage times the slow and fast corners; a session that names its own corners sets them first.
if {![info exists corners]} {
  set corners {slow SS fast FF}
}
define_corners {*}[dict keys $corners]
dict for {corner process} $corners {
  foreach group $liberty_groups {
    foreach vt $vt_flavours {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]] 0]
    }
  }

  # The SRAMs have a typical view only, which stands for every corner.
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
