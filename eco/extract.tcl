# Kingpost ECO extraction for the timing reports
# The technology LEF gives the cut layers no resistance, so the flow's own
# extraction takes every via as a short. Sign-off sets each cut layer to the
# platform's via resistance first, and this session does the same, so that
# the ECO judges the slack that sign-off will read.
read_db $::env(EXTRACT_DB)

# Cut resistances of the platform's RC settings, in ohms a cut
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer resistance]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
    puts "eco-extract: $layer [format %.1f [expr {$resistance * 1000.0}]] ohm a cut"
    incr cuts
  }
}
close $handle
if {$cuts == 0} {
  error "no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
