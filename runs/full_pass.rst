First full pass
===============

This is the first pass of the netlist at RTL freeze (124,747 cells, 28,735
flops) from synthesis through the GDS with the whole sign-off command run on
the result. The layout was built from a clean build folder with ``make gds``
on eight threads (run full-1 in the table), and ``signoff run`` then ran every
check in both modes at SS, TT and FF with three jobs. It took 204 minutes and
ended in SIGNOFF FAIL with 24 checks passed and five failed. Four of the
failures were fixed and checked again with ``--only`` on the rebuilt layout,
and the fifth needs a whole run that records its figures.

Layout
------

The placement reached -21.0 ps worst setup slack at SS (TNS -62.4 ps) with
ideal clocks, the tree and its repair brought it to +18.6 ps, and routing
ended with no router violation and no overflow. The layout tool's own
extraction gives +40.3 ps setup at SS and +5.4 ps hold at FF, and sign-off,
timing every mode and corner on its own extraction, gives +48.8 ps setup and
+2.4 ps hold.

Sign-off result
---------------

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: 4 constant outputs not listed ...: s_axi_bresp[0], s_axi_bresp[1], ...
           fail unread_input: 32 unread inputs not listed ...: s_axi_araddr[0], s_axi_araddr[1], ...
   FAIL  crossings    3 of 4 items passed
           fail unlisted/func: 2269 crossings with no [[crossing]] entry: u_axil.axi_reset (axi_clk) to ...
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 39 ports meet logic with no buffer or pad between: cmd_valid, rst_n, ...
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=review: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
             ERROR edge 0: AXI write response with no write outstanding
   PASS  drc          3 of 3 items passed
           note: the deck ran on 126 of the die's 630 windows; --seed draws others
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for spr_recon: run once with --record, and commit it
   SIGNOFF FAIL spr_recon (not signed off): 24 passed; failed: gatesim, structure, crossings,
     electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of both modes and three corners
     - +48.8 ps (func, SS)
   * - Hold slack, worst
     - +2.4 ps (func and shift, FF)
   * - Power on the workload at 0.952 ns
     - 141.5 mW, of which 80.1 mW in the macros (estimate)
   * - Static IR drop on the workload's activity
     - 1.04% (7.3 mV), limit 3% (estimate)
   * - Coverage
     - lines 100%, branches 99.75%; sign-off reports no toggles
   * - Mutants
     - 93.3% of 30, 100% of 20 in control logic
   * - Latency and left-CTU rate
     - 12 to 13 cycles, 32.0 luma pixels and 16.0 chroma samples a cycle
   * - Clock latency and skew as sign-off reads them
     - 295.4 ps mean arrival of ``clk`` at SS, 87.2 ps skew, 29.4 ps clock slew
   * - Placed cells and utilization
     - 157,155, 70.7%
   * - DRC beyond the stock rules, router violations
     - 0, 0

The IR drop and power rest on the macros' typical-only views and on the
limits' macro figures, so they are estimates. The clocks check passed, since
its port skew (55.1 ps) and slew are within its own bars.

Causes and fixes
----------------

structure
  The 32 unread inputs and 4 constant outputs are the ones that the register
  map makes so: address bits 1:0, write data above bit 6, strobes above byte
  0, and OKAY responses. They are listed under ``[[allow]]`` with the
  register map's reasons.

crossings
  ``s_axi_aclk`` is ``clk`` divided by two with aligned rising edges, and the
  constraints time every path between the two, but sign-off took them as
  unrelated. They are now declared related.

electrical
  39 ports met logic gates with no buffer. Placement now puts a buffer on
  every port (684 buffers). On the same netlist the rebuilt layout reached
  -72.3 ps at placement on one vector-to-beat path, which the tree's repair
  cleared, and routes with no violation at +29.3 ps setup (SS) and +7.3 ps
  hold (FF) on the layout tool's extraction (run full-2).

gatesim
  The netlists start from random and all-ones states, and the testbench
  judged the first edge's outputs, before any reset had reached them. It now
  judges each bus from the edge after the first one that sampled its reset.

record
  There was no ``runs/signoff.csv``. It needs a whole run with ``--record``,
  which has not been made since, so the check stays on the pending list.

On the rebuilt layout, ``signoff run --only`` passed structure (7 of 7),
crossings (4 of 4), electrical (13 of 13), gatesim (24 of 24), slack (36 of
36, with +32.5 ps setup at SS and +4.4 ps hold at FF) and clocks (13 of 13,
316.4 ps mean arrival of ``clk`` at SS, 87.4 ps skew, 65.3 ps port skew).

Own checks
----------

These ran on the routed netlist and DEF of full-1, and again on full-2.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Routed netlist against the RTL (``make equiv-final``)
     - equivalent, 43 s, with ``scan_en`` held at 0 and the scan outputs left out
   * - The same with one AND2 made an OR2 (``make equiv-final-fails``)
     - not equivalent, 7 minutes
   * - Scan shift through every chain (``make gatesim-scan``)
     - chains of 1,909 and 1,910 flops and an AXI chain of 90, every bit out as
       shifted in, macro enables off in all 138,096 probes
   * - Four-state reset (``make gatesim-reset``)
     - power-up order and AXI reset alone pass; the core reset alone with a
       slave that was never reset leaves ``cmd_ready`` unknown (listed miss)
   * - Floorplan, pins, chains, layers and threshold voltages on the routed DEF
     - all pass
   * - Clock tree at SS (``make check-clocks``), full-1
     - ``clk`` 281.6 / 301.9 / 335.5 ps (min / mean / max), skew 53.8 ps:
       both miss; ``axi_clk`` 250.8 ps, 1.1 ps
   * - Clock tree at SS, full-2
     - ``clk`` 302.5 / 320.0 / 342.2 ps, skew 39.7 ps: insertion misses;
       ``axi_clk`` 261.2 ps, 1.4 ps

Clock wires on M6 and M7
------------------------

The routed skew of ``clk`` was twice the tree's own estimate, so one run
(clock-upper) moved the clock nets to M6 and M7, which have the lower
resistance, and estimated them there. On the full-1 netlist and placement
flow the skew fell from 53.8 to 41.2 ps, but the latest arrival rose from
335.5 to 351.3 ps because the tree builder put in another level, and setup
rose to +51.4 ps. Neither target was met, so the change was not kept.

Not run or not met
------------------

- The rebuilt layout (full-2) has not had a whole sign-off run, only the six
  checks above with ``--only``.
- The goals, among them the two that hold the fixed outline, were added after
  the whole run. A goals check run with ``--only`` errs because the checks
  that measure its figures did not run, so sign-off has not judged them yet;
  the floorplan check reads the outline as 349.87 x 177.12 um.
- Sign-off reports no toggle coverage for hand-written Verilog. Our own count
  (``make coverage-toggle``, added after this run) gives 98.30% of the RTL's
  toggle points over the twelve testbench runs.
- The sign-off DRC ran on 126 of 630 windows, as it does by default.
- The macros are black boxes in LVS and have typical-only timing views.
- The ``clk`` insertion target is missed, and the skew target is met only by
  0.3 ps on full-2.
