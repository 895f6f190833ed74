# Kingpost hand-off netlist and constraints
set out $::env(HANDOFF_OUT)
set mode $::env(HANDOFF_MODE)
source [file dirname [info script]]/libs.tcl

# Read the final database at the slow corner
read_libs SS
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints on the built clock trees
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Write them out flat, with every budget on its reference register
write_sdc -no_timestamp $out/kingpost_$mode.sdc
puts "handoff-views: wrote $out/kingpost_$mode.sdc"

# Write the netlist with its physical cells and supplies once
if {$mode eq "func"} {
  write_verilog -include_pwr_gnd $out/kingpost_physical.v
  puts "handoff-views: wrote $out/kingpost_physical.v"
}
