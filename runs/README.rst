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
