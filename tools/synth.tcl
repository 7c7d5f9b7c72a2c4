# qrd synthesis for ASAP7

set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set top $env(DESIGN_TOP)
set platform $env(FLOW_HOME)/platforms/asap7
file mkdir $out

set_thread_count $env(THREADS)

# Read the slow corner in all three flavours, standard cells first because the first library sets the units.
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# physical views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# the speed grade's synthesis settings
source $env(GRADE_FILE)
if {$synth_wire_price > 0} {
  set_layout_estimate -figures [list wire_price $synth_wire_price]
}

# Bar small drives, as the platform does, and every flop without a plain rising-edge scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Keep every register of the RTL under its own name and polarity for the equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# a trial run may set the lane count
set parameters {}
if {[info exists env(LANES)] && $env(LANES) ne ""} {
  lappend parameters -parameter LANES=$env(LANES)
}
read_rtl -top $top {*}$parameters {*}$sources
read_sdc -read_dir /opt/signoff $env(SDC)

# keep instantiated clock gates, the memory gates among them, as written
set_dont_touch [get_cells {*u_icg *u_read_icg *u_write_icg}]

# The longest search of the mapper: about 5% fewer cells and 2% less area than the default effort, for two minutes of
# CPU instead of twenty seconds. The netlist is built for two-state simulation from drawn start values, as sign-off's
# gate-level runs are: synthesis then keeps no gates only to hold unknown values as the RTL's simulation does, which
# takes another 6% of the cells and a quarter of the inverters behind flip-flops. Values of 0 and 1 are kept as ever,
# and the equivalence jobs prove them.
synthesize -stages $out/stages -effort max -unknowns ignore

# results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v
write_reference -findings $out/ref.findings $out/ref.v
