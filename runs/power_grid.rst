Power grid: IR drop and the via stacks
======================================

The grid of spr_recon has M1 and M2 rails, M5 straps, and a mesh on M8 and M9
whose M9 straps are the block's supply pins. Two misses were left in it after
the first routed runs: a static IR drop of 4.8% against 3% per rail, and 278
markers of rule M6.W.2 in a sign-off DRC run. Both are fixed, and this record
gives the cause of each, the fix, and the run that checked it.

The run took one synthesized netlist (124,544 cells, commit a5fbad2) through
the layout twice with ``make pnr-final ir`` on eight threads, once with the
old grid and once with the new one, so that the two differ only in the grid.
Two trial runs of earlier versions of the new grid are quoted where they
decided something.
IR drop is static, at the typical corner (0.7 V), on the default switching
activity, and the macros have typical-only views, so every drop figure here is
an estimate.

Reading the drop as sign-off does
---------------------------------

Our own analysis set each macro to the figure of the limits (2.0 mW for a
store macro, 1.0 mW for a regfile) in place of its power. Sign-off adds that
figure to the macro's Liberty power instead, and the regfiles' Liberty views
charge 1.345 pJ a clock edge on each of two clock pins, which comes to 5.8 mW
at 1.05 GHz. Sign-off also gives M8 and M9 the 0.401 ohm a square of M7, where
we had 0.336 and 0.356, and leaves fill and taps out of the worst pin. With
the analysis changed to match, the old grid reads very differently:

.. code-block:: text

   rail       mV      drop     limit         worst pin
   VDD     81.93    11.70%      3.0%  missed u_intake/u_lit_luma_fifo/u_rf/macro.u_mem at (68.1, 160.8)
   VSS     78.38    11.20%      3.0%  missed u_intake/u_lit_chroma_fifo/u_rf/macro.u_mem at (44.8, 160.8)

A regfile is 8.4 um wide, and the 5.4 um pitch of the core M5 straps crosses
it once for each net, so about 10 mA of a regfile went through one 0.12 um
strap a net. Both analyses feed the nets over their M9 pins, as sign-off will
do, and the script now stops if a supply pin is ever put on another layer.

Causes of the drop
------------------

Apart from the regfiles, the drop was worst in the store channels, as the
earlier reports showed. We took the resistance of one group of layers at a
time to nearly zero and reran the analysis. At the worst channel pin (34 mV)
the M5 straps accounted for 22 mV, the rails for 6 mV, the M5 to M8 stacks for
4 mV and M8 for 2 mV. Three things add up there:

* M8 straps of a net stood 20 um apart, so the M5 straps carried the current
  of up to 10 um of row to a stack.
* A channel has 7.9 um of rows between the macro halos. With the 5.4 um pitch
  one strap of a net often fell over the rows and the other in the halo, where
  it feeds nothing, so the far end of the rows was 4 um from its strap.
* The outer M8 straps left up to 6 um of rows at the top and bottom core edges
  on the loose ends of the M5 straps. The top rows of the vector unit, which
  is dense and busy, had the worst VSS drop once the channels were fixed.

Fixes
-----

* The M8 pitch is the largest up to 10 um that puts a VSS strap on the bottom
  core edge and a VDD strap on the top one (9.91 um here), with 1.0 um between
  the two straps of a pair.
* The M5 pitch is fitted to the store pairs (43.632 / 8 = 5.454 um), and the
  offset puts two straps of each net over the rows of every channel.
* The regfiles get a macro grid of their own, with M5 straps at a 1.2 um pitch
  that take their M4 supply bars up to M8.
* Each cut of an M5 to M8 stack gets M6 and M7 pads of its own, described
  below. Seven rows of cuts are used under an M8 strap.

The denser M8 doubled the number of stacks, and stacks of 13 cuts took 1.6 um
of M6 tracks at every crossing. Over the store macros, where M6 is the only
horizontal layer, this nearly doubled the global route overflow (1,189 edges
against 673), and the trial routed at +20.5 ps of setup where the old grid
gave +51.2 ps. Seven rows leave half of those tracks free and keep about the
old number of cuts in total (16,604 against 16,142).

M6.W.2
------

The M5 to M8 stacks were single arrays of 14 cuts under the 1.6 um M8 strap,
which left each of them an M6 pad 0.054 um wide and 1.536 um tall. M6 runs
east and west, and the deck allows it at most 0.64 um across that direction.
Each cut now has its own M6 and M7 pads. The grid generator grows those pads
to the minimum area (0.054 um square on M6), and the router's rules then want
0.072 um between them: a first trial at the old cut pitch of 0.114 um routed
with 93,756 router markers (M6 spacing and M7 end-of-line keep-out), all on
the stacks. At a pitch of 0.128 um (two M6 tracks) the router's checker found
nothing, and the deck found only the rules that stock blocks break.

Results
-------

=================================  ========================  ========================
Figure                             Old grid                  New grid
=================================  ========================  ========================
IR drop VDD / VSS, limit 3%        11.70% / 11.20%           2.08% / 2.09%
Worst pin                          regfiles                  vector unit (90.6, 166.1)
Sign-off DRC, non-stock markers    278 (M6.W.2)              0
Router violations                  0                         0
Global route overflow (edges)      673, 539 after repair     847, 706 after repair
Routed SS setup WNS (ps)           +51.2                     +45.9
Routed FF hold WNS (ps)            +7.4                      +8.2
Routed SS hold WNS (ps)            +23.7                     +30.9
``check_power_grid``, placed       not run                   VDD and VSS connected
=================================  ========================  ========================

The old grid's 278 markers come from a sign-off DRC run on an earlier routed
database with the same stacks. Before the analysis was changed, the old grid
read 4.76% and 4.75% on this netlist. With the new grid the drop is even
across the die, and no tile of 12 x 8 um exceeds 15 mV.

The sign-off checks grid, routing and drc were run on the new grid's routed
database, with a copy of the configuration pointed at it:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 215 s
   PASS  routing      6 of 6 items passed, 1378 s
   PASS  drc          3 of 3 items passed, 1509 s
           note: the deck ran on 126 of the die's 630 windows; --seed draws others
           note: 83992 markers lie in 12 rules that stock blocks break too, and are not judged

Not checked
-----------

The sign-off ir check was not run, since it needs the workload's power from a
simulation of the final netlist. Its figure will differ from ours by the
workload's activity, which can raise or lower the logic's share. Timing was
read on the layout tool's own extraction, not by sign-off. The DRC deck saw a
fifth of the die's windows, chosen by sign-off. LVS and the other sign-off
checks were not rerun on the new grid.
