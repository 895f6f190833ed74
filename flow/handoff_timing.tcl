# Kingpost timing model against flat timing
set out $::env(HANDOFF_OUT)
set checks $out/checks
set corner $::env(HANDOFF_CORNER)
set step $::env(HANDOFF_STEP)
set tolerance [expr {[info exists ::env(HANDOFF_TOLERANCE_PS)] ? $::env(HANDOFF_TOLERANCE_PS) : 5.0}]
source [file dirname [info script]]/libs.tcl
file mkdir $checks

# Port groups with their clock and budget (ps)
set groups {
  wtap_     clk_core 450
  ring_in_  clk_core 500
  ring_out_ clk_core 500
  cev_      clk_core 500
  harv_     clk_core 400
  axil_     clk_cfg  900
  tap_      tck      8000
}

# Worst slack of the paths from a group's inputs or to its outputs
proc worst_slack {prefix direction side} {
  set ports [get_ports -quiet -filter "direction == $direction" ${prefix}*]
  if {![llength $ports]} {
    return ""
  }
  # Take only clocked paths to the outputs. The reset ports reach the gated
  # readies and valids under a max delay, which the model does not carry.
  set through [expr {$direction eq "input" ? [list -from $ports] : [list -from [all_clocks] -to $ports]}]
  set worst ""
  foreach end [find_timing_paths {*}$through -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc group_slacks {groups} {
  set found {}
  foreach {prefix clock budget} $groups {
    foreach direction {input output} {
      foreach side {max min} {
        set slack [worst_slack $prefix $direction $side]
        if {$slack ne ""} {
          dict set found "$prefix $direction $side" $slack
        }
      }
    }
  }
  return $found
}

read_libs $corner

if {$step eq "flat"} {
  # Time the final database with the hand-off constraints
  read_db $::env(HANDOFF_DB)
  read_spef $out/kingpost.spef
  read_sdc $out/kingpost_func.sdc
  report_worst_slack -max
  report_worst_slack -min

  # Time the groups with the derates, as sign-off does, and without them
  # write_timing_model leaves the derates out of every arc, so the model is
  # held to the nominal figures and the derated ones are recorded beside them.
  set derated [group_slacks $groups]
  foreach side {-early -late} {
    set_timing_derate $side -cell_delay 1.0
    set_timing_derate $side -net_delay 1.0
    set_timing_derate $side -cell_delay 1.0 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
  }
  set nominal [group_slacks $groups]

  # Find the nominal clock arrival at each reference register
  set latencies {}
  set source [open $out/kingpost_func.sdc]
  while {[gets $source line] >= 0} {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*\-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
      if {![dict exists $latencies $clock]} {
        set reference [get_pins $pin]
        dict set latencies $clock [list [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]
        puts "timing-model: $clock reference $pin late [lindex [dict get $latencies $clock] 0] early [lindex [dict get $latencies $clock] 1] ps"
      }
    }
  }
  close $source
  if {[dict size $latencies] != 3} {
    error "found reference registers for [dict keys $latencies] in kingpost_func.sdc, expected three clocks"
  }

  # Record the flat figures
  set figures [open $checks/flat_$corner.txt w]
  dict for {clock times} $latencies {
    puts $figures "latency $clock $times"
  }
  dict for {key slack} $nominal {
    puts $figures "slack $key $slack [dict get $derated $key]"
    puts "timing-model: flat $corner $key [format %.1f $slack] ps, derated [format %.1f [dict get $derated $key]] ps"
  }
  close $figures
  exit
}

# Read the flat figures
set latencies {}
set flat {}
set figures [open $checks/flat_$corner.txt]
while {[gets $figures line] >= 0} {
  if {[lindex $line 0] eq "latency"} {
    dict set latencies [lindex $line 1] [lrange $line 2 3]
  } else {
    dict set flat [lrange $line 1 3] [lindex $line 4]
    dict set derated [lrange $line 1 3] [lindex $line 5]
  }
}
close $figures

# Wrap the models and the abstract in a top level with the block's ports
# The late model serves the setup paths and the early model the hold paths,
# as at the top level.
set model $::env(HANDOFF_LIB)
set early_model $::env(HANDOFF_LIB_EARLY)
read_liberty -max $model
read_liberty -min $early_model
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $out/kingpost.lef
set netlist [open $out/kingpost.v]
set header ""
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s} $line]} {
    append header $line "\n"
  } elseif {[regexp {^\s*(wire|[A-Za-z_0-9]+\s+\S+\s*\()} $line] && $header ne ""} {
    break
  }
}
close $netlist
set names {}
foreach {match name} [regexp -all -inline {(?:input|output)\s+(?:\[[^\]]+\]\s*)?(\w+)\s*;} $header] {
  lappend names $name
}
set wrapper $checks/wrapper_$corner.v
set file [open $wrapper w]
puts $file "module kingpost_wrapper ([join $names {, }]);"
puts -nonewline $file $header
puts $file "  kingpost u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design kingpost_wrapper
puts "timing-model: $model and $early_model wrapped with [llength $names] ports"

# Constrain the wrapper as the block's ports are
# The block's budgets count from the clock at its reference registers, which
# the model holds inside its arcs, so each delay here is moved by that
# register's nominal flat clock arrival, late for setup and early for hold.
set sdc_mode func
source constraints/clocks.sdc
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
foreach {prefix clock budget} $groups {
  lassign [dict get $latencies $clock] late early
  set inputs [get_ports -quiet -filter "direction == input" ${prefix}*]
  set outputs [get_ports -quiet -filter "direction == output" ${prefix}*]
  if {[llength $inputs]} {
    set_input_delay -clock $clock -max [expr {$budget + $late}] $inputs
    set_input_delay -clock $clock -min $early $inputs
  }
  if {[llength $outputs]} {
    set_output_delay -clock $clock -max [expr {$budget - $late}] $outputs
    set_output_delay -clock $clock -min [expr {-$early}] $outputs
  }
}

# Compare each group with flat timing
set failed 0
set wrapped [group_slacks $groups]
dict for {key slack} $wrapped {
  if {![dict exists $flat $key]} {
    puts "timing-model: $corner $key has no flat figure"
    incr failed
    continue
  }
  set difference [expr {$slack - [dict get $flat $key]}]
  set verdict ok
  if {abs($difference) > $tolerance} {
    set verdict OFF
    incr failed
  }
  puts [format "timing-model: %s %-22s flat %9.1f model %9.1f difference %6.1f ps %-3s derated flat %9.1f ps" \
    $corner $key [dict get $flat $key] $slack $difference $verdict [dict get $derated $key]]
}
dict for {key slack} $flat {
  if {![dict exists $wrapped $key]} {
    puts "timing-model: $corner $key has no path through the model"
    incr failed
  }
}
if {$failed} {
  puts "FAIL timing-model: $failed groups at $corner differ from nominal flat timing by more than $tolerance ps"
  exit 1
}
puts "PASS timing-model: every port group at $corner within $tolerance ps of nominal flat timing"
