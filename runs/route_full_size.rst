Clock trees and routing at full size
====================================

The 121,990-cell netlist, placed in ``build/pnr`` (see
``runs/place_full_size.rst``), was taken through the clock tree, routing, GDS,
one ECO round and static IR analysis twice with ``make pnr-final ir eco`` on
eight threads. Run A used the scripts before commit b98f4da, and run B the
scripts of b98f4da, which build clock leaves of 32 sinks instead of 64. Slack
is read on the layout tool's own extraction at the slow (SS) and fast (FF)
corners, with the flow constraints. Figures that involve the macros rest on
their typical-only timing views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure (ps unless stated)
     - Run A
     - Run B
   * - ``clk`` insertion min / mean / max at SS
     - 320 / 329 / 343
     - 282 / 294 / 310
   * - ``clk`` skew, macros included
     - 23.0
     - 27.4
   * - ``axi_clk`` insertion / skew
     - 250 / 0.6
     - 246 / 0.6
   * - SS setup after the tree (WNS / TNS)
     - -5.4 / -46.5
     - +3.1 / 0
   * - SS setup at global route, before / after repair
     - -77.9 / -1.3
     - -63.3 / +19.0
   * - Routed SS setup WNS
     - +6.6
     - +36.3
   * - Routed SS hold WNS
     - +15.8
     - +21.8
   * - Routed FF hold WNS
     - +6.4
     - +1.2
   * - Router violations
     - 0
     - 0
   * - Static IR drop VDD / VSS (limit 3%)
     - 4.98% / 4.76%
     - 4.79% / 3.97%
   * - ECO round
     - no cell added
     - no cell added

The deeper tree of run A spent about 35 ps of insertion that the repair at
global route then had to win back. With 32 sinks a leaf the mean insertion fell
below the plan's 300 ps, and routed setup rose from +6.6 to +36.3 ps. The store
macros' clock pins are taken off the tree before it is built and each is given
its own buffer beside the nearest register leaf afterwards, which kept the
macros within 17 ps of the registers.

A flat derating of a quarter on every routing layer routed at +1.2 ps in an
earlier trial, where heavier derating of M2 and M3 (0.5 and 0.3) left the
repair at global route 47 ps short and routed at -19.9 ps. The global router
still reports a few hundred gcell edges over the derated capacity (570 in run
A), all with free tracks left, and detailed routing closed with no violation.

Two misses remained, both in the power grid, and were later fixed
(``power_grid.rst``, which also found that the drop below was read with the
macros' Liberty power left out). The IR drop is 4.8% against 3%, with
the worst pins in the store channels at x = 158 and 245 um, at the default
switching activity rather than the workload's. A sign-off run of the layout
checks on an earlier routed database passed placement, grid, routing and LVS,
and DRC failed only on rule M6.W.2, with 278 markers, all of them M6 pads in
the M5 to M8 via stacks of the grid.

Not run here: the whole sign-off command (timing, antenna, power, IR,
equivalence) on these databases.
