source $::env(FLOW_DIR)/eco.tcl
read_db $::env(ECO_START)
source $::env(FLOW_DIR)/modes.tcl
source $platform/setRC.tcl
start_summary 1_patch
set start [layout_state]
write_layout_state $start $build/start_state.txt

# LOOKUP
# Names in the edit list are those of the routed netlist; the database may keep bus escapes in them.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set eco_insts([string map {\\ {}} [$inst getName]]) $inst
}
foreach net [$block getNets] {
  set eco_nets([string map {\\ {}} [$net getName]]) $net
}

proc eco_connect {inst_name pin net_name} {
  global eco_insts eco_nets block
  if {![info exists eco_insts($inst_name)]} {
    error "no instance $inst_name"
  }
  set inst $eco_insts($inst_name)
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  if {![info exists eco_nets($net_name)]} {
    if {![string match eco_b1_* $net_name]} {
      error "no net $net_name"
    }
    set eco_nets($net_name) [odb::dbNet_create $block $net_name]
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $eco_nets($net_name)
}

# PATCH
# The patch only rewires: spares take their new inputs and outputs, and changed registers their new data nets.
global_route -start_incremental
source $build/edits.tcl

# The spares that the fix used stay dont_touch, and so do the ties, which still hold the unused ones.
foreach line [split [string trim [read [open $build/spares_used.txt]]] \n] {
  $eco_insts([lindex $line 0]) setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set touched [unroute_touched $start]
global_route -end_incremental
note "patch: [llength [split [string trim [read [open $build/edits.tcl]]] \n]] connections, $touched nets to route"

# NO CELL CHANGE
lassign [layout_state] cells nets
if {$cells ne [lindex $start 0]} {
  error "the patch changed the cells of the base layers"
}
global_connect
check_supplies
write_db $build/patch.odb
