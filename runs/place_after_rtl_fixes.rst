Placement after the RTL timing fixes
====================================

The second full-size placement missed the goal of -48 ps at the slow corner by
21 ps (-69.2 ps, ``place_full_size.rst``). Its worst paths were set by the RTL
and the flow constraints, not by the placement:

- the write-back buffer look-up of each store read compared and selected in
  one cycle across the whole 260 um store band (-69.2 ps),
- the buffer's head drove all eight luma banks' write data (-45.5 ps),
- ``chroma_ready`` passed eight gates into the output queue (-37.8 ps),
- ``scan_en`` was timed at the core clock with half a period of input delay,
  although it only changes at the 10 ns shift clock (-45.8 ps, and -79.2 ps in
  a later trial),
- the beat walk of address generation was 20 to 30 gates deep behind the
  string queue's read pointer (-18.9 ps).

The fixes split the look-up over the read edge and the next cycle (the
matching entry's data cannot change in between), kept the two oldest buffered
words in registers of their own, took the east ready off the queue's entry
gates, formed every possible beat end at once and chose the nearest in the
beat walk, and gave ``scan_en`` no input delay in the layout constraints (still
stricter than the 7 ns that shift mode allows). The store bank was also
rotated with the row in the same period, for the narrow-CU rate.

The run below is the placement that CI makes, from a clean checkout of commit
742145a (``bash .ci/run`` with an empty HOME, about 48 minutes for the whole
test command), with ideal clocks and placement-estimated wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - place-3 (742145a)
   * - Synthesized cells
     - 121,990
     - 124,544
   * - Flops
     - 27,356
     - 28,735
   * - Core (um)
     - 341.5 x 170.6
     - 345.4 x 172.8
   * - Placed instances
     - 151,226
     - 151,610
   * - Design area, utilization
     - 40,019 um2, 69%
     - 40,674 um2, 68%
   * - Worst setup slack (ps)
     - -69.2
     - -27.3
   * - Total negative slack (ps)
     - -5,905
     - -91.2

The worst remaining paths start at ``luma_ready`` (-27.3 ps, 14 levels into
the output queue's write pointer) and in the align stage's source select
(-20.8 ps). Both come back to the same goal of a few gates behind a port or
a wide select, and were left for the clock tree and repair stages.

The early sign-off run on this placement passed sdc (21 of 21), constrained
(19 of 19), exceptions (3 of 3) and the tap rule. The floorplan check passed
and failed as it should on a DEF with one macro flipped. Clock tree and
routing were not run on this netlist.

A second clean-checkout run on commit 7d4b69b (place-4), after the beat walk
and issue stage had been shortened further, gave 124,747 cells, 151,533 placed
instances, 40,722 um2 (68%) and a worst setup slack of -1.0 ps, with one
failing endpoint (``u_vector`` read pointer to the luma beat register, 24
levels). The next worst path has +16.9 ps.

The same netlist placed again on commit fa79f67 (place-5), with the refitted
power grid of ``power_grid.rst``, gave -21.0 ps (TNS -62.4 ps, four failing
endpoints). The denser M5 and M8 straps and their via stacks shift the
placement, and the worst paths move to the luma issue stage's source check
(-21.0 ps, 14 levels) and the write-back buffer's head registers (-18.6 ps).
This is still inside the goal, and the placement that CI makes is this one.
