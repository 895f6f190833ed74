# Kingpost clock trees and timing repair
set out $::env(FLOW_OUT)
set stage_in $::env(CTS_IN)
set stage_out $::env(CTS_OUT)
set sdc $::env(CTS_SDC)
set mode [file rootname [file tail $sdc]]
source [file dirname [info script]]/libs.tcl
set_thread_count $::env(FLOW_THREADS)

read_db $out/$stage_in.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Build the trees with the slow corner alone. With the fast corner loaded
# too, the tree builder takes its dummy loads from the fast Liberty, whose
# cells have no physical master, and stops (CTS-0118).
if {$::env(CTS_TREE)} {
  read_libs SS
  set_flow_rc
  set_flow_dont_use
  read_sdc $sdc

  # Take the SRAM clock pins off the clock nets. The tree builder would put
  # the macros on a tree of their own, clocked well before the flops, and
  # hold repair on their inputs would then run out of buffers.
  set srams {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst findITerm clk]
    lappend srams $pin [$pin getNet]
    $pin disconnect
  }
  puts "Took [expr {[llength $srams] / 2}] SRAM clock pins off their nets"

  # Move each window gate to the centre of its registers' box, where the
  # tree builder starts the gated tree. Where a macro covers that centre,
  # the gate goes to the free point nearest the centre among those on a
  # shortest path from the clock port to the centre, so that the trunk to
  # the gate and the root wire from the gate to the tree add no detour. The
  # legalizer alone moves the gate to the nearest free site, which can be on
  # the macro's side away from the port: run route-fifteenth put the gates
  # 40 um further from the clk_cfg port than release 1.1 did, and its
  # registers received the edge about 30 ps later.
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(CLOCK_GATE_HALO) * $dbu)}]
  set step [expr {round($::env(CLOCK_GATE_STEP) * $dbu)}]
  set reach [expr {round($::env(CLOCK_GATE_REACH) * $dbu)}]
  set core [$block getCoreArea]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$term isInputSignal]} {
        lassign [$term getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set centre_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set centre_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    set bterms [[[$inst findITerm CLK] getNet] getBTerms]
    if {[llength $bterms] != 1} {
      error "clock gate [$inst getName]: its clock net has [llength $bterms] ports, not one"
    }
    lassign [[lindex $bterms 0] getFirstPinLocation] found port_x port_y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $step} {
      for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy $step} {
        set x [expr {$centre_x + $dx}]
        set y [expr {$centre_y + $dy}]
        if {$x < [$core xMin] || $y < [$core yMin] || $x + $width > [$core xMax] || $y + $height > [$core yMax]} {
          continue
        }
        set free 1
        foreach box $blocks {
          lassign $box x0 y0 x1 y1
          if {$x + $width > $x0 - $halo && $x < $x1 + $halo && $y + $height > $y0 - $halo && $y < $y1 + $halo} {
            set free 0
            break
          }
        }
        if {!$free} {
          continue
        }
        set to_centre [expr {abs($dx) + abs($dy)}]
        set cost [expr {abs($x - $port_x) + abs($y - $port_y) + $to_centre}]
        if {$best eq "" || $cost < [lindex $best 0] || ($cost == [lindex $best 0] && $to_centre < [lindex $best 1])} {
          set best [list $cost $to_centre $x $y]
        }
      }
    }
    if {$best eq ""} {
      error "clock gate [$inst getName]: no free point within $::env(CLOCK_GATE_REACH) um of its registers' centre"
    }
    lassign $best cost to_centre x y
    $inst setLocation $x $y
    $inst swapMaster [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
    puts [format "clock gate %s: registers' centre %.1f %.1f, placed at %.1f %.1f, %.1f um from the centre" \
      [$inst getName] [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$to_centre / double($dbu)}]]
  }
  detailed_placement

  # Root each clock at an input buffer beside its pin, so that the port net
  # is a few microns long and the buffer drives the trunk. The tree builder
  # skips a net that a buffer of its own list already drives, so the input
  # buffer is a BUFx16f, which is not on that list, and the tree is built
  # below it. The buffer is kept out of every repair.
  set die [$block getDieArea]
  set inset [expr {round($::env(CLOCK_INPUT_INSET) * $dbu)}]
  foreach port {clk_core clk_cfg tck} {
    set bterm [$block findBTerm $port]
    lassign [$bterm getFirstPinLocation] found x y
    if {$x - [$die xMin] < $inset} {
      set x [expr {[$die xMin] + $inset}]
    } elseif {[$die xMax] - $x < $inset} {
      set x [expr {[$die xMax] - $inset}]
    }
    if {$y - [$die yMin] < $inset} {
      set y [expr {[$die yMin] + $inset}]
    } elseif {[$die yMax] - $y < $inset} {
      set y [expr {[$die yMax] - $inset}]
    }
    insert_buffer -buffer_cell $::env(CLOCK_INPUT_BUFFER) -net [get_nets [[$bterm getNet] getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_input_$port -net_name clock_root_$port
    set buffer [$block findInst [get_full_name [get_cells clock_input_${port}*]]]

    # Connect the supplies first, since global_connect skips a dont_touch cell
    global_connect
    $buffer setDoNotTouch 1
    puts "clock input buffer [$buffer getName] for $port at [format {%.2f %.2f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]"
  }

  # Build the trees of clk_core, clk_cfg and tck
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
  report_cts -out_file $out/reports/${stage_out}.txt

  # Put each window gate's tree root beside the gate. The tree builder
  # centres a gated tree on its registers, which spread over the south
  # half of the die, and moves the root off the bank macro that covers that
  # centre, at times 35 to 40 um from the gate. An ICGx1 then drives that
  # wire in about 70 ps, against some 35 ps beside its root, and its
  # registers arrive that much later. The root buffer drives the wire
  # instead.
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    if {[llength $loads] != 1} {
      error "clock gate [$inst getName] drives [llength $loads] pins, not its tree's root alone"
    }
    set root [[lindex $loads 0] getInst]
    lassign [$inst getLocation] gate_x gate_y
    lassign [$root getLocation] root_x root_y
    set distance [expr {(abs($gate_x - $root_x) + abs($gate_y - $root_y)) / double($dbu)}]
    $root setLocation [expr {$gate_x + [[$inst getMaster] getWidth]}] $gate_y
    puts "clock gate [$inst getName]: root [$root getName] moved beside it from [format %.1f $distance] um"
  }

  # Find the leaf buffers below a clock net, those that drive register
  # clock pins
  proc leaf_buffers {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      set registers 0
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set master [[$term getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          set output [[[$term getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend nets $output
          }
        } elseif {[$master isSequential]} {
          set registers 1
        }
      }
      set driver [$net getFirstOutput]
      if {$registers && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend leaves [$driver getInst]
      }
    }
    return $leaves
  }

  # Hang each SRAM on the register tree of its clock. It gets a buffer of
  # its own, fed by the net that feeds the nearest leaf buffer, so that it
  # sits at the flops' depth and its 25 fF pin loads no leaf net.
  foreach {pin root} $srams {
    set sram [$pin getInst]
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest ""
    set best 0
    if {![info exists leaves([$root getName])]} {
      set leaves([$root getName]) [leaf_buffers $root]
    }
    foreach leaf $leaves([$root getName]) {
      set box [$leaf getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    if {$nearest eq ""} {
      error "no leaf buffer of [$root getName] found for [$sram getName]"
    }
    set feed [[$nearest findITerm A] getNet]
    $pin connect $feed

    # Place the buffer in the channel in front of the pin edge
    set box [$sram getBBox]
    set side [expr {2 * $pin_x < [$box xMin] + [$box xMax] ? -1 : 1}]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {($pin_x + $side * 3 * $dbu) / double($dbu)}]
    set y [expr {$pin_y / double($dbu)}]
    insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins [list [$sram getName]/clk] \
      -location [list $x $y] -buffer_name clkbuf_sram_[$sram getId] -net_name clknet_sram_[$sram getId]
    puts "[$sram getName] on [$feed getName] beside [$nearest getName], [format %.1f [expr {$best / double($dbu)}]] um away"
  }
  global_connect

  # Legalize the tree buffers
  detailed_placement
  check_placement -verbose

  # Trim the leaves' arrivals by threshold swaps. A leaf buffer whose
  # registers arrive more than CLOCK_TRIM ps before the median leaf moves
  # from LVT to RVT, and one that arrives that much after it moves to SLVT.
  # The swaps keep every cell's outline, and take the tree's spread at SS
  # from 52 to 38 ps on clk_core in a trial on release 1.0's placement.
  proc clock_flavour {inst flavour} {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] _ASAP7_75t_$flavour name
    $inst swapMaster [[ord::get_db] findMaster $name]
  }
  set_propagated_clock [all_clocks]
  foreach round {1 2} {
    estimate_parasitics -placement
    foreach clock {clk_core clk_cfg} {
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
      set slowed 0
      set sped 0
      foreach {name arrival} [array get latest] {
        set leaf [$block findInst $name]
        set master [[$leaf getMaster] getName]
        if {$arrival < $median - $::env(CLOCK_TRIM) && [string match *_L $master]} {
          clock_flavour $leaf R
          incr slowed
        } elseif {$arrival > $median + $::env(CLOCK_TRIM) && [string match *_L $master]} {
          clock_flavour $leaf SL
          incr sped
        }
      }
      puts "clock trim round $round $clock: [llength $arrivals] leaves, median [format %.1f $median] ps, $slowed to RVT, $sped to SLVT"
    }
  }
  write_db $out/$stage_out.odb
  exit
}

# Read the slow and the fast corner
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

# Time the mode against the built tree, so that the port budgets count from
# the tree's mean arrival at the port registers
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report each tree at each corner: insertion delay and skew
set tree_report $out/reports/${stage_in}_${mode}_clocks.txt
close [open $tree_report w]
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -include_internal_latency >> $tree_report
  report_clock_skew -setup -scenes $corner >> $tree_report
  report_clock_skew -hold -scenes $corner >> $tree_report
  foreach clock {clk_core clk_cfg tck} {
    puts "clock $clock $corner mean_arrival_ps [format %.1f [mean_clock_arrival $clock $corner]]"
  }
}

# Report the late clock arrival at each SRAM
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    puts "sram [$inst getName] clock_arrival_ps [format %.1f $arrival]"
  }
}

# Repair hold at both corners. Setup is repaired in placement and again on
# the global routes. Here it gained nothing in 40 moves on the mark path,
# at a second a move, because every move recomputes the required times
# with clock reconvergence pessimism on a tree of 9,400 sinks.
if {$::env(CTS_REPAIR) eq "hold"} {
  repair_timing -hold -hold_margin 10
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  global_connect
}

# Report slack at each corner
set stage [expr {$stage_out ne "" ? $stage_out : $stage_in}]
set summary [open $out/reports/${stage}_$mode.summary w]
foreach corner {slow fast} {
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
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 -format end >> $report
}
report_design_area

if {$stage_out ne ""} {
  write_db $out/$stage_out.odb
}
