# Port timing of the Liberty views against the block

source flow/settings.tcl
source flow/kit.tcl
set out $::env(FLOW_DIR)
set views $::env(VIEW_DIR)
set name $::env(VIEW_NAME)
set work $::env(CHECK_DIR)
set mode $::env(MODE)
set side $::env(SIDE)
set block_file $work/block_${mode}_$corner.txt

# The model's slack may differ from the block's by 3 ps on any group or port, in either mode. On the release 1.0
# layout they agreed within 1.3 ps at SS and FF, and on release 1.1's within 1.7 ps, because the model keeps one worst
# arc a pin and is read from its tables at the top's slews and loads, where the block times each path on its own wires.
set tolerance 3.0
set basis "one worst arc a pin and table interpolation, up to 1.7 ps seen on the released layouts"

# Compare the port groups that each mode times. Shift mode holds scan_en by case analysis, so it has no paths.
set mode_groups {
  func {s_axis_* m_axis_* core_rst_n scan_en scan_in* scan_out*}
  shift {s_axis_* m_axis_* core_rst_n scan_in* scan_out*}
}
if {![dict exists $mode_groups $mode]} {
  error "views: MODE must be one of [join [dict keys $mode_groups] {, }], not $mode"
}
set groups [dict get $mode_groups $mode]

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

# Find the worst setup and hold slack through each port of the groups, INF where none is timed.
proc each_port_slacks {groups} {
  set slacks {}
  foreach port [get_ports $groups] {
    dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}

if {$side eq "block"} {
  read_db $out/final.odb
  read_spef $views/${name}_$corner.spef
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
  dict for {port pair} [each_port_slacks $groups] {
    puts $channel [list port $port $pair]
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
set block_ports {}
set channel [open $block_file]
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  lassign $line kind first second
  if {$kind eq "reference" && [string is double -strict $first] && [string is double -strict $second]} {
    set reference [list $first $second]
  } elseif {$kind eq "slack" && [llength $first] == 3 && ($second eq "" || [string is double -strict $second])} {
    dict set block $first $second
  } elseif {$kind eq "port" && [llength $second] == 2} {
    dict set block_ports $first $second
  } else {
    close $channel
    error "views: unexpected line in $block_file: $line"
  }
}
close $channel
if {![info exists reference] || ![dict size $block] || ![dict size $block_ports]} {
  error "views: $block_file lacks the reference, the group slacks or the port slacks"
}
lassign $reference early late

# Instantiate the block in a top with the same ports.
set model $::env(MODEL_LIB)
read_lef $views/$name.lef
read_liberty $model
set channel [open $views/$name.v]
set header [read $channel 8000]
close $channel
if {![regexp {module qrd \(([^;]*)\);(.*?)\n\s*\n} $header -> ports declarations]} {
  error "views: no module header in $views/$name.v"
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

# Hold the mode's pins at the top as the block holds them. The model has no gates inside to hold, so the tool may
# warn about each held pin of the instance. Allow those warnings only, and stop on any other.
set held {}
rename set_case_analysis block_set_case_analysis
proc set_case_analysis {value objects} {
  foreach object $objects {
    lappend ::held [get_full_name $object]
  }
  uplevel 1 [list block_set_case_analysis $value $objects]
}
set ::clock_tree_built 1
with_output_to_variable messages { read_sdc $views/${name}_$mode.sdc }
puts -nonewline $messages
foreach line [split $messages \n] {
  if {![regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $line]} continue
  set pins {}
  foreach port $held {
    if {[string first "u_qrd/$port" $line] >= 0} {
      lappend pins $port
    }
  }
  if {![string match {*WARNING*} $line] || ![llength $pins]} {
    error "views: $views/${name}_$mode.sdc is not clean in the top: $line"
  }
  puts "views: [join $pins {, }] held constant at the top by case analysis"
}

# Drive every input as the port limits do.
set channel [open signoff/$name.limits.toml]
set limits [read $channel]
close $channel
if {![regexp {\ndriver\s*=\s*"([^"]+)"} $limits -> driver]} {
  error "views: signoff/$name.limits.toml names no port driver"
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

# Compare every port on its own, so that a missing or wrong arc behind a group's worst port shows as well.
set compared 0
set worst {0.0 {}}
set port_faults 0
set model_ports [each_port_slacks $groups]
dict for {port pair} $model_ports {
  if {![dict exists $block_ports $port]} {
    puts "views: FAIL port $port is timed in the model only"
    incr port_faults
    continue
  }
  foreach check {setup hold} slack $pair reference_slack [dict get $block_ports $port] {
    if {$slack eq "INF" && $reference_slack eq "INF"} continue
    if {$slack eq "INF" || $reference_slack eq "INF"} {
      puts "views: FAIL port $port $check is timed in the [expr {$slack eq "INF" ? "block" : "model"}] only"
      incr port_faults
      continue
    }
    set difference [expr {$slack - $reference_slack}]
    incr compared
    if {abs($difference) > abs([lindex $worst 0])} {
      set worst [list $difference "$port $check"]
    }
    if {abs($difference) > $tolerance} {
      incr port_faults
      if {$port_faults <= 10} {
        puts [format "views: FAIL port %s %s is %.1f ps off, block %.1f, model %.1f" $port $check $difference \
          $reference_slack $slack]
      }
    }
  }
}
foreach port [dict keys $block_ports] {
  if {![dict exists $model_ports $port]} {
    puts "views: FAIL port $port is timed in the block only"
    incr port_faults
  }
}
puts [format "views: %d port checks compared one by one, the largest difference %.1f ps (%s)" $compared \
  [lindex $worst 0] [lindex $worst 1]]
if {$port_faults} {
  puts "views: FAIL [expr {$port_faults == 1 ? "one port check" : "$port_faults port checks"}] off"
  incr faults $port_faults
}
if {$faults} {
  error "views: FAIL at $corner, $faults faults"
}
puts "views: PASS at $corner in $mode mode, within $tolerance ps"
