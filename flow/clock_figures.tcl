# Clock tree figures
source [file dirname [info script]]/libs.tcl
set_thread_count $::env(FLOW_THREADS)
set out $::env(FLOW_OUT)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)

read_db $out/final.odb
read_libs $corner
read_spef $out/final.spef
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Map each register to its clock pin and clock
set clocks {clk_core clk_cfg tck}
set register_clock {}
foreach name $clocks {
  if {[get_clocks -quiet $name] eq ""} {
    error "$name is not defined in $mode"
  }
  foreach pin [all_registers -clock $name -clock_pins] {
    dict set register_clock [get_full_name [$pin instance]] [list $name $pin]
  }
}

# Find the port registers
# These are the registers at the ends of the timed paths from the data
# inputs and to the outputs. The clock ports and the reset ports, which
# reach the registers' asynchronous pins, are left out.
set skipped [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
foreach pin [get_fanin -to [all_registers -async_pins] -startpoints_only -flat] {
  if {[sta::Pin_is_top_level_port $pin]} {
    lappend skipped [get_full_name $pin]
  }
}
set data_inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $skipped ? [continue] : $port}}]
set port_registers {}
foreach end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [[$end vertex] pin]
  if {![sta::Pin_is_top_level_port $pin]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach end [find_timing_paths -from [all_clocks] -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  foreach pin [[$end path] pins] {
    set instance [$pin instance]
    if {$instance ne "NULL" && [dict exists $register_clock [get_full_name $instance]]} {
      dict set port_registers [get_full_name $instance] 1
      break
    }
  }
}
puts "clock-figures: $mode $corner [dict size $port_registers] port registers, skipped inputs $skipped"

# Read insertion and spread of each clock at its sinks
proc clock_latency {name} {
  sta::redirect_string_begin
  report_clock_latency -clock $name
  set report [sta::redirect_string_end]
  if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency\n\s+([-\d.]+) skew} $report -> minimum maximum spread]} {
    error "unparsed report_clock_latency for $name:\n$report"
  }
  return [list $minimum $maximum $spread $report]
}

# Read the latency of the active edge at a register's clock pin
# The rising edge at the pin is taken less the time of the clock edge that
# starts it, which is the falling edge of tck at the TDO register.
proc pin_latency {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set latency ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {![string match "*(clock*" $tag]} {
      continue
    }
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} $tag -> clock mark]} {
      error "unparsed clock path tag at [get_full_name $pin]: $tag"
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
    set latency [expr {$latency eq "" ? $time : ($side eq "min" ? min($latency, $time) : max($latency, $time))}]
  }
  $paths finish
  return $latency
}

# Read the spread of the clock over the port registers
proc port_spread {name} {
  global register_clock port_registers
  set early ""
  set late ""
  set count 0
  set unclocked 0
  dict for {instance item} $register_clock {
    lassign $item clock pin
    if {$clock ne $name || ![dict exists $port_registers $instance]} {
      continue
    }
    set minimum [pin_latency $pin min]
    set maximum [pin_latency $pin max]
    # A register behind a clock gate that scan_en holds gets no clock edge
    if {$minimum eq "" || $maximum eq ""} {
      incr unclocked
      continue
    }
    incr count
    set early [expr {$early eq "" ? $minimum : min($early, $minimum)}]
    set late [expr {$late eq "" ? $maximum : max($late, $maximum)}]
  }
  set spread [expr {$count ? $late - $early : "none"}]
  return [list $count $unclocked $spread]
}

# Read every clock with the derates of the constraints
set derated {}
foreach name $clocks {
  dict set derated $name [list {*}[clock_latency $name] {*}[port_spread $name]]
}

# Read every clock again without the derates
# The 5% derates act on both sides of the shared trunk, so they widen the
# spread by about a tenth of the insertion delay whatever the tree does.
unset_timing_derate
set nominal {}
foreach name $clocks {
  dict set nominal $name [list {*}[clock_latency $name] {*}[port_spread $name]]
}

# Write one summary line a clock, then the reports
set summary $out/reports/clock_figures_${mode}_${corner}.txt
set handle [open $summary w]
foreach name $clocks {
  lassign [dict get $nominal $name] minimum maximum spread report ports unclocked port_spread
  lassign [dict get $derated $name] derated_minimum derated_maximum derated_spread derated_report - - derated_port_spread
  set sinks [llength [all_registers -clock $name -clock_pins]]
  set line [format "%s %s %s sinks %d insertion_min_ps %.1f insertion_max_ps %.1f spread_ps %.1f" \
    $mode $corner $name $sinks $minimum $maximum $spread]
  append line [format " derated_insertion_min_ps %.1f derated_insertion_max_ps %.1f derated_spread_ps %.1f" \
    $derated_minimum $derated_maximum $derated_spread]
  if {$ports} {
    append line [format " port_registers %d unclocked %d port_spread_ps %.1f derated_port_spread_ps %.1f" \
      $ports $unclocked $port_spread $derated_port_spread]
  } else {
    append line " port_registers 0 unclocked $unclocked port_spread_ps none derated_port_spread_ps none"
  }
  puts $handle $line
  puts $line
}
foreach name $clocks {
  puts $handle "\nWithout derates\n[lindex [dict get $nominal $name] 3]"
  puts $handle "With derates\n[lindex [dict get $derated $name] 3]"
}
close $handle
puts "Clock figures in $summary"
