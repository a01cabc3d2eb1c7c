# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern "^${power_net}$" -power
add_global_connection -net $ground_net -pin_pattern "^${ground_net}$" -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the cut spacing rules, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# MACRO GRID
# M5 straps cross every macro and drop onto its horizontal M4 supply pins. The tag macros are 6 um tall,
# so the macro grid carries its own M6 straps and joins the core grid on M7. Its halo is half that of the
# rows, so the rails next to a macro still meet core straps.
define_pdn_grid -macro -name macros -cells $macro_masters -voltage_domains CORE \
  -halo [lrepeat 4 [expr {$macro_halo / 2}]] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 2}]
add_pdn_stripe -grid macros -layer M6 -width $m6_width -spacing $m6_spacing -pitch $macro_m6_pitch -offset [expr {$macro_m6_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# REDUNDANT VIAS
# Where an M6 strap ends under an M7 strap, pdngen puts a one-row via array on each edge of the strap inside the
# full array, and their cuts stand 8 nm from the array's. Every via array that lies inside another of its net on
# the same layers is removed.
set redundant {}
foreach net [list $power_net $ground_net] {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    set arrays {}
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
      dict lappend arrays "[[$via getBottomLayer] getName] [$box xMin] [$box xMax]" $box
    }
    dict for {key boxes} $arrays {
      foreach box $boxes {
        foreach other $boxes {
          if {[$other yMin] <= [$box yMin] && [$box yMax] <= [$other yMax]
              && [$other yMax] - [$other yMin] > [$box yMax] - [$box yMin]} {
            lappend redundant $box
            break
          }
        }
      }
    }
  }
}
foreach box $redundant {
  odb::dbSBox_destroy $box
}
puts "supplies: [llength $redundant] redundant via arrays removed"
