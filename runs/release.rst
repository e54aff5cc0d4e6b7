Release run
===========

This is the run that makes release 1.0 (run release in the table). A clean
checkout of commit 21127a8, with ``build/`` linked to an empty folder, ran
``make gds`` (the flow from the library set to the merged GDS on eight
threads, 325 s), then ``signoff run signoff/spr_recon.toml -j 3 --release``.
The release bars allow nothing open. The command took 180 minutes (10,817 s)
and ended in SIGNOFF PASS, with 29 checks passed and none failed; its report
marks the run as a release run and lists no check as not run.

Commit 21127a8 has the sources, constraints and flow of commit a24b7d3, the
closure run's. The commits in between changed documents, the records of
runs, the wording of the pending rows and the corners of the hand-off's model
check. The layout repeated that of the closure run: the pin tables that
``make integration`` writes from the routed DEF came out the same as the
committed ones, line for line, and the routed gate, the clock check and the
floorplan check gave the closure run's figures (below).

Sign-off result
---------------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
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
   PASS  record       18 of 18 items passed
   SIGNOFF PASS spr_recon: 29 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults

Unlike the closure run, the checkout lay beside the folder of the locked
limits, so the lock check compared them and passed, and the record check
compared the run's figures with ``runs/signoff.csv`` instead of writing
them. The figures are the closure run's: setup +35.8 ps (func, SS), hold
+4.0 ps (shift, FF), 124,732 synthesized cells, power 141.32 mW on the
workload (estimate), die 61,968 um2 at 1.975 width over height, lines 100%,
branches 99.75% (404 of 405), mutants 93.3% (28 of 30) and 100% in control
(20 of 20). The same two mutants survive: ``~srow[14]`` stuck at 1 in the
chroma beat walk, and the literal FIFO's write enable stuck at 1 at the
macro.

The report names the checked layout by checksum: the GDS is
``28eea9b6...cb2fe821`` and the DEF ``09935c58...7e81c``. The hand-off
manifest of the same build gives the GDS the same checksum.

Own checks in the same build
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make route-gate``
     - 0 failed, 0 of 158,872 nets unrouted or open; worst +25.0 ps setup
       (func, SS) and +4.1 ps hold (shift, FF), as in the closure run
   * - ``make check-clocks-listed``
     - ``clk`` 303.1 / 320.8 / 339.9 ps min / mean / max at SS, skew
       36.8 ps; ``axi_clk`` 261.1 ps, 1.5 ps; fails only as listed
       (``clk_insertion``)
   * - ``make check-routed``
     - all passed
   * - ``make handoff``
     - 16 files; model within 3.15 ps (SS), 2.45 ps (TT), 2.66 ps (FF) of
       the flat setup slack and 1.96, 1.82, 2.10 ps of the hold slack over
       1,366 port slacks, 0 failed; abstract 724 pins read back, 0 failed
   * - ``make handoff-fails``
     - the five planted faults (a lost model arc, a moved abstract pin, a
       pin inside the die, a missing corner, widened phase edges) each
       caught
   * - ``make integration``
     - pin tables as committed; phase window at SS 21.7 ps late and
       106.5 ps early, at FF 6.7 ps and 35.4 ps

The gate-level simulations, the proof of the routed netlist and the other
planted-fault tests of ``make signoff`` were not run again in this build;
the closure run ran them on the same layout.

What stays open
---------------

The sign-off command judges nothing open. Two of our own checks still fail
and stand in ``signoff/pending``, whose rows are the project's own, not
sign-off's: the ``clk`` insertion of 339.9 ps against the plan's 300 ps,
and the unknown ``cmd_ready`` after a core reset alone with an AXI slave
that was never reset. ``runs/closure.rst`` lists the rest.
