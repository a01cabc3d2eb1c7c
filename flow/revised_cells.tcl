# REVISED KIT CELLS
# Shared by the kit-update ECO and the speed-grade plan: the allowed twin of a banned cell, and the two-cell rebuild
# of a function that the revised kit has in no allowed drive.
set twin_vt_order {L {L R} R {R L} SL {SL L R}}

# Functions that the revised kit has in no drive at all are built from two allowed cells. The helper drives the
# pin marked @ of an inverting gate, which keeps the instance name and the output net.
set split_cells {
  A2O1A1I {AND2x2 {A A1 B A2} OAI21xp5 {A1 @ A2 B B C}}
  AOI311 {AND2x2 {A A1 B A2} AOI211xp5 {A1 @ A2 A3 B B C C}}
  AOI32 {AND3x1 {A A1 B A2 C A3} AOI21xp5 {A1 B1 A2 B2 B @}}
  OAI311 {OR3x1 {A A1 B A2 C A3} NAND3x1 {A @ B B1 C C1}}
  OAI32 {OR3x1 {A A1 B A2 C A3} OAI21xp5 {A1 B1 A2 B2 B @}}
}

# CELL NAMES
# ASAP7 names a cell FUNCTION, x, DRIVE, a variant and the Vt (INVxp33_ASAP7_75t_R, ICGx5p33DC_ASAP7_75t_L).
proc cell_parts {name} {
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)([A-Za-z]*)_ASAP7_75t_(L|R|SL)$} $name -> function drive variant vt]} {
    return {}
  }
  set drive [string map {p .} $drive]
  if {[string index $drive 0] eq "."} {
    set drive 0$drive
  }
  return [list $function $drive $variant $vt]
}

# TWINS
# The twin is the weakest allowed drive above the banned one, of the same function and variant, in the same Vt
# where the kit has one.
proc find_twin {name allowed} {
  global twin_vt_order
  lassign [cell_parts $name] function drive variant vt
  foreach twin_vt [dict get $twin_vt_order $vt] {
    set best ""
    set best_drive Inf
    dict for {candidate value} $allowed {
      set parts [cell_parts $candidate]
      if {[lindex $parts 0] ne $function || [lindex $parts 2] ne $variant || [lindex $parts 3] ne $twin_vt} {
        continue
      }
      set candidate_drive [lindex $parts 1]
      if {$candidate_drive >= $drive && $candidate_drive < $best_drive} {
        set best $candidate
        set best_drive $candidate_drive
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

# SPLIT CELLS
proc split_cell {inst recipe index vt} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $recipe helper_cell helper_pins gate_cell gate_pins
  set helper [odb::dbInst_create $block [$db findMaster ${helper_cell}_ASAP7_75t_$vt] eco_split_$index]
  set gate [odb::dbInst_create $block [$db findMaster ${gate_cell}_ASAP7_75t_$vt] eco_split_gate_$index]
  set net [odb::dbNet_create $block eco_split_net_$index]
  [$helper findITerm Y] connect $net
  foreach {pin from} $helper_pins {
    [$helper findITerm $pin] connect [[$inst findITerm $from] getNet]
  }
  foreach {pin from} $gate_pins {
    if {$from eq "@"} {
      [$gate findITerm $pin] connect $net
    } else {
      [$gate findITerm $pin] connect [[$inst findITerm $from] getNet]
    }
  }
  [$gate findITerm Y] connect [[$inst findITerm Y] getNet]
  lassign [$inst getLocation] x y
  foreach new [list $helper $gate] {
    $new setOrient [$inst getOrient]
    $new setLocation $x $y
    $new setPlacementStatus PLACED
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  $gate rename $name
  return [list $helper $gate]
}
