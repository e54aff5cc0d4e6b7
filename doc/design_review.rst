Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, for faults that a concrete case can show. A second reading of the
plan added the last four cases. Every case below held for the plan as first
written, and the plan was changed. The last column names the testbench run (``+test=NAME``) or
the implementation run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 28 8 40 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1. Vector (-4, 0) across a CU row, or (0, -1) on the first CU row,
       served from the overlap history for the whole string, takes pixels of
       the wrong row.
     - high
     - The source path is chosen per beat. History serves a beat only when
       its whole source lies inside the current CU, and beats are cut where
       the source crosses a CU column edge.
     - ``review``: (-4, 0), (-1, 0), (0, -1), (-3, -1) in CUs 4 to 64 wide
   * - A2. Ten literals and then a copy with (-32, 0) in a 64-wide CU read
       the half-filled word, which is neither written nor in the store.
     - high
     - Beats never cross a destination group. A word written by a recent
       beat is served by the history, by forwarding from that beat's merge
       output or by the write-back buffer.
     - ``review``: literal counts 1 to 31, then copies at 16, 32 and 48
   * - A3. Two 4x4 CUs in one word: the second CU's read of the old word
       misses the first CU's pending write.
     - high
     - The old-word read of a read-modify-write goes through the same
       in-flight checks and forwarding as a copy source.
     - ``narrow``: Z-ordered 4x4 and 8x8 CUs, all literals
   * - A4. Vector (0, -1) in a 16-wide CU trails by 8 chroma pairs, which is
       not below the 8 chroma lanes, so chroma falls to the store path.
     - medium
     - The history holds two beats per pipe (64 luma samples, 16 chroma
       pairs).
     - ``overlap``: (0, -1) in 16- and 32-wide CUs, both rates checked
   * - A5. Holding output groups until they fill breaks the 14-cycle bound
       for short strings.
     - high
     - Every beat leaves at once as a masked transfer of its group.
     - ``latency``: every qualifying string, short strings and pauses
   * - B1. (-5, 0) at the start of a 64x64 CU row: the first five pixels
       come from the CU to the left, not from the history.
     - high
     - As A1.
     - ``review``
   * - B2. A left-CTU string writes x = 0 to 31 and the next copies
       x = 32 to 63 with (-32, 0): waiting for write-back gives 17 cycles.
     - high
     - The two-beat history serves it with no stall.
     - ``review`` and ``latency``: this pair, latency checked
   * - B3. The first string after a CTU boundary copies the left CTU's last
       row while its write is still in flight.
     - high
     - Hazard checks and the write-back buffer compare physical slots and
       cover reads of both slots. Nothing is cleared at a CU or CTU.
     - ``review``: long copy at the end of a CTU, then a left-CTU copy of
       that corner, both pipes
   * - B4. Four 4x4 CUs of an 8x8 region, and a 4-wide CU with (0, -4) that
       needs two reads of one macro in one cycle.
     - high
     - The old-word read is checked like a source. A beat that needs two
       reads of one macro takes two issue cycles.
     - ``narrow``: (0, -4) and (0, -8) in Z-ordered 4x4 and 8x8 CUs
   * - B5. A core reset sampled between two AXI edges: the slave's
       registered readies take a write while the registers are in reset; a
       command offered at the first reset edge is lost.
     - medium
     - Staged reset. The transfer at the first reset edge is taken and
       cleared with the pipe, as the interface states. The slave holds a
       taken request until the core leaves reset, then applies it.
     - ``reset_core`` at both AXI phases, ``reset_axi``
   * - C1. (0, -1) in a 32-wide CU: each beat waits for the previous beat's
       write, 4.6 pixels per cycle and 17 cycles of latency.
     - high
     - Two-beat history, and forwarding of the last beats' merge outputs and
       the write-back buffer. Only a store source written by one of the two
       previous beats waits.
     - ``overlap`` and ``latency``; placed timing of the history loop
   * - C2. A command offered at the edge where the reset is first sampled is
       taken by logic in reset. Gating ready combinationally breaks the port
       budgets.
     - high
     - Staged reset: readies fall at the first reset edge, the domain one
       cycle later, and on release the readies rise last.
     - ``reset_core``, ``reset_axi``; four-state reset simulation
   * - C3. ``scan_en`` held constant in both modes is never timed.
     - medium
     - Case analysis holds it at 0 in ``func`` only. In ``shift`` it is an
       input timed against ``scan_clk`` within 3 ns.
     - sign-off ``constrained`` in both modes
   * - Literal order: a full luma literal FIFO stops chroma words behind it.
     - checked
     - Each string's luma words come before its chroma words, and the luma
       pipe drains them without waiting on chroma.
     - ``backpressure``: one east bus not ready for hundreds of cycles
   * - 8x8 CU with one 8-pixel left-CTU string per row, back to back: the
       old-word reads meet the write-back of earlier rows in the same bank
       and the last strings leave after 17 cycles.
     - high
     - Reads always take the macro first, and write-back waits in the
       write-back buffer. The store bank rotates with the row, so the rows of
       a narrow CU fall in different banks and their old-word reads leave the
       bank of the previous rows free for write-back. Only backpressure and
       overlap stalls are exempt from the latency bound.
     - ``latency``: each string of the burst checked against 14 cycles
   * - (-24, 0) in a 64-wide CU moves 24 + 8 pixels in two beats, 16 pixels
       per cycle, below the 24 required.
     - high
     - A history beat repeats its ``d`` source elements across its lanes, so
       it is never shortened below the group.
     - ``overlap``: rate for every d from 1 to 63
   * - A loop filter that holds ``luma_ready`` until chroma arrives
       deadlocks on a long literal string.
     - high
     - Port rule in the interface: neither east ready may wait for the other
       bus.
     - ``backpressure``: readies independent, one bus held
   * - A string that runs past its CU leaves literal words in the FIFO or
       waits for words that never come.
     - medium
     - Word counts follow the command's literal count, with the scan
       continued below the CU for chroma. The unit consumes them all and
       drops the string.
     - ``errors``: past-CU string, then valid strings checked

Closure review
--------------

A reading of the first full pass, from what had landed, added four more
cases (R1 to R4), and the hold and phase window that release 1.0 leaves
the chip added three (R5 to R7), which release 1.1 answers. Nothing was
run for the review itself; the last column names what covers each case now.

.. list-table::
   :header-rows: 1
   :widths: 28 8 40 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. The RTL reads past the end of the merge history and the literal
       window, and equivalence takes the x of such a read as a don't-care,
       so it proves nothing at those reads.
     - medium
     - The RTL stays frozen. A testbench checker, bound into every run,
       fails when a read past the end of an array can reach a register, the
       store or a port.
     - ``tb/spr_bounds.sv`` in all twelve runs; ``make bench-bounds-fails``
   * - R2. The RTL freeze section made every later RTL change an ECO patch,
       where a change only needs a reason from a report, a review or a
       failing test.
     - low
     - The section now asks for that reason, and keeps the ECO form for a
       change that is asked for as an ECO.
     - ``doc/spec.rst``, RTL freeze
   * - R3. A core reset alone, from power-up with a slave that has never
       been reset, leaves ``cmd_ready`` unknown.
     - medium
     - Kept as a listed miss. The interface's reset table gives the
       power-up order (the AXI reset before or with the first core reset
       release), and the integration notes repeat it.
     - ``make gatesim-reset`` (power-up order passes),
       ``make gatesim-reset-core`` (listed miss)
   * - R4. The routed hold margin at FF is a few ps against 8 ps of hold
       uncertainty, with about 50 ps of hold needed at each store macro
       input.
     - low
     - The worst ten hold paths at FF are listed by class in the closure
       record, from the sign-off run.
     - ``runs/closure.rst``, hold at FF
   * - R5. The block leaves the chip +4.0 ps (shift) and +5.9 ps (func) of
       hold at FF, and flat timing inside a chip reads hold 4 to 6 ps worse
       than the block timed alone, so the chip would see about zero.
     - medium
     - Release 1.1 adds delay buffers before every pin under +13 ps at FF
       in either mode, on the routed 1.0 layout, and the target is +10 ps at
       SS and FF in both modes.
     - ``make eco-targets`` and sign-off ``slack``, runs eco-1 and
       eco-record (run record "ECO round 1.1")
   * - R6. The phase window of ``s_axi_aclk`` against ``clk`` was 6.7 ps
       late at FF, set by the hold of ``scan_in[15]`` into the first
       register of the AXI scan chain, which a divided clock cannot promise.
     - medium
     - The ECO times the crossings with ``s_axi_aclk`` moved 30 ps late
       and early, and buffers every pin that misses hold there. The target
       is 30 ps each way at SS and FF.
     - ``make phase-window`` and ``make eco-targets``, runs eco-1 and
       eco-record (run record "ECO round 1.1")
   * - R7. The layout tool's ECO read hold differently from sign-off (+8.3
       ps at FF where sign-off read +5.9 and +4.0), so a repair to +10 ps
       as the flow read it would have landed near +6 ps.
     - medium
     - The ECO round extracts and times as sign-off does, one corner and
       one mode a session, with the platform's via resistances. On release
       1.0 its 20 worst hold ends at FF in each mode and its worst setup at
       SS equal sign-off's within 0.01 ps.
     - ``make eco-agreement`` on runs release and eco-record (run record
       "ECO round 1.1", Agreement with sign-off)

Compact derivative review
-------------------------

The compact derivative's plan was read against the released sources,
constraints, flow and records, by arithmetic on the floorplan script with
the new outline put in. That reading gave four cases (E1 to E4). The last
column names the trial, run or check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 28 8 40 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1. The released placement density of 0.60 cannot place the compact
       derivative's rows (least feasible about 0.63 to 0.67), and release
       1.0's trial at 0.70 lost about 40 ps of placed setup.
     - high
     - The derivative places at its own density of 0.68. Its first trial
       was judged at placement and global route on the overflow, placed
       setup at SS against release 1.0's placement, and the picture before
       any detailed route.
     - Trial compact-1 (run record "Compact derivative"): least feasible
       0.673, placed setup -9.6 ps against release 1.0's -72.3 ps, no gcell
       edge over its full track count
   * - E2. A hold repair that stops at the +10 ps goal, timed with the clocks
       unmoved as sign-off times them, leaves the phase window near 10 ps
       against 30 ps.
     - high
     - The derivative's ECO stage also times functional mode at SS and FF
       with ``s_axi_aclk`` moved 30 ps late and early and repairs hold there
       to at least +4 ps. The signed SDC is unchanged.
     - ``make VARIANT=compact eco-targets`` and ``phase-window``, trial
       compact-1 and run compact-record
   * - E3. The ``clk`` tree's depth sets its insertion, so the compact
       layout misses 300 ps again, and the core-reset simulation fails again
       on the same RTL; the released keys carry no variant.
     - medium
     - The derivative's own checks read listed misses only under keys that
       name the variant (``check-clocks-compact``,
       ``gatesim-reset-core-compact``), each with its own figure.
     - ``make VARIANT=compact check-clocks-listed`` and
       ``gatesim-reset-core``, run compact-record
   * - E4. Limits that held only a die area of at most 55,770 um2 would pass
       a die of another shape, and the floorplan check held every layout to
       62% starting utilization.
     - medium
     - The locked limits fix the die's width, height and area. The
       derivative's settings give its exact die and 69% utilization, which
       the floorplan check holds, and the check refuses the released
       floorplan for both.
     - Sign-off ``goals``, ``make VARIANT=compact check-floorplan`` and
       ``check-floorplan-variant-fails``

Power-recovery review
---------------------

The power-recovery plan of release 1.2 was read against the released RTL,
clock-tree script, synthesis script, records and the macros' and ICGs'
Liberty at SS, TT and FF. That reading gave five cases (F1 to F5). The last
column names the trial, run or check that covers each; the runs are in the
run record "Power recovery".

.. list-table::
   :header-rows: 1
   :widths: 28 8 40 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1. The wrapped ICGx1 in place of the strong buffer at a macro clock
       pin gives 167 to 171 ps of delay and 329 ps of transition into the
       25 fF pin at SS, which fails the pin's slew, puts the macro about
       130 ps behind its leaf and takes the store's write-data hold below
       zero.
     - high
     - Each macro clock pin gets its own ``spr_macro_gate``, an ICGx8DC
       (about 33 ps and 30 ps at SS into the pin, as the BUFx12f), hung by
       the tree builder where the released flow put the buffer. Pin slew,
       macro skew and hold into the macro inputs are judged at the tree and
       after the ECO.
     - Trial lp-1: tree stage and ``eco-targets`` (hold +12.93 ps at FF);
       sign-off ``electrical`` and ``slack`` in run lp-record
   * - F2. Registers indexed by cycle age (the issue record and ``flight``,
       the merge line, ``merged``, ``merged_out``) hand a later beat an
       older group when held over an empty issue slot.
     - high
     - They keep their clock. Only the store's read words and match data
       are gated, each on produced data: the read words load the same value
       when the macro has not read, and the match data is taken only beside
       its registered hit.
     - The locked bench (old-word trials) and mutants in
       ``make VARIANT=lp signoff-function``; ``equiv-final`` in run
       lp-record
   * - F3. A short enable path is the wrong budget for a clock gate, whose
       clock arrives 60 to 250 ps before its registers against 55 to 65 ps
       of enable setup.
     - high
     - Both register-group enables come from a register of the cycle
       before (``read_done``, ``look_hit``); the beat, skid, address and
       write-data registers keep their clock. Every gating check was timed
       at placement and with the tree's arrivals before routing.
     - ``make VARIANT=lp gating-report`` at ``5_place`` and ``6_cts`` of
       trial lp-1: worst new gate +414.2 ps and +325.2 ps
   * - F4. A rebuilt tree will not meet 300 ps and 40 ps on its own, and the
       variant had no listed row.
     - medium
     - The gated groups are local to their macro; the tree builder makes no
       gate copies. The variant's insertion and skew were measured on the
       first tree and listed under ``check-clocks-lp`` with their figures.
     - ``make VARIANT=lp check-clocks-listed``: 332.4 ps and 49.9 ps,
       listed
   * - F5. CI would pass its time aim with a third synthesis, function
       group and layout lane.
     - medium
     - The function group and the layout lane run on the low-power RTL,
       and the RTL without the define gets every testbench run; the
       compact lane left CI for the derivative's whole sign-off (at commit
       58e55cf).
     - ``make ci`` on a clean clone with an empty HOME (README, CI)

Mends review
------------

The three mends of release 1.2 (Luing-SPR specification, Write-back buffer
and Vector unit) were read against the specification and the RTL change,
and each case was worked through in simulation of both builds, with the
reference model judging data and ``ERR``, and a scratch monitor of the
write-back buffer's ring, head copies and count bound into it. That reading
found no data or flag fault and gave the two cases below (G1, G2). The runs
are in the run record "Release 1.2 mends".

.. list-table::
   :header-rows: 1
   :widths: 28 8 40 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1. The specification's table of plane sizes still gave 20 luma
       write-back entries after the buffer grew to 24.
     - low
     - The table gives 24.
     - The specification, Planes
   * - G2. A (-d, 0) copy beside a finished CU of the current CTU: the
       chroma pipe takes 170 cycles for 160 beats at d = 33 to 46, and 230
       for a bound of 192 at d = 49 to 62 (189 and 251 before the mends).
       A chroma slot has two banks, so a beat that reads two words of the
       current slot leaves none for write-back and the 12-word buffer fills.
     - low
     - None. The luma pipe takes 192 and 256 cycles in those cases, so the
       string keeps luma's pace, and the interface's rate is the string's.
     - Run record "Release 1.2 mends" (a scratch sweep of every d)
