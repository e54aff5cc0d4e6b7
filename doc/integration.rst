Integration notes
=================

``spr_recon`` is one flat hardened block. It sits between the entropy
decoder on its west edge and the loop filter on its east edge, and the chip
reaches its registers over AXI4-Lite on the north edge. These notes give
what the chip needs to place it, clock it, reset it, power it and test it.
Ports, formats and the register map are specified in ``doc/interface.rst``.
The figures come from the routed layout of release 1.1, which is release
1.0's layout with a hold ECO. Sign-off's come from run eco-record (run
record "ECO round 1.1"), built by ``make signoff`` from a clean checkout,
and the others from ``make handoff`` and ``make integration`` on the same
layout.

Release 1.1
-----------

Release 1.1 changes only timing. We put 388 delay buffers (BUFx2) before
the load pins whose hold was short, in free sites beside them, and routed
their nets again. The logic, every cell of release 1.0 and its place, the
clock trees, the pins and the outline are unchanged, as sign-off's frozen
check confirms against release 1.0's routed DEF. The buffers give the hold
margin that flat timing inside a chip needs (it has read hold 4 to 6 ps
worse inside a block than the block timed alone), and widen the window in
which ``s_axi_aclk`` may arrive against ``clk``.

.. list-table:: Release 1.0 and 1.1, sign-off timing (ps)
   :header-rows: 1

   * - Item
     - 1.0
     - 1.1
   * - Hold at FF, func / shift
     - +5.9 / +4.0
     - +12.5 / +12.5
   * - Hold at SS, func / shift
     - +26.0 / +27.9
     - +29.7 / +29.7
   * - Worst hold from an input port at FF
     - +4.0 (``cmd_valid``, shift)
     - +12.8 (``lit_data[46]``, shift)
   * - Setup at SS
     - +35.8
     - +35.8
   * - ``s_axi_aclk`` late / early at FF
     - 9.1 / 30.2
     - 45.1 / 33.8
   * - ``s_axi_aclk`` late / early at SS
     - 26.1 / 96.6
     - 101.4 / 105.0

The hold figures count after the 8 ps hold uncertainty of the constraints.
No output port has a hold slack under 40 ps at any corner. Both windows are
timed on the extraction that sign-off uses (``make phase-window``); the notes
of release 1.0 gave 6.7 / 35.4 ps at FF on the layout tool's extraction.

The abstract is unchanged, so the block's place, pins and routing at the
chip stand. The chip must take the new netlists, Liberty models, SPEF and
GDS, time the block again with them (or flat, with the 1.1 netlist and
SPEF), and keep the two clock pins within the new window. The views are
compared with release 1.0's by ``make views-compare``:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.1 against 1.0
   * - Abstract (``spr_recon.lef``)
     - equal: 724 pins, 793 pin shapes, 7 obstruction shapes
   * - Netlists
     - 388 buffers added, every other cell and connection as in 1.0
   * - Timing models
     - 4,744 arcs a corner, none added or lost. Against the shipped 1.0
       models, 2,637 to 2,780 arcs a corner move by more than 1 ps (43 to
       59% of those by at most 3 ps, 10 to 19% by over 10 ps), because the
       1.1 models come from the extraction that sign-off uses and their
       tables' breakpoints moved with it. Against 1.0 models made from that
       extraction,
       277 to 288 arcs move: the setup and hold of the buffered inputs
       (``lit_data``, ``cmd_data``, ``s_axi_awaddr``, ``araddr``, ``wdata``,
       ``scan_in``), by +19 to +30 ps in setup and -3 to -27 ps in hold at
       SS (+8 to +14 and -5 to -12 ps at FF), and ``scan_in[15]`` to
       ``s_axi_aclk`` by up to +88 ps at SS, behind its three buffers
   * - SPEF, constraints, GDS
     - new, from the ECO layout; the SPEF from the extraction that sign-off
       uses

``make views-compare`` writes the full list of differences. The views were
built by ``make handoff`` in a second build of the same sources, whose
routed DEF and GDS equal run eco-record's byte for byte, and their model
checks passed (the ports within 3.3 ps at SS, 2.5 ps at TT and 2.7 ps at
FF of flat timing) as did the abstract's.

Compact derivative
------------------

Compact 1.0 is a separate hard block for the second SoC, with its own
views from ``make VARIANT=compact handoff`` (``build/compact/handoff``). Its
logic, ports, clocks, resets, modes, scan chains and budgets are release
1.0's, and so is everything in the sections above that does not name a
figure of the layout. These are its differences from release 1.1.

The die is 333.936 x 166.860 um (55,721 um2), with the core 2.16 um inside
it on every side. The pins keep their edges, layers and order along each
edge and are spread over the shorter edges, so every pin has a new place.
Their positions are in ``doc/integration_pins_compact.rst`` (generated from
the derivative's routed DEF like the released tables).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Release 1.1, first to last pin (um)
     - Compact 1.0, first to last pin (um)
     - Compact 1.0, pitch (um)
   * - West, south to north
     - 133
     - 87.564 to 172.816
     - 87.516 to 162.576
     - 0.569
   * - East, south to north
     - 446
     - 4.188 to 172.908
     - 4.188 to 162.684
     - 0.356, so 0.71 on each of M4 and M6
   * - North, west to east
     - 143
     - 8.412 to 341.456
     - 8.172 to 325.776
     - 2.237

The clock trees are built as in release 1.0 and are shorter, because the
die is. Insertion from each clock pin, routed and extracted as sign-off
extracts it, without derates (``make VARIANT=compact clock-corners``):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` min / mean / max (ps)
     - ``s_axi_aclk`` min / mean / max (ps)
   * - SS
     - 275.8 / 295.2 / 319.7
     - 243.8 / 244.5 / 245.2
   * - TT
     - 205.5 / 221.6 / 241.5
     - 183.7 / 184.4 / 185.1
   * - FF
     - 165.5 / 180.7 / 197.8
     - 150.1 / 150.8 / 151.5

Against release 1.1 the mean ``clk`` insertion at SS is 29 ps shorter
(324.4 ps there), so the chip's tree must be balanced to the derivative's
own figures. The phase window of ``s_axi_aclk`` against ``clk``
(``make VARIANT=compact phase-window``) is at least 30 ps each way, as in
release 1.1:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``s_axi_aclk`` late by at most
     - ``s_axi_aclk`` early by at most
   * - SS
     - 110.7 ps
     - 93.3 ps
   * - FF
     - 45.7 ps
     - 34.6 ps

Hold inside the derivative is at least +13.0 ps at FF and
+28.8 ps at SS in both modes after the 8 ps hold uncertainty
(sign-off ``slack``, run compact-record). At the ports, the worst hold from
an input at FF is +13.1 ps (``s_axi_awaddr[2]``, func) and no output port
has a hold slack under 33 ps at any corner, timed as sign-off times them.

The grid has release 1.1's layers and the same M9 supply pins, on a
shorter M8 pitch of 9.89 um. The block draws 140.8 mW on the workload at TT, 1.98 mW of
it leakage, and its static drop at its own pins is 1.10% of the rail
(7.7 mV, sign-off ``ir``), so the chip's grid may drop at most 1.90% up to
them.

The model checks of the derivative's views passed, with the ports within
2.2 ps of flat timing at every corner (1.9 ps at SS), and its abstract carries 722 signal
pins and the supply pins on M8 and M9, as release 1.1's does.

Release 1.2
-----------

Release 1.2 is the low-power RTL (Luing-SPR specification, Release 1.2:
power recovery), synthesized and laid out again in release 1.0's floorplan,
outline and pins, with its own views from ``make VARIANT=lp handoff``
(``build/lp/handoff``). It replaces release 1.1 in the chip. Its ports,
clocks, resets, modes, scan chains, budgets, latency and throughput are
release 1.1's, and so is everything in the sections below that does not name
a figure of the layout.

The chip must take every view again: the netlists (``spr_recon.v``,
``spr_recon.pg.v``), the Liberty models at SS, TT and FF, the SPEF at each
corner, the constraints and the GDS. The abstract is release 1.1's
(``make VARIANT=lp views-compare-1.1``): 724 pins, 793 pin shapes and 7
obstruction shapes, all equal, so the block's place, pins and routing at the
chip stand, and the pin order tables (``doc/integration_pins.rst``) hold
unchanged. The timing models have the same 4,744 arcs a corner, none added
or lost, but the logic and its placement are new, so nearly every arc and
its table breakpoints moved (4,736 arcs a corner with new breakpoints); the
comparison lists each difference at 1.1's breakpoints in
``build/lp/views_compare_1.1.rst``, and the chip must time the block again
with the new models or flat.

Insertion from each clock pin, routed and extracted as sign-off extracts it,
without derates (``make VARIANT=lp clock-corners``):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` registers, min / mean / max (ps)
     - ``clk`` macros, min / mean / max (ps)
     - ``s_axi_aclk`` min / mean / max (ps)
   * - SS
     - 282.5 / 303.5 / 332.3
     - 307.6 / 316.4 / 324.7
     - 246.8 / 247.7 / 248.3
   * - TT
     - 209.2 / 225.0 / 249.4
     - 226.0 / 232.8 / 238.8
     - 186.4 / 187.3 / 187.8
   * - FF
     - 166.6 / 181.4 / 206.6
     - 180.1 / 186.6 / 192.8
     - 152.6 / 153.5 / 154.1

The mean ``clk`` insertion at SS is 21 ps shorter than release 1.1's
(324.4 ps), so the chip's tree must be balanced to these figures. The macro
clock pins now sit behind their clock gates, which the tree hangs where 1.1
had its strong buffers. The phase window of ``s_axi_aclk`` against ``clk``
(``make VARIANT=lp phase-window``) is at least 30 ps each way:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``s_axi_aclk`` late by at most
     - ``s_axi_aclk`` early by at most
   * - SS
     - 113.5 ps
     - 87.6 ps
   * - FF
     - 44.0 ps
     - 35.3 ps

Hold inside the block is at least +12.9 ps at FF and +31.5 ps at SS in
both modes after the 8 ps hold uncertainty, and setup at SS +25.8 ps, by the
ECO round's timing of trial lp-1's layout, one corner and mode a session as
sign-off times them (``make VARIANT=lp eco-targets``). Sign-off's own figures,
and the hold at each port, come with the release's whole sign-off run, which
has not yet finished (run record "Power recovery", Sign-off).

The block draws 94.9 mW on the workload at TT against release 1.1's
141.4 mW (sign-off ``power``, run power-lp-1), all of it on the one VDD rail:
2.0 mW leakage, 23.4 mW switching and 42.6 mW internal power of the cells
and macros' Liberty views, and the limits' fixed 27 mW of macro power. By
class: macros 37.7 mW (27.0 of it the fixed figure), registers 27.2 mW, the
clock tree's buffers 11.0 mW and the rest of the logic 18.8 mW. The static drop at the block's pins is
measured by that same run; release 1.1's was 1.04% of the rail.

The model checks of the views passed, with the ports within 1.6 ps of flat
timing at every corner, and the abstract's check read back its 722 signal
pins and the supply pins on M8 and M9.

Views
-----

``make handoff`` builds the views into ``build/handoff`` after
``make signoff``, with a manifest of sizes and checksums.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``spr_recon.gds``, merged with the cells and macros as sign-off checks
       it
   * - Abstract
     - ``spr_recon.lef``: outline, signal pins as in the routed DEF, supply
       pins on M8 and M9, obstructions on M1 to M7
   * - Netlist
     - ``spr_recon.v`` (the one that is proved equal to the RTL) and
       ``spr_recon.pg.v`` with supply pins, both without filler and tap cells
   * - Timing models
     - ``spr_recon_ss.lib``, ``_tt.lib``, ``_ff.lib``, functional mode, from
       the routed and extracted layout
   * - Parasitics
     - ``spr_recon_ss.spef``, ``_tt.spef``, ``_ff.spef`` (one extraction deck
       serves every corner, so the three are the same)
   * - Constraints
     - ``spr_recon_func_*.sdc`` and ``spr_recon_shift_*.sdc`` for each corner,
       standing alone, with the port budgets' clock references as numbers

The timing model's port slacks agree with flat timing of the routed netlist
within 3.3 ps at SS, 2.5 ps at TT and 2.7 ps at FF (``make handoff``, 5 ps
allowed, 1,366 port slacks a corner). Each corner's model is written in a
session of its own, with only that corner's libraries loaded, so that the
fast model does not take the slow clock-to-output. The stand-alone SDC counts the port budgets from the mean clock
arrival at each corner, while sign-off's constraints take the reference
register's early or late arrival, so port slacks under the two differ by up
to 23 ps. For sign-off exact budgets, time the block with
``constraints/func.sdc``.

Outline and pins
----------------

The die is 349.866 x 177.120 um (61,968 um2), with the core 2.16 um inside
it on every side. The twelve store macros stand along the south edge, and
the south edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Signals
     - Layers
   * - West
     - commands and literals from the entropy decoder (``cmd_*``, ``lit_*``)
     - M4 and M6
   * - East
     - luma and chroma groups to the loop filter (``luma_*``, ``chroma_*``)
     - M4 and M6
   * - North
     - AXI4-Lite, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5 and M7

The pin orders are in ``doc/integration_pins.rst``, generated from the
routed DEF by ``scripts/pin_orders.py`` (``make pin-orders``). They are the
orders that the abstract carries. The west and east orders still have to be
agreed with the owners of the entropy decoder and the loop filter.

Clocks
------

``clk`` runs at 1.05 GHz (952 ps). ``s_axi_aclk`` is ``clk`` divided by two
outside the block, with rising edges aligned at the block's pins, and the
constraints time every path between the two over one core period. The chip
must keep the two pins in phase within the window below, which is the phase
error that the timed crossings allow at our pins, found from the crossing
paths' slack and confirmed by timing with the offset applied
(``make phase-window``).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``s_axi_aclk`` late by at most
     - ``s_axi_aclk`` early by at most
   * - SS
     - 101.4 ps (117.8 ps between registers)
     - 105.0 ps
   * - FF
     - 45.1 ps (54.1 ps between registers)
     - 33.8 ps

At FF the late limit is set by the hold of ``scan_in[15]``, which is
budgeted on ``clk`` and captured by the first register of the AXI scan
chain behind three delay buffers, and the early limit by the hold of
``u_csr`` registers that take the AXI slave's request. Functional mode
holds ``scan_en`` low, but the check at a scan input remains timed. Between
registers alone the window is the one in brackets. The window is timed on
the extraction that sign-off uses. On the same extraction release 1.0 allowed
9.1 ps late and 30.2 ps early at FF.

The chip's tree must balance the block's insertion delay, from each clock
pin to the register clock pins (propagated clocks, no derates, routed and
extracted, ``make clock-corners``). The 18 macro clock pins of ``clk`` fall
inside the registers' range at every corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` min / mean / max (ps)
     - ``s_axi_aclk`` min / mean / max (ps)
   * - SS
     - 307.5 / 324.4 / 343.9
     - 259.6 / 260.3 / 261.0
   * - TT
     - 230.1 / 242.7 / 258.3
     - 194.5 / 195.3 / 196.0
   * - FF
     - 185.9 / 196.8 / 210.6
     - 158.1 / 158.9 / 159.6

The clock trees are release 1.0's. These figures are timed on the extraction
that sign-off uses, which reads the latest ``clk`` arrival at SS 4.0 ps
later than the layout tool's extraction of release 1.0 (339.9 ps).

The port budgets of ``constraints/func.sdc`` count from the mean arrival at
the registers, so a chip tree that ends at a neighbour's register at the
same time as our mean arrival sees the budgets as written.

Hold inside the block is at least +12.5 ps at FF and +29.7 ps at SS in both
modes, after the 8 ps hold uncertainty of the constraints, with the clock
pins driven by a BUFx4 (``clk``) and a BUFx2 (``s_axi_aclk``). That leaves
the 4 to 6 ps that flat timing of a chip has read inside a block, with
margin. The worst hold from an input port is +12.8 ps at FF
(``lit_data[46]`` in shift mode), counted from the budgets' minimum input
delay of 0 ps. The block has not been timed inside a chip.

Resets
------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI slave. Both
are synchronous and active low, and each may be asserted alone at any time
once both have been applied. What each does, cycle by cycle, is in the
interface's reset section. At power-up ``s_axi_aresetn`` must be asserted
for at least two ``s_axi_aclk`` edges before, or while, ``rst_n`` is first
released. A slave that has never been reset can hold a random request, which
the core would apply after its own reset, so a core reset alone from power-up
can leave ``cmd_ready`` unknown (``make gatesim-reset-core``, a listed miss).

East buses and latency
----------------------

Both east buses follow the valid/ready rule, and the unit never makes
``luma_valid`` or ``chroma_valid`` wait for a ready. Neither east ready may
wait for data on the other east bus or on the west side: the literal stream
carries all luma words of a string before its chroma words, so a loop filter
that held ``luma_ready`` until chroma arrived would stall the unit.

A string's first luma group leaves the east edge no more than 14 core cycles
after its command is accepted, when it is not queued behind an earlier
string, both readies stay high and it meets no overlap stall. The loop
filter's sideband is matched to those 14 cycles. The testbench measured
13 cycles at most over all its runs.

Registers
---------

The register map and the access rules are in the interface's register
section. The slave takes whole 32-bit words, ignores address bits 1:0, and
answers every access with OKAY.

Scan
----

There are 16 chains: 15 on ``clk`` of 1,909 or 1,910 registers each, and one
on ``s_axi_aclk`` of 90. ``scan_in[n]`` feeds chain ``n`` and ``scan_out[n]``
ends it. The flops have only an inverted output, so a chain may invert: the
polarity of each chain is traced from the routed netlist by
``scripts/scan_chains.py``. In shift mode the tester drives the scan clock
into both ``clk`` and ``s_axi_aclk``, and every port is timed within 3 ns of
it (``constraints/shift.sdc``). While ``scan_en`` is high the clock gates
pass the clock and the macros' chip enables are held off.

Power
-----

The block draws 141.3 mW on the testbench's workload at the typical corner,
2.0 mW of it leakage (sign-off ``power``). Its static drop at its own pins is
1.04% of the rail (7.3 mV on VDD, sign-off ``ir``, fed over its M9 pins), so
the chip's grid may drop at most 1.96% of the rail up to those pins, since
the two drops add up to the 3% of a rail.

The block's grid has rails on M1 and M2, straps on M5, and a mesh on M8 and
M9. The M9 straps are the supply pins (VDD and VSS alternate), and the chip's
grid connects to them from above. The abstract also carries the M8 straps.

Estimates
---------

The store macros and regfiles have typical-only timing and power views, so
every path through them is timed with twice the standard derate, and every
power and IR figure is an estimate. The IR drop is static, on the workload's
activity from a simulation without cell delays.

The abstract blocks M1 to M7 over the whole die, up to the edge pins, and
has not yet been through a chip-level router.
