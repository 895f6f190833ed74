# Kingpost ECO final database and views
set out $::env(ECO_OUT)
source [file dirname [info script]]/../flow/libs.tcl

read_db $out/2_route.odb

# Write the database and its views before extraction, which drops the
# router's patches from the wires
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/final.v

# Extract parasitics with the platform's rules
define_process_corner -ext_model_index 0 $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
