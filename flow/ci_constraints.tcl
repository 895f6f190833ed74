# Kingpost constraint checks
set mode $::env(CHECK_MODE)
source [file dirname [info script]]/libs.tcl
set_thread_count $::env(FLOW_THREADS)

read_db $::env(CHECK_DB)
read_libs SS
set failures 0

# Read the mode's constraints and keep every warning they raise
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $sdc_log]
puts "$mode: [llength $unmatched] constraint objects that match nothing"
if {[llength $unmatched]} {
  incr failures
}

# Look for unclocked registers, loops and bad generated clocks
utl::teeStringBegin
check_setup -verbose -no_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
set problems [regexp -all -inline -line {^Warning: .*$} $setup_log]
puts "$mode: [llength $problems] check_setup findings on clocks and loops"
if {[llength $problems]} {
  incr failures
}

# Look for ports without a budget
# An input may go without an input delay only where a set_max_delay bounds its
# paths, as on the resets. Every output needs an output delay.
utl::teeStringBegin
check_setup -verbose -no_input_delay -no_output_delay
set port_log [utl::teeStringEnd]
set direction ""
set bounded_inputs 0
set unbudgeted {}
foreach line [split $port_log "\n"] {
  if {[regexp {^Warning: .* (input|output) port} $line -> direction]} {
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  if {$direction eq "input" && [llength [find_timing_paths -path_delay max -from [get_ports $name]]]} {
    incr bounded_inputs
  } else {
    lappend unbudgeted $name
  }
}
puts "$mode: $bounded_inputs inputs bounded by set_max_delay alone"
puts "$mode: [llength $unbudgeted] ports without a budget"
foreach name [lrange $unbudgeted 0 19] {
  puts "$mode:   $name"
}
if {[llength $unbudgeted]} {
  incr failures
}

# Follow a net back through buffers and inverters to its driving cell, and
# through a lockup latch to the flop ahead of it
proc driving_cell {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    } elseif {[string match DLL* $master]} {
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == D"]]
    } else {
      return $cell
    }
  }
  return ""
}

# Tell whether a register's clock comes through an ICG held open by case analysis
proc behind_open_gate {register} {
  if {$register eq "" || ![regexp {^(SDF|DFF)} [get_property $register ref_name]]} {
    return 0
  }
  set gate [driving_cell [get_nets -of_objects [get_pins -of_objects $register -filter "lib_pin_name == CLK"]]]
  if {$gate eq "" || ![string match ICG* [get_property $gate ref_name]]} {
    return 0
  }
  foreach enable {SE ENA} {
    if {[sta::pin_sim_logic_value [get_pins -of_objects $gate -filter "lib_pin_name == $enable"]] eq "1"} {
      return 1
    }
  }
  return 0
}

# Sort the endpoints that check_setup calls unconstrained
# It lists endpoints that only a set_max_delay bounds, which are counted
# apart. With the kit's Liberty, OpenSTA passes no clock edge through an ICG
# whose ENA or SE is held at 1, so in shift it would also list the registers
# behind the window clock gates, which sign-off times. The flow's Liberty
# drops the condition that causes this (flow/icg_arcs.py), so such an
# endpoint is counted apart and fails the check too.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set endpoint_log [utl::teeStringEnd]
set bounded 0
set behind_gate 0
set unconstrained {}
foreach line [split $endpoint_log "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    lappend unconstrained $name
    continue
  }
  if {[llength [find_timing_paths -path_delay max -to $pin]]} {
    incr bounded
    continue
  }
  if {[get_ports -quiet $name] ne ""} {
    set register ""
    # A bus bit keeps its plain name, a split bit its escaped one
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
      set port [[ord::get_db_block] findBTerm [string map {[ \\[ ] \\]} $name]]
    }
    set net [get_nets [[$port getNet] getName]]
    # A scan_out port is driven through the stitch's AND gate with scan_mode:
    # judge the chain's last flop behind it
    set gate [driving_cell $net]
    if {$gate ne "" && [string match scan_out_gate_* [get_full_name $gate]]} {
      set net [get_nets -of_objects [get_pins [get_full_name $gate]/A]]
    }
  } else {
    set register [get_cells -of_objects $pin]
    set net [get_nets -of_objects $pin]
  }
  if {[behind_open_gate $register] || [behind_open_gate [driving_cell $net]]} {
    incr behind_gate
  }
  lappend unconstrained $name
}
puts "$mode: $bounded endpoints bounded by set_max_delay alone"
puts "$mode: $behind_gate endpoints behind or launched behind a clock gate held open, not timed by OpenSTA (counted as unconstrained)"
puts "$mode: [llength $unconstrained] unconstrained endpoints"
foreach name [lrange $unconstrained 0 19] {
  puts "$mode:   $name"
}
if {[llength $unconstrained]} {
  incr failures
}

if {$failures} {
  puts "$mode: constraint checks FAILED"
  exit 1
}
puts "$mode: constraint checks passed"
