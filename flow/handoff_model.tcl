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

  # Record the edges of each clock
  set figures_path $out/kingpost_func_arrivals_$corner.txt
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
  from the final database with extracted parasitics (flow/handoff_model.tcl). Arcs through the SRAM\
  macros rest on their typical views and are estimates. Each clock-to-output and input-to-output arc\
  is the latest path, so read ${name}_early.lib with this model for minimum analysis."
set source [open $raw]
set text [read $source]
close $source
if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
  error "no comment line in $raw"
}
set target [open $out/$name.lib w]
puts -nonewline $target $text
close $target
file delete $raw
puts "handoff-model: wrote $out/$name.lib"
