source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
set build $::env(LAYOUT_BUILD)
read_db $build/pdn.odb

# TWINS
set db [ord::get_db]
set block [ord::get_db_block]
set twins {}
foreach vt $vt_flavours {
  foreach {flop scan} $scan_twins {
    set scan_master [$db findMaster ${scan}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan cell ${scan}_ASAP7_75t_$vt"
    }
    dict set twins ${flop}_ASAP7_75t_$vt $scan_master
  }
}

# FLOPS
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master] && ![string match SDF* $master] && ![string match DHL* $master] && ![string match DLL* $master]} {
    continue
  }
  if {![dict exists $twins $master]} {
    lappend kept $inst
    continue
  }

  # A flop and its twin differ in pins, so the twin is made anew and takes over the name and wires.
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block [dict get $twins $master] scan_swap_$swapped]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# Only the reset synchronizers keep plain flops, since no scan cell has an asynchronous reset.
foreach inst $kept {
  puts "kept [$inst getName] [[$inst getMaster] getName]"
  if {![string match $async_flop_pattern [$inst getName]]} {
    error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
if {[llength $kept] != $async_flop_count} {
  error "[llength $kept] flops kept, expected $async_flop_count"
}
puts "scan swap: $swapped flops swapped, [llength $kept] kept"

global_connect
check_supplies
write_db $build/scan.odb
