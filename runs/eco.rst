ECO round 1.1
=============

Release 1.1 is a timing ECO on the routed layout of release 1.0. It adds
hold margin inside the block and widens the phase window between the two
clock pins, and changes no logic: the RTL, the testbench and the synthesized
netlist are release 1.0's, and 388 delay buffers are the only new cells. The
round is ``make eco`` (``eco.mk``), which starts from ``build/pnr/final.odb``
as ``make gds`` rebuilds it from release 1.0's files.

Start
-----

``make gds`` on the current sources writes the routed DEF and the GDS of
release 1.0 byte for byte (sha256 ``09935c58...7e81c`` and
``28eea9b6...cb2fe821``), so release 1.0 stays buildable and the ECO starts
from exactly the layout that was signed off.

Agreement with sign-off
-----------------------

The layout tool's ECO script of release 1.0 read hold at FF as +8.3 ps where
sign-off read +5.9 ps (func) and +4.0 ps (shift). We traced three causes on
the 1.0 layout, each session timing one corner and one mode:

.. list-table:: Release 1.0 layout, worst slack by reading (ps)
   :header-rows: 1

   * - Reading
     - Setup SS func
     - Hold SS func
     - Hold FF func
     - Hold FF shift
   * - Sign-off (run release)
     - +35.83
     - +26.02
     - +5.92
     - +3.96
   * - Layout tool, own extraction
     - +24.97
     - +21.76
     - +6.77
     - +3.82
   * - Layout tool, sign-off's wires
     - +31.52
     - +26.05
     - +6.56
     - +4.99
   * - OpenSTA, sign-off's wires
     - +35.83
     - +26.02
     - +5.92
     - +3.96

- The layout tool's own extraction differs from sign-off's, which uses
  OpenROAD's extractor after setting the platform's via resistances (the
  technology LEF has none).
- On sign-off's own wires the layout tool's timer still reads setup 4.3 ps
  low and hold up to 1.0 ps off. Several modes in one of its sessions
  (scenes) moved FF hold a further 1 to 3 ps.
- The old script timed ``constraints/flow.sdc``, with ``scan_en`` free and
  the west inputs driven as in functional mode, where shift mode drives every
  input with a BUFx4 and counts from the scan clock's mean arrival.

The round therefore extracts the routed DEF with OpenROAD's extractor and
the via resistances of the platform's RC settings
(``flow/eco_extract.tcl``), and times it in OpenSTA one corner and one mode
a session, with the mode's own constraints, as sign-off does
(``flow/eco_timing.tcl``, eight sessions side by side). The extracted file
equals sign-off's parasitics file of run release except for its date line.
``make eco-agreement`` compares the round's slacks with those of a sign-off
run on the same layout:

.. list-table:: Release 1.0 layout, round against sign-off (run release)
   :header-rows: 1

   * - Check
     - Ends compared
     - Sign-off worst (ps)
     - Round worst (ps)
     - Largest difference (ps)
   * - Hold at FF, func
     - 20 worst of sign-off's
     - +5.92
     - +5.92
     - 0.00
   * - Hold at FF, shift
     - 20 worst of sign-off's
     - +3.96
     - +3.96
     - 0.00
   * - Setup at SS, func
     - worst
     - +35.83
     - +35.83
     - 0.00

Plan
----

``scripts/eco_plan.py`` reads the eight sessions of the 1.0 layout: func
and shift at SS and FF, and the crossings between ``clk`` and
``s_axi_aclk`` at SS and FF with ``s_axi_aclk`` moved 30 ps late and 30 ps
early. A pin gets delay buffers (BUFx2, the smallest buffer that repairs may
use) where a session reads its hold under +13 ps, or under +4 ps on a moved
crossing. The 3 ps over the targets cover the rerouting. The count covers
the shortfall at 11 ps a buffer (its least delay at FF, derated), and the
buffers at 32 ps each at SS must leave the pin's setup slack over +25 ps.
Every pin had that room; the tightest kept 112 ps.

.. list-table:: Plan on the 1.0 layout
   :header-rows: 1

   * - Class
     - Pins
     - Buffers
     - Worst hold before (ps)
     - Cause
   * - Scan shift
     - 282
     - 282
     - +6.56 (FF)
     - a flop's output straight into the next flop's scan input, with the
       capture clock later; 156 of them in the two output queues
   * - Input ports
     - 63
     - 63
     - +3.96 (shift, FF)
     - west inputs (``lit_data``, ``cmd_*``) and AXI inputs (``awaddr``,
       ``araddr``, ``wdata``) straight into their intake registers, with
       the budget's 0 ps minimum delay
   * - Macro inputs and registers
     - 35
     - 35
     - +0.33 (30 ps early, FF)
     - write data and address into 26 store and regfile macro inputs, five
       AXI-to-core crossings into ``u_csr`` that bound the early window, and
       four registers
   * - Scan input ports
     - 6
     - 8
     - -21.95 (30 ps late, FF)
     - ``scan_in[15]``, budgeted on ``clk``, into the first register of the
       AXI chain (three buffers), and five other chains' first registers

ECO stage
---------

``flow/eco.tcl`` reads release 1.0's routed database, removes the fillers,
puts each planned buffer before its load pin with ``insert_buffer`` at the
load's place, and legalizes them with every cell of the start layout
locked. Three buffers found no free site within 12 rows and moved up to
20.6 um. The stage then takes the wires off the 774 nets whose pins changed,
routes them with incremental global routing and detailed routing (0
violations after three passes), fills, and saves the ECO layout as
``build/eco/final.*``. The stage takes 12 s on eight threads, the whole
round about 15 minutes, most of it in extraction and the timing sessions.

Sign-off's frozen check, started from release 1.0's routed DEF and keeping
logic, ports, pins, pin order, outline, placement and clock tree, passed
all seven items in the runs below, with these figures:

.. list-table::
   :header-rows: 1

   * - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - 388
     - 0
     - 0
     - 0
     - 786

The stage took the wires off 774 nets; the detailed route moved the wires of
12 neighbouring nets as well.

Results
-------

The round's own timing of the ECO layout (``make eco-targets``) and
sign-off's (run eco-record), against release 1.0's; slacks in ps after the
constraints' uncertainty, the window in ps that ``s_axi_aclk`` may arrive
late or early (``make phase-window``).

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - 1.0 (round)
     - 1.1 (round)
     - 1.1 (sign-off)
   * - Hold at FF, func
     - +10
     - +5.92
     - +12.50
     - +12.50
   * - Hold at FF, shift
     - +10
     - +3.96
     - +12.50
     - +12.50
   * - Hold at SS, func
     - +10
     - +26.02
     - +29.75
     - +29.75
   * - Hold at SS, shift
     - +10
     - +27.88
     - +29.75
     - +29.75
   * - Setup at SS, func
     - +20, at least +0
     - +35.83
     - +35.80
     - +35.80
   * - Window late at FF / SS
     - 30
     - 9.1 / 26.1
     - 45.1 / 101.4
     -
   * - Window early at FF / SS
     - 30
     - 30.2 / 96.6
     - 33.8 / 105.0
     -

The repair cost 0.03 ps of setup: the worst setup path at SS
(``u_luma/u_addrgen/u_beat/last_row[13]``) has no buffer, and the tightest
buffered pin keeps 112 ps. No pin of the plan lacked setup room. The new
worst hold at FF is a store macro's write data input (``wd_in[86]`` of the
chroma slot 0 bank 0 macro, +12.50 ps), which was at +13.38 ps before and
lost 0.9 ps to the rerouting of its neighbours.

On the ECO layout the round again agrees with sign-off (run eco-record) end
by end: the 20 worst hold ends at FF in each mode and the worst setup at SS
differ by 0.00 ps (``make eco-agreement``). The five worst of each mode:

.. code-block:: text

   mode   check              sign-off       ECO    diff  end
   func   FF hold               12.50     12.50   +0.00  u_chroma/u_store/slot[0].bank[0].u_sram/u_mem/wd_in[86]
   func   FF hold               12.99     12.99   +0.00  u_luma/u_outq/entry[6].held[286]$_DFF_P_/SI
   func   FF hold               13.00     13.00   +0.00  u_chroma/u_addrgen/u_issue/rec_row[0][1]$_DFF_P_/SI
   func   FF hold               13.00     13.00   +0.00  u_luma/u_outq/entry[2].held[158]$_DFF_P_/SI
   func   FF hold               13.01     13.01   -0.00  u_luma/u_outq/entry[0].held[9]$_DFF_P_/SI
   shift  FF hold               12.50     12.50   +0.00  u_chroma/u_store/slot[0].bank[0].u_sram/u_mem/wd_in[86]
   shift  FF hold               12.78     12.78   +0.00  u_intake/literal_data[46]$_DFF_P_/D
   shift  FF hold               12.93     12.93   +0.00  u_intake/command_data[8]$_DFF_P_/D
   shift  FF hold               12.99     12.99   +0.00  u_luma/u_outq/entry[6].held[286]$_DFF_P_/SI
   shift  FF hold               13.00     13.00   +0.00  u_chroma/u_addrgen/u_issue/rec_row[0][1]$_DFF_P_/SI
   func   SS setup (worst)      35.80     35.80   -0.00  u_luma/u_addrgen/u_beat/last_row[13]$_DFFE_PP_/D
   eco_agreement: largest difference 0.00 ps hold (limit 1.0), 0.00 ps setup (limit 2.0); 0 failed

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold FF func / shift (ps)
     - Setup SS (ps)
     - Window FF late / early (ps)
     - Result
   * - eco-1
     - the plan above, on the 1.0 layout
     - +12.50 / +12.50
     - +35.80
     - 45.1 / 33.8
     - every target met; final

One trial met every target, so no other was made. Its hold margin over the
target is 2.5 ps and the early window's 3.8 ps.

Sign-off runs
-------------

Run eco-record is ``make signoff SIGNOFF_RECORD=1`` on a clean checkout of
commit e429b5f, with ``build/`` linked to an empty folder: the build to the
ECO layout's GDS, then the
sign-off command with ``--record`` beside our own checks and their planted
faults. The command ended in SIGNOFF PASS after 8,998 s and wrote 16
figures to ``runs/signoff.csv``, which is committed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed
   PASS  frozen       7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  macros       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spr_recon: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's figures are those above. Its ``timing`` figures agree
with the round's (``make eco-agreement``). Our own checks ran beside it in
the same build, each on the ECO layout, and every planted fault was caught:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Seconds
   * - ``check-floorplan``
     - passed
     - 114
   * - ``coverage-toggle``
     - passed
     - 365
   * - ``equiv-final``
     - passed
     - 37
   * - ``route-gate``
     - passed
     - 151
   * - ``gatesim-scan``
     - passed
     - 20
   * - ``gatesim-reset``
     - passed
     - 5
   * - ``gatesim-reset-core``
     - passed
     - 3
   * - ``check-routed``
     - passed
     - 168
   * - ``check-clocks-listed``
     - passed
     - 320
   * - ``phase-window``
     - passed
     - 21
   * - ``eco-targets``
     - passed
     - 472
   * - ``coverage-toggle-fails``
     - passed
     - 0
   * - ``check-floorplan-fails``
     - passed
     - 116
   * - ``equiv-final-fails``
     - passed
     - 279
   * - ``gatesim-scan-fails``
     - passed
     - 18
   * - ``gatesim-reset-fails``
     - passed
     - 17
   * - ``bench-bounds-fails``
     - passed
     - 3
   * - ``route-gate-fails``
     - passed
     - 119
   * - ``check-fails``
     - passed
     - 861
   * - ``phase-window-fails``
     - passed
     - 12
   * - ``eco-targets-fails``
     - passed
     - 2

``make signoff`` ended "ci: 22 passed, 0 failed" after 9,024 s. The clock
check fails only on the listed insertion (``clk`` 343.8 ps at SS, 36.3 ps of
skew), and the core-reset simulation only on its listed miss.

Run eco-release is ``signoff run signoff/spr_recon.toml -j 4 --release`` on a
second clean checkout of the same commit, sharing the built folder and
started beside run eco-record. Its record check therefore compared the run's
figures with release 1.0's row of ``runs/signoff.csv``, the one in that
checkout, and not with eco-record's. It ended in SIGNOFF PASS after 7,427
s, with 30 checks passed and none failed; the record check compared 18
figures, all within 2%; the largest move against its bound was hold, 8.5 ps
of the 19 ps (2% of the period) allowed:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed
   SIGNOFF PASS spr_recon: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run eco-drc7 is ``signoff run signoff/spr_recon.toml -j 4 --only drc --seed
7`` on the same build: PASS, 0 violations on 126 windows in 1,310 s. With the
default draw of runs eco-record and eco-release, the two draws covered 210
of the die's 630 windows. ``scripts/drc_windows.py`` places each window
from its clipped GDS on the 35 by 18 grid (north up, ``#`` checked):

.. code-block:: text

   build/signoff/spr_recon/drc: 126 windows, 126 tiles of 35 x 18
   build/signoff/drc-seed7/drc: 126 windows, 126 tiles of 35 x 18
   together: 210 of 630 tiles
   ...#...##.......#..##..#.#....#..#.
   ###..#...##...#.#..#.#....####.....
   ......###.#.##........#....###.....
   .....#....###....##..#.#.######.##.
   #..#.#....##....#......##.#.####.##
   #..####......#.....#..#......##.##.
   #..#..##..#..#..#...#.#..#####.###.
   #.......#.##..#.###..###.#.###..#..
   #.#..#..###.#..#.#####.###########.
   ..#.........#..#....#...#..######.#
   ..#.......#....#...........########
   ..#....#..#........#......##..##..#
   ..#....#...........#......####.#...
   ..#...#........#........#...#####..
   ......#............#...............
   ..#.......##...#...##............#.
   ..#................#...##.#.####.##
   ..#........#....#.......#.#..#..#..

What went wrong
---------------

Three things went wrong on the way, and none changed a result:

- The first clean build, on commit a50f035, stopped at the round's first
  extraction: the extraction wrote its SPEF into a folder that did not
  exist yet, said nothing and exited 0. Commit e429b5f makes the folder and
  fails the step when no SPEF is written.
- The second build of commit e429b5f was stopped by hand during its timing
  sessions, by a process match that was meant for another build, and was
  started again from the stages it had finished (338 s more).
- Memory ran out 23 minutes into the runs, with the record run, the
  release run, the first DRC run and our own checks' eight timing sessions
  side by side. The kernel killed the release run, and the DRC run was
  stopped by hand. Both were started again (runs eco-release and eco-drc7).

Not run or open
---------------

- The gate-level simulations, the proof and the planted faults ran once,
  in run eco-record; run eco-release is the sign-off command alone.
- DRC ran on 210 of the die's 630 windows over the two draws.
- The block has not been timed inside a chip. Its hold at FF is +12.5 ps,
  2.5 ps over the target, which the first flat chip timing should confirm.
- The plan's 3 ps over the targets covered the reroute here (0.9 ps was
  lost at the worst pin); a later ECO on this layout should time before it
  trusts that figure.
- The core-reset row and the clock insertion row of ``signoff/pending``
  stay, since this round changes no logic and no clock tree.

Release run against 1.1's own record
------------------------------------

Run eco-release-own is ``signoff run signoff/spr_recon.toml -j 4 --release``
on a clean checkout of commit fdf17b6, which holds release 1.1's record,
after ``make layout-gds`` rebuilt release 1.1's GDS there to its checksum
(``7aa1ecf8...55abe97``). It ran beside the compact derivative's run with
the release bars, and its slowest check (``routing``) ended after 7,295 s.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spr_recon: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.035802 hold_slack_ns=0.012499 ... power_mw=141.39 wire_length_um=1.7647e+06

Its figures equal run eco-record's, so release 1.1 now agrees with its own
record. Two earlier attempts, on an earlier history of these sources, were
stopped by the kernel for lack of memory beside the derivative's runs,
after 10 and 6 of their checks, none failed.
