# Trial top qrd_quad: timing of one corner and one mode, in a session of its own
#
# SIDE=shares  the top with the Liberty views: each top net's delay to or from the instance pins (the top's share of
#              each port budget) and the clock at the four core_clk pins
# SIDE=alone   the level alone on its hand-off netlist and SPEF, with its own constraints: the worst paths inside
# SIDE=flat    the top's netlist with four copies of the level's netlist, each instance's SPEF read under its path
#              and the top's SPEF beside them: annotation, the instances' clock, paths inside, ports and joins
# SIDE=views   the same top with the Liberty views in place of the netlists, the same top SPEF and budget numbers
#
# COPY names a bad copy of the flat or views session (quad/quad.mk lists them); each writes its own results file.

source flow/settings.tcl
source $::env(GRADE_FILE)
source quad/settings.tcl
set out $::env(QUAD_DIR)
set views $::env(VIEW_DIR)
set name $::env(VIEW_NAME)
set side $::env(SIDE)
set mode $::env(MODE)
set copy [expr {[info exists ::env(COPY)] ? $::env(COPY) : "clean"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
file mkdir $out/timing
set results $out/timing/${side}_${mode}_${corner}[expr {$copy eq "clean" ? "" : "_$copy"}].txt
file delete $results
set lines {}
proc record {args} {
  lappend ::lines $args
}
proc finish {} {
  set channel [open $::results w]
  foreach line $::lines {
    puts $channel $line
  }
  close $channel
  puts "flat: results in $::results"
}

if {$mode ni {func shift}} {
  error "flat: MODE must be func or shift, not $mode"
}
if {$side ni {shares alone flat views}} {
  error "flat: SIDE must be shares, alone, flat or views, not $side"
}

# The views of the other corner stand in for this corner's in the views copy.
set view_corner $corner
if {$copy eq "other_corner"} {
  set view_corner [expr {$corner eq "SS" ? "FF" : "SS"}]
}

# Read one corner of the kit, and the level's views or netlist.
source flow/kit.tcl
if {$side in {shares views}} {
  read_lef $views/$name.lef
  read_liberty $views/${name}_$view_corner.lib
  read_verilog $out/qrd_quad.v
  link_design $quad_top
  read_spef $out/qrd_quad_$corner.spef
} elseif {$side eq "alone"} {
  read_verilog $views/$name.v
  link_design $design_top
  read_spef $views/${name}_$corner.spef
} else {
  read_verilog $out/[expr {$copy in {clock_late join_late} ? "qrd_quad_$copy.v" : "qrd_quad.v"}]
  read_verilog $views/$name.v
  link_design -hier $quad_top
  for {set carrier 0} {$carrier < $quad_carriers} {incr carrier} {
    # The annotation copy reads u_carrier2's SPEF under u_carrier1's path.
    set path u_carrier$carrier
    if {$copy eq "annotation" && $carrier == 2} {
      set path u_carrier1
    }
    read_spef -path $path $views/${name}_$corner.spef
  }
  read_spef $out/[expr {$copy in {clock_late join_late} ? "qrd_quad_${copy}_$corner.spef" : "qrd_quad_$corner.spef"}]
}

# Annotation: every driver whose net has a load must have parasitics, in full. Drivers without a net, or whose net
# reaches no input, are counted apart: they have no wire to annotate.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated 0
set unloaded 0
set partial 0
set kind ""
foreach line [split $text \n] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set kind none
    continue
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
    set kind partial
    continue
  } elseif {$line eq ""} {
    continue
  }
  if {$kind eq ""} {
    error "flat: unexpected line in the annotation report: $line"
  }
  set object [get_pins -quiet $line]
  if {$object eq ""} {
    set object [get_ports -quiet $line]
  }
  if {$object eq ""} {
    error "flat: the annotation report names $line, which is no pin or port"
  }
  set net [get_nets -quiet -of_objects $object]
  set loads {}
  if {$net ne "" && $net ne "NULL"} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[get_ports -quiet -of_objects $net -filter "direction == output"] ne ""} {
      lappend loads port
    }
  }
  if {![llength $loads]} {
    incr unloaded
  } elseif {$kind eq "partial"} {
    incr partial
    record unannotated partial $line
  } else {
    incr unannotated
    record unannotated none $line
  }
}
if {![regexp {Found \d+ unannotated drivers} $text] || ![regexp {Found \d+ partially unannotated drivers} $text]} {
  error "flat: the annotation report lacks its counts"
}
record annotation $unannotated $partial $unloaded
puts "flat: $unannotated drivers with loads lack parasitics, $partial have them in part, $unloaded drive no load"

# The block's constraints of the mode, at the top. The level alone reads its own mode file.
set ::clock_tree_built 1
if {$side eq "alone"} {
  read_constraints $::env(FLOW_DIR)/$mode.sdc
} else {
  set period [expr {$mode eq "func" ? $core_clk_period : $shift_clk_period}]
  create_clock -name core_clk -period $period [get_ports core_clk]
  set_clock_uncertainty -setup $uncertainty_setup [get_clocks core_clk]
  set_clock_uncertainty -hold $uncertainty_hold [get_clocks core_clk]
  if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
  }
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  if {$side eq "flat"} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]
  }
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 4 [all_outputs]
  set_load 10 [get_ports c*_m_axis_*]
  set_propagated_clock [all_clocks]
}
if {$copy eq "no_crpr"} {
  set sta_crpr_enabled 0
  puts "flat: clock reconvergence pessimism removal off"
}

# Each top port's group and budget in the mode: {pattern block-port budget}. The streams and the reset have the same
# budgets in both modes; the chains have the control budget in func and the shift budget in shift; scan_en is held
# by case analysis in shift.
set port_groups [list \
  {c*_s_axis_tdata* s_axis stream_in} {c*_s_axis_tvalid s_axis stream_in} {c*_s_axis_tlast s_axis stream_in} \
  {c*_s_axis_tuser s_axis stream_in} {c*_s_axis_tready s_axis stream_in} \
  {c*_m_axis_tdata* m_axis stream_out} {c*_m_axis_tvalid m_axis stream_out} {c*_m_axis_tlast m_axis stream_out} \
  {c*_m_axis_tuser m_axis stream_out} {c*_m_axis_tready m_axis stream_out} \
  {c*_core_rst_n core_rst_n control} \
  [list scan_en scan_en [expr {$mode eq "func" ? "control" : ""}]] \
  [list scan_in* scan_in [expr {$mode eq "func" ? "control" : "scan_shift"}]] \
  [list scan_out* scan_out [expr {$mode eq "func" ? "control" : "scan_shift"}]]]
proc budget_of {port} {
  foreach group $::port_groups {
    lassign $group pattern block budget
    if {[string match $pattern $port]} {
      if {$budget eq ""} {
        return ""
      }
      return [set ::${budget}_budget]
    }
  }
  error "flat: top port $port is in no group"
}

# the instance pins behind a top port, through the top's repeaters: each carrier's own port, the shared scan_en at
# all four, and the chains' ends at u_carrier0 and u_carrier3
proc instance_pins {port} {
  if {[regexp {^c(\d)_(.*)$} $port -> carrier pin]} {
    set found [list u_carrier$carrier/$pin]
  } elseif {$port eq "scan_en"} {
    set found {}
    for {set carrier 0} {$carrier < $::quad_carriers} {incr carrier} {
      lappend found u_carrier$carrier/scan_en
    }
  } elseif {[string match scan_in* $port]} {
    set found [list u_carrier0/$port]
  } elseif {[string match scan_out* $port]} {
    set found [list u_carrier[expr {$::quad_carriers - 1}]/$port]
  } else {
    error "flat: no instance pin is known behind $port"
  }
  foreach pin $found {
    if {[get_pins -quiet $pin] eq ""} {
      error "flat: top port $port has no instance pin $pin"
    }
  }
  return $found
}

# late and early arrival at a pin, in ps, of the rising edge of core_clk (edges r), or of data launched by it at
# either edge of the data (edges {r f})
proc arrivals {pin {edges {r f}}} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  set at [string first "(core_clk ^)" $text]
  if {$at < 0} {
    error "flat: no arrival of core_clk at [get_full_name $pin]"
  }
  set late ""
  set early ""
  foreach edge $edges {
    if {![regexp "$edge (\\S+):(\\S+)" [string range $text $at end] -> low high]} continue
    if {![string is double -strict $low] || ![string is double -strict $high]} continue
    if {$late eq "" || $high > $late} { set late $high }
    if {$early eq "" || $low < $early} { set early $low }
  }
  if {$late eq ""} {
    error "flat: no arrival of core_clk at [get_full_name $pin]: [string trim $text]"
  }
  list $late $early
}

if {$side eq "shares"} {
  # The clock at the four pins, and each top net's latest and earliest delay between the top port and the instance
  # pins behind it, with the port's own delay at 0.
  for {set carrier 0} {$carrier < $quad_carriers} {incr carrier} {
    with_output_to_variable text { report_arrival -digits 4 u_carrier$carrier/core_clk }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "flat: no clock at u_carrier$carrier/core_clk"
    }
    record pin_clock $carrier $late $early
  }
  set inputs [all_inputs -no_clocks]
  set_input_delay 0 -clock core_clk $inputs
  foreach port [get_ports *] {
    set port_name [get_full_name $port]
    if {$port_name eq "core_clk"} continue
    set direction [get_property $port direction]
    set worst_late ""
    set least_early ""
    foreach pin [instance_pins $port_name] {
      if {$direction eq "input"} {
        lassign [arrivals $pin] late early
      } else {
        lassign [arrivals $port] port_late port_early
        lassign [arrivals $pin] pin_late pin_early
        set late [expr {$port_late - $pin_late}]
        set early [expr {$port_early - $pin_early}]
      }
      if {$port_name eq "scan_en"} {
        record pin_arrival $port_name $pin $late $early
      }
      if {$worst_late eq "" || $late > $worst_late} { set worst_late $late }
      if {$least_early eq "" || $early < $least_early} { set least_early $early }
    }
    if {$worst_late eq ""} {
      error "flat: top port $port_name reaches no instance pin"
    }
    record share $port_name $direction $worst_late $least_early [llength [instance_pins $port_name]]
  }
  finish
  exit
}

# the registers of each instance, without the memories and the clock gates: clock pins and data pins
set clock_pins {}
set data_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} continue
  set full [get_full_name $pin]
  set carrier [expr {[regexp {^u_carrier(\d)/} $full -> found] ? $found : "alone"}]
  dict lappend clock_pins $carrier $pin
}
# The endpoints of each instance: the registers' and memories' data pins, and the clock gates' enables.
set gate_pins [get_pins -quiet -hierarchical */ENA]
foreach pin [concat [all_registers -data_pins] $gate_pins] {
  set full [get_full_name $pin]
  set carrier [expr {[regexp {^u_carrier(\d)/} $full -> found] ? $found : "alone"}]
  dict lappend data_pins $carrier $pin
}
set all_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set full [get_full_name $pin]
  set carrier [expr {[regexp {^u_carrier(\d)/} $full -> found] ? $found : "alone"}]
  dict lappend all_clock_pins $carrier $pin
}

# worst slack of the paths from one set of pins to another, and the path's ends
proc worst_path {delay from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay $delay -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

# The paths inside: from an instance's registers and memories to its own, first as the layout tool times them by
# default, with the inputs of a gate that carry one signal switching together (the way the views were written), then
# with each gate's inputs one by one, as sign-off times them. The first moved one full adder's carry arc by 12 ps
# between identical instances whose clocks differed by 0.4 ps, so the comparison with the level alone takes the
# second; the first is reported.
proc inside_paths {} {
  foreach {kind switch} {inside_joint 0 inside 1} {
    if {$switch} {
      time_inputs_one_by_one
    }
    dict for {carrier pins} $::all_clock_pins {
      foreach {check delay} {setup max hold min} {
        set worst [worst_path $delay $pins [dict get $::data_pins $carrier]]
        if {![llength $worst]} {
          error "flat: no $check path inside $carrier"
        }
        record $kind $carrier $check {*}$worst
      }
    }
  }
}

if {$side eq "alone"} {
  inside_paths
  finish
  exit
}

# the top's share of each budget, as the shares session measured it at this corner
set shares_file $out/timing/shares_func_$corner.txt
if {![file exists $shares_file]} {
  error "flat: $shares_file is missing, so the shares session has not run"
}
set shares {}
set channel [open $shares_file]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "share"} {
    lassign $line - port direction late early
    dict set shares $port [list $late $early]
  }
}
close $channel

if {$side eq "flat"} {
  # The instances' clock: the late and early mean arrival of the registers of all four, which the budgets count
  # from, and each instance's own mean, midway between early and late.
  set sums {late 0.0 early 0.0 count 0}
  dict for {carrier pins} $clock_pins {
    set late_sum 0.0
    set early_sum 0.0
    foreach pin $pins {
      lassign [arrivals $pin r] late early
      set late_sum [expr {$late_sum + $late}]
      set early_sum [expr {$early_sum + $early}]
    }
    set count [llength $pins]
    record carrier_clock $carrier [expr {$late_sum / $count}] [expr {$early_sum / $count}] $count
    dict incr sums count $count
    dict set sums late [expr {[dict get $sums late] + $late_sum}]
    dict set sums early [expr {[dict get $sums early] + $early_sum}]
  }
  set late_mean [expr {[dict get $sums late] / [dict get $sums count]}]
  set early_mean [expr {[dict get $sums early] / [dict get $sums count]}]
  record numbers $late_mean $early_mean
  puts [format "flat: the instances' registers are clocked at %.1f ps (late) and %.1f ps (early) on average at %s" \
    $late_mean $early_mean $corner]
} else {
  # the flat session's numbers of this corner and mode
  set flat_file $out/timing/flat_${mode}_$corner.txt
  if {![file exists $flat_file]} {
    error "flat: $flat_file is missing, so the flat session has not run"
  }
  set channel [open $flat_file]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "numbers"} {
      lassign $line - late_mean early_mean
    }
  }
  close $channel
  if {![info exists late_mean]} {
    error "flat: $flat_file has no budget numbers"
  }
}

# Budget every top port so that the instance pin behind it sees the block's own budget: the budget less the top net's
# delay, latest for the max check and earliest for the min check, counted from the late mean arrival for input max
# and output min and from the early one for input min and output max.
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {$port_name eq "core_clk"} continue
  set budget [budget_of $port_name]
  if {$budget eq ""} continue
  if {![dict exists $shares $port_name]} {
    error "flat: the shares session has no share of $port_name"
  }
  lassign [dict get $shares $port_name] share_late share_early
  if {[get_property $port direction] eq "input"} {
    set_input_delay -clock core_clk -max [expr {$late_mean + $budget - $share_late}] $port
    set_input_delay -clock core_clk -min [expr {$early_mean - $share_early}] $port
  } else {
    set_output_delay -clock core_clk -max [expr {$budget - $share_late - $early_mean}] $port
    set_output_delay -clock core_clk -min [expr {-$share_early - $late_mean}] $port
  }
  record budget $port_name $budget $share_late $share_early
}

# Each top port's worst setup and hold slack, INF where it is not timed.
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {$port_name eq "core_clk"} continue
  record port $port_name [get_property $port slack_max] [get_property $port slack_min]
}

if {$side eq "views"} {
  finish
  exit
}

# Worst slack of the paths into and out of each instance through the top's ports, and scan_en.
for {set carrier 0} {$carrier < $quad_carriers} {incr carrier} {
  set pins [dict get $all_clock_pins $carrier]
  set ends [dict get $data_pins $carrier]
  foreach {check delay} {setup max hold min} {
    set into [worst_path $delay [all_inputs -no_clocks] $ends]
    set out_of [worst_path $delay $pins [all_outputs]]
    record port_paths $carrier $check $into $out_of
  }
  if {$mode eq "func"} {
    set paths [find_timing_paths -from [get_ports scan_en] -through [get_pins u_carrier$carrier/scan_en] \
      -path_delay max -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
      error "flat: no path from scan_en through u_carrier$carrier"
    }
    record scan_en $carrier [get_property [lindex $paths 0] slack] \
      [get_full_name [get_property [lindex $paths 0] endpoint]]
  }
}

# The joins: from one instance's registers to the next one's, one chain at a time, with the clock network delay at
# the launching and the capturing register.
for {set carrier 1} {$carrier < $quad_carriers} {incr carrier} {
  set from [dict get $all_clock_pins [expr {$carrier - 1}]]
  for {set chain 0} {$chain < [llength [get_pins u_carrier$carrier/scan_in*]]} {incr chain} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -from $from -through [get_pins u_carrier$carrier/scan_in\[$chain\]] \
        -path_delay $delay -sort_by_slack -group_path_count 1]
      if {![llength $paths]} {
        error "flat: no $check path through u_carrier$carrier/scan_in\[$chain\]"
      }
      set path [lindex $paths 0]
      with_output_to_variable text { report_checks -path_delay $delay -from [get_property $path startpoint] \
        -to [get_property $path endpoint] -format full -digits 3 }
      set delays [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text]
      if {[llength $delays] != 4} {
        error "flat: no clock network delays in the join path through u_carrier$carrier/scan_in\[$chain\]"
      }
      record join $carrier $chain $check [get_property $path slack] [lindex $delays 1] [lindex $delays 3] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
    }
  }
}
inside_paths
finish
