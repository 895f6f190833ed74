# Kingpost fixes on the global routes, ahead of detailed routing
#
# Parts each tie net into one tie cell a load, buffers the ports that meet
# logic, splits the slow clock leaves, and repairs slew and capacitance with
# signal wires estimated as M2, then setup, in func, on the global routes.
# The hold passes of each mode and a last setup pass follow in flow/route.tcl.
# These changes come before detailed routing because the detailed router,
# started again on the routed database for them, reached 29 GB in the first
# fifth of its first pass, still rising, and was stopped.
set out $::env(FLOW_OUT)
set stage_in $::env(FIX_IN)
set stage_out $::env(FIX_OUT)
set sdc $::env(FIX_SDC)
set mode [file rootname [file tail $sdc]]
source [file dirname [info script]]/libs.tcl
source [file dirname [info script]]/guides.tcl
set_thread_count $::env(FLOW_THREADS)

read_db $out/$stage_in.odb
set block [ord::get_db_block]
drop_repeated_guides $block read

# Read the slow corner; setup repair runs far too slowly with both loaded
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow
foreach lib [lsort [glob $::env(FLOW_LIB)/asap7sc7p5t_*_SS_nldm_*.lib]] {
  read_liberty -corner slow $lib
}
read_liberty -corner slow $::env(FLOW_LIB)/fakeram_256x64.lib
read_liberty -corner slow $::env(FLOW_LIB)/fakeram7_128x64.lib
# The slew repair plans its buffers on its own wire estimate, with which
# nets that failed on the extracted wires of run route-third read as
# passing, so signal wires are estimated as M2, the most resistive signal
# layer, in this session. The global-route parasitics come from the routes'
# own layers either way. Changing the estimate later in the session leaves
# the estimator in a state that the repair refuses (EST-0104).
set_flow_rc
set_wire_rc -signal -layer M2
set_flow_dont_use
set_flow_fanout
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $out/reports/${stage_out}_congestion.rpt
if {![grt::have_routes]} {
  global_route -resistance_aware -congestion_report_file $congestion -verbose
}
estimate_parasitics -global_routing

proc report_slack {label} {
  set line "$label mode $::mode corner slow"
  foreach {side name} {max setup min hold} {
    append line " ${name}_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene slow $side]]]"
    append line " ${name}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd slow $side]]]"
  }
  puts $line
}
proc report_slew {label} {
  report_check_types -max_slew -violators -no_line_splits -max_count 100000 > $::out/reports/$::stage_out.$label.slew.rpt
  set count 0
  set worst 0.0
  set handle [open $::out/reports/$::stage_out.$label.slew.rpt]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\S+\s+\S+\s+(\S+)\s+(-\S+) \(VIOLATED\)} $line -> slew slack]} {
      incr count
      set worst [expr {max($worst, $slew)}]
    }
  }
  close $handle
  puts "$label slew violations at SS: $count, worst [format %.1f $worst] ps"
}
report_slack before
report_slew before

# FIX_STEP=edit makes the edits and writes them with their global routes;
# FIX_STEP=repair repairs in a session of its own. In the session of the
# edits, the repairs stop at once with EST-0104 (inconsistent parasitics
# state), however the parasitics are estimated after the edits, and a second
# global route of every net in one session counts the first routes' demand
# as well and read 150 ps worse.
if {$::env(FIX_STEP) eq "edit"} {
  # Let the global router note the nets that the edits below change
  global_route -resistance_aware -start_incremental

  # Give each load of a tie net its own tie cell beside it, the first load
  # the net's own tie cell moved to it. Synthesis ties the
  # TAP's and its reset synchronizer's set pins to one TIEHIx1, whose 19 loads
  # across the TAP read 0.86 ns of slew on the extracted wires, and the repair
  # does not buffer a constant net.
  set tie_cells 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    # Leave the spare cells' ties as they were made
    if {[[$driver getInst] isDoNotTouch]} {
      continue
    }
    set master [[$driver getInst] getMaster]
    set output [[$driver getMTerm] getName]
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    if {[llength $loads] <= $::env(FIX_TIE_FANOUT)} {
      continue
    }
    [$driver getInst] setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    [$driver getInst] setPlacementStatus PLACED
    foreach term [lrange $loads 1 end] {
      set tie [odb::dbInst_create $block $master tie_cell_[incr tie_cells]]
      $tie setLocation {*}[[$term getInst] getLocation]
      $tie setPlacementStatus PLACED
      set branch [odb::dbNet_create $block tie_net_$tie_cells]
      [$tie findITerm $output] connect $branch
      $term disconnect
      $term connect $branch
    }
  }
  puts "tie cells added: $tie_cells"

  # Buffer each port whose net meets anything but a buffer or an inverter
  # inside: an input's loads, an output's driver. The clock ports are left to
  # the tree, and outputs driven by a tie cell do not switch. buffer_ports
  # skips inputs under case analysis, and insert_buffer stops the session on a
  # database whose rows the detailed placer has not read, so each buffer is
  # made by OpenDB beside the pin and legalized with the other new cells.
  set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set port_buffers 0
  foreach port [$block getBTerms] {
    set direction [$port getIoType]
    set net [$port getNet]
    if {$direction ni {INPUT OUTPUT} || [$port getName] in $clock_ports || $net eq "NULL"
        || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set bare {}
    foreach term [$net getITerms] {
      set master [[[$term getInst] getMaster] getName]
      if {$direction eq "INPUT"} {
        if {![regexp {^(BUF|INV|HB)} $master]} {
          lappend bare $term
        }
      } elseif {[$term isOutputSignal] && ![regexp {^(BUF|INV|HB|TIE)} $master]} {
        set bare [$net getITerms]
      }
    }
    if {![llength $bare]} {
      continue
    }
    # A buffer beside the pin parts the port from the logic, and the port
    # keeps its net: an input's logic loads move to the buffer's output, and
    # its buffers stay; an output's driver and inside loads move to the
    # buffer's input
    lassign [$port getFirstPinLocation] found x y
    set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_[incr port_buffers]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block port_net_$port_buffers]
    set moved $bare
    if {$direction eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
    } else {
      [$buffer findITerm A] connect $branch
      [$buffer findITerm Y] connect $net
    }
    foreach term $moved {
      $term disconnect
      $term connect $branch
    }
  }
  puts "port buffers: $port_buffers"

  # Split the clock leaf nets whose sinks see a slow slew. The tree builder
  # gives each clock-gate branch an H-tree whose leaves hold up to 15 sinks;
  # the window registers behind the gates are spread across the die, so a leaf
  # wire runs 100 um and more. Each such leaf's sinks are cut into groups of
  # at most CLOCK_SPLIT_SINKS by halving the longer side of their box, and each
  # group after the first gets a copy of the leaf buffer on the same input net,
  # so the branch keeps its depth.
  set slew_limit $::env(CLOCK_SPLIT_SLEW)
  set group_size $::env(CLOCK_SPLIT_SINKS)
  proc sink_groups {sinks size} {
    if {[llength $sinks] <= $size} {
      return [list $sinks]
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
      lassign [lindex $sink 1] x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -real -index [list 1 $axis] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [sink_groups [lrange $sorted $half end] $size]]
  }
  set split_nets 0
  set split_buffers 0
  set leaf_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set worst 0
    set sinks {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {![[$inst getMaster] isSequential]} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      lassign [$term getAvgXY] found x y
      lappend sinks [list $term [list $x $y]]
    }
    if {$worst > $slew_limit && [llength $sinks] > $group_size} {
      lappend leaf_nets [list $net $driver $sinks $worst]
    }
  }
  foreach leaf $leaf_nets {
    lassign $leaf net driver sinks worst
    set buffer [$driver getInst]
    set feed [[$buffer findITerm A] getNet]
    set groups [sink_groups $sinks $group_size]
    puts "clock leaf [$net getName]: [llength $sinks] sinks, worst slew [format %.1f $worst] ps, [llength $groups] groups"
    foreach group [lrange $groups 1 end] {
      set sx 0
      set sy 0
      foreach sink $group {
        lassign [lindex $sink 1] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set count [llength $group]
      set name clkbuf_split_[incr split_buffers]
      set copy [odb::dbInst_create $block [$buffer getMaster] $name]
      $copy setLocation [expr {int($sx / $count)}] [expr {int($sy / $count)}]
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $feed
      set branch [odb::dbNet_create $block clknet_split_$split_buffers]
      $branch setSigType CLOCK
      [$copy findITerm Y] connect $branch
      foreach sink $group {
        set term [lindex $sink 0]
        $term disconnect
        $term connect $branch
      }
    }
    incr split_nets
  }
  puts "clock leaves split: $split_nets nets, $split_buffers buffers added"

  global_connect

  # Place the new cells and route the changed nets. A new global route of
  # every net read 150 ps worse than the routes that the earlier passes left,
  # and estimating before the changed nets are routed leaves the estimator in
  # a state that the repair refuses (EST-0104).
  detailed_placement
  global_route -resistance_aware -end_incremental -congestion_report_file $congestion
  estimate_parasitics -global_routing
  report_slack edited
  drop_repeated_guides $block written
  write_db $out/$stage_out.odb
  exit
}


# Repair slew and capacitance with a margin. The repair skips nets that case
# analysis holds constant, so the scan ports' case analysis is lifted for
# it, as in the last placement pass.
set test_ports [get_ports {scan_en scan_mode scan_in*}]
unset_case_analysis $test_ports
repair_design -max_wire_length $::env(REPAIR_MAX_WIRE) -slew_margin $::env(FIX_SLEW_MARGIN) -cap_margin $::env(FIX_SLEW_MARGIN)
set_case_analysis 0 $test_ports
report_slew repaired

# Repair setup with the margin of the global-route passes, on every
# endpoint under it. In run route-fourth a bound to the worst fifth of the
# endpoints (13 of 68) stopped at +21 ps on the output port axil_awready,
# whose path the port's budget fixes, and left the other endpoints under the
# margin as they were; on the extracted wires the critical endpoints of run
# route-third read 32 ps worse than on the global routes at the median.
repair_timing -setup -repair_tns 100 -max_passes 30 -setup_margin $::env(SETUP_MARGIN_GRT)

# Place the new and resized cells and route their nets again. The repairs
# run outside the incremental router, as in flow/route.tcl: started ahead of
# them, it leaves the estimator in a state that they refuse (EST-0104).
global_route -resistance_aware -start_incremental
detailed_placement
global_route -resistance_aware -end_incremental -congestion_report_file $congestion
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_slack repaired
report_slew final
report_design_area
drop_repeated_guides $block written
write_db $out/$stage_out.odb
