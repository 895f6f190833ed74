# Timing of the sign-off ECO's threshold swaps (flow/signoff_swaps.txt) on a
# database and one corner's parasitics, in one mode: worst setup and hold
# slack of the mode before and after the swaps, which are made in this
# session only, and the slack at each swapped register's data input.
# One corner a session, so that no corner's delays leak into another's.
set db_file $::env(SWAPS_DB)
set corner $::env(SWAPS_CORNER)
set spef $::env(SWAPS_SPEF)
set sdc $::env(SWAPS_SDC)
set mode [file rootname [file tail $sdc]]
source [file dirname [info script]]/libs.tcl

read_libs $corner
read_db $db_file
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
proc report {label} {
  puts "signoff-swaps: $label mode $::mode corner $::corner setup_wns_ps [ps [sta::worst_slack_cmd max]] hold_wns_ps [ps [sta::worst_slack_cmd min]]"
}

set swaps {}
set handle [open [file dirname [info script]]/signoff_swaps.txt]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 3} { error "signoff-swaps: unparsed line: $line" }
  lappend swaps [string map {\\ {}} [lindex $line 0]] [lindex $line 1] [lindex $line 2]
}
close $handle
report before
foreach {name old new} $swaps {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if {$master eq $new} {
    puts "signoff-swaps: $name is already $new in this database"
    continue
  }
  if {$master ne $old} {
    error "signoff-swaps: $name is $master, neither $old nor $new"
  }
  replace_cell $cell [get_lib_cells */$new]
}
report after
foreach {name old new} $swaps {
  set pin [get_pins -quiet $name/D]
  if {$pin ne ""} {
    puts "signoff-swaps: after mode $mode corner $corner $name/D setup_ps [ps [sta::time_ui_sta [get_property $pin slack_max]]] hold_ps [ps [sta::time_ui_sta [get_property $pin slack_min]]]"
  }
}
