# Clock tree figures
source [file dirname [info script]]/libs.tcl
set_thread_count $::env(FLOW_THREADS)
set out $::env(FLOW_OUT)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)

read_db $out/final.odb
read_libs $corner
read_spef $out/final.spef
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Report insertion delay and skew of each clock at its sinks
set summary $out/reports/clock_figures_${mode}_${corner}.txt
set handle [open $summary w]
foreach name {clk_core clk_cfg tck} {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    puts $handle "$mode $corner $name not defined in this mode"
    continue
  }
  set sinks [llength [all_registers -clock $name -clock_pins]]
  sta::redirect_string_begin
  report_clock_latency -clock $name
  set latency [sta::redirect_string_end]
  if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency\n\s+([-\d.]+) skew} $latency -> minimum maximum skew]} {
    error "unparsed report_clock_latency for $name:\n$latency"
  }
  puts $handle [format "%s %s %s sinks %d insertion_min_ps %.1f insertion_max_ps %.1f skew_ps %.1f" \
    $mode $corner $name $sinks $minimum $maximum $skew]
  puts $handle $latency
}
close $handle
puts "Clock figures in $summary"
