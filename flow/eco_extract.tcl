# qrd parasitics of the routed design for the ECO

source flow/settings.tcl
source flow/kit.tcl
set out $::env(FLOW_DIR)

read_db $out/7_detail_route.odb

# Extract in a session of its own, because extraction drops the router's patches from the loaded design.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $out/eco
write_spef $out/eco/7_detail_route.spef
puts "eco: parasitics of 7_detail_route.odb written"
