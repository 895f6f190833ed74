# Kingpost ECO on the routed database
set out $::env(FLOW_OUT)
set stage_in $::env(ECO_IN)
set stage_out $::env(ECO_OUT)
set sdc $::env(ECO_SDC)
set mode [file rootname [file tail $sdc]]
source [file dirname [info script]]/libs.tcl
set_thread_count $::env(FLOW_THREADS)

read_db $out/$stage_in.odb
set block [ord::get_db_block]

# Extract the routed wires with the platform's rules in a session of its own.
# Extraction drops the router's patches from the wires, so a database written
# after it has opens.
set spef $out/$::env(ECO_SPEF).spef
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 $::env(PLATFORM_DIR)/rcx_patterns.rules
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  exit
}

# Read the slow and the fast corner with the extracted wires
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach {corner flavour} {slow SS fast FF} {
  foreach lib [lsort [glob $::env(FLOW_LIB)/asap7sc7p5t_*_${flavour}_nldm_*.lib]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(FLOW_LIB)/fakeram_256x64.lib
  read_liberty -corner $corner $::env(FLOW_LIB)/fakeram7_128x64.lib
}
set_flow_rc
set_flow_dont_use
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $spef
read_spef -corner fast $spef

proc report_slack {label} {
  foreach corner {slow fast} {
    set line "$label mode $::mode corner $corner"
    foreach {side name} {max setup min hold} {
      append line " ${name}_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]]"
      append line " ${name}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]]"
    }
    puts $line
  }
}
report_slack before

# Note each cell's master
array set masters {}
foreach inst [$block getInsts] {
  set masters([$inst getName]) [$inst getMaster]
}

# Repair setup by threshold swaps alone. A cell of another threshold has the
# same outline and pin shapes, so the routed wires stay as they are. Moves
# that add or move cells would need the changed nets routed again, and the
# detailed router, started on this routed database, took every wire for a
# violation (2.5 million in its first pass, at 43 GB). The global router is
# started first, on no net, because a swap marks the cell's nets for it and
# stops the session if it has not been started.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -resistance_aware -verbose

# Trim the clock leaves' arrivals on the extracted wires. The fix stage
# splits slow leaves below the window gates into copies of the leaf buffer,
# in the leaf's flavour, at the centres of their register groups on the
# leaf's input net. That lengthens the input net, and the trim of the tree
# stage, which ran before the split, does not see it: in run route-fifteenth
# the copies' inputs received the edge 20 ps after the leaves they were
# copied from. Each leaf buffer of the clocks in ECO_CLOCK_TRIM_CLOCKS whose
# registers receive the edge more than CLOCK_TRIM ps after the median leaf
# moves one flavour faster (RVT to LVT, LVT to SLVT), and one that receives
# it that much before the median one flavour slower. A swap keeps the
# cell's outline and pins, and the read parasitics stay as they are.
set faster {R L L SL}
set slower {SL L L R}
foreach round {1 2} {
  foreach clock $::env(ECO_CLOCK_TRIM_CLOCKS) {
    array unset latest
    foreach pin [all_registers -clock $clock -clock_pins] {
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
          || [[$driver getInst] isDoNotTouch]} {
        continue
      }
      set name [[$driver getInst] getName]
      set arrival [get_property $pin arrival_max_rise]
      if {![info exists latest($name)] || $arrival > $latest($name)} {
        set latest($name) $arrival
      }
    }
    set arrivals [lsort -real [lmap {name arrival} [array get latest] {set arrival}]]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set sped 0
    set slowed 0
    foreach name [lsort [array names latest]] {
      set arrival $latest($name)
      set leaf [$block findInst $name]
      if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [[$leaf getMaster] getName] -> base flavour]} {
        continue
      }
      if {$arrival > $median + $::env(CLOCK_TRIM) && $flavour ne "SL"} {
        $leaf swapMaster [[ord::get_db] findMaster $base[dict get $faster $flavour]]
        incr sped
      } elseif {$arrival < $median - $::env(CLOCK_TRIM) && $flavour ne "R"} {
        $leaf swapMaster [[ord::get_db] findMaster $base[dict get $slower $flavour]]
        incr slowed
      }
    }
    puts "clock trim round $round $clock: [llength $arrivals] leaves, median [format %.1f $median] ps, $sped faster, $slowed slower"
  }
}
if {$::env(ECO_CLOCK_TRIM_CLOCKS) ne ""} {
  report_slack trimmed
}

# Keep the clock gates out of the swaps, so that each stays one of the sizes
# that the netlist checks model, in its one flavour
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr gates
  }
}
puts "clock gates held: $gates"
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN)
report_slack after

# Keep only the changes that swap a cell for one of the same outline and
# pins. A threshold swap can also pick another drive strength (the fourth
# routing run's repair took NOR2x1 to NOR2x2 of another threshold), which
# would need new wires, so such a change is taken back.
set swapped 0
set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists masters($name)]} {
    error "the ECO added $name, which has no routed wires"
  }
  set old $masters($name)
  set new [$inst getMaster]
  if {[$old getName] eq [$new getName]} {
    continue
  }
  set same [expr {[$old getWidth] == [$new getWidth] && [$old getHeight] == [$new getHeight]}]
  foreach term [$old getMTerms] {
    if {[$new findMTerm [$term getName]] eq "NULL"} {
      set same 0
    }
  }
  if {[string match ICG* [$old getName]]} {
    set same 0
  }
  if {!$same} {
    puts "taken back: $name from [$old getName] to [$new getName], a clock gate or a cell whose outline or pins differ"
    $inst swapMaster $old
    incr reverted
    continue
  }
  incr swapped
}
puts "ECO changes taken back: $reverted"
if {$reverted} {
  report_slack kept
}
if {[llength [array names masters]] != [llength [$block getInsts]]} {
  error "the ECO removed cells from the routed database"
}
puts "ECO threshold swaps: $swapped cells"

# Write the swaps for flow/eco_apply.py. The resizer's swaps remove the wires
# of the cell's nets, and of nets whose trial swaps it took back, so the
# swaps are made again on the routed database by OpenDB alone.
set handle [open $out/${stage_out}_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$masters($name) getName] ne [[$inst getMaster] getName]} {
    puts $handle "$name [$masters($name) getName] [[$inst getMaster] getName]"
  }
}
close $handle
