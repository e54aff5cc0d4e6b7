Integration notes
=================

``spr_recon`` is one flat hardened block. It sits between the entropy
decoder on its west edge and the loop filter on its east edge, and the chip
reaches its registers over AXI4-Lite on the north edge. These notes give
what the chip needs to place it, clock it, reset it, power it and test it.
Ports, formats and the register map are specified in ``doc/interface.rst``.
The figures come from the routed layout of release 1.2 (trial lp-2, run
record "Release 1.2 mends"), which ``make signoff`` rebuilt from a clean
clone to the same GDS and signed off in run lp2-signoff, from sign-off's
report of that run, and from ``make handoff`` and ``make integration`` on
that layout.

Release 1.2
-----------

Release 1.2 replaces release 1.1 in the chip. It is the low-power RTL
(Luing-SPR specification, Release 1.2: power recovery) with three mends of
the RTL, synthesized and laid out again in release 1.0's floorplan, outline
and pins, with hold closed by the ECO stage on its own routed layout. Its
ports, clocks, resets, modes, scan chains and budgets are release 1.1's. At
the ports it differs from release 1.1 in three ways, each now as the
interface states: a (-d, 0) copy beside a finished CU of the current CTU
moves one beat a cycle for d up to 48, strings of one CU row from the left
CTU take one cycle each with one more for each CU header between them, and a
string whose sources lie partly in unbuilt pixels of the current CTU and
partly past its right edge raises ``SRC_UNREADY`` beside ``SRC_RANGE``.

The chip must take every view again: the netlists (``spr_recon.v``,
``spr_recon.pg.v``), the Liberty models at SS, TT and FF, the SPEF at each
corner, the constraints and the GDS, and time the block again with the new
models or flat. The abstract is release 1.1's: ``make views-compare-1.1``
against release 1.1's views, rebuilt at commit 58e55cf to its released GDS
checksum, found its 724 pins, 793 pin shapes and 7 obstruction shapes all
equal, so the block's place, pins and routing at the chip stand, and the pin
order tables (``doc/integration_pins.rst``) hold unchanged. The timing
models have the same 4,744 arcs a corner, none added or lost, but the logic
and its placement are new, so 4,740 arcs a corner have new table
breakpoints, and the comparison lists each difference in
``build/lp/views_compare_1.1.rst``.

Against release 1.1 the mean ``clk`` insertion at SS is 16 ps longer
(340.3 ps against 324.4 ps), and the macro clock pins sit behind their clock
gates, which the tree hangs where 1.1 had its strong buffers. The chip's
tree must be balanced to the figures under Clocks. The block's power is
under Power.

The views of releases 1.1 and 1.0, and those of the compact derivative
below, build at commit 58e55cf, from the RTL before the mends.

Compact derivative
------------------

Compact 1.0 is a separate hard block for the second SoC, with its own
views from ``make VARIANT=compact handoff`` (``build/compact/handoff``) at
commit 58e55cf. Its logic, ports, clocks, resets, modes, scan chains and
budgets are release 1.0's, without release 1.2's mends or power recovery,
and so is everything in the sections below that does not name a figure of
the layout. These are its differences from release 1.1, which are
unchanged by release 1.2.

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

Views
-----

``make handoff`` builds the views into ``build/lp/handoff`` after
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
within 0.95 ps at SS, 0.83 ps at TT and 0.52 ps at FF (``make handoff``, 5 ps
allowed, 1,366 port slacks a corner), and the abstract's check reads back its
724 pins. Each corner's model is written in a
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
     - 82.8 ps (146.3 ps between registers)
     - 138.1 ps
   * - FF
     - 42.3 ps (72.5 ps between registers)
     - 48.9 ps (52.4 ps between registers)

At both corners the late limit is set by the hold of ``scan_in[15]``, which
is budgeted on ``clk`` and captured by the first register of the AXI scan
chain behind its delay buffers. At FF the early limit is set by the hold of
``scan_out[15]``, which the last register of that chain drives, and at SS by
the hold of a ``u_csr`` register that takes the AXI slave's request.
Functional mode holds ``scan_en`` low, but the checks at the scan ports
remain timed. Between registers alone the window is the one in brackets.
The window is timed on the extraction that sign-off uses.

The chip's tree must balance the block's insertion delay, from each clock
pin to the register and macro clock pins (propagated clocks, no derates,
routed and extracted as sign-off extracts, ``make clock-corners``). The
macro clock pins sit behind their clock gates and arrive at the late end of
the registers' range, and past it by up to 4.6 ps at SS and 2.4 ps at TT.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` registers, min / mean / max (ps)
     - ``clk`` macros, min / mean / max (ps)
     - ``s_axi_aclk`` min / mean / max (ps)
   * - SS
     - 325.4 / 340.3 / 365.4
     - 344.4 / 357.2 / 370.0
     - 245.2 / 245.6 / 246.0
   * - TT
     - 243.3 / 256.8 / 273.7
     - 257.1 / 267.9 / 276.1
     - 184.6 / 185.1 / 185.4
   * - FF
     - 195.7 / 210.3 / 225.1
     - 207.5 / 218.0 / 224.2
     - 150.4 / 151.0 / 151.3

The port budgets of ``constraints/func.sdc`` count from the mean arrival at
the registers, so a chip tree that ends at a neighbour's register at the
same time as our mean arrival sees the budgets as written.

Hold inside the block is at least +12.6 ps at FF, +22.2 ps at TT and +36.7
ps at SS in both modes, after the 8 ps hold uncertainty of the constraints,
and setup at SS +31.3 ps (sign-off's ``slack`` check, run lp2-signoff; the
ECO round's own timing gave the same), with the clock pins driven by a BUFx4
(``clk``) and a BUFx2 (``s_axi_aclk``). That leaves the 4 to 6 ps that flat
timing of a chip has read inside a block. At the ports, output hold is at
least +46.8 ps in the functional mode (``scan_out[4]``) and +43.5 ps in
shift (``s_axi_rdata[29]``), both at FF, and output setup at least +139.3
ps at SS; the registers at the ports of ``clk`` lie within 19.8 ps of their
mean arrival at SS (12.7 ps at FF). The block has not been timed inside a
chip.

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

There are 16 chains: 15 on ``clk`` of 1,953 or 1,954 registers each, and one
on ``s_axi_aclk`` of 90. ``scan_in[n]`` feeds chain ``n`` and ``scan_out[n]``
ends it. The flops have only an inverted output, so a chain may invert: the
polarity of each chain is traced from the routed netlist by
``scripts/scan_chains.py``. In shift mode the tester drives the scan clock
into both ``clk`` and ``s_axi_aclk``, and every port is timed within 3 ns of
it (``constraints/shift.sdc``). While ``scan_en`` is high the clock gates
pass the clock and the macros' chip enables are held off.

Power
-----

On the testbench's workload at the typical corner, release 1.2 draws
96.35 mW (sign-off's ``power`` check, run lp2-signoff), against release
1.1's 141.4 mW, all of it on the one VDD rail. Its static drop at its own
pins is 0.63% of the rail on VDD (4.38 mV) and 0.67% on VSS (4.67 mV), with
the supply held ideal at the M9 pins (sign-off's ``ir`` check). The chip's grid may drop at
most 3% of the rail, less the block's own drop, up to the block's pins,
since the two drops add up.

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
