# Clock tree probe: one line a net of PROBE_CLOCK's tree, from its port
# down: level, net, driver, master, location (um), arrival at the driver's
# input, loads, registers among them, the loads' half-perimeter (um) and
# the earliest and latest arrival at the loads, at SS without derates.
# Environment and use as runs/probes/clock_sinks.tcl.
source flow/libs.tcl
set_thread_count 4
read_db $::env(PROBE_DB_DIR)/$::env(PROBE_DB).odb
read_libs SS
if {[info exists ::env(PROBE_SPEF)]} {
  read_spef $::env(PROBE_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl; source flow/layer_rc.tcl; set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
set block [ord::get_db_block]
set fh [open $::env(PROBE_OUT) w]
set start [[$block findBTerm $::env(PROBE_CLOCK)] getNet]
set nets [list [list $start 0]]
while {[llength $nets]} {
  set nets [lassign $nets item]
  lassign $item net level
  set drv [$net getFirstOutput]
  if {$drv eq "NULL"} { set dname PORT; set dm -; set dx 0; set dy 0; set din 0.0 } else {
    set di [$drv getInst]; set dname [$di getName]; set dm [[$di getMaster] getName]
    lassign [$di getLocation] dx dy
    set inp [expr {[string match ICG* $dm] ? "CLK" : "A"}]
    set din [get_property [get_pins $dname/$inp] arrival_max_rise]
  }
  set n 0; set regs 0; set xs {}; set ys {}; set amin 1e9; set amax -1e9
  foreach t [$net getITerms] {
    if {![$t isInputSignal]} continue
    incr n
    set i [$t getInst]; set m [$i getMaster]
    lassign [$t getAvgXY] f x y; lappend xs $x; lappend ys $y
    set a [get_property [get_pins [$i getName]/[[$t getMTerm] getName]] arrival_max_rise]
    if {$a ne ""} { set amin [expr {min($amin,$a)}]; set amax [expr {max($amax,$a)}] }
    if {[$m isSequential] && ![string match ICG* [$m getName]]} { incr regs } else {
      set o [expr {[string match ICG* [$m getName]] ? "GCLK" : "Y"}]
      set ot [$i findITerm $o]
      if {$ot ne "NULL" && [$ot getNet] ne "NULL"} { lappend nets [list [$ot getNet] [expr {$level+1}]] }
    }
  }
  if {$n == 0} continue
  set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
  set hp [expr {([lindex $xs end]-[lindex $xs 0]+[lindex $ys end]-[lindex $ys 0])/1000.0}]
  puts $fh [format "%d %s %s %s %.1f,%.1f in %.1f loads %d regs %d hpwl %.1f arr %.1f %.1f" $level [$net getName] $dname $dm [expr $dx/1000.0] [expr $dy/1000.0] $din $n $regs $hp $amin $amax]
}
close $fh
exit
