# qrd placed views

source flow/settings.tcl
source flow/kit.tcl
set out $::env(FLOW_DIR)

read_db $out/4_detail_place.odb

write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v
