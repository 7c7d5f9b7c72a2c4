# qrd metal-only ECO: parasitics of the routed database

source flow/settings.tcl
source flow/kit.tcl
source flow/spares.tcl
set out $::env(FLOW_DIR)

read_db $out/7_route.odb
set block [ord::get_db_block]
check_spares 7_route $out/spares.txt

# Stop on a changed net that came back without wires, because the extraction would take it as ideal.
set channel [open $out/reports/changed_nets.txt]
set names [split [string trim [read $channel]] \n]
close $channel
set bare {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: changed net $name is missing from 7_route.odb"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  error "eco: [llength $bare] changed nets have no wires in 7_route.odb: [lrange $bare 0 9]"
}
puts "eco: all [llength $names] changed nets are routed"

# Extract in a session of its own, because extraction drops the router's patches from the loaded design.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $out/eco
write_spef $out/eco/7_route.spef
puts "eco: parasitics of 7_route.odb written"
