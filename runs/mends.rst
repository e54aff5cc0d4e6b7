Release 1.2 mends
=================

Three faults of the RTL, the same with and without ``SPR_LOW_POWER``, were
mended before release 1.2's sign-off. None lost or corrupted data. Two missed
a stated rate and one missed an error flag. Each got a testbench run that
fails on the RTL before the mend and passes after it, in both builds, and the
mended RTL was synthesized and laid out again as one new layout (trial lp-2),
which the whole sign-off then judged.

Copies beside a finished CU
---------------------------

A (-d, 0) copy into a 64x64 CU whose west neighbour is a finished CU of the
current CTU cuts each row into a store beat for the part outside the CU and
history beats for the rest. For d = 24 the word under the CU's edge (x 80
to 95) is written twice, by the store beat and by the history beat after
it, so each row put five words into the luma write-back buffer. The store
beat reads three of the current slot's four banks, and the buffer can only
release its two oldest entries to banks not read at that edge, so about four
words left per row and the rows settled at four cycles. At d = 40 the rows
wrote four words, but the backlog and the words in flight reached 21 of the
buffer's 20 entries, and issue held the store beat.

We made a word that arrives for the same macro address as the youngest entry
rewrite that entry (while at least five are held, clear of the two oldest and
their copies), and grew the luma buffer to 24 entries. A count of the drain
slots per row with a fixed issue pattern gave a peak demand of 21 at d = 40,
and the simulator confirmed 24 with a sweep of every d from 1 to 64 in the
run's case shape (a scratch copy of the run, not kept).

.. list-table:: Run overlap_store, cycles for the 192 luma transfers (bound 192)
   :header-rows: 1

   * - d
     - Before
     - Rewrite, 20 entries
     - Rewrite, 24 entries
   * - 18, 24, 30
     - 250
     - 192
     - 192
   * - 40
     - 312
     - 228
     - 192

In the sweep every d from 1 to 48 gave one beat per cycle. From 49 to 63 the
store beat reads one macro twice and takes two issue cycles (256 cycles, as
the interface states). At d = 64 both beats of a row come from the store,
their reads leave two banks a cycle for four words, and the copy takes 184
cycles for 128 beats. That case is outside the interface's full-beat
statement, which covers sources inside the CU, and stays as it is.

With 24 luma words no run filled the buffer any more, and sign-off's mutant
that holds the luma issue's room check at 1 survived the function group of
run ci-f4b622c (control mutants 19 of 20). The run
overlap_store now also copies at d = 64 and from the finished CU above with
vector (-3, -64), whose reads leave too few banks for write-back (184 and
186 cycles for 128 beats, with 114 cycles held for room), and copies the
second CU back from the left CTU after a CTU boundary, which reads every word
that write-back stored. In a copy of the RTL with that room check held at 1,
the buffer's count reached 31 of 24 words and the read-back failed on luma
samples, so the run now kills the mutant; on the RTL as it is every run
passes in both builds.

Row-sized left-CTU strings
--------------------------

A string on an odd CU row has no chroma pair, but its empty chroma entry went
through the chroma beat walk as an empty beat and held the beat register for
a cycle. With 32-pixel strings the chroma pipe needed three cycles for every
two strings, its string queue filled, and the vector unit, which takes a
command only when both queues have room, held the luma pipe to the same pace.
The vector unit now queues a share only when it has elements or carries a CU
or CTU marker.

Run left_rows fills a CTU with 512 one-row strings from the left CTU in
sixteen 32x32 CUs. Before the mend the luma transfers took 764 cycles (21.4
pixels a cycle) and chroma 767. After it they take 527 cycles, one cycle for
each string and for each of the 15 CU headers between them, since the unit
takes one command a cycle and a CU header is a command. The run's bound is
that count, strings plus CU headers, and not the 512 cycles of the strings
alone, which one command a cycle cannot reach.

SRC_UNREADY past the right edge
-------------------------------

Issue skipped the rebuilt-map check of a whole beat when any source of the
beat lay past the CTU's right edge, so a string whose sources were partly
unbuilt pixels of the current CTU and partly outside it raised SRC_RANGE
alone (``ERR`` 0x20). The map is now checked whenever the source row lies in
the CTU and the beat's first source pixel lies left of the right edge, with
the span clipped at the last column. Run unready_edge reads 0x60 for both of
its cases (CU (0, 120) 8x8 with vector (125, -7), and CU (64, 112) 64x8 with
(50, -8)), where the RTL before gave 0x20.

Sign-off holds at most twelve bench runs, so its lists pair each new test
with the existing run of its subject (``+test=overlap,overlap_store``,
``+test=errors,unready_edge``, ``+test=latency,left_rows``). ``make sim``
runs all fifteen on their own.

Review of the mends
-------------------

The mends were then read against the specification and worked through in
scratch simulations of both builds (design review, Mends review): every
``make sim`` run, 42 seeds of the random run, about 140 seeds of random CUs
with empty strings around headers and CTU boundaries and odd-row strings,
24 seeds of short store copies that rewrite about 650 entries a run, 16
directed and about 7,800 random single copies with an exact ``ERR`` compare,
left-CTU strings of 16 to 128 pixels, and sweeps of d in the overlap_store
shape. A monitor bound into the write-back buffer checked its count, valid
ring, head copies, third and fourth reads and every rewrite's target each
cycle. Nothing failed. A rewrite never meets a look-up of its word, since a
word is looked up only when no beat of the last five slots wrote it, and a
rewrite comes from the beat of age five.

The sweep showed that the chroma pipe of the same copy is slower than a beat
a cycle at d = 33 to 46 (170 cycles for 160 beats) and d = 49 to 62 (230
against 192), from 189 and 251 before the mends. A chroma slot has two
banks, so a chroma beat that reads two words of the current slot leaves no
bank for write-back. The luma pipe takes 192 and 256 cycles in those cases,
longer than chroma, so the string's pace is luma's, and the chroma shortfall
is listed in the design review (G2) without a fix.

Trial lp-2
----------

The mended low-power RTL synthesized to 126,809 cells (release 1.2's trial
lp-1: 124,632), most of the growth in the luma write-back buffer (15,670
cells, from 13,571). It was laid out by the unchanged flow in release 1.0's
floorplan, as lp-1 was.

.. list-table:: Trials lp-1 and lp-2 (ps, layout tool's extraction after routing)
   :header-rows: 1

   * - Stage
     - lp-1
     - lp-2
   * - Placed setup, ideal clocks
     - +5.7
     - -32.5 (store read word to the aligner, ``u_luma/u_align/al1_run``)
   * - After the tree and repair, setup / hold at FF
     - not recorded
     - +29.4 / +10.0
   * - Global route, edges over adjusted capacity
     - 1,070
     - 1,557 (none over full)
   * - Routed setup / hold at FF, router violations
     - +20.9 / -, 0
     - +22.8 / +5.9, 0
   * - Hold ECO buffers
     - 353
     - 407
   * - After the ECO: setup at SS, hold at FF / SS
     - +25.75, +12.93 / +31.54
     - +31.35, +12.63 / +36.74

The placed miss is closed by repair at the tree stage, as in every trial of
this floorplan.

The clock tree misses the plan as on trial lp-1, by more: latest ``clk``
arrival 370.0 ps (mean 340.2 ps) and skew 44.7 ps at SS on the extraction
that sign-off uses (lp-1: 332.4 ps, mean 303.5 ps, and 49.9 ps), both
listed. The phase window of ``s_axi_aclk`` is 42.3 ps late and 48.9 ps early
at FF and 82.8 and 138.1 ps at SS (``make phase-window``), and the views
(``make handoff``) pass their model checks within 0.95 ps of flat timing.
Release 1.1's views, rebuilt at commit 58e55cf on a clean clone to its
released GDS checksum, have the same abstract as release 1.2's (``make
views-compare-1.1``).

CI of release 1.2
-----------------

The layout lane of CI had ended at the routed gate since it took the
low-power flow, so no landing proved a netlist of the CI flow equal to the
RTL. It ends again with that proof, now of release 1.2's routed netlist
before the hold ECO (``make lp-equiv-final-flow``). The released-netlist lane
left CI with releases 1.0 and 1.1, whose netlist the mended RTL no longer
gives, and the RTL without the define is held in CI by every testbench run
instead.

Run ci-f4b622c, ``bash .ci/run`` on a clean clone of commit f4b622c with an
empty HOME, ended "ci: 8 passed, 0 failed" in 2,470 s, beside a layout
build of the same sources and our own clock and phase-window checks. The
proof ended EQUIVALENT (exit 0) in 90 s. Run ci-d46df9c, the same on commit
d46df9c (the testbench's read-back case added), ended "ci: 8 passed, 0
failed" in 2,387 s beside the whole sign-off run lp2-record, with control
mutants 20 of 20 and the proof EQUIVALENT in 78 s.

.. list-table:: Step times (s)
   :header-rows: 1

   * - Lane
     - Step
     - ci-f4b622c
     - ci-d46df9c
   * - plain
     - ``plain-sim``
     - 20
     - 14
   * - function
     - ``lp-signoff-function``
     - 2,394
     - 2,323
   * - layout
     - ``lp-place``, ``lp-signoff-early``, ``lp-check-floorplan``,
       ``lp-route``, ``lp-route-gate-flow``, ``lp-equiv-final-flow``
     - 149, 1,066, 293, 385, 45, 90
     - 127, 1,056, 350, 444, 33, 78

Sign-off
--------

Run lp2-record: ``make signoff SIGNOFF_RECORD=1`` on a clean clone of commit
06c7ae3, brought to commit d46df9c (testbench and documents only) with its
build kept, so no layout stage ran again; the clean build's GDS was
``b226fdd5...35df1b``, trial lp-2's. When the sources landed, 3 h 40 min in,
it had passed size, design, structure, equiv, lvs, grid, rtl, bench,
crossings, placement, coverage, macros, gatesim (24 of 24), electrical,
slack (36 of 36), corners, power (4 of 4) and ir (N/A: lock, rebuilt,
frozen, antenna), and was still running the rest. It wrote no record yet
and is not a sign-off. Our own checks beside it passed 22 of 23 steps; the
failed one, eco-targets-fails, is mended as above and passes on the same
tables.
