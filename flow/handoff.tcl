# Hand-off views at one corner

source flow/settings.tcl
source flow/kit.tcl
set out $::env(FLOW_DIR)
set views $out/views
file mkdir $views

read_db $out/final.odb

# extracted wires and the functional constraints without the port driver
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)

write_spef $views/qrd_$corner.spef
write_timing_model $views/qrd_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef $views/qrd.lef
}
puts "handoff: views at $corner written"
