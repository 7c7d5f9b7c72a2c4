# Trial top qrd_quad: repeaters on the long nets and the top's clock tree

source flow/settings.tcl
source quad/settings.tcl
source quad/kit.tcl
set out $::env(QUAD_DIR)

read_db $out/quad_1_floorplan.odb
read_sdc $::env(QUAD_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $quad_clock_layer
set_wire_rc -signal -layer $quad_wire_layer
set_routing_layers -signal $quad_signal_layers -clock $quad_clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Repeat the long nets: the shared scan_en, the joins, the resets and the chains' outputs. With the small buffers
# the repair strings one every 40 um or so for slew, about 45 ps each at SS, which put the far instance's scan_en
# 600 ps behind the port; the repeaters are taken from the stronger buffers.
set_dont_use $quad_weak_buffers
set_max_transition $quad_repeater_slew [current_design]
estimate_parasitics -placement
repair_design -max_wire_length $quad_repeater_spacing
detailed_placement
set repeaters [llength [lsearch -all -inline -not [lmap inst [$block getInsts] {[[$inst getMaster] isBlock]}] 1]]
puts "quad: $repeaters repeaters on the top's nets"

# The tree on the four core_clk pins. Each pin is a sink with the insertion delay that the block's Liberty view gives,
# so the builder balances the instances' flops, not the pins. The double-spaced rule stays on the root nets: on the
# nets into the pins it took three M5 tracks in the gcell in front of the pin, where the abstract leaves one.
clock_tree_synthesis -root_buf $quad_clock_root -buf_list $quad_clock_buffers -max_skew $quad_clock_max_skew \
  -no_inverters -apply_ndr root_only
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {SS FF} {
  set arrivals {}
  for {set carrier 0} {$carrier < $quad_carriers} {incr carrier} {
    with_output_to_variable text { report_arrival -scene $corner -digits 2 u_carrier$carrier/core_clk }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "quad: no clock arrival at u_carrier$carrier/core_clk"
    }
    lappend arrivals [format "u_carrier%d %.1f" $carrier $late]
  }
  puts "quad: clock at the instance pins at $corner, estimated (ps): [join $arrivals {, }]"
}

# Hold of the joins at the fast corner, read through the views.
repair_timing -hold -hold_margin $quad_hold_margin
detailed_placement
check_placement -verbose
foreach corner {SS FF} {
  puts [format "timing: %s setup wns %.1f ps, hold wns %.1f ps, estimated" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
write_db $out/quad_2_clock.odb
