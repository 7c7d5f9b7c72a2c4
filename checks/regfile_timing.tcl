# Register-file read and write timing

source flow/settings.tcl
source flow/kit.tcl
set out $::env(FLOW_DIR)
set database [expr {[info exists ::env(REGFILE_DB)] ? $::env(REGFILE_DB) : "$out/placed.odb"}]
set routed [string match *final.odb $database]
set tag [expr {[info exists ::env(REGFILE_TAG)] ? "$::env(REGFILE_TAG)_" : ""}]
set report $out/reports/regfile_[expr {$routed ? "final_" : ""}]$tag$corner

# A word's cells, with the word's number in the first group; the cells of its clock gate; the gate's enable pin.
# The storage flops are the cells that match regfile_storage in the flow's settings.
set regfile_word {^u_regfile\.word\\?\[([0-9]+)\\?\]\.}
set regfile_word_gate "${regfile_word}u_clock_gate\\."
set regfile_gate_enable ENA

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

# Find the storage flops by name, and each word's clock gate by name and enable pin. A word is written only when its
# gate passes the edge, so the paths to the gates' enables are the control half of every write.
set storage {}
set words {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp $regfile_storage $name]} {
    lappend storage $cell
    if {![regexp $regfile_word $name -> word]} {
      error "regfile: storage flop $name names no word"
    }
    dict set words $word 1
  }
}
if {[llength $storage] == 0} {
  error "regfile: no register matches $regfile_storage"
}
set enables {}
set gated {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![regexp $regfile_word_gate $name -> word]} {
    continue
  }
  set pin {}
  foreach candidate [get_pins -quiet -of_objects $cell] {
    if {[get_name $candidate] eq $regfile_gate_enable} {
      set pin $candidate
    }
  }
  if {$pin eq ""} {
    continue
  }
  if {[dict exists $gated $word]} {
    error "regfile: word $word has two clock gates"
  }
  dict set gated $word [get_full_name $pin]
  lappend enables $pin
}
foreach word [dict keys $words] {
  if {![dict exists $gated $word]} {
    error "regfile: word $word has no clock gate with pin $regfile_gate_enable"
  }
}
if {[dict size $gated] != [dict size $words]} {
  error "regfile: [dict size $gated] word clock gates for [dict size $words] words"
}
# Taking an exception back takes its points out of the path groups too, so the groups are set again after each change.
proc group_regfile {} {
  group_path -name regfile_read -from $::storage
  group_path -name regfile_write -to [concat $::storage $::enables]
}
group_regfile

# Count the endpoints of each group and side, with their worst and total negative slack, the write enables apart,
# and keep every endpoint's slack for the exception test.
proc measure {} {
  set figures {}
  set ::slacks {}
  foreach group {regfile_read regfile_write} {
    foreach delay {max min} {
      set paths [find_timing_paths -path_group $group -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack]
      set worst 1e30
      set total 0.0
      set enable_count 0
      set enable_worst 1e30
      foreach path $paths {
        set endpoint [get_property $path endpoint]
        set slack [get_property $path slack]
        dict set ::slacks $group $delay [get_full_name $endpoint] $slack
        set pin [get_name $endpoint]
        set instance [get_full_name [$endpoint instance]]
        if {$group eq "regfile_write" && $pin eq $::regfile_gate_enable && [regexp $::regfile_word_gate $instance]} {
          incr enable_count
          set enable_worst [expr {min($enable_worst, $slack)}]
          if {$delay eq "max"} {
            dict set ::enabled $instance 1
          }
        } elseif {$group eq "regfile_write" && $delay eq "max" && $pin eq "D"} {
          dict set ::written $instance 1
        }
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
        }
      }
      dict set figures $group $delay [list [llength $paths] $worst $total]
      if {$group eq "regfile_write"} {
        dict set figures regfile_write_enable $delay [list $enable_count $enable_worst]
      }
    }
  }
  return $figures
}
set written {}
set enabled {}
set figures [measure]
set reference $slacks

set faults 0
foreach group {regfile_read regfile_write} {
  foreach delay {max min} {
    lassign [dict get $figures $group $delay] count worst total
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
foreach delay {max min} {
  lassign [dict get $figures regfile_write_enable $delay] count worst
  set side [expr {$delay eq "max" ? "setup" : "hold"}]
  if {$count == 0} {
    puts "regfile: FAIL regfile_write has no $side paths to the word gates' enables"
    incr faults
  } else {
    puts [format "regfile: regfile_write %s at %s, word gates' enables: %d endpoints, worst %.1f ps" \
      $side $corner $count $worst]
  }
}

# Every storage flop must have its data input timed, and every word gate its enable.
set timed [dict size $written]
puts "regfile: $timed of [llength $storage] storage flops have timed writes"
if {$timed < [llength $storage]} {
  puts "regfile: FAIL only $timed of [llength $storage] storage flops have timed writes"
  incr faults
}
set timed [dict size $enabled]
puts "regfile: $timed of [llength $enables] word gates have timed write enables"
if {$timed < [llength $enables]} {
  puts "regfile: FAIL only $timed of [llength $enables] word gates have timed write enables"
  incr faults
}

# Take each exception back in turn. It reaches the register file if the groups' endpoint slacks change without it,
# or if any path through its own points, timed without it, starts at a storage flop or ends in the write group: an
# exception on a path that is not the worst to its endpoint changes no slack.
set storage_names [dict create {*}[concat {*}[lmap cell $storage { list [get_full_name $cell] 1 }]]]
set write_ends [dict create {*}[concat {*}[lmap end [dict keys [dict get $reference regfile_write max]] { list $end 1 }]]]
proc touches_regfile {path} {
  if {[dict exists $::write_ends [get_full_name [get_property $path endpoint]]]} {
    return 1
  }
  set start [get_property $path startpoint]
  return [expr {![catch {get_full_name [$start instance]} name] && [dict exists $::storage_names $name]}]
}
foreach exception $exceptions {
  lassign $exception command arguments
  set options {}
  set points {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} {
      lappend options $word [lindex $arguments [incr index]]
      lappend points $word [lindex $arguments $index]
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
  group_regfile
  measure
  set how {}
  if {$slacks ne $reference} {
    set how "the groups' slacks change without it"
  } elseif {[llength $points]} {
    foreach delay {max min} {
      foreach path [find_timing_paths {*}$points -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
        if {[touches_regfile $path]} {
          set how "a path through its points starts or ends in the register file"
          break
        }
      }
      if {$how ne ""} {
        break
      }
    }
  }
  if {$how ne ""} {
    set names [lmap word $arguments {
      join [lmap object $word { expr {[catch {get_full_name $object} name] ? $object : $name} }]
    }]
    puts "regfile: FAIL $command $names reaches the register file: $how"
    incr faults
  }
  uplevel #0 [list original_$command {*}$arguments]
  group_regfile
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
