# Hand-off views at one corner

source flow/settings.tcl
source flow/kit.tcl
set out $::env(FLOW_DIR)
set views $::env(VIEW_DIR)
file mkdir $views

read_db $out/final.odb

# Extract the routed wires for the timer too. Without -for_timing it sees no wires until a SPEF is read back, and
# the model would be written without them.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Time once so that the link warnings pass, then read the constraints without the port driver.
report_tns > /dev/null
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
puts [format "handoff: registers clocked %.1f ps after a sharp edge at core_clk, on average, at %s" \
  [mean_clock_arrival core_clk] $corner]

# Write the parasitics and the timing model of this corner alone.
write_spef $views/qrd_$corner.spef
write_timing_model -library_name qrd_$corner -cell_name qrd $views/qrd_$corner.lib
puts "handoff: qrd_$corner.spef and qrd_$corner.lib written"

# Block every layer in use over the whole die, so that the top routes only over its own area.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/qrd.lef
  puts "handoff: qrd.lef written"
}
