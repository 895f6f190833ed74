# Clock arrival behind each clock gate of one clock
#
# Reads the final database with one corner loaded and groups the clock's
# registers by the clock gate above them, or as free when none is. For each
# group it reports the number of registers, the earliest and latest clock
# arrival at them, and how many hang below a buffer that the fix stage added
# to split a slow clock leaf (clkbuf_split_*). For each gate it reports the
# clock arrival at its input and output. A diagnostic outside the flow and
# outside sign-off, run from the project's root as
#
#   CLOCK_MODE=func CLOCK_CORNER=SS CLOCK_NAME=clk_cfg CLOCK_SDC=constraints/func.sdc \
#   PLATFORM_DIR=... FLOW_LIB=build/flow/lib FLOW_OUT=build/flow FLOW_THREADS=2 \
#     openroad -no_init -no_splash -exit flow/clock_gates.tcl
#
# In shift and capture the gates' test enable is held at 1, and OpenSTA
# passes no clock edge through such a gate, so there the gated groups read no
# arrival and are reported as untimed.

source [file dirname [info script]]/libs.tcl
set_thread_count $::env(FLOW_THREADS)
set out $::env(FLOW_OUT)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set clock_name $::env(CLOCK_NAME)

read_db $out/final.odb
read_libs $corner
read_spef $out/final.spef
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# The clock input of a clock-tree cell: A of a buffer or inverter, CLK of a gate
proc clock_input {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[regexp {/(A|CLK)$} [get_full_name $pin]]} {
      return $pin
    }
  }
  error "no clock input on [get_full_name $inst] ([get_property $inst ref_name])"
}

# Walk up the tree from a register's clock pin to the port or the first gate
proc gate_above {pin} {
  set split 0
  for {set level 0} {$level < 64} {incr level} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return [list free $split ""]
    }
    set inst [get_cells -of_objects $driver]
    if {[string match clkbuf_split* [get_full_name $inst]]} {
      set split 1
    }
    if {[string match ICG* [get_property $inst ref_name]]} {
      return [list [get_full_name $inst] $split $inst]
    }
    set pin [clock_input $inst]
  }
  error "no port or gate within 64 levels above [get_full_name $pin]"
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || $value eq "-INF" || $value < -1e6} {
    return ""
  }
  return $value
}

set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
  error "$clock_name is not defined in $mode"
}
set registers [all_registers -clock $clock_name -clock_pins]
if {![llength $registers]} {
  error "no register clocked by $clock_name in $mode"
}
array set count {}
array set untimed {}
array set split_count {}
array set earliest {}
array set latest {}
array set gate {}
foreach pin $registers {
  lassign [gate_above $pin] group split inst
  set gate($group) $inst
  if {![info exists count($group)]} {
    set count($group) 0
    set untimed($group) 0
    set split_count($group) 0
  }
  incr count($group)
  incr split_count($group) $split
  set time [arrival $pin]
  if {$time eq ""} {
    incr untimed($group)
    continue
  }
  if {![info exists earliest($group)] || $time < $earliest($group)} {
    set earliest($group) $time
  }
  if {![info exists latest($group)] || $time > $latest($group)} {
    set latest($group) $time
  }
}

set report $out/reports/clock_gates_${clock_name}_${mode}_$corner.txt
set handle [open $report w]
foreach group [lsort -dictionary [array names count]] {
  if {[info exists earliest($group)]} {
    set times [format "earliest_ps %.1f latest_ps %.1f" $earliest($group) $latest($group)]
  } else {
    set times "no arrival"
  }
  set line [format "group %s %s %s registers %d below_split %d untimed %d %s" \
    $mode $corner $group $count($group) $split_count($group) $untimed($group) $times]
  puts $line
  puts $handle $line
}
foreach group [lsort -dictionary [array names count]] {
  if {$group eq "free"} {
    continue
  }
  set inst $gate($group)
  set input [clock_input $inst]
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set times {}
  foreach pin [list $input $output] {
    set time [arrival $pin]
    lappend times [expr {$time eq "" ? "none" : [format %.1f $time]}]
  }
  # The gate's loads and the farthest of them from the gate
  set net [get_nets -of_objects $output]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set block [ord::get_db_block]
  set origin [[sta::sta_to_db_inst $inst] getLocation]
  set distance 0.0
  foreach load $loads {
    set place [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation]
    set d [expr {(abs([lindex $place 0] - [lindex $origin 0]) + abs([lindex $place 1] - [lindex $origin 1])) / double([$block getDbUnitsPerMicron])}]
    set distance [expr {max($distance, $d)}]
  }
  set line [format "gate %s %s %s %s clk_ps %s gclk_ps %s loads %d farthest_load_um %.1f" \
    $mode $corner $group [get_property $inst ref_name] {*}$times [llength $loads] $distance]
  puts $line
  puts $handle $line
}
close $handle
puts "Clock gate figures in $report"
