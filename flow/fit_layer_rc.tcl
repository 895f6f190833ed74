# Kingpost layer RC fit data
set out $::env(RCFIT_OUT)
set step $::env(RCFIT_STEP)
set sdc $::env(FUNC_SDC)
set endpoint_count 200
set_thread_count $::env(FLOW_THREADS)
file mkdir $out

# Read the routed database for the extracted wires, or the fixed global
# routes for the estimate
if {$step eq "extracted"} {
  read_db $::env(RCFIT_ROUTED_ODB)
} else {
  read_db $::env(RCFIT_GRT_ODB)
}
set block [ord::get_db_block]

# Read the slow corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow
foreach lib [lsort [glob $::env(FLOW_LIB)/asap7sc7p5t_*_SS_nldm_*.lib]] {
  read_liberty -corner slow $lib
}
read_liberty -corner slow $::env(FLOW_LIB)/fakeram_256x64.lib
read_liberty -corner slow $::env(FLOW_LIB)/fakeram7_128x64.lib

# Set the platform's wire RC, then the candidate layer RC if one is given.
# The flow's own set_flow_rc is not called, because it already reads the
# fitted file and the platform figures are needed alone for comparison.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(RCFIT_LAYER_RC)] && $::env(RCFIT_LAYER_RC) ne ""} {
  puts "fit_layer_rc: layer RC from $::env(RCFIT_LAYER_RC)"
  source $::env(RCFIT_LAYER_RC)
} else {
  puts "fit_layer_rc: platform layer RC"
}
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Annotate the wires
if {$step eq "extracted"} {
  puts "fit_layer_rc: reading $::env(RCFIT_SPEF)"
  read_spef -corner slow $::env(RCFIT_SPEF)
} else {
  if {![grt::have_routes]} {
    puts "fit_layer_rc: no global routes in the database, routing again"
    set_routing_layers -signal M2-M7 -clock M4-M7
    foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route
  }
  estimate_parasitics -global_routing
}
set scene [sta::cmd_scene]
puts "fit_layer_rc: $step setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_scene slow max]]] ps"

# Write each net's wire resistance and capacitance, with the global route's
# length on each layer and via count on each cut layer
set tech [ord::get_db_tech]
set layers [$tech getLayers]
set stream [open $out/${step}_nets.csv w]
set header "net,type,fanout,resistance_ohm,capacitance_ff"
if {$step ne "extracted"} {
  foreach layer $layers {
    if {[$layer getRoutingLevel] != 0} {
      append header ",[$layer getName]_um"
    } elseif {[$layer getType] eq "CUT"} {
      append header ",[$layer getName]_count"
    }
  }
}
puts $stream $header
set written 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  set type [$db_net getSigType]
  if {$type ni {SIGNAL CLOCK}} {
    continue
  }
  set resistance [rsz::sum_parasitic_network_resist $net]
  set capacitance [$net wire_capacitance $scene max]
  set fanout [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] - 1}]
  set line [format "%s,%s,%d,%.4f,%.6f" [get_full_name $net] [string tolower $type] \
    $fanout $resistance [expr {$capacitance * 1e15}]]
  if {$step ne "extracted"} {
    set lengths [grt::route_layer_lengths $db_net]
    set index 0
    foreach layer $layers {
      set length [lindex $lengths $index]
      if {[$layer getRoutingLevel] != 0} {
        append line ",[format %.3f [ord::dbu_to_microns $length]]"
      } elseif {[$layer getType] eq "CUT"} {
        append line ",$length"
      }
      incr index
    }
  }
  puts $stream $line
  incr written
}
close $stream
puts "fit_layer_rc: wrote $written nets to $out/${step}_nets.csv"

# Write the slack of the worst endpoints on the extracted wires, or of the
# same endpoints on the estimate
set stream [open $out/${step}_endpoints.csv w]
puts $stream "endpoint,slack_ps"
if {$step eq "extracted"} {
  set slacks {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend slacks [list [get_full_name $pin] $slack]
    }
  }
  set endpoints [lrange [lsort -real -index 1 $slacks] 0 [expr {$endpoint_count - 1}]]
} else {
  set endpoints {}
  set list [open $::env(RCFIT_ENDPOINTS) r]
  gets $list
  while {[gets $list line] >= 0} {
    set name [lindex [split $line ,] 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    lappend endpoints [list $name [get_property $pin slack_max]]
  }
  close $list
}
foreach endpoint $endpoints {
  lassign $endpoint name slack
  puts $stream [format "%s,%.2f" $name $slack]
}
close $stream
puts "fit_layer_rc: wrote [llength $endpoints] endpoints to $out/${step}_endpoints.csv"
