# Kingpost placement repair for one mode
set out $::env(FLOW_OUT)
source [file dirname [info script]]/libs.tcl
set_thread_count $::env(FLOW_THREADS)

read_db $out/$::env(REPAIR_IN).odb
read_libs SS
read_sdc $::env(REPAIR_SDC)
set_flow_rc
set_flow_dont_use
set_flow_fanout
set_routing_layers -signal M2-M7 -clock M4-M7

# Repair slew, capacitance and fanout on the placed wires. Each mode's case
# analysis holds different nets constant, and the repair skips a constant
# net, so the flow repairs once in each mode.
estimate_parasitics -placement
repair_design -max_wire_length $::env(REPAIR_MAX_WIRE)

# Repair setup on the placed wires. The mode's case analysis decides which
# paths are timed here as well, so each mode gets its own pass. The margin
# stands for what the clock trees and the routed wires take later: run
# route-second lost 83 ps on the worst path from the placed estimate to the
# extracted wires.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PLACE)

# Buffer the scan enable and scan mode nets in the last pass. Every mode but
# shift holds them constant, so the passes above leave their 11,000 loads on
# one driver. The last pass runs in capture mode, which holds no collar's
# bist_active register constant, so that net is repaired above.
if {[info exists ::env(REPAIR_TEST_NETS)] && $::env(REPAIR_TEST_NETS)} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
  repair_design -max_wire_length $::env(REPAIR_MAX_WIRE)
}
global_connect

write_db $out/$::env(REPAIR_OUT).odb
