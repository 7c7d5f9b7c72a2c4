# qrd flow settings

set platform $::env(FLOW_HOME)/platforms/asap7
set design_top qrd
set vt_flavours {R L SL}

# floorplan: the outline frozen with the RTL, derived in the specification
set die_width 176.58
set die_height 117.72
set core_margin 2.16
set site_width 0.054
set row_height 0.27
set die_aspect 1.5
set target_utilization 0.52
set utilization_tolerance 0.02
# frozen: kept while the netlist shrank, so only the upper bound holds; derived: both bounds
set outline_kind frozen

# macros
set macro_halo 1.08
set hold_buffer BUFx2_ASAP7_75t_R
set hold_buffers_per_pin 2
set hold_fill 0.5
set column_gap 24.0
# M5 track that each macro's pin edge is put on, offset and pitch in um; a pitch of 0 leaves the macros on the site grid
set macro_pin_track_offset 0.012
set macro_pin_track_pitch 0

# pins: frozen at release 1.2's places, and the abstract's pin table; a level in another outline also keeps the
# edges, layers and order of the table named by abstract_edges
set pin_script flow/pins.tcl
set abstract_table tests/cases/release_1.2_abstract_pins.txt
set abstract_edges {}

# power grid
set strap_m5 {0.12 5.4 0.3}
set strap_m6 {0.288 5.4 0.513}
set strap_m7 {0.544 21.6 2.0}
set strap_m8 {1.6 21.6 4.0}
set strap_m9 {1.6 21.6 4.0}
set strap_macro_m5 {0.12 2.16 1.08}
set strap_macro_m7 {0.544 2.7 0.68}
set via_pitch_m6_m7 0.078
set via_pitch_m8_m9 0.114

# congestion probe windows, x0 y0 x1 y1 in um: the north-east corner of u_col_mem2, and the band between the north
# and south column memories
set congestion_corner {66 28 86 42}
set congestion_band {67.932 30.16 108.638 87.504}

# taps
set tap_distance 25

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustments {M2-M5 0.25 M6-M7 0}
# Rounds the global router spends removing overflow in a full route. Given, they also keep it from stopping early
# when a round gains little.
set route_congestion_iterations 100
# Share of each slew and load limit, in percent, that repair on routed wires keeps in hand: sign-off's extraction read
# a hold buffer's input at 328 ps against the limit of 320, where the flow's own read 319.
set slew_margin 10

# placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL*}
set placement_seed 1
# density cap round the inner corners of the column memories in global placement: half-width across the pin edge,
# depth into the channel and length along the macro, in um
set corner_reach {8.0 8.0 6.0}
set corner_density 35
set port_buffer BUFx4_ASAP7_75t_R

# spare cell islands: a grid over the core, each island two rows of 4.32 um, every cell within spare_reach of one, and
# none on the inner corners of the column memories
set spare_grid {9 5}
set spare_island_width 4.32
set spare_reach 20.0
set tie_separation 1.08

# scan chains
set scan_chains 8
set scan_band 2.16
# most pins on one net of the scan enable tree after the flow splits it; make check-floorplan allows 48
set scan_enable_fanout 40
# the clock gates' own test enable tree: a trunk at the scan_en pin and a buffer for each group of gates
set test_enable_trunk BUFx12f_ASAP7_75t_R
set test_enable_buffer BUFx4f_ASAP7_75t_R
set test_enable_fanout 12

# clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 30
set clock_max_slew 50
set hold_margin 5

# memory clock gates, hung on branches one level above the leaves once the tree is built
# A branch qualifies when it drives clock buffers only, at least this many of them leaves, because a branch with one
# leaf is a detour to a far leaf, and the gates' load moves that leaf's flops the most.
set clock_gate_branch_leaves 2
# The chosen branch's leaf buffers lie this close to the mean arrival at all leaf buffers, and the memory's clock pins
# this close to the flops' mean, at SS and FF, as the clock stage estimates them. Routing moved single leaves by up
# to 9 ps against that estimate, so the window stays below the check's 15 ps for the memory pins.
set clock_gate_window 12
# A branch that drives one leaf buffer and clocks a flop later than this after the flops' mean is a detour, and its
# leaf is fed from the net above when that brings the flops nearer.
set clock_detour_window 10
# Sizes tried for the driver of a branch that takes gates, smallest first. The one that brings the branch's leaf
# buffers nearest the leaf mean is kept, and a larger one must be nearer by the tie, because the root's size on every
# such branch made the flops of a one-leaf branch the latest in the tree.
set clock_gate_driver_sizes {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_gate_size_tie 0.5

# clock check bounds (ps): every flop within the first of the flops' mean at SS and FF, the flops' spread at SS within
# the second, every memory clock pin within the third of the flops' mean at SS and FF. A memory pin 100 ps late would
# cost the read paths their setup slack at SS and the memory inputs hold buffers at FF.
set clock_flop_offset 20
set clock_flop_spread 25
set clock_macro_offset 15

# post-route clock ECO: where the flops spread over more than the first (ps) at SS on the extracted wires, the clock
# buffers on the earliest and the latest flops' nets, and up to the levels above them short of the root, are resized
# among the sizes listed, one a round, while a round narrows the spread by the step or more, for at most the rounds
# given. The clock stage judges placement estimates, which moved single leaves by -9 to +7 ps against extraction, so
# only the routed wires show such a spread. The target lies 2 ps below the check's 25 ps, and every flop stays the
# margin inside the check's offset at FF, because the resized buffers' nets are routed again after the arrivals are
# read. The list leaves out the sizes under BUFx4, whose slew at a leaf's flops passed the tree's limit, and those
# over BUFx16f, which the tree does not use; they are taken in the tree's LVT. In this kit a larger size is not always
# faster: BUFx8 gave a leaf a later arrival than BUFx6f or BUFx12f, so every size is tried.
set clock_eco_spread 23
set clock_eco_step 0.5
set clock_eco_rounds 8
set clock_eco_levels 2
set clock_eco_margin 3
set clock_eco_sizes {BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}

# post-route ECO: hold at FF kept this far above the 10 ps uncertainty, because a flat top reads the block's hold
# 4 to 6 ps worse than the block alone
set eco_hold_margin 9
# extra hold in ps that the ECO gives the paths from the chains' inputs; a level sets it where a flat top needs it
set eco_scan_in_hold_margin 0

# detailed routing and fill
set route_time_limit 2400
set filler_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# checks
set regfile_storage {^u_regfile\..*storage_q}

# the speed grade's period, budgets, Vt and placement settings, from the file that make names
source $::env(GRADE_FILE)
