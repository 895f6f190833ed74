# Kingpost ports

# Drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# The flow's input hold passes set ::input_hold_margin to read every input that
# many ps early, because the clock at the input registers moves against the
# port registers' mean from the global routes to the extracted wires.
# Sign-off never sets it.
proc port_budget {pattern clock budget} {
  set outside [at_mean_arrival $clock]
  set inputs [get_ports -filter "direction == input" $pattern]
  set outputs [get_ports -filter "direction == output" $pattern]
  set early 0
  if {[info exists ::input_hold_margin]} {
    set early [expr {-$::input_hold_margin}]
  }
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min $early $inputs
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# Write taps, data movers adjacent
port_budget wtap_* clk_core 450

# Ring posts and command events
port_budget ring_* clk_core 500
port_budget cev_* clk_core 500

# Harvest stream
port_budget harv_* clk_core 400

# Registers
port_budget axil_* clk_cfg 900

# Test access port
# TDO is launched on the falling edge of tck and sampled outside on the rising edge, so its budget counts from the rising edge.
port_budget tap_* tck 8000

# Scan
port_budget scan_* clk_core 4000
