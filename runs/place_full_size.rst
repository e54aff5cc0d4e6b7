Placement at full size
======================

The first synthesized netlists of spr_recon were taken through the floorplan,
scan insertion, power grid, scan stitching and timing-driven placement
(``make pnr-place``). Timing is read at the slow corner (SS, 0.63 V, 100 C)
with the flow constraints, 5% OCV, 30 ps of setup uncertainty, ideal clocks
and placement-estimated wires. The goal at this stage is a worst setup slack
of -48 ps or better (5% of the 952 ps period).

Results
-------

=========================  ===================  ===================
Figure                     First netlist        Second netlist
=========================  ===================  ===================
Synthesized cells          128,279              121,990
Flops (all scan)           26,725               27,356
Core (um)                  344.68 x 172.26      341.50 x 170.64
Utilization, floorplan     62.02%               62.05%
Placed instances           158,198              151,226
Utilization, placed        68%                  69%
Worst setup slack          -88.2 ps             -69.2 ps
Total negative slack       -10,309 ps           -5,905 ps
Scan chains                15 x 1,775..1,776,   15 x 1,817..1,818,
                           90 on axi_clk        90 on axi_clk
Run time, five stages      45 s                 46 s
=========================  ===================  ===================

The run time is on eight threads. ``make check-floorplan`` passes on both
placements, and so does the early sign-off run (constraints and taps, about
12 minutes).

The cells come to about 18,500 um2, where the plan expected 6,000 to 9,000, so
the core is 340 um wide instead of 275 to 295. The store band still starts at
the west core edge and leaves about 80 um of rows east of the last luma pair,
which the luma merge stage and output queue fill.

Worst paths
-----------

The worst path of each failing register of the second netlist, with the share
of logic, repair buffers and wire, reads as follows.

=======  =====================================  ===================================  =====  =======  ========
Slack    From                                   To                                   Gates  Buffers  Distance
=======  =====================================  ===================================  =====  =======  ========
-69.2    ``u_luma.u_store.look_addr``           ``u_luma.u_store.snap_data``         16     4        234 um
-45.8    ``scan_en``                            ``u_luma.u_store...wdata`` (SE)      0      10       101 um
-45.5    ``u_luma.u_wbb.head``                  ``u_luma.u_store...wdata``           5      13       201 um
-38.8    ``u_chroma.u_wbb.entry[4].macro``      ``u_chroma.u_store.snap_data``       14     6        131 um
-37.8    ``chroma_ready``                       ``u_chroma.u_outq.fill``             8      5        234 um
-18.9    ``u_vector.luma_read_pointer``         ``u_luma.u_addrgen.u_beat.left``     20     1        20 um
=======  =====================================  ===================================  =====  =======  ========

Most of them cross the store band. The snapshot registers of the store sit by
their macros, while the look-up address and the write-back buffer's head fan
out to all eight luma banks, 200 to 250 um apart. These paths are set by the
RTL (a compare and a select spread over the whole band in one cycle) and not
by the placement. ``chroma_ready`` reaches an output queue that the placer
keeps next to the chroma pipe in the west, and it passes eight gates, although
a ready should feed only a skid register. The vector-to-beat path is 20 gates
of logic on a 20 um trip.

The scan enable paths exist only in the flow constraints, which time
``scan_en`` against the core clock with half a period of input delay. The tree
that the placer builds is 12 to 17 stages deep and reaches 27,000 enables over
a 345 um die in about 380 ps, and the SE setup of the scan flops adds 85 ps.
Sign-off times these paths in the shift mode at 10 ns.

Tried and dropped
-----------------

Three changes were tried on the placement and each made it worse, so none was
kept.

===========================================================  ===========  =======
Change                                                       Worst slack  Netlist
===========================================================  ===========  =======
None (kept)                                                  -88.2 ps     first
Own scan_en tree at stitching, placement goes on from it     -109.7 ps    first
Own scan_en tree after placement, net kept from the placer   -282.1 ps    first
The same, with scan_en held at 0 during placement            -417.2 ps    first
Placement density 0.70 instead of 0.60                       -127.8 ps    first
None (kept)                                                  -69.2 ps     second
East strips for both output queues                           -89.0 ps     second
===========================================================  ===========  =======

A scan_en tree built by cluster (24 loads a leaf, 12 above) has four stages,
but its upper nets run 150 um and more. Built at stitching, it had the
placer's repair string its own buffers into its nets. Built after
placement, its long nets got slow repeaters from repair, and keeping the
unbuffered net out of the placer's way cost the functional paths up to 200 ps.
The placer's own buffering, 12 to 17 stages deep, stays the fastest.

The minimum feasible density is 0.57, so the placer at 0.60 spreads the cells
almost evenly. At 0.70 the address-generation and store paths grew longer.

Regions along the east edge for the two output queues moved the chroma queue
beside its pins, but the queues then pulled the merge and store logic apart,
and the scan enable and store paths lost 13 to 20 ps.

Not run
-------

Clock tree synthesis, routing and the full sign-off were not part of these
runs.
