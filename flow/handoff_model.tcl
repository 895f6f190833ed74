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
  # write_timing_model counts an input's driving cell into its setup and hold
  # arcs and an output's set_load into its delay tables, and the top level
  # adds its own drivers and loads on top. The model is therefore written
  # with ideal clock ports, undriven data inputs and unloaded outputs.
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

  # Keep the BUFx4 transition at each data input
  # The setup and hold arcs are single values, so the transition that the
  # driver gives at the port is fixed here to keep the first stages inside
  # as fast as in flat timing. The clock ports stay ideal.
  set transitions 0
  foreach port $inputs {
    set name [get_full_name $port]
    if {$name in {clk_core clk_cfg tck}} {
      continue
    }
    foreach side {max min} {
      foreach edge {rise fall} {
        set slew [get_property $port slew_${side}_$edge]
        puts $target [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $side $edge $slew $name]
        incr transitions
      }
    }
  }
  close $target
  puts "handoff-model: dropped $drivers input drivers and $loads output loads, kept $transitions data input transitions in $model_sdc"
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
  macros rest on their typical views and are estimates. Each clock-to-output arc is the late path,\
  so hold at the outputs is optimistic."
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
