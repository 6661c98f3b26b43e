source flow/settings.tcl
start_stage pdn

open_stage scan_swap
set block [ord::get_db_block]

# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

check_supply_pins

# CORE GRID

# Rails on M1 and M2 along the rows, a mesh on M5 to M7 over the whole core,
# and M8 and M9 straps from the top, where the bumps feed the block.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Closer V6 cuts break the via spacing rule of the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Closer V8 cuts break the GDS check of the via arrays.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS

# The SRAMs carry their supply as M4 bars across the whole macro. M5 straps over
# each macro join them to the core mesh above.
define_pdn_grid -name macros -macro -cells {fakeram.*} -halo {1.08 0.54}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# BUMPS

# The block is fed by its own bumps on M9: 16 um pads on a 25 um lattice, VDD and
# VSS alternating, so each rail has a bump every 50 um along both axes. Each pad
# feeds the M9 straps of its net that lie under it, at three points each.
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set pad 16.0
set lattice 25.0
set columns [expr { int(($die_width - $pad) / $lattice) + 1 }]
set rows [expr { int(($die_height - $pad) / $lattice) + 1 }]
set start_x [expr { ($die_width - ($columns - 1) * $lattice) / 2 }]
set start_y [expr { ($die_height - ($rows - 1) * $lattice) / 2 }]

set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] eq $m9 } {
        lappend straps($net_name) [list [microns [$box xMin]] [microns [$box xMax]] \
          [microns [$box yMin]] [microns [$box yMax]]]
      }
    }
  }
  set sources($net_name) {}
}
for { set column 0 } { $column < $columns } { incr column } {
  for { set row 0 } { $row < $rows } { incr row } {
    set net_name [expr { ($column + $row) % 2 ? "VSS" : "VDD" }]
    set center_x [expr { $start_x + $column * $lattice }]
    set center_y [expr { $start_y + $row * $lattice }]
    foreach strap $straps($net_name) {
      lassign $strap left right bottom top
      set x [expr { ($left + $right) / 2 }]
      if { abs($x - $center_x) > $pad / 2 } { continue }
      foreach dy {-6.0 0.0 6.0} {
        set y [expr { $center_y + $dy }]
        if { $y > $bottom && $y < $top } {
          lappend sources($net_name) [list [format %.3f $x] [format %.3f $y]]
        }
      }
    }
  }
}

set toml [open $build/pdn/power_sources.toml w]
foreach net_name {VDD VSS} {
  if { ![llength $sources($net_name)] } { error "no bump reaches an M9 strap of $net_name" }
  set points [lmap point $sources($net_name) { format {["M9", %s, %s]} {*}$point }]
  puts $toml "sources.$net_name = \[[join $points {, }]\]"
  set vsrc [open $build/pdn/$net_name.vsrc w]
  foreach point $sources($net_name) {
    puts $vsrc "[lindex $point 0],[lindex $point 1],1.6,[expr { $net_name eq "VDD" ? 0.63 : 0.0 }]"
  }
  close $vsrc
  puts "$net_name: [llength $sources($net_name)] source points on M9"
}
close $toml

save_stage pdn
report_stage pdn
