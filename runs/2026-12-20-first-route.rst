First pass to a routed layout and GDS
=====================================

Commit ``f107096``, ``make gds`` and the check targets with 8 threads from the placed
design of ``2026-12-19-first-placement.rst``, after synthesis was repeated for the
MAC change (61,653 cells, 6,922 flip-flops).

Stages
------

======================  ======  ================  ========  ================  ==============================
Stage                   Time    SS setup WNS/TNS  SS hold   FF setup / hold   Other
======================  ======  ================  ========  ================  ==============================
global placement        19 s    +8.9 / 0          +20.0                       ideal clocks
detailed placement      5 s     +11.3 / 0         +34.2                       ideal clocks
scan stitching          5 s     +2.4 / 0          +22.4                       8 chains of 865 or 866 flops
clock tree and repair   47 s    +18.2 / 0         +19.1     +167.2 / +5.6     308 clock, 986 hold buffers
global route, repair    33 s    +16.4 / 0         +20.6     +158.4 / +6.9     overflow 0, no antenna fault
detailed route          62 s                                                  0 violations, 0 wiring faults
final, extracted        13 s    +22.3 / 0         +20.9     +170.9 / +6.7     66,903 cells, 58% utilization
======================  ======  ================  ========  ================  ==============================

Sign-off's own timing check of the final layout (``make signoff-timing``) passed in
both modes at SS, TT and FF: setup +28.0 ps at SS, hold +6.7 ps at FF, clock
latency 208.8 ps, skew 23.5 ps, port-register skew 15.3 ps and clock slew 33.7 ps.

Decisions
---------

The first global route overflowed on 71 gcell edges around ``u_col_mem2``, where a
macro leaves only M5 to M7 above it. M6 and M7 reach no cell pin, so their 25%
reserve for pin access served nothing; with the reserve kept on M2 to M5 and set to
0 on M6 and M7 the overflow fell to 0 and detailed routing finished clean.

The SRAMs' clock pins are taken off the net before the tree is built, and each gets
its own buffer one level above the leaves. Hung on leaf nets, they made those
leaves' flip-flops about 100 ps late. Setup repair runs without its last pass,
which had moved register clocks by up to 145 ps off the tree and would break the
port-register skew, because every register is on a port path through ``scan_en``.

Scan chains are stitched after detailed placement and the new cells legalized.
Each chain takes one strip of the core and runs up its west half and back down its
east half, so both ends lie near the scan pins in the middle of the south edge.

Checks
------

The floorplan check now holds the chains (fails on a chain file with two flip-flops
swapped), the clock report gives skew and insertion at SS and FF (fails on a
database without a tree), and the scan shift simulation passes through all eight
chains of the final netlist (fails with chain 3 broken, 435 of 6,930 bits wrong).
The final netlist was not proved equal to the RTL by the project's own job, which
cannot yet take the scan outputs off both sides; sign-off's equivalence checks
judge it.
