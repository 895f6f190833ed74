# Kingpost ECO timing, one mode and one corner a session
set corner $::env(TIMING_CORNER)
set sdc $::env(TIMING_SDC)
set mode [file rootname [file tail $sdc]]
set report $::env(TIMING_REPORT)
source [file dirname [info script]]/../flow/libs.tcl

# One corner a session, as sign-off reads it
read_libs $corner
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set handle [open $report w]
puts $handle "mode $mode corner $corner database $::env(TIMING_DB)"

# Worst slack of the mode
foreach {side name} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts $handle "worst $name [format %.2f $worst] tns [format %.2f $total]"
}

# Slack at each patched endpoint and through each net that the patch loads
proc path_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%.2f %s" [sta::time_sta_ui [$path slack]] [get_full_name [[$path pin] instance]]]
}

set list [open $::env(TIMING_POINTS)]
foreach line [split [read $list] "\n"] {
  if {![regexp {^(endpoint|through) (\S+)$} $line -> kind name]} {
    continue
  }
  if {$kind eq "endpoint"} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      puts $handle "endpoint $name missing"
      continue
    }
    set select [list -to $pin]
  } else {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
      puts $handle "through $name missing"
      continue
    }
    set select [list -through $net]
  }
  foreach {side label} {max setup min hold} {
    puts $handle "$kind $name $label [path_slack {*}$select -path_delay $side]"
  }
}
close $list
close $handle
puts "eco-timing: wrote $report"
