source checks/design.tcl

# Insertion delay and skew of the core tree are held at the slow corner. The
# port registers' arrivals against their clock's mean are only reported, at
# either corner: sign-off judges them.
set corner [expr { [info exists env(CORNER)] ? $env(CORNER) : "slow" }]
set name clock_tree_$corner
set insertion_limit 350.0
set skew_limit 80.0
set port_limit 30.0
set limit [expr { $corner eq "slow" ? "insertion<=$insertion_limit,skew<=$skew_limit" : "report" }]

run_check $name $limit {
  if { $corner ni {slow fast} } { error "CORNER must be slow or fast" }
  set block [load_design [required_env DESIGN_FILE]]

  # One corner a session, with the flow's libraries and wire estimates
  foreach lib [set ${corner}_libs] { read_liberty $lib }
  read_sdc $func_sdc
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5

  # Clock nets get the clock wire values only when the clocks are propagated
  # before the estimate.
  set_propagated_clock [all_clocks]
  if { [info exists env(SPEF)] && $env(SPEF) ne "" } {
    read_spef [required_env SPEF]
  } else {
    estimate_parasitics -placement
  }

  # Arrivals are nominal, without the derates for on-chip variation
  unset_timing_derate

  # CLOCK PINS

  # Clock pins of the edge-triggered registers of each clock. Macros and clock
  # gates are not leaves of the tree.
  proc leaves {clock} {
    set pins {}
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock] -edge_triggered] {
      if { [get_property [$pin instance] ref_name] ni $::macro_masters } { lappend pins $pin }
    }
    if { $pins eq "" } { error "clock $clock reaches no registers" }
    return $pins
  }

  # Early and late arrival of the rising edge, and the midway between them
  proc arrivals {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { ![string is double -strict $early] || ![string is double -strict $late] } {
      error "no clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
  }

  proc arrival {pin} {
    return [expr { [tcl::mathop::+ {*}[arrivals $pin]] / 2.0 }]
  }

  proc mean {values} {
    return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  }

  set pass 1
  set figures {}

  # TREE

  # Insertion delay is the latest arrival, and skew spans the earliest to the latest
  set core_leaves [leaves core_clk]
  set early [tcl::mathfunc::min {*}[lmap pin $core_leaves { lindex [arrivals $pin] 0 }]]
  set insertion [tcl::mathfunc::max {*}[lmap pin $core_leaves { lindex [arrivals $pin] 1 }]]
  set skew [expr { $insertion - $early }]
  puts [format "core_clk: %d register clock pins, arrival %.1f to %.1f ps" [llength $core_leaves] $early $insertion]
  if { $corner eq "slow" } {
    lappend figures [format insertion=%.1f $insertion] [format skew=%.1f $skew]
    if { $insertion > $insertion_limit || $skew > $skew_limit } { set pass 0 }
  }

  # PORT REGISTERS

  # Registers that a data input reaches or that reach an output, through any
  # logic but no other register. Clocks, resets and the test ports are left out.
  proc port_registers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if { [$bterm getSigType] ne "SIGNAL"
           || [regexp {^(core_clk|fab_clk|core_rst_n|fab_rst_n|scan_en|test_mode|scan_in|scan_out)} [$bterm getName]] } {
        continue
      }
      set forward [expr { [$bterm getIoType] eq "INPUT" }]
      set nets [list [$bterm getNet]]
      set seen {}
      while { $nets ne "" } {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if { $net eq "NULL" || [dict exists $seen $net] } { continue }
        dict set seen $net 1
        set iterms [expr { $forward ? [$net getITerms] : [list [$net getFirstOutput]] }]
        foreach iterm $iterms {
          if { $iterm eq "NULL" || [$iterm getIoType] ne [expr { $forward ? "INPUT" : "OUTPUT" }] } { continue }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if { [is_flop $inst] } {
            dict set found [string map {\\ {}} [$inst getName]] 1
          } elseif { ![$master isBlock] && ![string match ICG* [$master getName]] } {
            foreach other [$inst getITerms] {
              if { [$other getIoType] eq [expr { $forward ? "OUTPUT" : "INPUT" }] } { lappend nets [$other getNet] }
            }
          }
        }
      }
    }
    return $found
  }
  set port_cells [port_registers]
  if { [dict size $port_cells] == 0 } { error "no port registers found" }

  set worst 0.0
  set worst_pin ""
  set far 0
  foreach clock {core_clk fab_clk} {
    set pins [leaves $clock]
    set clock_mean [mean [lmap pin $pins { arrival $pin }]]
    set count 0
    foreach pin $pins {
      if { ![dict exists $port_cells [string map {\\ {}} [get_full_name [$pin instance]]]] } { continue }
      incr count
      set gap [expr { abs([arrival $pin] - $clock_mean) }]
      if { $gap > $port_limit } {
        incr far
        if { $far <= 10 } { puts [format "  %s at %.1f ps, %.1f from the %s mean" [get_full_name $pin] [arrival $pin] $gap $clock] }
      }
      if { $gap > $worst } {
        set worst $gap
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "%s: %d port registers against a mean of %.1f ps" $clock $count $clock_mean]
  }
  puts [format "Port registers: %d beyond %.0f ps of the mean, worst %s at %.1f ps" $far $port_limit $worst_pin $worst]
  lappend figures [format port=%.1f $worst]

  finish $name $pass [join $figures ,] $limit
}
