Compact derivative
==================

Compact 1.0 lays out release 1.0's synthesized netlist in the chip's outline
of 333.936 x 166.86 um, 10% below release 1.0's die. The RTL, the testbench,
the netlist, the constraints and every budget are the released block's. The
flow is the released one with the settings of ``flow/compact.tcl`` (outline,
69% starting utilization, placement density 0.68), and hold is closed by the
same ECO stage as release 1.1, on the derivative's own routed layout. It
builds with ``make VARIANT=compact`` into ``build/compact``.

One trial, compact-1, met every timing target of the derivative, so its
layout is the one signed off.

Trial compact-1
---------------

The floorplan is the released one in the smaller core (Luing-SPR
specification, Compact derivative). The band keeps its six pairs and 10 um
channels, 261.66 um wide, with 67.95 um of core east of it. The M8 pitch of
the grid came out at 9.89 um.

Placement was judged against release 1.0's placement (run release, the same
netlist and flow at density 0.60):

.. list-table:: Placement, slow corner, ideal clocks
   :header-rows: 1

   * - Figure
     - Release 1.0
     - compact-1
   * - Free rows outside macros and halos
     - 40,099 um2
     - 33,961 um2
   * - Least feasible density, timing-driven placement
     - 0.571
     - 0.673
   * - Density setting
     - 0.60
     - 0.68
   * - Design area, utilization
     - 40,756 um2, 68%
     - 40,722 um2, 76%
   * - Half-perimeter wire length
     - 1,529,426 um
     - 1,482,387 um
   * - Worst setup slack
     - -72.3 ps
     - -9.6 ps
   * - Total negative slack
     - -125.5 ps
     - -15.5 ps

The smaller core shortened the nets (3% less wire) and placed setup came
out 63 ps better, so the density cost nothing here. Release 1.0's trial at
0.70 had lost 40 ps, but on a core that was 14% larger for the same cells.
The picture of the placement shows cells spread over every free row, with
no empty region and no cluster against the band.

At global route, 4,105 gcell edges ran over the adjusted capacity (three
quarters of each layer's tracks) after repair, against 1,700 in release 1.0,
and every one of them still had free tracks. Binned into a 12 x 6 grid of
the die, 93% of that excess lies between x = 195 and 278 um, over the two
eastern luma pairs (Y2 and Y3), the rows just east of the band and the strip
north of them. Over the macros M6 is the only horizontal layer. The detailed route then finished with 0
violations in 37 s, so the band was not narrowed.

.. list-table:: compact-1 through the flow (ps, the layout tool's timing)
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
   * - After the tree and repair, placement estimates
     - +2.9
     - +10.0
   * - Global route, before repair
     - -99.5
     - -6.9
   * - Global route, after repair
     - +31.7
     - +10.1
   * - Detailed route, extracted
     - +39.7
     - +5.2

Hold and phase window
---------------------

The ECO stage timed the routed layout as sign-off does, one corner and one
mode a session, and also in functional mode with ``s_axi_aclk`` moved 30 ps
late and 30 ps early at SS and FF. The plan put a delay buffer (BUFx2) before
every pin under +13 ps of hold in the unmoved sessions or under +4 ps in
the moved ones, as many as the pin's setup slack allowed.

.. code-block:: text

   eco_plan: input port: 18 pins, 18 buffers
   eco_plan: register to register: 6 pins, 6 buffers
   eco_plan: scan input port: 1 pins, 3 buffers
   eco_plan: scan shift: 285 pins, 285 buffers
   eco_plan: 310 pins, 312 buffers, 0 short of setup room
   ECO: 622 nets lost their wires and are routed again
   ECO: router violations 0, 11 s

.. list-table:: Worst slack by session, before and after the ECO (ps)
   :header-rows: 1

   * - Session
     - Before
     - After
     - Target
   * - Setup, func SS
     - +47.20
     - +47.09
     - at least +20
   * - Hold, func and shift FF
     - +6.28
     - +12.98
     - at least +10
   * - Hold, func and shift SS
     - +25.37
     - +28.76
     - at least +10
   * - Hold, ``s_axi_aclk`` 30 ps late, FF
     - -20.43
     - +15.74
     - at least 0
   * - Hold, ``s_axi_aclk`` 30 ps late, SS
     - -0.09
     - +79.40
     - at least 0
   * - Hold, ``s_axi_aclk`` 30 ps early, FF
     - +13.55
     - +13.57
     - at least 0
   * - Hold, ``s_axi_aclk`` 30 ps early, SS
     - +84.85
     - +84.87
     - at least 0

``make VARIANT=compact eco-targets`` passed all nine items, and
``eco-targets-fails`` refuses the layout before the ECO for its hold and
late window at FF. ``make VARIANT=compact phase-window`` on the same
extraction gives the window between the two clock pins:

.. list-table:: Phase window of ``s_axi_aclk`` (ps)
   :header-rows: 1

   * - Corner
     - Late
     - Early
   * - FF
     - 45.66
     - 34.63
   * - SS
     - 110.74
     - 93.32

Clock trees
-----------

The trees are built as in the released flow. ``make VARIANT=compact
check-clocks`` measures them on the routed layout, extracted as sign-off
extracts it, without OCV:

.. code-block:: text

   FAIL  clk_insertion          28663 sinks from port clk, min 275.8 mean 295.2 max 319.7 ps, target max 300
   FAIL  clk_skew               43.9 ps over registers and macros, target 40
   ok    axi_clk_insertion      90 sinks from port s_axi_aclk, min 243.8 mean 244.5 max 245.2 ps, target max 300
   ok    axi_clk_skew           1.4 ps over registers and macros, target 40

The ``clk`` tree's latest arrival is 24 ps earlier than release 1.1's
(343.8 ps), because the smaller die shortens the trunk, but the tree keeps
its depth of 8 to 9 buffers and still misses 300 ps. Its skew grew from
27.7 ps on placement estimates to 43.9 ps on the routed wires. We dumped the
arrival of every ``clk`` sink: from the 1st to the 99th percentile the
arrivals spread over 28 ps (283.3 to 311.2 ps), and the skew comes from
the tails, about 30 sinks of a few ``u_luma/u_wbb`` leaves at the late end
(up to 319.7 ps) and about 30 of ``u_luma/u_align``'s literal registers at
the early end (from 275.8 ps). Two attempts at a tree with less skew were routed in scratch builds
from compact-1's placement, each changing one setting of ``flow/compact.tcl``
(``clock_max_skew`` and ``clock_wide_wires`` in ``flow/settings.tcl``), and
measured the same way on sign-off's extraction. Neither reached the ECO,
since neither improved the tree:

.. list-table:: ``clk`` tree at SS, routed and extracted (ps)
   :header-rows: 1

   * - Trial
     - Change
     - Skew on placement estimates
     - Latest arrival
     - Skew
   * - compact-1
     - none (30 ps bound, 32-sink leaves)
     - 27.7
     - 319.7
     - 43.9
   * - compact-cts-a1
     - 20 ps bound
     - 21.7
     - 370.9
     - 44.5
   * - compact-cts-a2
     - clock nets at twice the width and spacing on M4 to M7
     - 32.4
     - 330.8
     - 51.7

A tighter bound made the builder pad every branch, which cost 51 ps of
insertion and 16 ps of setup at global route (19 ps routed), and the routed skew stayed
where it was. Wide clock wires lowered the estimate but took tracks from the
congested area over the luma pairs, and their routes detoured. Both results
say that the skew added after placement comes from the routes of a few
leaves in the congested east half, not from the tree's balance. A fix would
delay the early ``u_align`` leaves after routing, which is an ECO on the
clock tree that we did not try in this round. compact-1's tree is kept, and
both misses are listed for the variant in ``signoff/pending``
(``check-clocks-compact.clk_insertion`` and
``check-clocks-compact.clk_skew``) with its figures.

Sign-off
--------

Run compact-record is ``make VARIANT=compact signoff SIGNOFF_RECORD=1`` on a
clean checkout of commit 61d911f, in an earlier history of these sources
that was lost before it landed; its 15 rows stand in ``runs/signoff.csv``
here, and run compact-release below judged them again. Its layout equals
compact-1's byte for byte (routed DEF sha256 ``ecadcf30...cfaf3bd0``, GDS ``dabdfbfb...e85f``).

.. code-block:: text

   SIGNOFF PASS spr_recon-compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.047087 hold_slack_ns=0.012977 die_area_um2=55721 power_mw=140.8 wire_length_um=1.7291e+06

The run took 10,535 s and wrote the derivative's 15 rows to
``runs/signoff.csv``. Beside it our own checks passed 21 of 22 steps, with
the three listed misses above and every planted fault caught. The 22nd,
``eco-targets``, was stopped after 2,198 s because its eight timing
sessions, two sign-off runs and the DRC run together had filled memory and
swap. Run again alone in the same build it passed all nine items (the
figures of the tables above).

Run compact-release is ``signoff run signoff/spr_recon-compact.toml -j 4
--release`` on a clean checkout of commit fdf17b6, which holds the record
above, after ``make VARIANT=compact layout-gds`` rebuilt the derivative
there: its GDS has the same checksum (``dabdfbfb...e85f``). It ran beside
release 1.1's run against its own record, and its slowest check
(``mutants``) ended after 6,098 s.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spr_recon-compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.047087 hold_slack_ns=0.012977 die_area_um2=55721 power_mw=140.8 wire_length_um=1.7291e+06

Run compact-drc7 is ``signoff run --only drc --seed 7`` on the same build:
PASS, 0 violations on 116 windows in 4,420 s. With the default draw of
compact-record the two runs covered 194 of the die's 578 windows
(``scripts/drc_windows.py --die 333.936 166.86 --columns 34 --rows 17``,
north up, ``#`` checked):

.. code-block:: text

   build/signoff/spr_recon-compact/drc: 116 windows, 115 tiles of 34 x 17
   build/signoff/drc-seed7/drc: 116 windows, 116 tiles of 34 x 17
   together: 194 of 578 tiles
   ###..#...##...#.#..###.#..####....
   ......###.#.##.....##.#....###....
   .....#....###.#...#..#.#.######.##
   #..#.....###......#.......#.####..
   #######...#..#....##..#...#..##.#.
   #..#..##..#..#..#...#.#..#####.###
   #.......#.##..#.####.####..#.#..#.
   ###..#..###.#..#..##.#.###########
   ..#........##.......#...#..######.
   ..#........#...#...........#######
   ..#....#..#.............#..#..##..
   ..#....#...........#.......##..#..
   ..#............#........#...#####.
   ......#............#....#.........
   ..#........#...##...#...........##
   ..#........#............#...####.#
   ..#........#.....#......#....#..##

Against release 1.1
-------------------

.. list-table:: Sign-off figures, runs eco-record and compact-record
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Compact 1.0
   * - Die
     - 61,968 um2
     - 55,721 um2
   * - Placed instances
     - 156,919
     - 155,954
   * - Cell area, utilization
     - 24,329 um2, 70.6%
     - 24,219 um2, 78.5%
   * - Wire length
     - 1,764,693 um
     - 1,729,085 um
   * - Setup at SS
     - +35.8 ps
     - +47.1 ps
   * - Hold at FF, at SS
     - +12.5 ps, +29.7 ps
     - +13.0 ps, +28.8 ps
   * - Static IR drop
     - 1.04%
     - 1.10%
   * - Power at TT
     - 141.4 mW
     - 140.8 mW
   * - ``clk`` latest arrival and skew at SS (own check)
     - 343.8 ps, 36.3 ps
     - 319.7 ps, 43.9 ps

Open
----

The ``clk`` insertion and skew misses stay listed. The
derivative's views were built from compact-1's database in a second build
of the same sources, whose routed DEF equals compact-record's. The bounds
checker and the two surviving mutants are as in release 1.1, since the RTL
and bench are the same.
