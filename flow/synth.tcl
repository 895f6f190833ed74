# Kingpost synthesis
yosys -import

set out $::env(FLOW_OUT)
set lib_dir $::env(FLOW_LIB)
set top $::env(DESIGN_TOP)

# Slow-corner cells of all three thresholds, and the two SRAM macros
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib]
  }
}
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib]

# Low-voltage flops give the registers and the clock pins. DFFHQx4 is barred
# because it has no scan twin, and the small xp and x1p cells are barred to
# ease pin access, as the platform does.
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_*.lib]
set dont_use {*DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read cells as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
puts "Reading [llength $::env(DESIGN_FILES)] RTL files"
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
if {$::env(COALESCE_DEPTH) ne ""} {
  lappend slang_args -G COALESCE_DEPTH=$::env(COALESCE_DEPTH)
  puts "COALESCE_DEPTH overridden to $::env(COALESCE_DEPTH)"
}
set units [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)}]
if {$units} {
  lappend slang_args --keep-hierarchy
}
read_slang {*}$slang_args {*}$::env(DESIGN_FILES)
setattr -unset init
hierarchy -check -top $top

# Elaborate and flatten. The unit count keeps the hierarchy until the
# cells are mapped, so that each cell's name starts with its unit's path.
set flatten_args [expr {$units ? {} : {-flatten}}]
puts "Elaborating $top"
synth {*}$flatten_args -top $top -run :fine -noabc
opt -purge

# Map generic logic, leaving adders to ABC
synth -top $top -run fine: -noabc
opt -purge

# Name each flop after its register bit
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for a 1 ns clock
puts "Mapping logic"
set constr $out/abc.constr
set fh [open $constr w]
puts $fh "set_driving_cell BUFx2_ASAP7_75t_L"
puts $fh "set_load 3.898"
close $fh
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -D 1000 -script $::env(FLOW_HOME)/scripts/abc_speed.script \
  {*}$liberty_args {*}$dont_use_args -constr $constr

# Flatten the mapped units for the unit count
if {$units} {
  flatten
  opt_clean -purge
  tee -q -o $out/synth_units_cells.txt select -list t:*_ASAP7_*
  exit
}

# Clean up names and constants. Bus ports stay whole, since the gate-level
# runs and the hand-off netlist must have the RTL's ports.
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Report and write
puts "Writing $out/1_synth.v"
tee -o $out/synth_check.txt check
check -assert -mapped
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out/synth_stat_full.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
