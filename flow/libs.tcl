# Kingpost libraries
proc read_libs {corner} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $::env(FLOW_LIB)/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib]] {
      read_liberty $lib
    }
  }
  read_liberty $::env(FLOW_LIB)/fakeram_256x64.lib
  read_liberty $::env(FLOW_LIB)/fakeram7_128x64.lib
}

# Parasitics for placement estimates. Clock nets are estimated on M5, whose
# resistance is under half of the platform's clock figure.
proc set_flow_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source [file join [file dirname [info script]] layer_rc.tcl]
  set_wire_rc -clock -layer M5
}

# Clock gate sizes that repair may choose, in one threshold flavour. The
# netlist checks model each of them.
set clock_gate_cells {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}

# Cells that repair may not use
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
  foreach cell $::clock_gate_cells {
    unset_dont_use [get_lib_cells */$cell]
  }
}

# Load limit of the flow's repairs. Sign-off holds slew and capacitance,
# not fanout, so the limit stays out of the SDC.
proc set_flow_fanout {} {
  set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
}
