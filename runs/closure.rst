Closure run
===========

This is the run that closes the level (run final in the table). A clean
checkout of commit a24b7d3, with ``build/`` linked to an empty folder, ran
``make signoff SIGNOFF_RECORD=1``: the flow from the library set to the
merged GDS on eight threads, then the whole sign-off command with three jobs
and ``--record``, beside our own checks and the planted-fault tests, one at
a time. The whole
command took 185 minutes and ended in SIGNOFF PASS, with 27 checks passed
and none failed; ``make signoff`` as a whole took 192 minutes and ended
"ci: 18 passed, 0 failed". The run wrote its figures to ``runs/signoff.csv``,
which is committed, so later runs compare against them.

Layout
------

The final flow differs from run full-2 in one constraint. Once the trees are
built, the AXI outputs' hold is also repaired against the mean clock arrival
of the core registers, which is the reference that shift mode holds them to,
because one scan clock feeds both trees there. Without it the routed gate
read -7.8 ps of shift-mode hold at SS and -13.2 ps at FF at ``s_axi_rdata``
on full-2. The constraint takes effect after the tree, so the placement is
the same as full-2's, byte for byte, and so is the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - full-2
     - final
   * - Setup at SS, layout tool's extraction
     - +29.3 ps
     - +25.0 ps
   * - Hold at FF, layout tool's extraction
     - +7.3 ps
     - +8.3 ps
   * - Shift-mode hold at FF, routed gate
     - -13.2 ps
     - +4.1 ps
   * - Router violations, overflow
     - 0, none
     - 0, none
   * - Design area, utilization
     - 42,126 um2, 71%
     - 42,143 um2, 71%
   * - ``clk`` insertion min / mean / max at SS
     - 302.5 / 320.0 / 342.2 ps
     - 303.1 / 320.8 / 339.9 ps
   * - ``clk`` skew at SS
     - 39.7 ps
     - 36.8 ps
   * - ``axi_clk`` latest arrival, skew
     - 261.2 ps, 1.4 ps
     - 261.1 ps, 1.5 ps

The clock figures come from ``make check-clocks``. The record
"Clock tree closure" gives the attempts at the insertion target.

Sign-off result
---------------

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    4 of 4 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  placement    4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 126 of the die's 630 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        11 of 11 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spr_recon: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
     levels, faults, record

The lock check had nothing to compare in the clean checkout, which lies
outside the folder that holds the locked limits. The same limits file passed
the lock check in the early run of the working checkout, and the goals check
judged its two new goals (die area 61,968 um2, width over height 1.975).

.. list-table::
   :header-rows: 1

   * - Figure
     - full-1 (whole run)
     - full-2 (``--only``)
     - final (whole run)
   * - Setup slack, worst of both modes and three corners
     - +48.8 ps
     - +32.5 ps
     - +35.8 ps (func, SS)
   * - Hold slack, worst
     - +2.4 ps
     - +4.4 ps
     - +4.0 ps (shift, FF); +5.9 ps in func at FF
   * - Mean ``clk`` arrival at SS as sign-off reads it
     - 295.4 ps
     - 316.4 ps
     - 316.7 ps
   * - Port skew, worst item (shift mode, SS)
     -
     - 65.3 ps
     - 65.6 ps (limit 500 ps); ``clk`` in func 16.8 ps (limit 47.6 ps)
   * - Power on the workload (estimate)
     - 141.5 mW
     -
     - 141.3 mW
   * - Static IR drop on the workload's activity (estimate)
     - 1.04%
     -
     - 1.04% (7.3 mV, VDD)
   * - Lines, branches, mutants, control mutants
     - 100%, 99.75%, 93.3%, 100%
     -
     - 100%, 99.75%, 93.3%, 100%
   * - Latency, left-CTU luma and chroma rate
     - 13 cycles, 32.0, 16.0
     -
     - 13 cycles, 32, 16
   * - Placed cells, utilization
     - 157,155, 70.7%
     -
     - 156,531, 70.6%
   * - DRC beyond the stock rules, router violations, opens
     - 0, 0, 0
     -
     - 0, 0, 0 of 158,923 nets

Hold and port skew moved by 0.4 ps and 0.3 ps from full-2. The placement and
the clock tree are the same as full-2's, and the only change is the hold
repair of the AXI outputs after the tree, which adds buffers and so
reroutes the nets around them. The worst hold path is now a west input in
shift mode (``cmd_valid``), which the change does not touch, so its 0.4 ps
is the spread between two routings of one placement. The worst port skew is
that of the AXI registers (256 ps) against the core registers' mean
(317 ps) when one scan clock feeds both trees in shift mode, which the
stock tree sets.

Power and IR drop rest on the macros' typical-only views and are estimates.

Hold at the fast corner
-----------------------

Sign-off lists the five worst hold paths of each path group in each mode.
The ten worst of them at FF, over both modes, fall in two classes:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Mode
     - Class
     - Start
     - End
   * - +4.0
     - shift
     - west input to intake register
     - ``cmd_valid``
     - ``u_intake/command_valid/D``
   * - +5.4
     - shift
     - west input to intake register
     - ``lit_data[43]``
     - ``u_intake/literal_data[43]/D``
   * - +5.9
     - func
     - west input to intake register
     - ``cmd_valid``
     - ``u_intake/command_valid/D``
   * - +6.0
     - shift
     - west input to intake register
     - ``lit_data[37]``
     - ``u_intake/literal_data[37]/D``
   * - +6.6
     - func, shift
     - scan shift between registers
     - ``u_luma/u_merge/ram_fields[21]``
     - ``u_luma/u_outq/entry[2].held[116]/SI``
   * - +6.6
     - func, shift
     - scan shift between registers
     - ``u_luma/u_store/slot[1].bank[1].wdata[87]``
     - ``u_luma/u_outq/entry[2].held[219]/SI``
   * - +6.7
     - func
     - west input to intake register
     - ``lit_data[43]``
     - ``u_intake/literal_data[43]/D``
   * - +6.8
     - func
     - scan shift between registers
     - ``u_luma/u_merge/merged_out[31]``
     - ``u_luma/u_outq/entry[5].held[64]/SI``

The west inputs have a minimum input delay of 0 against the mean clock
arrival, so their margin is what the input buffer and the wire give over the
intake registers' own arrival. The scan paths run between neighbouring
registers of the luma output queue, whose clock arrives late in the tree.
Every one of them has 4 to 7 ps of slack on top of the 8 ps of hold
uncertainty. The worst hold path into a
store or regfile input pin is +12.2 ps at FF on the layout tool's
extraction (``wd_in[108]`` of ``u_chroma/u_store/slot[1].bank[0]``),
where the macro needs about 50 ps, so the macro pins are not the limit. The
flow repairs hold with a 10 ps margin after the tree, and routing takes 2 to
6 ps of it.

Routed gate
-----------

``make route-gate`` reads the route stage's reports and the routed database
with its extracted wires, each corner loaded with its own SPEF, and fails on
any of the items below. Timing items may be listed in ``signoff/pending``
under ``route-gate.ITEM``, and none is. On the final layout it took 20 s.

.. list-table::
   :header-rows: 1

   * - Item
     - Final layout
     - Planted fault that it catches (``make route-gate-fails``)
   * - Router violations
     - 0
     - one short in the router's report
   * - Unrouted or open nets
     - 0 of 158,872 nets of two or more pins
     - the wires of one net removed
   * - Supply pins off VDD and VSS
     - 0 of 1,460,320
     - one cell's VDD pin left open
   * - Placement and macros
     - no fault, 15 macros inside the core and apart
     - a filler moved onto a cell
   * - Constraints that match nothing, both modes
     - 0
     - a line naming a port that does not exist
   * - Unconstrained endpoints, both modes
     - 0
     - an output without its output delay
   * - Setup and hold at SS and FF, both modes
     - worst +25.0 ps setup (func, SS), +4.1 ps hold (shift, FF)
     - a core clock period of 476 ps

CI
--

CI now runs two lanes side by side. One runs sign-off's lock, design,
bench, mutants and coverage checks, and the other the flow at full size
through detailed routing with the routed gate, the early run on the placed
DEF, the floorplan and scan check, and the proof of the routed netlist. The
gate-level simulations, the clock tree check, the toggle count and all
planted-fault tests moved to ``make signoff``. On a clean clone of commit
37fe977 with an empty HOME, ``bash .ci/run`` ended "ci: 7 passed, 0 failed"
in 25 minutes, against about 75 before, with the whole sign-off run going on
beside it.

.. list-table::
   :header-rows: 1

   * - Lane
     - Step
     - Time (s)
   * - function
     - ``signoff-function``
     - 1,506
   * - layout
     - ``place``
     - 87
   * - layout
     - ``signoff-early``
     - 631
   * - layout
     - ``check-floorplan``
     - 143
   * - layout
     - ``route``
     - 166
   * - layout
     - ``route-gate``
     - 19
   * - layout
     - ``equiv-final``
     - 48

Open
----

- ``clk`` insertion: 339.9 ps at the latest register against the plan's
  300 ps (``make check-clocks``), listed in ``signoff/pending`` after the
  attempts in the record "Clock tree closure".
- A core reset alone from power-up, with an AXI slave that has never been
  reset, leaves ``cmd_ready`` unknown (``make gatesim-reset-core``, listed).
  The interface requires the AXI reset at power-up.
- Two mutants survive, unchanged since the first full pass: a redundant bit
  of the chroma beat walk and the literal FIFO's write enable at the macro,
  which only matters with a full 64-word macro.
- The bounds checker of the review's case R1 runs in every simulator run but
  not in sign-off's bench, whose design check refuses a ``bind`` in the
  bench files.
- DRC ran on 126 of the die's 630 windows, as sign-off draws them.
- ``signoff run --release`` has since passed on the same layout (record
  "Release run").
