Runs
====

One row per run that decided something. Slack in ps at the slow corner
(setup) and the fast corner (hold), on ideal clocks at placement and on the
layout tool's extraction after routing. Area is the design area with
utilization of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist (cells)
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - place-1
     - 128,279
     - placement
     - -88.2
     - -10,309
     -
     -
     -
     - 68%
     - ``place_full_size.rst``
   * - place-2
     - 121,990
     - placement
     - -69.2
     - -5,905
     -
     -
     -
     - 40,019 um2, 69%
     - ``place_full_size.rst``
   * - route-A
     - 121,990
     - routed, GDS
     - +6.6
     - 0
     - +6.4
     - none
     - 0 router, 278 M6.W.2
     -
     - ``route_full_size.rst``
   * - route-B
     - 121,990
     - routed, GDS
     - +36.3
     - 0
     - +1.2
     - none
     - 0 router
     - 40,815 um2, 70%
     - ``route_full_size.rst``
   * - place-3
     - 124,544
     - placement
     - -27.3
     - -91.2
     -
     -
     -
     - 40,674 um2, 68%
     - ``place_after_rtl_fixes.rst``
   * - place-4
     - 124,747
     - placement
     - -1.0
     - -1.0
     -
     -
     -
     - 40,722 um2, 68%
     - ``place_after_rtl_fixes.rst``
   * - grid-old
     - 124,544
     - routed, GDS
     - +51.2
     - 0
     - +7.4
     - none
     - 0 router, 278 M6.W.2
     -
     - ``power_grid.rst``
   * - grid-new
     - 124,544
     - routed, GDS
     - +45.9
     - 0
     - +8.2
     - none
     - 0 router, 0 beyond stock
     -
     - ``power_grid.rst``
   * - place-5
     - 124,747
     - placement
     - -21.0
     - -62.4
     -
     -
     -
     - 40,667 um2, 68%
     - ``place_after_rtl_fixes.rst``
   * - full-1
     - 124,747
     - routed, GDS, whole sign-off
     - +40.3
     - 0
     - +5.4
     - none
     - 0 router
     - 42,201 um2, 71%
     - ``full_pass.rst``
   * - clock-upper
     - 124,747
     - routed
     - +51.4
     - 0
     - +5.5
     - none
     - 0 router
     - 42,249 um2, 71%
     - ``full_pass.rst``
   * - full-2
     - 124,747
     - routed, GDS, sign-off in part
     - +29.3
     - 0
     - +7.3
     - none
     - 0 router
     - 42,126 um2, 71%
     - ``full_pass.rst``
   * - c64
     - 124,747
     - clock tree
     - +14.6
     - 0
     - +9.9
     -
     -
     -
     - ``clock_tree.rst``
   * - h16, hclone
     - 124,747
     - clock tree
     - -199.7
     - -29,447
     - -210.4
     -
     -
     -
     - ``clock_tree.rst``
   * - split60
     - 124,747
     - clock tree, repair stopped
     -
     -
     -
     -
     -
     -
     - ``clock_tree.rst``
   * - clone
     - 124,747
     - routed
     - +38.5
     - 0
     - +8.1
     - none
     - 0 router
     - 42,343 um2, 71%
     - ``clock_tree.rst``
   * - clone15, clonerep
     - 124,747
     - clock tree; routed tree repair, stopped
     -
     -
     - -3.4
     -
     -
     -
     - ``clock_tree.rst``
   * - b3
     - 124,747
     - routed, GDS
     - +34.7
     - 0
     - +4.4
     - none
     - 0 router
     - 42,331 um2, 71%
     - ``clock_tree.rst``
   * - final
     - 124,747
     - routed, GDS, whole sign-off (PASS)
     - +25.0
     - 0
     - +8.3
     - none
     - 0 router
     - 42,143 um2, 71%
     - ``closure.rst``
   * - release
     - 124,747
     - routed, GDS, whole sign-off with ``--release`` (PASS); layout as
       final
     - +25.0
     - 0
     - +8.3
     - none
     - 0 router
     - 42,143 um2, 71%
     - ``release.rst``
   * - eco-1
     - 124,747 and 388 delay buffers
     - hold ECO on release 1.0's routed layout, routed, GDS; slack on
       sign-off's extraction and timing
     - +35.8
     - 0
     - +12.5
     - none
     - 0 router
     - 42,171 um2, 71%
     - ``eco.rst``
   * - eco-record
     - as eco-1
     - whole sign-off with ``--record`` (PASS), own checks
     - +35.8
     - 0
     - +12.5
     - none
     - 0 router
     - 42,171 um2, 71%
     - ``eco.rst``
   * - eco-release
     - as eco-1
     - whole sign-off with ``--release`` (PASS)
     - +35.8
     - 0
     - +12.5
     - none
     - 0 router
     - 42,171 um2, 71%
     - ``eco.rst``
   * - eco-release-own
     - as eco-1
     - whole sign-off with ``--release`` against 1.1's own record (PASS)
     - +35.8
     - 0
     - +12.5
     - none
     - 0 router
     - 42,171 um2, 71%
     - ``eco.rst``
   * - eco-drc7
     - as eco-1
     - sign-off ``drc`` alone with ``--seed 7`` (PASS)
     -
     -
     -
     -
     - 0 on 126 windows
     -
     - ``eco.rst``
   * - compact-1
     - 124,747 and 312 delay buffers
     - compact derivative at density 0.68: placed, routed, hold ECO, GDS;
       placement at ideal clocks, then slack on sign-off's extraction and
       timing
     - -9.6 placed, +47.1 after the ECO
     - -15.5 placed, 0
     - +13.0
     - none over full capacity (4,105 edges over three quarters)
     - 0 router
     - 40,722 um2, 76% placed
     - ``compact.rst``
   * - compact-cts-a1
     - as compact-1, to routing
     - clock trees with a 20 ps skew bound, routed; clocks on sign-off's
       extraction
     - +20.8 (layout tool)
     - 0
     - +8.5 (layout tool)
     - none
     - 0 router
     -
     - ``compact.rst``
   * - compact-cts-a2
     - as compact-1, to routing
     - clock nets at twice the width and spacing, routed; clocks on
       sign-off's extraction
     - +31.5 (layout tool)
     - 0
     - +6.0 (layout tool)
     - none
     - 0 router
     -
     - ``compact.rst``
   * - compact-record
     - as compact-1
     - whole sign-off with ``--record`` (PASS), own checks
     - +47.1
     - 0
     - +13.0
     - none
     - 0 router
     - 24,219 um2 of cells, 78.5%
     - ``compact.rst``
   * - compact-release
     - as compact-1
     - whole sign-off with ``--release`` (PASS)
     - +47.1
     - 0
     - +13.0
     - none
     - 0 router
     - 24,219 um2 of cells, 78.5%
     - ``compact.rst``
   * - compact-drc7
     - as compact-1
     - sign-off ``drc`` alone with ``--seed 7`` (PASS)
     -
     -
     -
     -
     - 0 on 116 windows
     -
     - ``compact.rst``
   * - power-1.1
     - 124,732 (release 1.1, rebuilt)
     - sign-off ``power`` alone: 141.39 mW on the workload at TT
     -
     -
     -
     -
     -
     -
     - ``power.rst``
   * - duty-1.1
     - 124,732 (release 1.1)
     - macro clock pin duty on the workload: 16.7% of cycles act, every pin
       toggles in all of them
     -
     -
     -
     -
     -
     -
     - ``power.rst``
   * - lp-1
     - 124,632 (low-power RTL)
     - placed, routed, hold ECO, GDS in release 1.0's floorplan
     - +5.7 placed, +20.9 routed, +25.75 after the ECO
     - 0
     - +12.93 after the ECO
     - 1,070 edges over adjusted capacity, none over full
     - 0 router
     - 42,210 um2, 71%
     - ``power.rst``
   * - power-lp-1
     - as lp-1
     - sign-off ``power`` alone: 94.89 mW on the workload at TT
     -
     -
     -
     -
     -
     -
     - ``power.rst``
   * - lp-record
     - as lp-1, clean build
     - whole sign-off with ``--record`` beside our own checks; stopped
       unfinished after 12 checks had passed, no record written
     -
     -
     -
     -
     -
     -
     - ``power.rst``
   * - lp-2
     - 126,809 (low-power RTL with the mends)
     - placed, routed, hold ECO, GDS in release 1.0's floorplan
     - -32.5 placed, +29.4 after the tree, +22.8 routed, +31.35 after the ECO
     - 0
     - +5.9 routed, +12.63 after the ECO
     - 1,557 edges over adjusted capacity after repair, none over full
     - 0 router
     - 42,898 um2, 72%
     - ``mends.rst``
   * - ci-f4b622c
     - as lp-2
     - ``bash .ci/run`` on a clean clone of commit f4b622c, empty HOME:
       "ci: 8 passed, 0 failed" in 2,470 s, beside a layout build of the
       same sources and our own clock and phase-window checks
     - +22.8 routed (routed gate)
     - 0
     - +5.9
     -
     - 0 router
     -
     - ``mends.rst``
   * - views-lp-2
     - as lp-2; release 1.1 (124,732) rebuilt
     - ``make handoff`` on trial lp-2's layout (model checks within
       0.95 ps), and at commit 58e55cf on a clean clone, whose release 1.1
       GDS came out at its released checksum ``7aa1ecf8...55abe97``;
       ``make views-compare-1.1``: abstract equal (724 pins, 793 shapes, 7
       obstructions), 4,744 arcs a corner, none added or lost
     -
     -
     -
     -
     -
     -
     - ``mends.rst``
   * - ci-d46df9c
     - as lp-2
     - ``bash .ci/run`` on a clean clone of commit d46df9c, empty HOME:
       "ci: 8 passed, 0 failed" in 2,387 s beside run lp2-record; control
       mutants 20 of 20
     - +22.8 routed (routed gate)
     - 0
     - +5.9
     -
     - 0 router
     -
     - ``mends.rst``
   * - lp2-signoff
     - as lp-2
     - ``make signoff SIGNOFF_RECORD=1`` on the clean clone of commit 06c7ae3
       (layout from empty to GDS ``b226fdd5...35df1b``) brought to commit
       4a134af, build kept: SIGNOFF PASS, 27 passed, own checks "ci: 24
       passed, 0 failed", 14,550 s; its run lp2-record at commit d46df9c
       was stopped before it ended
     - +31.3
     - 0
     - +12.6
     - as lp-2
     - 0 (sign-off drc, 126 windows; routing 0)
     - 42,898 um2, 72%
     - ``mends.rst``
   * - lp2-drc7
     - as lp-2
     - ``signoff run --only drc --seed 7`` on trial lp-2's working build
       (same GDS): PASS, another 126 windows, 2,614 s
     -
     -
     -
     -
     - 0
     -
     - ``mends.rst``
   * - ci-963667a
     - as lp-2
     - ``bash .ci/run`` on a clean clone of commit 963667a, empty HOME,
       nothing else running: "ci: 8 passed, 0 failed" in 2,052 s
     - +22.8 routed (routed gate)
     - 0
     - +5.9
     -
     - 0 router
     -
     - ``mends.rst``
   * - lp2-release
     - as lp-2
     - ``signoff run --release`` on a clean clone of commit 80e47d3 beside
       the locked files, layout built from empty to the same GDS: SIGNOFF
       PASS, 29 passed, every recorded figure equal, 9,879 s
     - +31.3
     - 0
     - +12.6
     - as lp-2
     - 0 (sign-off drc, 126 windows; routing 0)
     - 42,898 um2, 72%
     - ``mends.rst``
   * - lp2-drc
     - as lp-2
     - ``signoff run --only drc`` with seeds 7, 11, 13, 17, 19, 23 and 29 on
       run lp2-release's build: PASS each, 126 windows each, 432 of 630
       windows with lp2-release's draw
     -
     -
     -
     -
     - 0
     -
     - ``mends.rst``
   * - ci-80e47d3
     - as lp-2
     - ``bash .ci/run`` on a clean clone of commit 80e47d3, empty HOME,
       nothing else running, function group at 8 jobs: "ci: 8 passed, 0
       failed" in 1,678 s
     - +22.8 routed (routed gate)
     - 0
     - +5.9
     -
     - 0 router
     -
     - ``mends.rst``
   * - ci-e3061ff
     - as lp-2
     - the same on commit e3061ff, function group at 12 jobs: "ci: 8
       passed, 0 failed" in 849 s
     - +22.8 routed (routed gate)
     - 0
     - +5.9
     -
     - 0 router
     -
     - ``mends.rst``
