Power recovery
==============

Release 1.2 lowers the block's power on the workload at the same 1.05 GHz,
outline, pins and function (Luing-SPR specification, Release 1.2: power
recovery). Its goal is at most 120 mW by sign-off's ``power`` on the whole
workload run at TT, 15% below release 1.1's 141.4 mW. It builds with
``make VARIANT=lp`` into ``build/lp`` and is signed off by
``signoff/spr_recon-lp.toml``.

Release 1.1 measured first
--------------------------

Run power-1.1: ``signoff run signoff/spr_recon.toml -j 4 --only power`` on
release 1.1 rebuilt by ``make eco-gds`` (GDS ``7aa1ecf8...55abe97``, the
released checksum), before any RTL change. Its figures, from the run's
``report.json``::

   power_mw=141.386  internal_power_mw=87.939  switching_power_mw=24.465
   leakage_power_mw=1.981  clock_power_mw=12.372  sequential_power_mw=30.027
   combinational_power_mw=18.893  macro_power_mw=80.094  workload_ns=4651.958

By class and unit, from the run's per-instance table
(``python3 scripts/power_units.py power/instances.tsv --macro-mw 27``; the
table holds 114.39 mW and the limits add 27 mW of fixed macro power):

.. list-table:: Release 1.1 on the workload at TT (run power-1.1), mW
   :header-rows: 1

   * - Class
     - mW
     - Unit
     - mW
   * - Macros (Liberty: clock pins and leakage)
     - 53.09
     - ``u_luma/u_store`` (8 store macros and their registers)
     - 28.80
   * - Fixed macro figure of the limits
     - 27.00
     - top level (the clock trees' buffers, hold and repair buffers)
     - 23.03
   * - Registers
     - 30.03
     - ``u_chroma/u_store`` (4 store macros)
     - 14.43
   * - Other logic
     - 18.89
     - ``u_intake`` regfiles, three FIFOs
     - 17.75
   * - Clock tree buffers
     - 12.30
     - ``u_luma/u_merge``, ``u_chroma/u_merge``
     - 8.57, 3.54
   * - Clock gates
     - 0.08
     - ``u_luma/u_align``, ``u_luma/u_addrgen``, ``u_chroma/u_addrgen``
     - 3.37, 3.17, 2.72

Each store macro's Liberty internal power is 2.83 mW and each regfile's
5.65 mW (two clock pins), 50.91 mW in all, charged on every clock cycle;
leakage is 0.129 mW a macro.

Register groups (registers only, same table): the store's read words 2.10 mW
(1,536 registers), its match data 1.27 mW (1,000), its address and write data
2.79 mW (1,632), the beat and skid registers 0.50 mW (386), all of merge
9.53 mW (5,823), align 3.51 mW (2,285), addrgen 5.39 mW (4,314).

Run duty-1.1: ``make macro-duty-counts`` on release 1.1's routed netlist
counts, on the workload run, each macro clock pin's edges and the cycles in
which its port acts (the enable that the macro samples is high), from the
first edge after the core reset (4,879 cycles):

.. list-table:: Macro clock pins on the workload (runs duty-1.1 and duty-lp-1)
   :header-rows: 1

   * - Pin
     - Port acts
     - Duty
     - Edges, 1.1
     - Edges, lp-1
   * - chroma store slot 0, banks 0 and 1
     - 1,521 and 1,506
     - 31.2%, 30.9%
     - 4,879 each
     - 1,521 and 1,506
   * - chroma store slot 1, banks 0 and 1
     - 1,005 each
     - 20.6%
     - 4,879 each
     - 1,005 each
   * - luma store slot 0, banks 0 to 3
     - 1,338, 1,344, 1,334, 1,304
     - 26.7% to 27.5%
     - 4,879 each
     - same as acts
   * - luma store slot 1, banks 0 to 3
     - 890, 891, 893, 892
     - 18.2% to 18.3%
     - 4,879 each
     - same as acts
   * - command FIFO regfile, write and read clocks
     - 364 each
     - 7.5%
     - 4,879 each
     - 364 each
   * - literal FIFOs' regfiles, write and read clocks
     - 0
     - 0%
     - 4,879 each
     - 0
   * - mean of the 18 pins
     -
     - 16.7%
     - 100%
     - 16.7%

The literal FIFOs' regfiles never act on the workload: each literal word
reaches the head register by the FIFO's bypass.

Estimates before the RTL change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Macro clock gates: each macro's internal power times the share of its
  pins' cycles that do not act, 42.4 mW (store macros 1.9 to 2.3 mW each,
  command FIFO 5.2 mW, literal FIFOs 5.65 mW each). The gates replace the
  tree's strong buffers at the pins, so their own clock power is about the
  buffers'.
* Store read words: the register loads only after a read, about 1.5 of
  2.10 mW.
* Store match data: the lookups hit in few cycles, about 1.1 of 1.27 mW.
* Together about 45 mW, or about 96 mW on the workload.

Trial lp-1
----------

The low-power RTL (define ``SPR_LOW_POWER``) with the 18 macro gates and the
20 register-group gates, in release 1.0's floorplan, flow and settings, with
the tree hanging each macro gate where the released flow put the pin's
buffer. Synthesis: 124,632 cells and 28,747 registers (release 1.0: 124,747
and 28,735; the 12 new registers are the read flags); without the define the
same sources gave release 1.0's netlist byte for byte (sha256
``0d68e631...94d46429``).

.. list-table:: Trial lp-1 against release 1.0's layout, layout tool's figures
   :header-rows: 1

   * - Stage, figure
     - Release 1.0
     - lp-1
   * - Placement: design area, utilization
     - 40,756 um2, 68%
     - 40,693 um2, 68%
   * - Placement: worst setup at SS, ideal clocks (TNS)
     - -72.3 ps (-125.5)
     - +5.7 ps (0)
   * - Placement: clock-gating setup at SS, worst of all gates
     - +158.2 ps
     - +137.9 ps (released gate ``u_chroma/u_outq/u_port_gate``)
   * - Placement: clock-gating setup at SS, worst new gate
     -
     - +414.2 ps (command FIFO read gate)
   * - Tree: setup at SS, hold at SS and FF
     - +21.6, +23.4, +9.9 ps
     - +10.9, +26.1, +10.0 ps
   * - Tree: clock-gating setup at SS with the tree's arrivals, worst
     - +30.6 ps (``u_luma/u_outq/u_port_gate``)
     - +15.8 ps (the same released gate)
   * - Tree: worst new gate, macro gates and register gates
     -
     - +325.2 ps (command FIFO read gate, clock at 306.1 ps);
       +457.5 ps (``u_luma/u_store/forward[1]``)
   * - Global route: gcell edges over the adjusted capacity, after repair
     - 1,700 (all with free tracks)
     - 1,070 (all with free tracks)
   * - Global route after repair: setup at SS, hold at FF
     - +27.9, +10.2 ps
     - +14.9, +10.2 ps
   * - Detailed route: router violations, wire length
     - 0, 1,761,077 um
     - 0, 1,736,012 um
   * - Routed: setup at SS, hold at FF
     - +25.0, +8.3 ps
     - +20.9, +5.9 ps
   * - Routed: design area, utilization
     - 42,143 um2, 71%
     - 42,210 um2, 71%
   * - Hold ECO: delay buffers
     - 388
     - 353

The clock-gating figures are ``make gating-report GATING_STAGE=5_place`` and
``6_cts`` on each layout (reports ``build/pnr/reports`` and
``build/lp/pnr/reports``); every new gate's enable comes with over 300 ps to
spare, so the gates took nothing from the worst paths. The worst gating check
of each layout is a released output-queue gate. Placed setup came out 78 ps
better than release 1.0's placement and the congestion map lighter (1,070
against 1,700 gcell edges over the adjusted capacity, none over its full
track count), so the first trial went on to detailed routing. The routed
picture (``doc/layout_lp.png``) shows the released arrangement: the store
band along the south edge, the regfiles in the north-west corner.

After the ECO stage (``make VARIANT=lp eco-targets``, the round's timing one
corner and mode a session): hold +12.93 ps at FF and +31.54 ps at SS in both
modes, setup +25.75 ps at SS, and with ``s_axi_aclk`` moved 30 ps late
+14.10 ps (FF) and 83.91 ps (SS), 30 ps early +5.38 ps (FF) and 57.99 ps
(SS). ``make VARIANT=lp phase-window``: ``s_axi_aclk`` may move 44.02 ps late
and 35.29 ps early at FF, 113.53 ps and 87.60 ps at SS.

The clock tree (``make VARIANT=lp check-clocks-listed``, SS, sign-off's
extraction): ``clk`` 28,675 sinks, arrivals 282.5 / 303.5 / 332.4 ps min /
mean / max, skew 49.9 ps, from a literal window register (earliest) to a
store read register behind its new gate (latest); ``axi_clk`` 247.7 ps mean,
1.5 ps skew. Both ``clk`` figures miss the plan's 300 ps and 40 ps and are
listed for the variant (``check-clocks-lp``). No further tree was tried in
this round.

Power of lp-1
~~~~~~~~~~~~~

Run power-lp-1: ``signoff run signoff/spr_recon-lp.toml -j 4 --only power``
on trial lp-1's ECO layout (GDS ``9f19553b...e0287d6``)::

   power_mw=94.894  internal_power_mw=42.552  switching_power_mw=23.356
   leakage_power_mw=1.986  clock_power_mw=11.174  sequential_power_mw=27.212
   combinational_power_mw=18.849  macro_power_mw=37.659  workload_ns=4651.958

.. list-table:: Power on the workload at TT, mW (runs power-1.1 and power-lp-1)
   :header-rows: 1

   * - Class or unit
     - Release 1.1
     - lp-1
     - Saved
   * - Total
     - 141.39
     - 94.89
     - 46.49
   * - Macros, Liberty
     - 53.09
     - 10.66
     - 42.43
   * - Macros, fixed figure
     - 27.00
     - 27.00
     - 0
   * - Registers
     - 30.03
     - 27.21
     - 2.82
   * - Clock tree buffers
     - 12.30
     - 11.01
     - 1.29
   * - Clock gates
     - 0.08
     - 0.17
     - -0.09
   * - Other logic
     - 18.89
     - 18.85
     - 0.04
   * - Internal, switching, leakage
     - 87.94, 24.47, 1.98
     - 42.55, 23.36, 1.99
     - 45.39, 1.11, -0.01
   * - ``u_luma/u_store``, ``u_chroma/u_store``
     - 28.80, 14.43
     - 9.46, 5.09
     - 19.34, 9.34
   * - ``u_intake`` regfiles: command, literal luma, literal chroma
     - 5.90, 5.94, 5.91
     - 0.67, 0.29, 0.27
     - 5.23, 5.65, 5.64
   * - Store read words (1,536 registers)
     - 2.10
     - 0.49
     - 1.61
   * - Store match data (1,000 registers)
     - 1.27
     - 0.00
     - 1.27

By measure: the macro gates saved 42.4 mW, as estimated; the two register
groups 2.9 mW (1.6 and 1.3); the clock trees 1.3 mW, since the gated
registers' leaves no longer toggle. The gates themselves cost 0.09 mW. The
power check's notes say that glitches are left out (zero-delay activity) and
that macro power is what Liberty and the limits state, so these are
estimates as release 1.1's were.

Function
~~~~~~~~

``make VARIANT=lp signoff-function`` (sign-off's lock, design, bench,
mutants and coverage on the low-power RTL) passed: bench 16 of 16 with
latency 12 cycles, 32 luma pixels and 16 chroma samples per cycle; coverage
3 of 3; mutants 2 of 2 items with two survivors, the same as release 1.1's:
``~srow[14]`` stuck at 1 in the chroma beat walk, and the literal luma FIFO's
write enable stuck at 1 at the macro. The second writes only the slot that
the FIFO's next real write fills before any read of it, so no test of the
ports can see it; it stays a listed weakness of the bench. ``make
VARIANT=lp macro-duty`` passed on trial lp-1: every macro clock pin toggled
exactly in the cycles in which its port acted (table above), and
``macro-duty-fails`` caught a copy of the netlist with the first store gate's
enable tied to 1 on that pin alone (3,358 edges in idle cycles).

Sign-off
--------

Run lp-record: ``make VARIANT=lp signoff SIGNOFF_RECORD=1`` on a clean clone
of commit 4f97448, fast-forwarded to commit 72ff33e (the specification
section and the variant's listed rows, no file that the build reads) before
the run; the clean build's GDS was ``9f19553b...e0287d6``, trial lp-1's. The
sign-off command ran with ``--record`` and ``-j 3`` beside our own checks.
When it was stopped, before it finished, it had passed size, design, structure,
equiv, placement, rtl, bench, coverage, grid, crossings, gatesim (24 of 24
items) and power (4 of 4 items: the 120 mW goal) (N/A: frozen,
rebuilt, lock, antenna), and was still running the rest; stopped
unfinished, it wrote no record and is not a sign-off. Release 1.2 was then
laid out again with three mends of the RTL (trial lp-2), and its whole
sign-off run is in the run record "Release 1.2 mends".

Our own checks in that build, one lane beside the sign-off command:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time (s)
   * - ``check-floorplan``, ``coverage-toggle``, ``equiv-final``,
       ``route-gate``, ``gatesim-scan`` (16 chains), ``gatesim-reset``
     - passed
     - 227, 587, 56, 201, 20, 5
   * - ``gatesim-reset-core``
     - passed on its listed row ``gatesim-reset-core-lp.cmd_ready``
     - 4
   * - ``check-routed``, ``check-clocks-listed`` (on the listed
       ``check-clocks-lp`` rows), ``phase-window``, ``eco-targets``,
       ``macro-duty``
     - passed
     - 302, 566, 41, 510, 24
   * - ``coverage-toggle-fails``, ``check-floorplan-fails``,
       ``gatesim-scan-fails``, ``gatesim-reset-fails``,
       ``bench-bounds-fails``, ``route-gate-fails``, ``check-fails``,
       ``phase-window-fails``, ``eco-targets-fails``, ``macro-duty-fails``
     - passed: each planted fault caught
     - 1, 277, 26, 31, 5, 212, 1587, 28, 4, 41
   * - ``equiv-final-fails``
     - failed: the planted fault (the routed netlist's first AND2x2 made an
       OR2x2) fell on ``remap24279``, a resizer's remap cell in
       ``u_vector``, and the proof ended undecided (exit 2: no relation
       between the registers found) instead of with a counterexample
     - 1262

The undecided fault is now a listed miss, ``equiv-final-fails-lp.undecided``:
the check passes on it only while the verdict stays undecided and the row is
listed, and it passed so in the working build afterwards (same verdict). The
proof refuses the changed netlist either way, but this planted fault shows no
counterexample on the low-power layout; a fault on a data-path gate was not
tried in this round.

Still open
----------

Trial lp-1's layout was replaced by trial lp-2's, whose open items are in
the run record "Release 1.2 mends". Of this round's, two stay:

* The routed-netlist proof's planted fault ends undecided on a resizer's
  remap cell, listed (``equiv-final-fails-lp``).
* The registers that keep their clock (specification, Release 1.2: power
  recovery) were not gated in this release.
