# MODES
# Both modes are timed at both corners once the tree is built. Shift mode has hold paths of its own: the reset
# ports reach the synchronizers' clear pins there.
set ::clock_tree_built 1
read_sdc -mode func $::env(LAYOUT_SDC)
read_sdc -mode shift $::env(LAYOUT_SHIFT_SDC)
set library_names [lmap library [get_libs *] {get_name $library}]
dict for {corner process} $corners {
  set libraries [lsearch -all -inline -regexp $library_names "_${process}_|^([join $macro_masters |])\$"]
  define_scene shift_$corner -mode shift -liberty $libraries
}
set_mode func
