source flow/settings.tcl
start_stage floorplan

read_libraries
read_verilog $build/synth/synth.v
link_design $top
read_constraints $func_sdc
source $platform/setRC.tcl

set block [ord::get_db_block]

# CORE SIZE

# The outline was frozen with the RTL at 235.278 x 156.6 um of core. It was
# sized to hold the cells after the scan swap and the macros at 53%
# utilization in a 3:2 outline with the long side east-west, and the run
# prints what the current netlist fills of it.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  set twin [scan_twin [$master getName]]
  if { $twin ne "" } {
    set twin_master [[ord::get_db] findMaster $twin]
    set twin_area [expr { [microns [$twin_master getWidth]] * [microns [$twin_master getHeight]] }]
    set scan_area [expr { $scan_area + $twin_area - $area }]
  }
}

set site_width 0.054
set core_width 235.278
set core_height 156.6
# A derivative with an outline of its own sets it in CORE_WIDTH_UM and
# CORE_HEIGHT_UM, whole sites and rows.
if { [info exists ::env(CORE_WIDTH_UM)] } {
  set core_width $::env(CORE_WIDTH_UM)
  set core_height $::env(CORE_HEIGHT_UM)
}
set margin 2.16
puts [format "Core: cells %.0f um2, scan swap %.0f um2, macros %.0f um2, core %.3f x %.2f um, %.1f%% used" \
  $cell_area $scan_area $macro_area $core_width $core_height \
  [expr { 100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height) }]]

set x0 $margin
set y0 $margin
set x1 [expr { $margin + $core_width }]
set y1 [expr { $margin + $core_height }]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr { $x1 + $margin }] [expr { $y1 + $margin }]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $platform/openRoad/make_tracks.tcl

# MACROS

# Each pin edge gets a channel for about five hold buffers per input and the
# macro's own input and output registers. The 139 inputs of a 256x128 buffer
# take some 700 BUFx2 (61 um2) along its 84 um edge, under 1 um at full density,
# and its registers take about as much again.
set channel 5.4

proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

proc index_of {inst} {
  regexp {u_(?:table|row)\\?\[([0-9]+)\\?\]} [$inst getName] -> index
  return $index
}

# The macros' M4 pins sit on tracks only at a y that is a multiple of the M4
# pitch, so place_macro would move any other y up, past the core edge.
proc on_track {y} {
  return [expr { 0.048 * floor($y / 0.048 + 1e-6) }]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x [on_track $y]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set read_buffer [macros_of fakeram_256x128 {^u_dec[./]u_rdbuf[./]}]
set write_buffer [macros_of fakeram_256x128 {^u_enc[./]u_wrbuf[./]}]
set aging_tables [lsort -command {apply {{a b} { expr { [index_of $a] - [index_of $b] } }}} \
  [macros_of fakeram7_256x32 {^u_aging[./]u_table}]]
set node_rows [lsort -command {apply {{a b} { expr { [index_of $a] - [index_of $b] } }}} \
  [macros_of fakeram7_128x64 {^u_planes[./]u_row}]]
if { [llength $read_buffer] != 1 || [llength $write_buffer] != 1
     || [llength $aging_tables] != 4 || [llength $node_rows] != 3 } {
  error "macros not found by name: read [llength $read_buffer], write [llength $write_buffer],\
    aging [llength $aging_tables], node rows [llength $node_rows]"
}

# Codec buffers against the north edge, pins facing the codec logic between them.
set buffer_width 16.72
set buffer_height 84.0
place $read_buffer $x0 [expr { $y1 - $buffer_height }] MY
set write_x [expr { $x0 + $site_width * round(0.66 * $core_width / $site_width) }]
place $write_buffer $write_x [expr { $y1 - $buffer_height }] R0

# Node rows stacked in the northeast corner, pins west toward the planes logic.
# Each row's lowest pin lies 48 nm above its edge, where a wire to it would
# pass too near the obstruction of an abutting row below, so the rows stand
# 1.08 um apart.
set row_width 16.72
set row_height_macro 21.6
set row_gap 1.08
set node_x [expr { $x1 - $row_width }]
foreach inst $node_rows {
  place $inst $node_x [expr { $y1 - ($row_height_macro + $row_gap) * [index_of $inst] - $row_height_macro }] R0
}

# Aging tables against the south edge under the decoder, in two back-to-back
# pairs with their pins outward. The pairs stand two channels apart.
set table_width 8.36
set table_height 42.0
set aging_x [expr { $x0 + $site_width * round(0.24 * $core_width / $site_width) }]
set pair_step [expr { 2 * $table_width + 2 * $channel }]
foreach inst $aging_tables {
  set index [index_of $inst]
  set x [expr { $aging_x + ($index / 2) * $pair_step + ($index % 2) * $table_width }]
  place $inst $x $y0 [expr { $index % 2 ? "MY" : "R0" }]
}
set aging_end [expr { $aging_x + 2 * $pair_step - 2 * $channel }]

# Codec buffer banks of 32x46 macros, where a level has them: each bank is a
# column of three, 1.08 um apart like the node rows. The segment delay stands
# between the length pass and the emitters with its pins east toward the
# emitters, and the stress FIFO above the aging tables, beside stage 1 of the
# stress update, with its pins west toward the decoder cores.
set bank_width 6.08
set bank_height 11.2
set bank_step [expr { $bank_height + $row_gap }]
set bank_span [expr { 3 * $bank_step - $row_gap }]
set delay_banks [lsort [macros_of fakeram_32x46 {^u_enc[./]u_delay[./]}]]
set fifo_banks [lsort [macros_of fakeram_32x46 {^u_dec[./]u_fifo[./]}]]
if { [llength $delay_banks] ni {0 3} || [llength $fifo_banks] ni {0 3} } {
  error "bank macros not found by name: delay [llength $delay_banks], fifo [llength $fifo_banks]"
}
set delay_x [expr { $x0 + $site_width * round(0.36 * $core_width / $site_width) }]
set delay_y [expr { $y0 + 0.80 * $core_height - $bank_span }]
set fifo_x [expr { $x0 + $site_width * round(0.50 * $core_width / $site_width) }]
set fifo_y [expr { $y0 + $table_height + 2 * $channel }]
foreach inst $delay_banks index {0 1 2} {
  if { $inst eq "" } { break }
  place $inst $delay_x [expr { $delay_y + $index * $bank_step }] MY
}
foreach inst $fifo_banks index {0 1 2} {
  if { $inst eq "" } { break }
  place $inst $fifo_x [expr { $fifo_y + $index * $bank_step }] R0
}

# Pin channels are kept free of logic in global placement, so that the hold
# buffers of the macro inputs find room there after the clock tree. The blockages
# are soft, so legalization and repairs may still use them.
proc channel_blockage {llx lly urx ury} {
  create_blockage -region [list $llx $lly $urx $ury] -soft
}
channel_blockage [expr { $x0 + $buffer_width }] [expr { $y1 - $buffer_height }] \
  [expr { $x0 + $buffer_width + $channel }] $y1
channel_blockage [expr { $write_x - $channel }] [expr { $y1 - $buffer_height }] $write_x $y1
channel_blockage [expr { $node_x - $channel }] [expr { $y1 - 3 * $row_height_macro - 2 * $row_gap }] $node_x $y1
if { [llength $delay_banks] } {
  channel_blockage [expr { $delay_x + $bank_width }] $delay_y [expr { $delay_x + $bank_width + $channel }] \
    [expr { $delay_y + $bank_span }]
  channel_blockage [expr { $fifo_x - $channel }] $fifo_y $fifo_x [expr { $fifo_y + $bank_span }]
}
foreach pair {0 1} {
  set left [expr { $aging_x + $pair * $pair_step }]
  set right [expr { $left + 2 * $table_width }]
  channel_blockage [expr { $left - $channel }] $y0 $left [expr { $y0 + $table_height }]
  channel_blockage $right $y0 [expr { $right + $channel }] [expr { $y0 + $table_height }]
}

check_macros

# TAPS

# Taps 25 um apart keep every cell within the 30 um rule, and the rows cut short
# beside the macros get a tap at each end.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.08 -halo_width_y 0.54

# PINS

proc port_names {pattern} {
  return [lmap port [get_ports $pattern] { get_full_name $port }]
}
proc edge {side from to} {
  return [format "%s:%.2f-%.2f" $side $from $to]
}

# A derivative with an outline of its own keeps release 1.0's pin edges and the
# order of the pins along each edge. Each pin moves in proportion to its edge's
# new length, to the nearest track of its layer, and at least two tracks past
# the pin before it.
proc scale_pins {entries old_width old_height} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set new_width [$die xMax]
  set new_height [$die yMax]
  set sides {west {} east {} south {} north {}}
  foreach entry $entries {
    lassign $entry bterm layer x1 y1 x2 y2 status x y
    set distances [list west $x east [expr { $old_width - $x }] south $y north [expr { $old_height - $y }]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict lappend sides $side $entry
  }
  set placed {}
  dict for {side members} $sides {
    set along [expr { $side in {west east} ? 8 : 7 }]
    set ratio [expr { $side in {west east} ? double($new_height) / $old_height : double($new_width) / $old_width }]
    set last ""
    foreach entry [lsort -integer -index $along $members] {
      lassign $entry bterm layer x1 y1 x2 y2 status x y
      set grid [$block findTrackGrid [$tech findLayer $layer]]
      set tracks [expr { $side in {west east} ? [$grid getGridY] : [$grid getGridX] }]
      set step [expr { [lindex $tracks 1] - [lindex $tracks 0] }]
      set target [expr { round([lindex $entry $along] * $ratio) }]
      if { $last ne "" && $target < $last + 2 * $step } { set target [expr { $last + 2 * $step }] }
      set index [expr { int(ceil(double($target - [lindex $tracks 0]) / $step)) }]
      if { $index >= [llength $tracks] } { error "pin [$bterm getName] runs past the $side edge" }
      set position [lindex $tracks $index]
      switch $side {
        west  { set y $position }
        east  { set y $position ; set x [expr { $x - $old_width + $new_width }] }
        south { set x $position }
        north { set x $position ; set y [expr { $y - $old_height + $new_height }] }
      }
      lappend placed [list $bterm $layer $x1 $y1 $x2 $y2 $status $x $y]
      set last $position
    }
  }
  return $placed
}

# A level that must fit release 1.0's place in the chip takes each signal
# pin's layer, shape and placement from 1.0's floorplan, which PIN_SOURCE_DEF
# names, instead of placing its own.
proc copy_pins {def_file {scaled 0}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set file [open $def_file]
  set text [read $file]
  close $file
  if { ![regexp {\nUNITS DISTANCE MICRONS ([0-9]+) ;} $text -> def_units] } {
    error "$def_file gives no distance units"
  }
  if { ![regexp {\nDIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \) ;} $text -> old_width old_height] } {
    error "$def_file gives no die area from the origin"
  }
  if { ![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins] } {
    error "$def_file has no PINS section"
  }
  set scale [expr { [$tech getDbUnitsPerMicron] / double($def_units) }]
  set copied 0
  set entries {}
  foreach {match entry} [regexp -all -inline {\n +- ([^;]*;)} $pins] {
    if { [regexp {USE (POWER|GROUND)} $entry] } { continue }
    if { ![regexp {^(\S+) .*LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} \
           $entry -> name layer x1 y1 x2 y2 status x y] } {
      error "unread pin entry in $def_file: [string range $entry 0 80]"
    }
    set name [string map {\\ {}} $name]
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } { error "$def_file names a pin $name that the netlist lacks" }
    lappend entries [list $bterm $layer $x1 $y1 $x2 $y2 $status [expr { round($x * $scale) }] [expr { round($y * $scale) }]]
  }
  if { $scaled } { set entries [scale_pins $entries [expr { round($old_width * $scale) }] [expr { round($old_height * $scale) }]] }
  foreach entry $entries {
    lassign $entry bterm layer x1 y1 x2 y2 status x y
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr { $x + round($x1 * $scale) }] \
      [expr { $y + round($y1 * $scale) }] [expr { $x + round($x2 * $scale) }] [expr { $y + round($y2 * $scale) }]
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    incr copied
  }
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } { continue }
    if { ![llength [$bterm getBPins]] } { error "pin [$bterm getName] is missing from $def_file" }
  }
  puts "Pins: $copied copied from $def_file"
}

if { [info exists ::env(PIN_SOURCE_DEF)] && $::env(PIN_SOURCE_DEF) ne "" } {
  copy_pins $::env(PIN_SOURCE_DEF)
} elseif { [info exists ::env(PIN_SCALE_DEF)] && $::env(PIN_SCALE_DEF) ne "" } {
  copy_pins $::env(PIN_SCALE_DEF) 1
} else {
  set pixel_top [expr { $y1 - $buffer_height - 2 }]
  set_io_pin_constraint -region [edge left [expr { $y0 + 2 }] $pixel_top] \
    -pin_names [port_names pix_in_*]
  set_io_pin_constraint -region [edge right [expr { $y0 + 2 }] [expr { $y1 - 3 * $row_height_macro - 2 * $row_gap - 2 }]] \
    -pin_names [port_names pix_out_*]

  set_io_pin_constraint -region [edge top [expr { $x0 + $buffer_width + 2 }] [expr { $x0 + 0.30 * $core_width }]] \
    -pin_names [port_names str_rd_*]
  set_io_pin_constraint -region [edge top [expr { $x0 + 0.36 * $core_width }] [expr { $write_x - 2 }]] \
    -pin_names [port_names str_wr_*]
  set_io_pin_constraint -region [edge top [expr { $write_x + $buffer_width + 2 }] [expr { $node_x - 2 }]] \
    -pin_names [port_names node_rd_*]

  set_io_pin_constraint -region [edge bottom [expr { $x0 + 6 }] [expr { $aging_x - 2 * $channel }]] \
    -pin_names [concat core_rst_n scan_en test_mode [port_names scan_in*] [port_names scan_out*]]
  set_io_pin_constraint -region [edge bottom [expr { $x0 + 0.62 * $core_width }] [expr { $x0 + 0.95 * $core_width }]] \
    -pin_names [concat fab_clk fab_rst_n [port_names ahb_*]]

  # The core clock enters at the southwest corner.
  place_pin -pin_name core_clk -layer M5 -location [list [expr { $x0 + 3 }] 0] -force_to_die_boundary

  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
}

save_stage floorplan
report_stage floorplan
