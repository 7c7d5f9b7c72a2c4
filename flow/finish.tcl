# qrd final views and timing

source flow/settings.tcl
source flow/spares.tcl
source flow/corners.tcl
set out $::env(FLOW_DIR)

read_db $out/7_eco.odb

# Write the views before extraction, which drops the router's patches.
check_spares final $out/spares.txt
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/final.v

# timing on extracted wires at both corners
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_tns > /dev/null
set ::clock_tree_built 1
read_constraints $::env(SDC)
foreach corner {SS FF} {
  puts [format "timing: %s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $corner [worst_slack -max -corner $corner] \
    [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_timing_summary $out/reports/8_final
report_checks -path_delay min -corner FF -group_path_count 10 -format end > $out/reports/8_final_hold.rpt
report_checks -path_delay max -corner SS -group_path_count 10 -format end > $out/reports/8_final_setup.rpt
report_clock_skew -digits 1
