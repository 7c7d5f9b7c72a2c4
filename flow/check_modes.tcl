# qrd constraints of every mode on the placed design

source flow/settings.tcl
source flow/kit.tcl
set out $::env(FLOW_DIR)

read_db $out/4_detail_place.odb

# Read one mode's constraints, as MODE_SDC names them, and stop on any gap.
read_constraints $::env(MODE_SDC)
check_constraints $out/reports/4_constraints_[file rootname [file tail $::env(MODE_SDC)]].rpt
puts "constraints: $::env(MODE_SDC) is clean"
