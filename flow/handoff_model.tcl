# Kingpost timing model at one corner
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set step $::env(HANDOFF_STEP)
source [file dirname [info script]]/libs.tcl

# Read the final database at this corner alone
read_libs $corner
read_db $::env(HANDOFF_DB)
read_spef $out/kingpost.spef
set model_sdc $out/kingpost_func_model_$corner.sdc

# Record the arrivals at the outputs
proc record_arrivals {figures_path} {
  # Record the edges of each clock
  set figures [open $figures_path w]
  foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set edges [lmap time [$clock waveform] {format %.4f [sta::time_sta_ui $time]}]
    puts $figures "clock [get_name $clock] $port $edges"
  }

  # Record the earliest and latest arrival at each output by launching edge
  # These are the arrivals that write_timing_model merges by clock edge, and
  # of which it keeps only the latest.
  set clocked 0
  set unclocked {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    sta::redirect_string_begin
    report_arrival -digits 4 $port
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
      if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_min rise_max fall_min fall_max]} {
        set edge [expr {$edge eq "^" ? "rise" : "fall"}]
        puts $figures "clocked $name $clock $edge rise $rise_min $rise_max"
        puts $figures "clocked $name $clock $edge fall $fall_min $fall_max"
        incr clocked
      } elseif {[regexp {^ r \S+:\S+ f \S+:\S+$} $line]} {
        lappend unclocked $port
      } elseif {[string trim $line] ne ""} {
        close $figures
        error "unparsed arrival of $name: $line"
      }
    }
  }

  # Record the earliest and latest delay from each input to such an output
  set combinational 0
  foreach port $unclocked {
    set name [get_full_name $port]
    foreach input [get_fanin -to $port -startpoints_only -flat] {
      if {![sta::Pin_is_top_level_port $input]} {
        continue
      }
      set source_name [get_full_name $input]
      foreach edge {rise fall} {
        set delays {}
        foreach side {min max} {
          set ends [find_timing_paths -from $input -${edge}_to $port -path_delay $side -unconstrained]
          lappend delays [expr {[llength $ends] ? [format %.4f [sta::time_sta_ui [[[lindex $ends 0] path] arrival]]] : "---"}]
        }
        puts $figures "combinational $name $source_name $edge [join $delays]"
      }
      incr combinational
    }
  }
  close $figures
  if {!$clocked} {
    error "found no clocked arrival at the outputs"
  }
  puts "handoff-model: recorded $clocked clocked and $combinational combinational output arrivals in $figures_path"
}

if {$step eq "drive"} {
  read_sdc $out/kingpost_func.sdc
  report_worst_slack -max

  # Copy the constraints without drivers and loads
  # write_timing_model counts an input's driving cell into every arc from
  # that input, the clock ports' insertion delay included, and an output's
  # set_load into its delay tables, and the top level adds its own drivers
  # and loads on top. The model is therefore written with undriven inputs
  # and unloaded outputs.
  set source [open $out/kingpost_func.sdc]
  set target [open $model_sdc w]
  set drivers 0
  set loads 0
  while {[gets $source line] >= 0} {
    if {[regexp {^set_driving_cell .*\[get_ports } $line]} {
      incr drivers
      continue
    }
    if {[regexp {^set_load .*\[get_ports } $line]} {
      incr loads
      continue
    }
    puts $target $line
  }
  close $source
  set inputs [get_ports -filter "direction == input"]
  if {$drivers != [llength $inputs] || $loads == 0} {
    close $target
    error "expected a driving cell on each of [llength $inputs] inputs and the output loads in kingpost_func.sdc,\
      found $drivers drivers and $loads loads"
  }

  # Keep the BUFx4 transition at every input
  # The arcs are single values in the input transition, so the transition
  # that the driver gives at the port is fixed here. It keeps the first stages
  # inside as fast as in flat timing, and on the clock ports it gives the
  # first clock buffer the driver's slope in place of an ideal edge. The
  # driver's delay stays out of the model.
  set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
  set transitions 0
  foreach port $inputs {
    set name [get_full_name $port]
    foreach side {max min} {
      foreach edge {rise fall} {
        set slew [get_property $port slew_${side}_$edge]
        puts $target [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $side $edge $slew $name]
        incr transitions
        if {$name in $clock_ports} {
          puts [format "handoff-model: clock port %s %s %s transition %.1f ps" $name $side $edge $slew]
        }
      }
    }
  }
  close $target
  puts "handoff-model: dropped $drivers input drivers and $loads output loads, kept $transitions input transitions in $model_sdc"
  exit
}

if {$step eq "early"} {
  # Copy the model constraints for the early arrivals
  # write_timing_model sets the input delays and the derates aside, so they
  # are left out here too. The hold false paths go as well, because they
  # prune the early arrivals from the reset ports to the gated readies and
  # valids, which the early model needs.
  set early_sdc $out/kingpost_func_early_$corner.sdc
  set source [open $model_sdc]
  set target [open $early_sdc w]
  set dropped 0
  set command ""
  while {[gets $source line] >= 0} {
    if {[string index $line end] eq "\\"} {
      append command [string range $line 0 end-1] " "
      continue
    }
    append command $line
    if {[regexp {^set_clock_latency\s} $command]} {
      close $target
      error "$model_sdc sets a clock latency, which write_timing_model sets aside: $command"
    }
    if {[regexp {^(set_input_delay|set_timing_derate|set_false_path\s+-hold)\s} $command]} {
      incr dropped
    } else {
      puts $target $command
    }
    set command ""
  }
  close $source
  close $target
  read_sdc $early_sdc
  puts "handoff-model: dropped $dropped input delays, derates and hold false paths in $early_sdc"

  record_arrivals $out/kingpost_func_arrivals_$corner.txt
  exit
}

if {$step eq "load"} {
  # Load each output as the hand-off constraints do
  # The loads are set before the first timing update, because a net's
  # reduced parasitics keep the load that stood when they were made, and a
  # later set_load is either lost or taken without the port wire.
  read_sdc $out/kingpost_func_early_$corner.sdc
  set loads {}
  set source [open $out/kingpost_func.sdc]
  while {[gets $source line] >= 0} {
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $line -> load name]} {
      dict set loads $name $load
    }
  }
  close $source
  if {[dict size $loads] != [llength [all_outputs]]} {
    error "found loads on [dict size $loads] of [llength [all_outputs]] outputs in kingpost_func.sdc"
  }
  dict for {name load} $loads {
    set_load -pin_load $load [get_ports $name]
  }
  set loaded_path $out/kingpost_func_arrivals_loaded_$corner.txt
  record_arrivals $loaded_path

  # Read the latest arrivals without and with the loads
  proc read_latest {path} {
    set latest {}
    set source [open $path]
    while {[gets $source line] >= 0} {
      switch [lindex $line 0] {
        clock {
          dict set latest clock [lindex $line 2] [lindex $line 1]
        }
        clocked {
          dict set latest clocked [lrange $line 1 4] [lindex $line 6]
        }
        combinational {
          dict set latest combinational [lrange $line 1 3] [lindex $line 5]
        }
      }
    }
    close $source
    return $latest
  }
  set unloaded [read_latest $out/kingpost_func_arrivals_$corner.txt]
  set loaded [read_latest $loaded_path]

  # Add the port wire's delay to each output table
  # write_timing_model builds an output's table from its driver's table
  # into a lumped load, so a load behind a resistive port wire arrives
  # early, by up to 20 ps at 10 fF on this block. Each table gets the
  # missing delay per fF of external load, measured at the hand-off load.
  # The change is zero at the pin's own capacitance, so the unloaded arrival
  # that the early model checks stays as it is.
  proc table_at {index values load} {
    set segment 0
    while {$segment < [llength $index] - 2 && $load > [lindex $index [expr {$segment + 1}]]} {
      incr segment
    }
    set low [lindex $index $segment]
    set high [lindex $index [expr {$segment + 1}]]
    set low_value [lindex $values $segment]
    set high_value [lindex $values [expr {$segment + 1}]]
    return [expr {$low_value + ($high_value - $low_value) * ($load - $low) / ($high - $low)}]
  }
  set name kingpost_func_$corner
  set source [open $out/kingpost_lumped_func_$corner.lib]
  set target [open $out/$name.lib.part w]
  set tables 0
  set moved 0
  set largest 0.0
  set largest_arc ""
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set direction ""
    }
    regexp {^\s*direction : (\w+);} $line -> direction
    regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    regexp {^\s*timing_type : (\w+);} $line -> kind
    if {[regexp {^\s*cell_(rise|fall)\(} $line -> transition] && $direction eq "output"} {
      set table $transition
      set index {}
    }
    if {[regexp {^\s*index_1\("([^"]+)"\);} $line -> index_text]} {
      set index [split [string map {" " ""} $index_text] ,]
    }
    if {[info exists table] && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values_text tail]} {
      set values [split $values_text ,]
      if {[llength $index] < 2 || [llength $index] != [llength $values]} {
        error "the cell_$table table of $pin from $related has no load axis"
      }
      switch $kind {
        rising_edge - falling_edge {
          set edge [expr {$kind eq "rising_edge" ? "rise" : "fall"}]
          set key [list clocked [list $pin [dict get $loaded clock $related] $edge $table]]
        }
        combinational {
          set key [list combinational [list $pin $related $table]]
        }
        default {
          error "$pin has a $kind arc from $related, which the port wire correction does not cover"
        }
      }
      if {![dict exists $unloaded {*}$key] || ![dict exists $loaded {*}$key]} {
        error "no unloaded and loaded arrival for the cell_$table arc of $pin from $related"
      }
      if {![string is double -strict [dict get $unloaded {*}$key]] || ![string is double -strict [dict get $loaded {*}$key]]} {
        error "no unloaded and loaded arrival for the cell_$table arc of $pin from $related"
      }
      set load [dict get $loads $pin]
      set measured [expr {[dict get $loaded {*}$key] - [dict get $unloaded {*}$key]}]
      set lumped [expr {[table_at $index $values [expr {$capacitance + $load}]] - [table_at $index $values $capacitance]}]
      set slope [expr {($measured - $lumped) / $load}]
      set new_values [lmap point $index value $values {format %.5f [expr {$value + $slope * ($point - $capacitance)}]}]
      set line "$head[join $new_values ,]$tail"
      incr tables
      if {abs($measured - $lumped) > 0.05} {
        incr moved
      }
      if {abs($measured - $lumped) > abs($largest)} {
        set largest [expr {$measured - $lumped}]
        set largest_arc "cell_$table of $pin from $related"
      }
      unset table
    }
    puts $target $line
  }
  close $source
  close $target
  if {!$tables} {
    error "found no output delay table in $out/kingpost_lumped_func_$corner.lib"
  }
  file rename -force $out/$name.lib.part $out/$name.lib
  puts [format "handoff-model: moved %d of %d output delay tables for their port wires, by up to %.1f ps at the hand-off load (%s)" \
    $moved $tables $largest $largest_arc]
  puts "handoff-model: wrote $out/$name.lib"
  exit
}

# Time the block as the model sees it
read_sdc $model_sdc
report_worst_slack -max
report_worst_slack -min

# Write the model
set name kingpost_func_$corner
set raw $out/$name.raw.lib
write_timing_model -library_name $name $raw

# Say what the model rests on
set note "Timing model of kingpost in func mode at the $corner corner, written by write_timing_model\
  from the final database with extracted parasitics (flow/handoff_model.tcl), its output tables\
  moved for the delay of the port wires. Arcs through the SRAM\
  macros rest on their typical views and are estimates. Each clock-to-output and input-to-output arc\
  is the latest path, so read ${name}_early.lib with this model for minimum analysis."
set source [open $raw]
set text [read $source]
close $source
if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
  error "no comment line in $raw"
}
set target [open $out/kingpost_lumped_func_$corner.lib w]
puts -nonewline $target $text
close $target
file delete $raw
puts "handoff-model: wrote $out/kingpost_lumped_func_$corner.lib"
