source checks/design.tcl

set misses 0
proc rule {name ok figure limit {details {}}} {
  puts [format "%-20s %-4s %-14s %s" $name [expr { $ok ? "ok" : "miss" }] $figure $limit]
  if { !$ok } {
    incr ::misses
    foreach line [lrange $details 0 9] { puts "    $line" }
    if { [llength $details] > 10 } { puts "    ... [expr { [llength $details] - 10 }] more" }
  }
}

# Corners of a rectangle, or of the bounding box of an object
proc box_of {object} {
  set box [expr { [string match *Rect $object] ? $object : [$object getBBox] }]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Side of an outline nearest to a box, and the distance
proc nearest_side {box outline} {
  lassign $box x0 y0 x1 y1
  lassign $outline ox0 oy0 ox1 oy1
  set side ""
  set best ""
  foreach {name distance} [list west [expr { $x0 - $ox0 }] east [expr { $ox1 - $x1 }] \
                               south [expr { $y0 - $oy0 }] north [expr { $oy1 - $y1 }]] {
    if { $best eq "" || abs($distance) < $best } {
      set best [expr { abs($distance) }]
      set side $name
    }
  }
  return [list $side $best]
}

run_check floorplan_rules 0 {
  set block [load_design [required_env DESIGN_FILE]]
  set start_def [required_env START_DEF]
  set stage [expr { [info exists env(STAGE)] ? $env(STAGE) : [file rootname [file tail $env(DESIGN_FILE)]] }]
  set db [ord::get_db]
  set tech [ord::get_db_tech]
  puts "Design $env(DESIGN_FILE), stage $stage, start $start_def"

  set core [box_of [$block getCoreArea]]
  set die [box_of [$block getDieArea]]
  lassign $core cx0 cy0 cx1 cy1
  set core_width [microns [expr { $cx1 - $cx0 }]]
  set core_height [microns [expr { $cy1 - $cy0 }]]
  set core_area [expr { $core_width * $core_height }]

  # UTILIZATION

  # The start counts the netlist after the scan swap, before any placement
  # repair, against the same outline.
  set start_area 0.0
  set start_die ""
  set in_components 0
  set source [open $start_def]
  while { [gets $source line] >= 0 } {
    if { [regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1] } {
      set start_die [list $x0 $y0 $x1 $y1]
    } elseif { [string match "COMPONENTS *" $line] } {
      set in_components 1
    } elseif { [string match "END COMPONENTS*" $line] } {
      set in_components 0
    } elseif { $in_components && [regexp {^\s*- \S+ (\S+)} $line -> master_name] } {
      set master [$db findMaster $master_name]
      if { $master eq "NULL" } { error "$start_def: unknown master $master_name" }
      if { [$master isBlock] || [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} } {
        set start_area [expr { $start_area + [master_area $master] }]
      }
    }
  }
  close $source
  if { $start_area == 0.0 || $start_die eq "" } { error "$start_def: no components or die area" }
  set start_use [expr { 100.0 * $start_area / $core_area }]
  rule utilization_start [expr { abs($start_use - 53.0) <= 1.5 && $start_die eq $die }] \
    [format %.1f%% $start_use] 53+-1.5% \
    [list [format "cells and macros %.0f um2 at the start, core %.0f um2" $start_area $core_area] \
      "die $start_die at the start, $die as placed"]

  set placed_area 0.0
  foreach inst [$block getInsts] {
    if { [$inst getMaster] eq "NULL" } { continue }
    if { [[$inst getMaster] isBlock] || [is_logic_cell $inst] } {
      set placed_area [expr { $placed_area + [master_area [$inst getMaster]] }]
    }
  }
  puts [format "%-20s %-4s %-14s %s" utilization_placed info [format %.1f%% [expr { 100.0 * $placed_area / $core_area }]] none]

  set aspect [expr { $core_width / $core_height }]
  rule core_aspect [expr { abs($aspect - 1.5) <= 0.015 }] [format %.3f $aspect] 1.5+-1% \
    [list [format "core %.2f x %.2f um" $core_width $core_height]]

  # MACROS

  # Orientation and pin side as planned. The aging tables stand in back-to-back
  # pairs, so each has another table against its side without pins.
  set plan {
    {^u_dec[./]u_rdbuf[./]}  1 MY     east
    {^u_enc[./]u_wrbuf[./]}  1 R0     west
    {^u_planes[./]u_row}     3 R0     west
    {^u_aging[./]u_table}    4 R0|MY  outward
  }
  if { [info exists env(LEVEL_MACROS)] && "fakeram_32x46" in $env(LEVEL_MACROS) } {
    lappend plan {^u_enc[./]u_delay[./]} 3 MY east {^u_dec[./]u_fifo[./]} 3 R0 west
  }
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } { lappend macros $inst }
  }
  set buffer [$db findMaster BUFx2_ASAP7_75t_L]
  set buffer_area [master_area $buffer]
  set blockages [lmap blockage [$block getBlockages] { box_of $blockage }]

  set found {}
  set orientation_faults {}
  set core_faults {}
  set grid_faults {}
  set keepout_faults {}
  foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    set box [box_of $inst]
    lassign $box x0 y0 x1 y1

    set pins {}
    set inputs 0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] ni {SIGNAL CLOCK} } { continue }
      lappend pins [box_of $iterm]
      if { [$mterm getIoType] eq "INPUT" } { incr inputs }

      # Pin centre on a track of its layer, in the layer's direction
      set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
      set grid [$block findTrackGrid $layer]
      lassign [box_of $iterm] px0 py0 px1 py1
      if { [$layer getDirection] eq "HORIZONTAL" } {
        set centre [expr { ($py0 + $py1) / 2 }]
        set tracks [$grid getGridY]
      } else {
        set centre [expr { ($px0 + $px1) / 2 }]
        set tracks [$grid getGridX]
      }
      if { [lsearch -sorted -integer $tracks $centre] < 0 } {
        lappend grid_faults "$name/[$mterm getName] off the [$layer getName] tracks"
      }
    }
    if { $pins eq "" } { error "$name has no signal pins" }
    set pin_x0 [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 0 }]]
    set pin_y0 [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 1 }]]
    set pin_x1 [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 2 }]]
    set pin_y1 [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 3 }]]
    set pin_side [lindex [nearest_side [list $pin_x0 $pin_y0 $pin_x1 $pin_y1] $box] 0]

    set expected ""
    foreach {pattern count orientation side} $plan {
      if { [regexp $pattern $name] } {
        dict incr found $pattern
        set expected [list $orientation $side]
      }
    }
    if { $expected eq "" } {
      lappend orientation_faults "$name is not in the plan"
      continue
    }
    lassign $expected orientation side
    set orient [$inst getOrient]
    if { ![regexp "^($orientation)\$" $orient] } {
      lappend orientation_faults "$name is $orient, planned $orientation"
    }
    if { $side eq "outward" } {
      if { $pin_side ni {west east} } {
        lappend orientation_faults "$name has its pins $pin_side"
      } else {
        set partner 0
        foreach other $macros {
          if { $other eq $inst || [[$other getMaster] getName] ne [[$inst getMaster] getName] } { continue }
          lassign [box_of $other] ox0 oy0 ox1 oy1
          set back [expr { $pin_side eq "west" ? abs($ox0 - $x1) : abs($ox1 - $x0) }]
          if { $back <= 1000 && $oy0 < $y1 && $y0 < $oy1 } { set partner 1 }
        }
        if { !$partner } { lappend orientation_faults "$name has no table back to back on its [expr { $pin_side eq "west" ? "east" : "west" }] side" }
      }
    } elseif { $pin_side ne $side } {
      lappend orientation_faults "$name has its pins $pin_side, planned $side"
    }

    if { $x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1 } {
      lappend core_faults "$name at $box outside the core $core"
    }

    # The strip along the pin edge must be kept from placement, by halos or
    # blockages, deep enough for five hold buffers on every input.
    set span [microns [expr { $pin_side in {west east} ? $pin_y1 - $pin_y0 : $pin_x1 - $pin_x0 }]]
    set depth [expr { 5 * $inputs * $buffer_area / $span }]
    set reach [expr { round($depth * [$block getDbUnitsPerMicron]) }]
    switch $pin_side {
      west  { set strip [list [expr { $x0 - $reach }] $pin_y0 $x0 $pin_y1] }
      east  { set strip [list $x1 $pin_y0 [expr { $x1 + $reach }] $pin_y1] }
      south { set strip [list $pin_x0 [expr { $y0 - $reach }] $pin_x1 $y0] }
      north { set strip [list $pin_x0 $y1 $pin_x1 [expr { $y1 + $reach }]] }
    }
    set keepouts $blockages
    set halo [$inst getHalo]
    if { $halo ne "NULL" } {
      lappend keepouts [list [expr { $x0 - [$halo xMin] }] [expr { $y0 - [$halo yMin] }] \
                             [expr { $x1 + [$halo xMax] }] [expr { $y1 + [$halo yMax] }]]
    }
    lassign $strip sx0 sy0 sx1 sy1
    set covered 0.0
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      set width [expr { min($sx1, $kx1) - max($sx0, $kx0) }]
      set height [expr { min($sy1, $ky1) - max($sy0, $ky0) }]
      if { $width > 0 && $height > 0 } { set covered [expr { $covered + double($width) * $height }] }
    }
    set strip_area [expr { double($sx1 - $sx0) * ($sy1 - $sy0) }]
    if { $covered < 0.99 * $strip_area } {
      lappend keepout_faults [format "%s: %.0f%% of the %.2f um strip on its %s pin edge is kept out" \
        $name [expr { 100.0 * $covered / $strip_area }] $depth $pin_side]
    }
  }
  foreach {pattern count orientation side} $plan {
    set seen [expr { [dict exists $found $pattern] ? [dict get $found $pattern] : 0 }]
    if { $seen != $count } { lappend orientation_faults "$seen macros match $pattern, planned $count" }
  }
  rule macro_orientation [expr { $orientation_faults eq "" }] [llength $orientation_faults] 0 $orientation_faults
  rule macro_in_core [expr { $core_faults eq "" }] [llength $core_faults] 0 $core_faults
  rule macro_on_grid [expr { $grid_faults eq "" }] [llength $grid_faults] 0 $grid_faults
  rule macro_keepout [expr { $keepout_faults eq "" }] [llength $keepout_faults] 0 $keepout_faults

  # PINS

  set plan {
    {^pix_in_}                                  west
    {^pix_out_}                                 east
    {^(str_rd_|str_wr_|node_rd_)}               north
    {^(ahb_|fab_clk$)}                          south
    {^(scan_en$|scan_in|scan_out|test_mode$)}   south
    {^(core_rst_n|fab_rst_n)$}                  any
    {^core_clk$}                                southwest
  }
  set top_layer [[$tech findLayer M7] getRoutingLevel]
  set side_faults {}
  set layer_faults {}
  set north {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } { continue }
    set name [$bterm getName]
    set box [box_of $bterm]
    lassign [nearest_side $box $die] side distance
    set expected ""
    foreach {pattern place} $plan {
      if { [regexp $pattern $name] } { set expected $place ; break }
    }
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set layer [$shape getTechLayer]
        if { [$layer getRoutingLevel] > $top_layer } { lappend layer_faults "$name on [$layer getName]" }
      }
    }
    if { $distance > 0 } {
      lappend side_faults "$name lies [microns $distance] um inside the $side edge"
    } elseif { $expected eq "" } {
      lappend side_faults "$name has no place in the plan"
    } elseif { $expected eq "southwest" } {
      lassign $box x0 y0
      set corner [microns [expr { $x0 - [lindex $die 0] + $y0 - [lindex $die 1] }]]
      set reach [expr { 0.05 * [microns [expr { [lindex $die 2] - [lindex $die 0] }]] }]
      if { $side ni {south west} || $corner > $reach } {
        lappend side_faults [format "%s lies %.1f um from the southwest corner, at most %.1f" $name $corner $reach]
      }
    } elseif { $expected ne "any" && $side ne $expected } {
      lappend side_faults "$name on the $side edge, planned $expected"
    }
    if { $expected eq "north" } {
      regexp {^([a-z]+_[a-z]+)_} $name -> group
      lappend north [list $group [lindex $box 0] [lindex $box 2]]
    }
  }
  rule pin_sides [expr { $side_faults eq "" }] [llength $side_faults] 0 $side_faults

  # North groups from west to east: read stream, write stream, node rows
  set order_faults {}
  set groups {str_rd str_wr node_rd}
  foreach west_group [lrange $groups 0 end-1] east_group [lrange $groups 1 end] {
    set west_end [tcl::mathfunc::max {*}[lmap pin $north { expr { [lindex $pin 0] eq $west_group ? [lindex $pin 2] : -1 } }]]
    set east_start [tcl::mathfunc::min {*}[lmap pin $north { expr { [lindex $pin 0] eq $east_group ? [lindex $pin 1] : 1e12 } }]]
    if { $west_end < 0 || $east_start >= 1e12 || $west_end >= $east_start } {
      lappend order_faults "${west_group}_* does not end west of ${east_group}_*"
    }
  }
  rule north_order [expr { $order_faults eq "" }] [llength $order_faults] 0 $order_faults

  # ROUTING LAYERS

  foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    set levels [lmap name [split $range -] {
      set layer [$tech findLayer $name]
      if { $layer eq "NULL" } { error "routing layer $name in the settings is unknown" }
      $layer getRoutingLevel
    }]
    if { [lindex $levels 0] < 1 || [lindex $levels end] > $top_layer } {
      lappend layer_faults "$kind layers $range in the settings"
    }
  }
  rule routing_layers [expr { $layer_faults eq "" }] [llength $layer_faults] M1-M7 $layer_faults

  # SCAN

  # Clock port of every flop, and the flops that scan must reach
  set flops {}
  set domain [dict create]
  foreach inst [$block getInsts] {
    if { ![is_flop $inst] } { continue }
    set port [lindex [clock_source [$inst findITerm CLK]] 0]
    if { $port eq "" } { error "[$inst getName] is clocked by no port" }
    dict set domain $inst $port
    lappend flops $inst
  }
  if { $flops eq "" } { error "no flops found" }

  # Every SE follows scan_en through buffers and pairs of inverters
  set enable_faults {}
  foreach inst $flops {
    set pin [$inst findITerm SE]
    if { $pin eq "NULL" } {
      lappend enable_faults "[$inst getName] ([[$inst getMaster] getName]) has no SE"
      continue
    }
    set net [$pin getNet]
    set source ""
    set inversions 0
    for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
      if { [set ports [$net getBTerms]] ne "" } { set source [[lindex $ports 0] getName] ; break }
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } { break }
      set master [[[$driver getInst] getMaster] getName]
      if { [is_inverter $master] } {
        incr inversions
      } elseif { ![is_buffer $master] } {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if { $source ne "scan_en" || $inversions % 2 } {
      lappend enable_faults "[$inst getName]/SE does not follow scan_en"
    }
  }
  rule scan_enable [expr { $enable_faults eq "" }] [llength $enable_faults] 0 $enable_faults

  # Loads that a net reaches through buffers and inverters: SI pins and scan outputs.
  # Repair can hang a chain's next SI nine inverters deep on a flop's
  # functional fanout, so the walk goes as deep as such trees do.
  proc scan_links {net} {
    set links {}
    set nets [list $net]
    for { set depth 0 } { $depth < 64 && $nets ne "" } { incr depth } {
      set next {}
      foreach net $nets {
        foreach bterm [$net getBTerms] {
          if { [string match scan_out* [$bterm getName]] } { lappend links $bterm }
        }
        foreach iterm [$net getITerms] {
          if { [$iterm getIoType] ne "INPUT" } { continue }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if { [[$iterm getMTerm] getName] eq "SI" } {
            lappend links $iterm
          } elseif { [is_buffer $master] || [is_inverter $master] } {
            set out [[$inst findITerm Y] getNet]
            if { $out ne "NULL" } { lappend next $out }
          }
        }
      }
      set nets $next
    }
    return $links
  }

  set chain_faults {}
  set chains {}
  set stitched 0
  for { set chain 0 } { $chain < 8 } { incr chain } {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if { $port eq "NULL" || $out eq "NULL" } { error "scan_in\[$chain\] or scan_out\[$chain\] is missing" }
    set members {}
    set net [$port getNet]
    while { 1 } {
      set links [expr { $net eq "NULL" ? {} : [scan_links $net] }]
      if { [llength $links] != 1 } {
        set after [expr { $members eq "" ? "scan_in\[$chain\]" : [[lindex $members end] getName] }]
        if { $members ne "" || $links ne "" } {
          lappend chain_faults "chain $chain forks or stops after $after ([llength $links] loads)"
        }
        break
      }
      set link [lindex $links 0]
      if { [string match *BTerm* $link] } {
        if { $link ne $out } { lappend chain_faults "chain $chain ends on [$link getName]" }
        break
      }
      set inst [$link getInst]
      if { [dict exists $chains $inst] } {
        lappend chain_faults "[$inst getName] is on chains [dict get $chains $inst] and $chain"
        break
      }
      dict set chains $inst $chain
      lappend members $inst
      set qn [$inst findITerm QN]
      set net [expr { $qn eq "NULL" ? "NULL" : [$qn getNet] }]
    }
    if { $members ne "" } { incr stitched }
    set chain_flops($chain) $members
    set last [lindex $members end]
    if { $last ne "" && [string match *sync_q1* [$last getName]] } {
      lappend chain_faults "chain $chain ends on the synchronizer first stage [$last getName]"
    }
  }

  if { $stitched == 0 && $stage in {floorplan scan_swap pdn global_place} } {
    puts "scan_chains          not stitched at stage $stage: chains are not checked"
  } else {
    set unchained [lmap inst $flops { expr { [dict exists $chains $inst] ? [continue] : [$inst getName] } }]
    if { $unchained ne "" } {
      lappend chain_faults "[llength $unchained] flops are on no chain, [lindex $unchained 0] first"
    }
    set fabric_chains {}
    for { set chain 0 } { $chain < 8 } { incr chain } {
      if { $chain_flops($chain) eq "" } { lappend chain_faults "chain $chain holds no flops" }
      set ports [lsort -unique [lmap inst $chain_flops($chain) { dict get $domain $inst }]]
      if { "fab_clk" in $ports } { lappend fabric_chains $chain }
      if { [llength $ports] > 1 } { lappend chain_faults "chain $chain mixes clocks $ports" }
    }
    if { [llength $fabric_chains] != 1 } {
      lappend chain_faults "fabric flops on chains {$fabric_chains}, planned on one"
    }
    rule scan_chains [expr { $chain_faults eq "" }] [llength $chain_faults] 0 $chain_faults
  }

  finish floorplan_rules [expr { $misses == 0 }] $misses 0
}
