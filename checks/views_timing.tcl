# Port timing of the Liberty views against the block

source flow/settings.tcl
source flow/kit.tcl
set out $::env(FLOW_DIR)
set views $::env(VIEW_DIR)
set work $::env(CHECK_DIR)
set mode $::env(MODE)
set side $::env(SIDE)
set block_file $work/block_${mode}_$corner.txt

# The model's slack may differ from the block's by 3 ps on any group. On the release 1.0 layout they agreed within
# 1.2 ps at SS and FF, and on release 1.1's within 1.7 ps, because the model keeps one worst arc a pin and is read from
# its tables at the top's slews and loads, where the block times each path on its own wires.
set tolerance 3.0
set basis "one worst arc a pin and table interpolation, up to 1.7 ps seen on the released layouts"

set groups {s_axis_* m_axis_* core_rst_n scan_en scan_in* scan_out*}

# Find the worst setup and hold slack of the paths from each group's inputs and to its outputs.
proc port_slacks {groups} {
  set slacks {}
  foreach group $groups {
    foreach direction {input output} {
      set ports [get_ports -quiet $group -filter "direction == $direction"]
      if {![llength $ports]} continue
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      foreach delay {max min} {
        set paths [find_timing_paths $side $ports -path_delay $delay -sort_by_slack -group_path_count 1]
        set slack ""
        if {[llength $paths]} {
          set slack [get_property [lindex $paths 0] slack]
        }
        dict set slacks [list $group $direction $delay] $slack
      }
    }
  }
  return $slacks
}

if {$side eq "block"} {
  read_db $out/final.odb
  read_spef $views/qrd_$corner.spef
  report_tns > /dev/null
  set ::clock_tree_built 1
  read_constraints $::env(MODE_SDC)

  # Read the early and late arrival at the register that the port budgets count from.
  set words [at_mean_arrival core_clk]
  if {[lindex $words end-1] ne "-reference_pin"} {
    error "views: the port budgets name no reference register: $words"
  }
  set reference [lindex $words end]
  with_output_to_variable text { report_arrival -digits 3 $reference }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "views: no arrival of core_clk at the reference register [get_full_name $reference]"
  }
  puts [format "views: budgets count from %s, clocked at %.1f to %.1f ps at %s" \
    [get_full_name $reference] $early $late $corner]

  # Time the ports without clock reconvergence credit. The reference register shares most of its clock path with
  # some output registers, which is worth up to 26 ps at SS here, and the model cannot carry it.
  set sta_crpr_enabled 0
  puts "views: block timed without clock reconvergence credit, which the model cannot carry"

  # Keep the reference arrival and the slacks for the model's session.
  set channel [open $block_file w]
  puts $channel [list reference $early $late]
  dict for {key slack} [port_slacks $groups] {
    puts $channel [list slack $key $slack]
  }
  close $channel
  puts "views: block slacks in $block_file"
  exit
}

if {$side ne "model"} {
  error "views: SIDE must be block or model, not $side"
}

# Take the block's reference arrival and slacks, as its own session measured them.
if {![file exists $block_file]} {
  error "views: $block_file is missing, so the block side has not run"
}
set block {}
set channel [open $block_file]
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  lassign $line kind first second
  if {$kind eq "reference" && [string is double -strict $first] && [string is double -strict $second]} {
    set reference [list $first $second]
  } elseif {$kind eq "slack" && [llength $first] == 3 && ($second eq "" || [string is double -strict $second])} {
    dict set block $first $second
  } else {
    close $channel
    error "views: unexpected line in $block_file: $line"
  }
}
close $channel
if {![info exists reference] || ![dict size $block]} {
  error "views: $block_file lacks the reference or the slacks"
}
lassign $reference early late

# Instantiate the block in a top with the same ports.
set model $::env(MODEL_LIB)
read_lef $views/qrd.lef
read_liberty $model
set channel [open $views/qrd.v]
set header [read $channel 8000]
close $channel
if {![regexp {module qrd \(([^;]*)\);(.*?)\n\s*\n} $header -> ports declarations]} {
  error "views: no module header in $views/qrd.v"
}
set connections [lmap port [split $ports ,] {
  set port [string trim $port]
  format "    .%s(%s)" $port $port
}]
set top $work/qrd_top.v
set channel [open $top w]
puts $channel "module qrd_top ($ports);$declarations\n\n  qrd u_qrd (\n[join $connections ,\n]\n  );\nendmodule"
close $channel
read_verilog $top
link_design qrd_top

# Count the budgets from the block's reference register, which the model hides behind its clock pin: a top that
# clocks the pin earlier by that register's arrival sees them as the block does. Each check takes the arrival
# that the block's own timing takes for it.
set shift [dict create input,max $late input,min $early output,max [expr {-$early}] output,min [expr {-$late}]]
proc shifted {direction arguments} {
  if {"-max" in $arguments} {
    set delay max
  } elseif {"-min" in $arguments} {
    set delay min
  } else {
    error "views: a port delay without -max or -min: $arguments"
  }
  lset arguments end-1 [expr {[lindex $arguments end-1] + [dict get $::shift $direction,$delay]}]
  return $arguments
}
rename set_input_delay block_set_input_delay
rename set_output_delay block_set_output_delay
proc set_input_delay {args} {
  uplevel 1 [list block_set_input_delay {*}[shifted input $args]]
}
proc set_output_delay {args} {
  uplevel 1 [list block_set_output_delay {*}[shifted output $args]]
}
set ::clock_tree_built 1
read_constraints $views/qrd_$mode.sdc

# Drive every input as the port limits do.
set channel [open signoff/qrd.limits.toml]
set limits [read $channel]
close $channel
if {![regexp {\ndriver\s*=\s*"([^"]+)"} $limits -> driver]} {
  error "views: signoff/qrd.limits.toml names no port driver"
}
set_driving_cell -lib_cell $driver -pin Y [all_inputs]

# Compare each group's slacks with the block's.
set faults 0
puts [format "views: %s mode at %s, model %s, tolerance %.1f ps (%s)" $mode $corner [file tail $model] $tolerance \
  $basis]
puts [format "views: %-10s  %-6s  %-5s  %9s  %9s  %10s" group ports check block_ps model_ps difference]
set slacks [port_slacks $groups]
dict for {key slack} $slacks {
  lassign $key group direction delay
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set reference_slack [expr {[dict exists $block $key] ? [dict get $block $key] : ""}]
  if {$slack eq "" || $reference_slack eq ""} {
    puts "views: FAIL $group $direction $check has no slack in the [expr {$slack eq "" ? "model" : "block"}]"
    incr faults
    continue
  }
  set difference [expr {$slack - $reference_slack}]
  puts [format "views: %-10s  %-6s  %-5s  %9.1f  %9.1f  %10.1f" $group $direction $check $reference_slack $slack \
    $difference]
  if {abs($difference) > $tolerance} {
    puts [format "views: FAIL %s %s %s differs by %.1f ps, over %.1f ps" $group $direction $check $difference $tolerance]
    incr faults
  }
}
foreach key [dict keys $block] {
  if {![dict exists $slacks $key]} {
    puts "views: FAIL [join $key] is timed in the block only"
    incr faults
  }
}
if {$faults} {
  error "views: FAIL at $corner, $faults faults"
}
puts "views: PASS at $corner in $mode mode, within $tolerance ps"
