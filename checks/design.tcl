source flow/settings.tcl

# A check prints one verdict line and exits 1 on a miss, so that make stops.
proc finish {name pass figure limit} {
  puts "CHECK $name [expr { $pass ? "PASS" : "FAIL" }] $figure $limit"
  exit [expr { $pass ? 0 : 1 }]
}

# Runs the body of a check. An error anywhere in it is a failed check.
proc run_check {name limit body} {
  if { [catch { uplevel 1 $body } message] } {
    puts "error: $message"
    finish $name 0 error $limit
  }
}

proc required_env {name} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
  if { ![file exists $::env($name)] } {
    error "$name: $::env($name) does not exist"
  }
  return $::env($name)
}

proc load_design {path} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  switch -glob -- $path {
    *.def { read_def $path }
    *.v { read_verilog $path ; link_design $::top }
    *.odb { read_db $path }
    default { error "$path is not a DEF, a Verilog netlist or a database" }
  }
  set block [ord::get_db_block]
  if { $block eq "NULL" || [$block getName] ne $::top } {
    error "$path does not hold $::top"
  }
  return $block
}

# CELL CLASSES

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Taps, fill and decap hold no logic and are left out of cell counts.
proc is_logic_cell {inst} {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} }]
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB[0-9])} $master_name]
}

proc is_inverter {master_name} {
  return [regexp {^(INV|CKINV)} $master_name]
}

# CLOCK TRACE

# Port that clocks a pin, through buffers, inverters and clock gates, and
# whether a clock gate lies on the way. The port is empty where logic other than
# these drives the clock.
proc clock_source {iterm} {
  set gated 0
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } { return [list [$bterm getName] $gated] }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { break }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set gated 1
      set input CLK
    } elseif { [is_buffer $master] || [is_inverter $master] } {
      set input A
    } else {
      break
    }
    set net [[$inst findITerm $input] getNet]
  }
  return [list "" $gated]
}

proc master_area {master} {
  return [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
}
