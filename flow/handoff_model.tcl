# Kingpost timing model at one corner
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
source [file dirname [info script]]/libs.tcl

# Drop the clock ports' drivers and the output loads
# write_timing_model counts a clock port's driving cell into every arc, and
# an output's set_load into its delay tables, and the top level adds its own
# clock buffer and loads on top. The model is therefore written with ideal
# clock ports and unloaded outputs. The data inputs keep the DPU's BUFx4.
set model_sdc $out/kingpost_func_model_$corner.sdc
set source [open $out/kingpost_func.sdc]
set target [open $model_sdc w]
set drivers 0
set loads 0
while {[gets $source line] >= 0} {
  if {[regexp {^set_driving_cell .*\[get_ports \{(clk_core|clk_cfg|tck)\}\]} $line]} {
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
close $target
if {$drivers != 3 || $loads == 0} {
  error "expected the driving cells of three clock ports and the output loads in kingpost_func.sdc,\
    found $drivers drivers and $loads loads"
}
puts "handoff-model: dropped $drivers clock drivers and $loads output loads"

# Read the final database at this corner alone
read_libs $corner
read_db $::env(HANDOFF_DB)
read_spef $out/kingpost.spef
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
  macros rest on their typical views and are estimates."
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
