# Trial top qrd_quad: parasitics of the top's nets at one corner, the top's netlist and layout, and the top's share of
# each port budget measured through the views

source flow/settings.tcl
source quad/settings.tcl
source quad/kit.tcl
set out $::env(QUAD_DIR)

read_db $out/quad_3_route.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/qrd_quad_$corner.spef
puts "quad: qrd_quad_$corner.spef written"
if {$corner eq "SS"} {
  write_verilog $out/qrd_quad.v
  write_def $out/qrd_quad.def
  puts "quad: qrd_quad.v and qrd_quad.def written"
}
