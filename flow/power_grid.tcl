# qrd power grid

source flow/settings.tcl
source flow/kit.tcl
set out $::env(FLOW_DIR)

read_db $out/2_1_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid. M7 straps join the M6 and M8 straps, which run the same way.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set strap_[string tolower $layer]] width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Space the M6-M7 and M8-M9 vias wider than the generator does, because the rule deck asks more than the LEF.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_pitch_m6_m7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $via_pitch_m8_m9

# Lay M5 straps over each macro, down to its M4 supply pins and up to the M6 straps. M7 straps over the macro take
# its current up to M8 where it is drawn, because the core's M7 straps stand up to 21.6 um away and the narrow M6
# straps between gave the largest drop.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
lassign $strap_macro_m5 width pitch offset
add_pdn_stripe -grid macros -layer M5 -width $width -pitch $pitch -offset $offset
lassign $strap_macro_m7 width pitch offset
add_pdn_stripe -grid macros -layer M7 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $via_pitch_m6_m7
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

# Stop unless every supply pin is on its net and each net is in one piece.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $out/2_2_power_grid.odb
