# Hand-off views at one corner

source flow/settings.tcl
source flow/kit.tcl
set out $::env(FLOW_DIR)
set views $::env(VIEW_DIR)
set name $::env(VIEW_NAME)
file mkdir $views

read_db $out/final.odb

# Extract the routed wires for the timer too. Without -for_timing it sees no wires until a SPEF is read back, and
# the model would be written without them.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Time once so that the link warnings pass, then read the constraints without the port driver.
report_tns > /dev/null
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
puts [format "handoff: registers clocked %.1f ps after a sharp edge at core_clk, on average, at %s" \
  [mean_clock_arrival core_clk] $corner]

# Write the parasitics and the timing model of this corner alone.
write_spef $views/${name}_$corner.spef
write_timing_model -library_name ${name}_$corner -cell_name $design_top $views/${name}_$corner.lib
puts "handoff: ${name}_$corner.spef and ${name}_$corner.lib written"

# Block the die on every layer in use up to M7, so that the top routes only over its own area there.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/${name}_bloated.lef

  # Drop the obstructions on M8, M9, V7 and V8 that the tool writes. These layers hold only the VDD and VSS straps,
  # which are the block's pins, and the top runs its own straps over them on the same centre lines to join them.
  set channel [open $views/${name}_bloated.lef]
  set lines [split [read $channel] \n]
  close $channel
  file delete $views/${name}_bloated.lef
  set kept {}
  set obstruction 0
  set skip 0
  set dropped {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set obstruction 1
    } elseif {$obstruction && $words eq "END"} {
      set obstruction 0
      set skip 0
    } elseif {$obstruction && [lindex $words 0] eq "LAYER"} {
      set skip [expr {[lindex $words 1] in {M8 M9 V7 V8}}]
      if {$skip} {
        lappend dropped [lindex $words 1]
      }
    }
    if {!($obstruction && $skip)} {
      lappend kept $line
    }
  }
  set channel [open $views/$name.lef w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  puts "handoff: $name.lef written, obstructions on [join $dropped {, }] left out"
}
