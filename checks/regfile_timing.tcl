# Register-file read and write timing

source flow/settings.tcl
source flow/kit.tcl
set out $::env(FLOW_DIR)
set database [expr {[info exists ::env(REGFILE_DB)] ? $::env(REGFILE_DB) : "$out/placed.odb"}]
set routed [string match *final.odb $database]
set report $out/reports/regfile_[expr {$routed ? "final_" : ""}]$corner

read_db $database

# Time a routed design on its extracted wires, behind the built clock tree.
if {$routed} {
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  report_tns > /dev/null
  set ::clock_tree_built 1
}
puts "regfile: [file tail $database] at $corner"

# Record each exception as the constraints set it, to test later whether it reaches the register file.
set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing} {
  rename $command original_$command
  proc $command {args} [format {
    lappend ::exceptions [list %1$s $args]
    uplevel 1 [list original_%1$s {*}$args]
  } $command]
}
read_constraints $::env(SDC)
if {!$routed} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Find the storage flops by name.
set storage {}
foreach cell [all_registers -cells] {
  if {[regexp $regfile_storage [get_full_name $cell]]} {
    lappend storage $cell
  }
}
if {[llength $storage] == 0} {
  error "regfile: no register matches $regfile_storage"
}
group_path -name regfile_read -from $storage
group_path -name regfile_write -to $storage

# Count the endpoints of each group and side, with their worst and total negative slack.
proc measure {} {
  set figures {}
  foreach group {regfile_read regfile_write} {
    foreach delay {max min} {
      set paths [find_timing_paths -path_group $group -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack]
      set worst 1e30
      set total 0.0
      foreach path $paths {
        if {$group eq "regfile_write" && $delay eq "max" && [get_name [get_property $path endpoint]] eq "D"} {
          dict set ::written [get_full_name [[get_property $path endpoint] instance]] 1
        }
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
        }
      }
      dict set figures $group $delay [list [llength $paths] $worst $total]
    }
  }
  return $figures
}
set written {}
set figures [measure]

set faults 0
dict for {group sides} $figures {
  dict for {delay values} $sides {
    lassign $values count worst total
    set side [expr {$delay eq "max" ? "setup" : "hold"}]
    puts [format "regfile: %s %s at %s: %d endpoints, worst %.1f ps, total %.1f ps" \
      $group $side $corner $count $worst $total]
    if {$count == 0} {
      puts "regfile: FAIL $group has no $side paths"
      incr faults
    } elseif {$worst < 0} {
      puts "regfile: FAIL $group misses $side"
      incr faults
    }
  }
}

# Every storage flop must have its data input timed.
set timed [dict size $written]
if {$timed < [llength $storage]} {
  puts "regfile: FAIL only $timed of [llength $storage] storage flops have timed writes"
  incr faults
}

# Take each exception back in turn. Any that changes the groups reaches the register file.
foreach exception $exceptions {
  lassign $exception command arguments
  set options {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} {
      lappend options $word [lindex $arguments [incr index]]
    } elseif {$word in {-setup -hold}} {
      lappend options $word
    } elseif {$word eq "-comment"} {
      incr index
    }
  }
  if {$command eq "set_disable_timing"} {
    unset_disable_timing {*}$arguments
  } else {
    unset_path_exceptions {*}$options
  }
  if {[measure] ne $figures} {
    set names [lmap word $arguments {
      join [lmap object $word { expr {[catch {get_full_name $object} name] ? $object : $name} }]
    }]
    puts "regfile: FAIL $command $names reaches the register file"
    incr faults
  }
  uplevel #0 [list original_$command {*}$arguments]
}
puts "regfile: [llength $storage] storage flops, [llength $exceptions] exceptions in the constraints"

foreach group {regfile_read regfile_write} {
  report_checks -path_group $group -path_delay max -group_path_count 10 > $report.$group.setup.rpt
  report_checks -path_group $group -path_delay min -group_path_count 10 > $report.$group.hold.rpt
}

if {$faults} {
  error "regfile: FAIL at $corner, $faults faults"
}
puts "regfile: PASS at $corner"
