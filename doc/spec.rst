Luing-SPR specification
=======================

``spr_recon`` is the string-prediction reconstruction unit of one AVS3
decoder core. It keeps two CTUs of samples in twelve single-port macros,
copies pixel strings inside them, merges in literal pixels and streams the
rebuilt pixels to the loop filter. The block is one flat level on ASAP7 with
RVT and LVT cells only, clocked at 1.05 GHz. The port-level behaviour is in
*Luing-SPR interface*, and this document says how the unit is built.

Data flow
---------

A command passes west to east through these units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Intake
     - ``spr_intake``
     - West port registers, the command FIFO (one 128x64 regfile) with a
       bypass register when it is empty, and the luma and chroma literal
       FIFOs (two 64x64 regfiles)
   * - Vector unit
     - ``spr_vector``
     - Decode, the 12-entry predictor list, CU geometry, scan position,
       the CTU role bit and the chroma share of each string. It feeds each
       pipe through a four-entry string queue.
   * - Pipe
     - ``spr_pipe`` (luma and chroma)
     - One per plane, with the units below
   * - Address generation
     - ``spr_addrgen``
     - Splits strings into beats, picks each beat's source path, computes its
       words, banks and addresses, and resolves every hazard at issue
   * - Literal window
     - ``spr_litwin``
     - Unpacks literal words for the beats
   * - Sample store
     - ``spr_store``
     - Two slots of banks behind ``spr_sram_sp`` wrappers, the macro input
       registers, the slot mux and the read-data registers
   * - Write-back buffer
     - ``spr_wbb``
     - Holds merged words until their macro has a free cycle, and forwards
       them to reads
   * - Fetch and align
     - ``spr_align``
     - Word order, forwarding of recent beats, and the rotator
   * - Merge
     - ``spr_merge``
     - Literals, the history path, old-word merge for write-back
   * - Output queue
     - ``spr_outq``
     - Credit-managed queue and the east port registers
   * - Control
     - ``spr_axil``, ``spr_csr``
     - AXI4-Lite slave on ``s_axi_aclk``, registers on ``clk``
   * - Reset
     - ``spr_reset``
     - Staged core reset

The two pipes are built from the same modules with a plane parameter. They
share only the vector unit, so a chroma-heavy string cannot stall the luma
literal stream behind it, and each pipe only ever stalls at its issue stage.

Planes
------

A plane element is a luma sample or a chroma pair. The pipes work on
elements, with these constants.

.. list-table::
   :header-rows: 1

   * - Constant
     - Luma
     - Chroma
   * - Element width (bits)
     - 8
     - 16
   * - CTU size (elements)
     - 128 x 128
     - 64 x 64
   * - Elements per store word (``E``)
     - 16
     - 8
   * - Group, lanes per beat (``G``)
     - 32 (``LANES``)
     - 8 (``LANES / 4``)
   * - Words per group
     - 2
     - 1
   * - Banks per slot (``NB``)
     - 4
     - 2
   * - Source words per beat
     - 3
     - 2
   * - History (``2G`` elements)
     - 64
     - 16
   * - Literal elements per word
     - 8
     - 4
   * - Write-back buffer entries
     - 24
     - 12
   * - Output queue entries
     - 10
     - 10

The store word is 128 bits in both planes. A CTU row is eight words. Word
column ``w`` of row ``y`` sits in bank ``(w + y) mod NB`` at address
``y * 8 / NB + w div NB``. Element ``j`` of a word lies in bits
``EW*j + EW-1 : EW*j``. Three consecutive word columns of a row fall in
different banks, and so do two in chroma. Rotating the bank by row puts the
consecutive rows of a CU narrower than a word in different banks, so its
old-word reads leave the banks of its earlier rows free for write-back. A
source row that runs from the left CTU into the current one is read as word
columns 0 to 15 of a virtual double row, columns 0 to 7 in the left slot.

``LANES`` is the top-level parameter and must be 32.

Store slots
-----------

Slot A (0) and slot B (1) each hold a whole CTU, luma in four banks and
chroma in two. A role bit names the current slot and flips at every CTU
boundary. Reads go to both slots and writes only to the current one. Every
hazard check compares the physical slot, bank and address of words, so a
read of the left CTU that meets a write of the previous CTU still in flight
is found like any other.

Vector unit
-----------

The vector unit decodes one command per cycle. For a string it resolves the
vector, updates the predictor list and the scan position, and writes one
entry into each pipe's string queue whose share has elements or a marker to
carry. A command is consumed only when both queues have room. An empty entry
would hold the pipe's beat register for a cycle, and on odd CU rows every
chroma share is empty. The next string entry also carries the CU that ended
before it and whether a CTU boundary came first, so that each pipe updates
its rebuilt map in order with its strings and without a cycle of its own.

For each pipe, the string entry gives the slot, the CU in plane elements, the
start position, the copy and literal counts, the vector, and a drop bit. The
chroma share follows from the even-even rule. With ``EE(q)`` the number of
even-even positions among the first ``q`` raster positions of a W-wide CU,

``EE(q) = ceil(yq / 2) * W / 2 + (yq even ? ceil(xq / 2) : 0)``, with
``yq = q div W`` and ``xq = q mod W``,

a luma string at position ``p`` with counts ``L`` and ``K`` gives the chroma
string at position ``EE(p)`` with copy count ``EE(p + L) - EE(p)`` and
literal count ``EE(p + L + K) - EE(p + L)``, in a CU of half the width and
height, with vector (floor(vx / 2), floor(vy / 2)).

Beats
-----

A beat is the work of one issue cycle in one pipe. Address generation walks
the string's copy elements and then its literal elements from its start
position. With the destination at (x, y), a beat takes ``n`` elements, the
least of:

- the elements left in the current phase (copy or literal),
- the elements left in the CU row,
- the elements left in the destination group (``G - x mod G``),
- for a copy whose source row lies inside the CU's rows, the elements up to
  the point where the source crosses a column edge of the CU.

Every beat thus completes at most one group, its words are known at issue,
and its source is wholly inside or wholly outside the current CU. A dropped
string is walked by the same rules, with beats that read, write and send
nothing but still consume literals.

Source paths
~~~~~~~~~~~~

A copy beat takes the first of these that applies.

1. History. The source lies inside the current CU and trails the destination
   by ``d = -(vy * W + vx)`` elements in scan order, with ``1 <= d <= 2G``.
   The merge stage keeps the last ``2G`` elements produced in this pipe, and
   lane ``i`` of the beat (``i = 0`` at the first element) takes the element
   produced ``d - (i mod d)`` elements ago. This repeats the ``d`` source
   elements across the beat, which is exactly what an element-by-element copy
   gives, so a beat is never shortened for overlap.
2. Store. Every other source. Its words are read from the macros, with the
   write-back buffer and recent beats overriding stale words.

A source inside the current CU with ``d <= 0`` raises ``SRC_UNREADY``, and
one in the current CTU outside the current CU must lie in a finished CU. Each
pipe keeps a rebuilt map of 32 x 32 bits, one per 4 x 4 luma block (2 x 2
chroma block). The blocks of a CU are set when the next string after the CU
is taken, and a CTU boundary clears the map. Issue reads the map for the
part of a beat's source that lies in the current CTU, also when the rest of
the beat runs past the CTU's right edge and raises ``SRC_RANGE``.

Literal beats take their elements from the literal window, which holds up to
six words of the current string. A beat issues only when all its literals
are in the window.

Pipeline
--------

Issue is the only stall point. Everything after it moves one stage a cycle.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 0
     - IN
     - Command captured at the west port
   * - 1
     - CQ
     - FIFO head, or the bypass register when the FIFO is empty
   * - 2
     - VEC
     - Decode, predictor lookup and update, entry written to the string
       queues
   * - 3
     - BEAT
     - Next beat of the string at the queue head
   * - 4 (t)
     - ISS
     - Source path, words, banks and addresses, hazard checks, credits
   * - t + 1
     - ADR
     - Macro input registers (address, enable, write data)
   * - t + 2
     - RAM
     - Macro read, and the write-back buffer snapshot for the read words
   * - t + 3
     - RD
     - Slot mux, read data or buffer data into the read registers
   * - t + 4
     - AL1
     - Word order, forwarding from recent beats, first rotator level
       (source offset in the word)
   * - t + 5
     - AL2
     - Second rotator level (placement at the beat's first lane)
   * - t + 6
     - MRG
     - Literals, history, old-word merge, history update
   * - t + 7
     - OUT
     - Output queue and east port register; merged words enter the
       write-back buffer
   * - t + 8
     -
     - First east transfer when ready is high

With the queues empty, a command accepted at edge 0 issues its first beat at
edge 4 and its first transfer completes at edge 12. The two spare cycles
against the 14-cycle bound pay for the one extra issue cycle of a beat that
needs two reads of one macro, and leave room for a wire stage.

Hazards
-------

A beat issued at ``t`` reads its macros at edge ``t + 2``. A write that
entered the write-back buffer by edge ``t + 1`` is either in the macro or in
the buffer's snapshot at ``t + 2``, which is compared with the read words and
wins over the macro data. Merged words of the beats issued at ``t - 1`` to
``t - 5`` are not in the buffer yet. Address generation keeps the destination
words of those five beats and finds, for each word that the beat reads, the
most recent of them that wrote it (its age ``k``).

.. list-table::
   :header-rows: 1

   * - Word
     - Age 1 or 2
     - Age 3 to 5
     - Older or none
   * - Copy source word
     - overlap stall at issue
     - forwarded at AL1 from the merge output of that beat
     - macro or buffer
   * - Old destination word
     - forwarded at MRG
     - forwarded at MRG
     - macro or buffer

A beat that writes only part of a word needs the word's old elements. It reads
the old word unless the same word was written by one of the last five beats.
When that read falls on the same macro as one of the beat's source words at
another address, the old word is read one cycle earlier in an issue cycle of
its own and held one cycle, so the beat takes two issue cycles.

Write-back buffer
~~~~~~~~~~~~~~~~~

Merged words enter the buffer in order, up to two a cycle. Each cycle the two
oldest entries leave for their macros when those macros are not read at that
edge, since reads always go first. The buffer forwards the youngest matching
entry. Issue counts the words of the beats in flight and holds a beat that
could overflow the buffer.

A word that arrives for the same macro address as the youngest entry
rewrites that entry, as long as at least five entries are held, so that it
stays clear of the two oldest. This matters for a (-d, 0) copy beside a
finished CU of the current CTU. The word under the CU's edge is written by
the store beat and again by the history beat after it, and the store beat's
reads leave only one or two banks free for write-back. Without the rewrite
each row would add five words against about four drain slots. The luma
buffer holds 24 words, which covers the backlog and the words in flight at
d = 40 (about 21), so that such copies move one beat per cycle for d from 1
to 48. From d = 49 to 63 a row's store beat reads one macro twice and takes
two issue cycles. At d = 64 the whole row is read from the store, and the
reads of its two beats leave two banks a cycle for its four words, so the
copy takes about 1.4 cycles a beat (184 cycles for 128 beats in the
testbench's overlap_store case shape).

Output credits
~~~~~~~~~~~~~~

Each pipe holds one credit per output queue entry and spends one per beat
that sends a transfer. A credit comes back when a transfer leaves the east
port.

Size
----

The first synthesis of the whole design at ``LANES = 32`` gave 128,279 cells
with 26,725 flops, against the estimate of about 80,000 placed instances. The
netlist of release 1.2 has 126,809 cells (``make synth``, slow-corner RVT and
LVT libraries), split as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - Luma pipe (``u_luma``)
     - 85,356
     - 17,857
   * - of which merge and history select
     - 31,962
     - 4,060
   * - of which write-back buffer
     - 15,670
     - 4,164
   * - of which store, snapshot and read registers
     - 12,653
     - 2,833
   * - of which address generation and issue
     - 11,020
     - 2,269
   * - of which alignment
     - 8,600
     - 1,537
   * - of which output queue
     - 4,869
     - 2,994
   * - Chroma pipe (``u_chroma``)
     - 35,870
     - 9,761
   * - Vector unit
     - 2,581
     - 1,113
   * - Intake, registers, AXI slave, reset, top
     - 3,002
     - 661
   * - Total
     - 126,809
     - 29,392

The design is off the estimate at 32 lanes, and it is neither padded nor cut.
Most of the excess is the price of a pipe that never stalls after issue: each
pipe keeps the last six merged groups for forwarding, a write-back buffer of
24 (luma) and 12 (chroma) words with a look-up for every word read, ten output
queue entries and a 96:1 history select for every lane. ``LANES`` stays at
32, because 16 lanes halve the left-CTU rate below the 32 pixels per cycle
that the block must reach, and because at 16 lanes a chroma beat would be half
a store word, which the pipes do not support. The size also sits above the
110,000 cells that one sign-off level is known to fit on the build machine, so
a whole sign-off run may need fewer parallel jobs.

RTL freeze
----------

The RTL is frozen at commit 73b19ac, the last change to ``rtl/``, after the
first full pass from RTL to GDS called for no further change. A later change
to the RTL needs a reason from a report, a review finding or a failing test,
and goes in as an ordinary commit that names that reason. Only a change that
is asked for as an ECO takes the ECO form: the frozen RTL and scripts stay as
they are, so that make still rebuilds the frozen database, and the change is
a patch applied to a copy, with a script on that database and a sign-off
configuration of its own. The outline below was fixed at the same point.

Floorplan
---------

The core was sized from the synthesized area so that standard cells and
macros fill 62% of it at the floorplan. With 19,411 um2 of cells and
17,603 um2 of macros on the netlist at RTL freeze this gives a core of
345.546 x 172.800 um (2.0:1, 640 rows), in a die of 349.866 x 177.120 um.
That outline is now fixed in the flow's settings and held as a sign-off goal,
so a later netlist changes the utilization and not the outline.

The twelve store macros (16.72 x 84 um) stand in one band along the south
edge. Bank ``k`` of slot A (mirrored, pins east) faces bank ``k`` of slot B
(pins west) across a 10 um channel, which holds their input and read-data
registers. The pairs run west to east as C0, C1, Y0, Y1, Y2, Y3, so luma lies
nearest the east edge, and the band ends about 80 um short of it. The rows east
of the band and the strip north of it hold the pipes in flow order, with the
output queues at the east edge. The three regfiles stand in the north-west
corner, pins east, beside the west pins.

Commands and literals enter on the west edge and the luma and chroma groups
leave on the east edge, both on M4 and M6. The AXI4-Lite port, clock, reset
and scan pins are on the north edge on M5 and M7, and the south edge has no
pins. Signals route on M2 to M7 and the supply mesh is on M8 and M9, with
followpin rails and M5 straps that reach the macros' M4 supply pins.

Clock trees
-----------

Each clock has its own buffer tree of LVT buffers, with clock wires estimated
on M5 and leaves of at most 32 sinks. The macros' clock pins are taken off
before the tree is built and each is then driven by its own buffer beside the
nearest register leaf, so that the macros are balanced with the registers.
The plan's targets are 300 ps of insertion and 40 ps of skew at the slow
corner, which ``make check-clocks`` measures on the routed, extracted layout
from the clock port to every register and macro clock pin, without OCV. On
the final routed layout (runs record "Clock tree closure", run final)
``axi_clk`` meets both (261.1 ps latest arrival, 1.5 ps skew), and ``clk``
meets the skew target with 36.8 ps but misses the insertion target, with
arrivals of 303.1 to 339.9 ps (320.8 ps mean). The tree is 8 to 9 buffers
deep for 28,700 registers and 18 macro pins, and every branch is padded to
the clock gates' branches, whose registers spread over much of the die.
Three more attempts at a shallower tree are in that record. The miss is
listed, and the check fails on any other item.

Timing budget
-------------

At the slow corner a core stage has 952 ps less 30 ps of setup uncertainty,
the register's setup and clock-to-output time and 5% of derating on cells and
wires, which leaves about 800 ps of logic and wire. The macros have only a
typical timing view and carry a 10% derate, so every figure that rests on them
is an estimate. A port register at the west or east edge has 952 - 430 - 30 =
492 ps for its input path and 952 - 380 - 30 = 542 ps for its output path.
The budgets count from the mean clock arrival at the registers, so the tree's
insertion does not eat into them, but the port's buffer and the wire to the
register do, and every port has a register straight behind it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
   * - ``clk``
     - port ``clk``
     - 0.952 ns
     - func
   * - ``axi_clk``
     - port ``s_axi_aclk``
     - 1.904 ns
     - func
   * - ``scan_clk``
     - ports ``clk`` and ``s_axi_aclk``
     - 10 ns
     - shift

``s_axi_aclk`` is the chip's core clock divided by two, with rising edges
aligned at our pins. Every path between the two clocks is timed over one core
period, and there are no synchronizers. The registers live on ``clk``. The
slave passes each request to them as a toggle, so that a request held for the
two core cycles of one AXI cycle is applied once.

Both resets are synchronous. The staging described in *Luing-SPR interface*
(Resets) comes from one flop per domain. ``rst_n`` feeds the ready and valid
registers directly, and a registered copy resets the rest of the domain one
cycle later.

In ``shift`` both clock ports carry the scan clock. ``scan_en`` is held at 0
by case analysis in ``func`` and timed as an input in ``shift``. Clock gates
(``spr_clock_gate``, around the ASAP7 ICG cell) take ``scan_en`` as their
test enable, and the macros' chip enables are held off while ``scan_en`` is 1.

Compact derivative
------------------

A second SoC carries two of these units in a die with less room for them, so
its floorplan gives each unit an outline 10% smaller than release 1.0's. The
derivative, compact 1.0, lays out release 1.0's synthesized netlist in that
outline. Its RTL, testbench, constraints, clocks, modes, ports, pin edges and
budgets are the released block's. It builds with ``make VARIANT=compact``
into ``build/compact``, from the flow's settings in ``flow/compact.tcl``, and
is signed off by ``signoff/spr_recon-compact.toml``.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The chip fixes the die at 333.936 x 166.86 um (55,721 um2, 2.0:1, long side
west to east). With the released core margin of 2.16 um the core is
329.616 x 162.54 um, which is 602 rows of 6,104 sites. An even row count
keeps VSS on the bottom rail and VDD on the top one, as in the released
core. On the 19,411 um2 of cells and 17,603 um2 of macros of the frozen
netlist the derivative starts at 69% utilization, against 62% for the
released block, and the floorplan check holds it to 69% and to the die's
exact size.

The rows outside the macros and their halos hold 33,961 um2, against
40,099 um2 in the released core. On them the least feasible density is 0.633
at the first placement and 0.673 at the timing-driven one, which grows the
cells on critical nets (0.571 there in the released core). The derivative
therefore places at a density of 0.68 instead of 0.60.

Floorplan
~~~~~~~~~

The derivative keeps the released arrangement, because the data flow that
set it has not changed. The store band keeps its six pairs in the order C0,
C1, Y0, Y1, Y2, Y3 with 10 um channels, 261.66 um wide along the south edge,
so luma stays nearest the east edge. That leaves 67.95 um of core east of the
band (84 um in the released core) for the luma merge and the output queues,
and a strip of 77.5 um north of it. The three regfiles stay in the
north-west corner, pins east. We did not narrow the band: the first
placement at this density already had 63 ps more setup slack at the slow
corner than the released placement, and its global route left no gcell edge
over its full track count.

The pins keep their edges, layers and order along each edge, spread over
the shorter edges. The east edge now takes its 446 pins over about 159 um,
0.71 um a pin on each of M4 and M6. The derivative's own pin positions are
in its hand-off views.

The grid keeps its layers. The M5 pitch is fitted to the store pairs as
before and stays at 5.454 um. The M8 pitch is refitted to the shorter core so
that straps still land on the bottom and top core edges, which gives 9.89 um
(10 um in the released core). M9 keeps its 20 um pitch.

Clocks and hold
~~~~~~~~~~~~~~~

The clock trees are built as in the released flow. The hold margins that
release 1.1 added by ECO are part of the derivative's flow: after detailed
routing, the same ECO stage times the layout one corner and one mode a
session, as sign-off does, and also times functional mode at SS and FF with
``s_axi_aclk`` moved 30 ps late and 30 ps early. It adds delay buffers until
hold is at least +13 ps at SS and FF in both modes and at least +4 ps in the
moved sessions, which leaves the +10 ps goal and a phase window of 30 ps each
way with a few ps to spare. The moved clock stays in these sessions, and the
signed SDC is the released one.

Release 1.2: power recovery
---------------------------

The chip's power budget for two units per core pair is tight in a fanless TV,
so release 1.2 lowers the block's power at the same 1.05 GHz, outline, pins
and function, and takes release 1.1's place in the chip. It is the first
change to the RTL since the freeze, and the power report of release 1.1 is
its reason. It builds with ``make`` (``VARIANT=lp``, the default) into
``build/lp``, is signed off by ``signoff/spr_recon-lp.toml``, and its power
record is the run record "Power recovery".

The RTL setting
~~~~~~~~~~~~~~~

The change is chosen by one define of the RTL, ``SPR_LOW_POWER``, which the
variant's design file (``designs/spr_recon-lp.json``) and its synthesis,
simulation and equivalence runs set. Without it the sources give the
released logic with release 1.2's three mends (Write-back buffer, Vector
unit, and the rebuilt map's check in Beats), which both builds carry, so
releases 1.0, 1.1 and compact 1.0 rebuild to their released netlist and GDS
at commit 58e55cf only. The top stays ``spr_recon`` with the same ports,
and both builds run the same testbench.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

On the workload run at TT, release 1.1 draws 141.4 mW (run power-1.1 of the
record). Of that, 80.1 mW is in the 15 macros: 27 mW is the fixed figure
that the limits add to each macro (2.0 mW a store macro, 1.0 mW a regfile),
about 2 mW is leakage, and about 51 mW is the energy that the macros'
Liberty charges at their 18 clock pins on every cycle, whether the port
reads, writes or idles. The registers take 30.0 mW, the clock tree's buffers
12.3 mW and the rest of the logic 18.9 mW. On the workload the macro ports
act in 16.7% of the cycles on the mean (run duty-1.1): the store macros in
18% to 31% of them, the command FIFO's regfile in 7.4%, and the two literal
FIFOs' regfiles in none, since their words pass straight into the head
register.

Clock gates
~~~~~~~~~~~

Macro clock pins
   Each of the 18 macro clock pins has its own gate, ``spr_macro_gate``, an
   ICGx8DC (LVT), which drives the 25 fF pin as the released tree's BUFx12f
   does (about 33 ps of delay and 30 ps of transition at SS). A store
   macro's gate opens on its registered chip enable ``ce``, a regfile's write
   clock on its write enable and its read clock on its read enable, so that
   each macro sees an edge exactly in the cycles in which it samples an
   active enable, with the same inputs as before. ``scan_en`` is the gates'
   test enable: in shift the clock passes and the chip enables stay off, as
   released. A core reset clears ``ce``, so the store gates stay shut
   through it. The tree builder hangs each gate's clock pin where the
   released flow put the pin's buffer, beside the nearest leaf buffer and on
   the net that drives it, so that the pin keeps its leaf's latency.

Store read words
   Each store macro's 128-bit read register loads only after an edge at
   which the macro read, by a gate opened by ``read_done``, a register that
   holds ``ce & ~we`` of the cycle before. The macro holds its read data
   until its next read, so in every other cycle the register would load the
   value it already holds: the function is unchanged register for register.

Store match data
   Each word's 128-bit match data from the write-back buffer loads only when
   that word's lookup hit, by a gate opened by ``look_hit``, the buffer's
   registered hit flag of the cycle before. Align and merge take the match
   data only beside ``fwd_hit``, which keeps its clock.

Both register-group enables come from a register of the cycle before. The
macro gates take the enables that the macros already sample: the store's
registered chip enable, and the regfile's write and read enables, which are
formed in their cycle from the FIFO's registered state and its push and pop,
as the macro's enable pins were. Each new gating check was timed at
placement and again with the tree's arrivals before the layout went further
(run record "Power recovery", trial lp-1).

Registers that keep their clock
   The issue record and ``flight``, the merge line, ``merged`` and
   ``merged_out`` shift every cycle so that align can take ages 3 to 5;
   holding them over an empty issue slot would hand a later beat an older
   group, so they keep their clock. The beat and skid registers, the
   beat's ``last_row`` and ``last_col`` and the store's address and write
   data load on the issue decision of the same cycle, in the cone of the
   worst setup path; a gate there would need a registered busy flag and
   costs about 100 ps of setup against the gate's early clock, for at most
   3.3 mW (the beat and skid, address and write data registers together on
   the workload), so they keep their clock in this release. The write-back
   buffer's entries, the output queue's entries and the vector list were
   gated already.

Leakage (2 mW) is not worth a change of threshold mix.
