# Clock tree probe: one line a register clock pin of PROBE_CLOCK, with its
# latest arrival and the chain of cells that drive it back to the clock
# input buffer (name, master, location in um, arrival at its input), at SS
# without derates. Used by the run records of the clock trees; run it from
# the project's root:
#   PROBE_DB_DIR=build/flow PROBE_DB=6_1_cts_tree PROBE_CLOCK=clk_cfg \
#   PROBE_OUT=sinks.txt FLOW_LIB=build/flow/lib PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
#   openroad -no_init -no_splash -exit runs/probes/clock_sinks.tcl
# With PROBE_SPEF set it reads those parasitics, else it estimates them
# from placement as the flow's tree stage does (clock nets on M5).
source flow/libs.tcl
set_thread_count 4
set out $::env(PROBE_DB_DIR)
read_db $out/$::env(PROBE_DB).odb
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
set clock $::env(PROBE_CLOCK)
set block [ord::get_db_block]
# For each sink: chain of driving cells back to the input buffer
set fh [open $::env(PROBE_OUT) w]
foreach pin [all_registers -clock $clock -clock_pins] {
  set arr [get_property $pin arrival_max_rise]
  set chain {}
  set p [sta::sta_to_db_pin $pin]
  while 1 {
    set net [$p getNet]
    if {$net eq "NULL"} break
    set drv [$net getFirstOutput]
    if {$drv eq "NULL"} break
    set inst [$drv getInst]
    lassign [$inst getLocation] x y
    set ipin [get_pins [$inst getName]/[expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set a [get_property $ipin arrival_max_rise]
    lappend chain "[$inst getName]:[[$inst getMaster] getName]:[format %.1f [expr $x/1000.0]],[format %.1f [expr $y/1000.0]]:[format %.1f $a]"
    if {[string match clock_input* [$inst getName]]} break
    set p [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  }
  puts $fh "[get_full_name $pin] [format %.1f $arr] [join $chain { }]"
}
close $fh
exit
