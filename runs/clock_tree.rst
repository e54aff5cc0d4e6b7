Clock tree closure
==================

The plan asks for 300 ps insertion and 40 ps skew on ``clk`` at SS, measured
by our own clock check on the routed, extracted layout. Run full-2 reached
342.2 ps at the latest register (320.0 ps mean) and 39.7 ps of skew. Each
attempt below was built on the full-2 placement and judged at the tree stage
with placement estimates, from the tree step's own report; only those that
gained there were routed.

Diagnosis
---------

The full-2 tree is balanced to within 22 ps at the estimate, so its
insertion is that of its slowest branch, and every other branch is padded to
it. Tracing the clock path of each register shows 8 to 9 buffers of about
37 ps each ahead of every register, gated or not, and by the tree step's
report the clock reaches the clock gates 189 ps before its last register.

A trial with our own top (run h16 below) listed each gated net's subtree
separately. The gates of the output queues and write-back buffers clock
register groups that are spread over much of the die, and their subtrees
are the longest:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Spread (um)
     - Subtree behind the gate (ps)
   * - ``u_luma/u_outq/entry[*].u_gate``
     - 297 each
     - 210 x 168
     - 210 to 258
   * - ``u_luma/u_wbb/entry[*].u_gate``
     - 139 each
     - 160 x 146
     - 181 to 217
   * - ``u_chroma/u_wbb/entry[*].u_gate``
     - 138 each
     - 130 x 80
     - 157 to 192
   * - ``u_vector/list_entry[*].u_gate``
     - 17 each
     - compact
     - 57 to 68

The output queues hold one group of 32 pixels per entry, and its bits sit
next to the east-edge ports that they drive, so each entry's gate reaches
the whole east half of the die.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tree stage, clk min / mean / max, skew (ps)
     - Routed, clk min / mean / max, skew (ps)
   * - full-2
     - stock tree, 32 sinks a leaf, ``-max_skew 30``
     - 321.8 / 331.6 / 344.0, 22.1
     - 302.5 / 320.0 / 342.2, 39.7
   * - clock-upper
     - clock wires on M6 and M7 (earlier)
     - not judged
     - latest 351.3, 41.2
   * - c64
     - leaves of 64 sinks, 100 um between tree cells, to cut levels
     - 325.5 / 337.5 / 350.2, 24.7
     - not routed
   * - h16
     - our own top: a buffer at the pin, one at the core centre, four
       quadrant and sixteen tap buffers (BUFx24), the builder below the taps
       and gates
     - taps 91 to 143 ps below their own buffers, gated nets 57 to 258 ps
       below their gates and not balanced to the rest; hold -297 ps
     - not routed
   * - hclone
     - h16 with the builder's gate copies, then the layout tool's tree
       repair with a 30 ps skew limit
     - ungated 392 to 435, gated 502 to 680
     - not routed
   * - split60
     - our own copies of each gate whose registers spread over more than
       60 um, one per 60 um region (291 copies)
     - 310.2 / n.a. / 329.3, 19.1
     - not routed
   * - clone
     - the builder's own copies of the clock gates (170 copies)
     - 295.4 / 308.3 / 322.3, 26.9
     - 283.3 / 302.3 / 327.1, 43.8
   * - clone15
     - as clone, with ``-max_skew 15`` to leave room for routing
     - 330.2 / n.a. / 346.7, 16.5
     - not routed
   * - clonerep
     - clone after routing, evened out by the layout tool's tree repair
       with a 30 ps skew limit
     - n.a.
     - skew by the tree tool 58.7 to 51.8 ps (derates included), hold at
       the fast corner -3.4 ps; stopped
   * - b3
     - clone in the whole flow, on a placement made with one more hold
       constraint
     - 341.3 / 352.9 / 363.8, 22.5
     - not used
   * - final
     - stock tree as full-2, on the same placement, with the AXI outputs'
       hold repaired against the core clock after the tree
     - 321.8 / 331.5 / 344.0, 22.2
     - 303.1 / 320.8 / 339.9, 36.8

The own top of h16 gives short subtrees under the taps (91 to 143 ps for
285 to 2,200 sinks), but the builder does not balance the gated nets that
it is given as separate roots, and the gated registers came 100 to 250 ps
after the rest. The own gate copies of split60 shorten the gated branches,
but the added gates deepen the top of the tree, so the latest arrival rose.
The builder's copies of clone took 15 ps off the latest arrival and 18 ps
off the mean after routing, while routing added 17 ps to the skew.

Two things ruled clone out. First, its routed netlist could not be proved
equal to the RTL: the proof, which takes 43 s on the stock tree, ended
after 1,010 s without a verdict, unable to pair 991 registers, and CI must
prove the last netlist of the flow. Second, a placement that differed only by one constraint gave a tree
of 341.3 / 352.9 / 363.8 ps at the estimate with the same settings, so a
tree from this builder moves by up to 40 ps with the placement, and the
gain of clone lies within that spread. The clone tree in the whole flow
(run b3) was that second placement.

Kept
----

The flow keeps the stock tree of full-2, which the final flow rebuilds on
the same placement (run final). There the skew meets its target with 3.2 ps
to spare, and the insertion misses by 39.9 ps and is listed in
``signoff/pending``. The insertion is set by the depth of
the tree, 8 to 9 buffers of about 37 ps for 28,700 registers and 18 macro
pins fed from one pin on the north edge, with every branch padded to the
gated ones. The skew is what routing adds to a tree balanced to 22 ps at
the estimate. A lower insertion needs a shallower tree that also balances
the gated branches, which neither the builder nor our own top gave here.
