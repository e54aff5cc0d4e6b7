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
mutants 20 of 20 and the proof EQUIVALENT in 78 s. Run ci-963667a, the same on
commit 963667a (sign-off figures and documents) with nothing else running on
the machine, ended "ci: 8 passed, 0 failed" in 2,052 s: plain 11 s,
function 2,001 s (mutants 1,997 s of it), layout 71, 857, 261, 208, 23 and
60 s.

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

The mutants check kept CI over its aim of 30 minutes. Sign-off's function
group now takes 12 jobs in CI instead of 8, as the layout lane beside it
runs mostly on one thread. With nothing else running, CI took 1,678 s on
commit 80e47d3 with 8 jobs (run ci-80e47d3: function 1,651 s, mutants
1,649 s of it) and 849 s on commit e3061ff with 12 (run ci-e3061ff:
function 811 s, mutants 809 s), with the same results (mutants 28 of 30,
control 20 of 20, lines 100%, branches 99.76%, routed gate +22.8 / +5.9 ps,
proof EQUIVALENT). The machine's memory peaked at 14.4 GB of 47 in
ci-e3061ff. A first run of e3061ff's tree, partly beside run lp2-release,
took 866 s.

Sign-off
--------

Run lp2-record, the same command on that clone at commit d46df9c, passed
every check that it finished in its first 3 h 40 min, and was stopped with
the session before DRC, routing, mutants and goals ended; it wrote no
record.

Run lp2-signoff: ``make signoff SIGNOFF_RECORD=1`` on the clean clone of run
lp2-record (commit 06c7ae3, built from empty to GDS ``b226fdd5...35df1b``),
brought to commit 4a134af (testbench, ECO-check and document commits only)
with its build kept, so no layout stage ran again. The sign-off command ran
with ``-j 4`` from 12:22 to 16:25 (14,550 s) beside our own checks and
planted faults. It ended::

    SIGNOFF PASS spr_recon-lp: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record
    lane: 23 passed, 0 failed
    ci: 24 passed, 0 failed

and wrote the 32 figures of ``spr_recon-lp`` in ``runs/signoff.csv``. The
clone had no locked files beside it, so its ``lock`` check had nothing to
compare; ``signoff lock`` in the working checkout of the same commit passed
("0 of 3 locked files are missing or changed", LOCK PASS). Steps of our own
whose inputs had not changed since run lp2-record's build took their stored
results (the ECO targets and the gate-level simulations among them).

Excerpts of its report (``build/signoff/spr_recon-lp/report.json``):

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
   * - slack
     - setup, func, SS
     - +31.3 ps, ``u_luma/u_addrgen/u_beat/beat[80]`` to
       ``u_luma/u_addrgen/u_litwin/read_word[1]``
   * - slack
     - hold, func and shift, FF
     - +12.6 ps, ``u_chroma/u_store/slot[1].bank[0].wdata[121]`` to the
       macro's ``wd_in[121]``
   * - slack
     - hold at SS / TT
     - +36.7 / +22.2 ps
   * - slack
     - output hold, FF, func / shift
     - +46.8 ps (``scan_out[4]``) / +43.5 ps (``s_axi_rdata[29]``)
   * - slack
     - output setup, func, SS
     - +139.3 ps (``chroma_data[60]``)
   * - clocks
     - port skew of ``clk`` at SS / TT / FF
     - 19.8 / 13.4 / 12.7 ps (at most 47.6), 654 port registers
   * - clocks
     - clock slew at TT
     - 53.4 ps (at most 60)
   * - electrical
     - slew and capacitance, every mode and corner
     - 0 pins over; worst slew 226.4 ps at SS (at most 320)
   * - power
     - ``test=workload``, func, TT
     - 96.35 mW (goal: at most 120), 100% of 764,176 pins annotated
   * - ir
     - static drop, VDD / VSS
     - 0.63% (4.38 mV) / 0.67% (4.67 mV), at most 3%
   * - drc
     - deck on 126 of 630 windows
     - 0 violations; 80,755 markers in the 13 rules that stock blocks break
   * - routing
     - opens, shorts, rules
     - 0 of 163,196 signal nets open, 0 shorts, 0 violations
   * - lvs
     - opens, shorts, ports, wells
     - 0 of 163,198 nets open, 0 shorts, 724 of 724 port labels, 0 n-wells
       without a tap
   * - size
     - cells, buffers and ties aside
     - 126,310 (126,794 synthesized without the 15 macros)
   * - mutants
     - all / control
     - 93.3% (28 of 30) / 100% (20 of 20)
   * - coverage
     - lines / branches
     - 100% (752) / 99.76% (411 of 412)
   * - goals
     - latency, left-CTU rate, die, hold, power
     - 13 cycles at most, 32 and 16 per cycle, 349.87 x 177.12 um, +12.6
       ps, 96.35 mW: 11 of 11

Against release 1.1's record, power fell from 141.4 to 96.3 mW, the wire
length from 1.765 to 1.711 m, and the cell area rose from 24,329 to
25,086 um2; setup (+31.3 against +35.8 ps) and hold (+12.6 against +12.5
ps) stay within 2% of the period.

Run lp2-drc7: ``signoff run --only drc --seed 7`` on the working build of
the same GDS, beside run lp2-signoff: PASS, 0 violations on another 126
windows (81,602 markers in the stock rules), 2,614 s. The two draws cover
at most 252 of the die's 630 windows.

Release run
-----------

Run lp2-release: ``signoff run signoff/spr_recon-lp.toml -j 4 --release``
on a clean clone of commit 80e47d3, placed beside the locked files so that
its ``lock`` check compares them. ``make layout-gds`` first built the layout
from empty in the same clone in 16.5 minutes, to the same GDS
(``b226fdd5...35df1b``) and netlist as run lp2-signoff. The command ran
from 19:29 to 22:14 (9,879 s), beside the DRC draws below and, in its last
six minutes, a first CI run of the change to CI's job count. A first start
of the same command in a clone away from the locked files was stopped after
its first checks, as its ``lock`` check had nothing to compare. The run
ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 7504 s
          note: survivor 0 (all): rtl/spr_beat.v:187: '~srow[14]' stuck at 1
          note: survivor 5 (all): rtl/spr_rf_1r1w.v:61: ... stuck at 1
          at pin wen_in ...
    PASS  routing      6 of 6 items passed, 9867 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF PASS spr_recon-lp: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Its report marks the run as a release run with no check left out. The 32
figures of ``spr_recon-lp`` in ``runs/signoff.csv`` came out equal to
within 0.01%: setup +31.3 ps (func, SS), hold +12.6 ps (FF), power
96.35 mW, 126,794 synthesized cells and wire length 1.711 m among them. The
report also gives the same IR drop (0.67% on the worse rail), the same two
surviving mutants (28 of 30 killed), lines 100%, branches 99.76%, and
80,755 stock markers in its DRC draw, as many as in lp2-signoff's.
Commits after 80e47d3 change documents and CI's job count only.

Seven more DRC draws ran on the same build beside it (runs lp2-drc), each
``signoff run --only drc --seed N`` with its own ``--out`` and three or four
jobs, for seeds 7, 11, 13, 17, 19, 23 and 29. Every draw passed with 0
violations on its 126 windows, in 1,809 to 1,997 s, with 77,750 to 81,639
stock markers. The seed-7 draw gave the 81,602 markers of run lp2-drc7.
``scripts/drc_windows.py`` places the windows on the 35 by 18 grid (north
up, ``#`` checked):

.. code-block:: text

   build/signoff/spr_recon-lp/drc: 126 windows, 126 tiles of 35 x 18
   build/signoff/drc-seed7/drc: 126 windows, 126 tiles of 35 x 18
   build/signoff/drc-seed11/drc: 126 windows, 126 tiles of 35 x 18
   build/signoff/drc-seed13/drc: 126 windows, 126 tiles of 35 x 18
   build/signoff/drc-seed17/drc: 126 windows, 126 tiles of 35 x 18
   build/signoff/drc-seed19/drc: 126 windows, 125 tiles of 35 x 18
   build/signoff/drc-seed23/drc: 126 windows, 126 tiles of 35 x 18
   build/signoff/drc-seed29/drc: 126 windows, 125 tiles of 35 x 18
   together: 432 of 630 tiles
   #..#...#####.....####.##########.##
   ####.###.####.###.#################
   ..##.##########.###############.###
   ###.#######.#######.###############
   ######..##########.########.####.##
   ###########.#############.##.#####.
   ##############..###################
   ###################################
   #############.####################.
   ..#.#...#..##.##.#.##...###########
   ..#...#...##...#...#....#.#########
   ..#...##..##...#...##..##.###.#####
   ..#...##...#...#...##..##.########.
   ..#...#...##...#...##..##.#.#######
   ..#...##.......#...##..##.#########
   ..#...#...##...#...##..##.##.###.##
   ..#...#...##...#....#..##.######.##
   ..#...##...#....#..#....#.#########

The eight draws reach 432 of the 630 windows. Of the 198 never drawn, 155
lie in the south row of twelve store macros (x below 264 um, y below 86 um),
which the deck sees only as their LEF pins, and 43 are spread over the
standard-cell area. DRC has not been run on the whole die.
