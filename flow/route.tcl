# Kingpost routing
set out $::env(FLOW_OUT)
set step $::env(ROUTE_STEP)
set stage_in $::env(ROUTE_IN)
set stage_out $::env(ROUTE_OUT)
set sdc $::env(ROUTE_SDC)
set mode [file rootname [file tail $sdc]]
source [file dirname [info script]]/libs.tcl
source [file dirname [info script]]/guides.tcl
set_thread_count $::env(FLOW_THREADS)

read_db $out/$stage_in.odb
set block [ord::get_db_block]
drop_repeated_guides $block read

# Count the M7 band blockages that the floorplan made
set bands 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    incr bands
  }
}
puts "M7 band blockages $bands"
if {!$bands} {
  error "the M7 band blockages are missing from $stage_in.odb"
}

# Route the signals on the layers of the floorplan
set_routing_layers -signal M2-M7 -clock M4-M7

if {$step eq "detail"} {
  # Route in detail with the global routes as guides
  set drc_report $out/reports/8_drt_drc.rpt
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 \
    -droute_end_iter $::env(DRT_END_ITER) -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "router_violations $violations"
  report_wire_length -summary -detailed_route
  report_design_area
  drop_repeated_guides $block written
  write_db $out/$stage_out.odb

  # Check antennas on the routed wires. The ASAP7 technology LEF has no
  # antenna rules and the kit has no diode, so the check is expected to find
  # nothing, and any violation stops the flow here. It is not run on the
  # global routes, where it had not finished after 20 minutes.
  set antennas [check_antennas -report_file $out/reports/8_drt_antennas.txt]
  puts "antenna_violations $antennas"
  if {$antennas} {
    error "$antennas antenna violations with no diode to repair them"
  }
  exit
}

# Read the slow corner, and the fast one as well unless the session repairs
# setup, which runs far too slowly with both corners loaded
set repair $::env(ROUTE_REPAIR)
set corners {slow SS fast FF}
if {$repair in {setup setup_final}} {
  set corners {slow SS}
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}[dict keys $corners]
foreach {corner flavour} $corners {
  foreach lib [lsort [glob $::env(FLOW_LIB)/asap7sc7p5t_*_${flavour}_nldm_*.lib]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(FLOW_LIB)/fakeram_256x64.lib
  read_liberty -corner $corner $::env(FLOW_LIB)/fakeram7_128x64.lib
}
set_flow_rc
set_flow_dont_use
set_flow_fanout

# Read the inputs early in the input hold passes. In run route-tenth the
# input path from ring_in_valid to u_mark.post_seen_reg had the 10 ps margin
# on the global routes and read -7.6 ps on the extracted wires.
if {$repair eq "input_hold"} {
  set ::input_hold_margin $::env(INPUT_HOLD_MARGIN)
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Derate the routing capacity of each layer
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally, or reload the routes of the previous step
# Every global_route call takes -resistance_aware, because a call without it
# turns it off. Without it the router put critical long nets on M2 and M3
# with detours of two to three times their length: the first global route of
# run route-seventh's clock-tree database read -259.2 ps at SS, and -55.9 ps
# with the flag, on 1% less wire.
set congestion $out/reports/${stage_in}_${mode}_congestion.rpt
if {$step eq "global"} {
  pin_access
  if {[catch {global_route -resistance_aware -congestion_report_file $congestion -verbose} message]} {
    drop_repeated_guides $block written
    write_db $out/${stage_out}_failed.odb
    error "global route left overflow, see $congestion: $message"
  }
} elseif {![grt::have_routes]} {
  global_route -resistance_aware -congestion_report_file $congestion -verbose
}
estimate_parasitics -global_routing

# Repair slew and capacitance with setup, or hold, on the routed wires. Each
# round moves cells, so the nets that moved are routed again.
if {$repair eq "setup"} {
  repair_design -max_wire_length $::env(REPAIR_MAX_WIRE)
  global_route -resistance_aware -start_incremental
  detailed_placement
  global_route -resistance_aware -end_incremental -congestion_report_file $congestion
  estimate_parasitics -global_routing

  # Bound the setup repair to the worst fifth of the failing endpoints and
  # ten passes each. Every pass recomputes all required times, about a second
  # on this design, and an endpoint that does not improve would otherwise
  # take 50 passes before the repair moves on.
  # The margin stands for the gap between the global-route estimate and the
  # extracted wires, 70.6 ps on the worst path of run route-second.
  repair_timing -setup -repair_tns 20 -max_passes 10 -setup_margin $::env(SETUP_MARGIN_GRT)
} elseif {$repair eq "setup_final"} {
  # Repair the few endpoints that the bounded pass and the reroute left,
  # after the hold passes, with more passes and a smaller margin
  repair_timing -setup -max_passes 30 -setup_margin $::env(SETUP_MARGIN_GRT_FINAL)
} elseif {$repair eq "hold"} {
  repair_timing -hold -hold_margin 10
} elseif {$repair eq "input_hold"} {
  # Keep the setup margin of the global routes, because a hold buffer at an
  # input pin also delays the input's setup paths (ring_out_ready lost 18 ps
  # to one in a trial without it)
  repair_timing -hold -hold_margin 10 -setup_margin $::env(SETUP_MARGIN_GRT)
}
if {$repair ne ""} {
  global_route -resistance_aware -start_incremental
  detailed_placement
  global_route -resistance_aware -end_incremental -congestion_report_file $congestion
  check_placement -verbose
  global_connect
  estimate_parasitics -global_routing
}

# Report slack at each corner
set stage [expr {$stage_out ne "" ? $stage_out : $stage_in}]
set summary [open $out/reports/${stage}_$mode.summary w]
foreach corner [dict keys $corners] {
  set line "mode $mode corner $corner"
  foreach {side name} {max setup min hold} {
    append line " ${name}_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]]"
    append line " ${name}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]]"
  }
  puts $line
  puts $summary $line
}
close $summary
set report $out/reports/${stage}_$mode.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $report
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} >> $report
foreach corner [dict keys $corners] {
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 -format end >> $report
}
report_clock_skew -setup >> $report
report_wire_length -summary -global_route
report_design_area

if {$stage_out ne ""} {
  drop_repeated_guides $block written
  write_db $out/$stage_out.odb
}
