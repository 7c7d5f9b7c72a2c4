# qrd metal-only ECO: timing check of one mode

source flow/settings.tcl
source flow/corners.tcl
set out $::env(FLOW_DIR)
set sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : $::env(SDC)}]
set mode [file rootname [file tail $sdc]]

read_db $out/7_route.odb
read_spef $out/eco/7_route.spef
report_tns > /dev/null
set ::clock_tree_built 1
read_constraints $sdc

# Collect the pins that the patch connects, of the used spares and of the base cells.
set patch_pins [exec python3 -c {
import json, sys
patch = json.load(open(sys.argv[1]))
for gate in patch["gates"]:
    for pin in gate["pins"]:
        print(gate["spare"] + "/" + pin)
for move in patch.get("rewire", []):
    print(move["instance"] + "/" + move["pin"])
} $::env(ECO_PATCH)]
set pins {}
foreach name [split $patch_pins \n] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "eco: the timing graph has no pin $name"
  }
  lappend pins $pin
}

# Time the whole design.
set setup [worst_slack -max -corner SS]
set hold [worst_slack -min -corner FF]
set hold_slow [worst_slack -min -corner SS]
puts [format "timing: %s mode, SS setup wns %.1f ps, tns %.1f ps, FF hold wns %.1f ps, SS hold wns %.1f ps" $mode \
  $setup [total_negative_slack -max -corner SS] $hold $hold_slow]
set prefix $out/reports/7_eco_$mode
report_checks -path_delay max -corner SS -group_path_count 10 -format end > ${prefix}_setup_ends.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -format end > ${prefix}_hold_ends.rpt

# Report the worst paths through the patch.
if {[llength $pins]} {
  report_checks -path_delay max -corner SS -through $pins -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pins} -digits 1 > ${prefix}_setup_patch.rpt
  report_checks -path_delay min -corner FF -through $pins -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pins} -digits 1 > ${prefix}_hold_patch.rpt
  foreach {delay corner check} {max SS setup min FF hold} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -through $pins -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      puts "timing: $mode mode, no timed path through the patch at $corner $check"
      continue
    }
    set end [lindex $ends 0]
    puts [format "timing: %s mode, worst %s %s path through the patch %.1f ps, to %s" $mode $corner $check \
      [get_property $end slack] [get_full_name [get_property $end endpoint]]]
  }
}

# No repair follows a metal-only change, so the routed change must meet setup_margin at SS and keep the 6 ps of hold
# at FF that a flat top may take.
set metal_eco_hold_margin 6

# Name each margin that the mode misses, with its worst endpoint.
proc worst_endpoint {delay corner} {
  set end [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
  return [get_full_name [get_property $end endpoint]]
}
set misses {}
if {$setup < $setup_margin} {
  lappend misses [format "SS setup %.1f ps, under %s ps, at %s" $setup $setup_margin [worst_endpoint max SS]]
}
if {$hold < $metal_eco_hold_margin} {
  lappend misses [format "FF hold %.1f ps, under %s ps, at %s" $hold $metal_eco_hold_margin [worst_endpoint min FF]]
}
if {$hold_slow < 0} {
  lappend misses [format "SS hold %.1f ps, under 0 ps, at %s" $hold_slow [worst_endpoint min SS]]
}
if {[llength $misses]} {
  error "timing: $mode mode misses [join $misses {; }] (see ${prefix}_*.rpt)"
}
puts "timing: $mode mode meets setup at SS and hold at FF with $metal_eco_hold_margin ps"
