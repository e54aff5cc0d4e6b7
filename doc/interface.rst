Luing-SPR interface
===================

``spr_recon`` rebuilds AVS3 string-prediction coding units. The entropy
decoder sends string commands and literal pixels on the west edge, and the
unit streams finished luma and chroma pixels to the loop filter on the east
edge. A small AXI4-Lite slave on the north edge gives control, status, error
flags and counters. This document gives what is seen at the ports and
registers. How the unit is built is in the specification (*Luing-SPR
specification*).

All samples are 8 bits. Chroma is 4:2:0 and travels as Cb/Cr pairs, with Cb
in the low byte of each 16-bit pair.

Ports
-----

Every input goes straight into a register and every output comes straight
from one, except the two east ready inputs, which drive the load enables of
the east port registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.05 GHz (0.952 ns)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, synchronous, active low
   * - ``cmd_valid`` / ``cmd_ready``
     - in / out
     - 1 / 1
     - ``clk``
     - String command handshake
   * - ``cmd_data``
     - in
     - 64
     - ``clk``
     - Command word (below)
   * - ``lit_valid`` / ``lit_ready``
     - in / out
     - 1 / 1
     - ``clk``
     - Literal word handshake
   * - ``lit_data``
     - in
     - 64
     - ``clk``
     - Literal word, eight luma samples or four chroma pairs
   * - ``lit_chroma``
     - in
     - 1
     - ``clk``
     - 1 when ``lit_data`` holds chroma pairs
   * - ``luma_valid`` / ``luma_ready``
     - out / in
     - 1 / 1
     - ``clk``
     - Luma group handshake
   * - ``luma_data``
     - out
     - 256
     - ``clk``
     - 32 luma samples of one group, sample ``j`` in bits ``8j+7:8j``
   * - ``luma_mask``
     - out
     - 32
     - ``clk``
     - Bit ``j`` set when sample ``j`` is carried
   * - ``luma_row`` / ``luma_col``
     - out
     - 7 / 2
     - ``clk``
     - Row (0 to 127) and group column (0 to 3) in the CTU
   * - ``chroma_valid`` / ``chroma_ready``
     - out / in
     - 1 / 1
     - ``clk``
     - Chroma group handshake
   * - ``chroma_data``
     - out
     - 128
     - ``clk``
     - 8 Cb/Cr pairs of one group, pair ``j`` in bits ``16j+15:16j``
   * - ``chroma_mask``
     - out
     - 8
     - ``clk``
     - Bit ``j`` set when pair ``j`` is carried
   * - ``chroma_row`` / ``chroma_col``
     - out
     - 6 / 3
     - ``clk``
     - Chroma row (0 to 63) and group column (0 to 7) in the CTU
   * - ``s_axi_aclk``
     - in
     - 1
     -
     - AXI clock, ``clk`` divided by two, rising edges aligned with ``clk``
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``s_axi_aclk``
     - AXI reset, synchronous, active low
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - both
     -
     - ``s_axi_aclk``
     - AXI4-Lite slave, 12-bit addresses, 32-bit data, no ``prot`` signals
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in`` / ``scan_out``
     - in / out
     - 16 / 16
     -
     - Scan chains, 0 to 14 on the core clock and 15 on the AXI clock

Handshakes follow the usual valid/ready rule. A transfer happens at a rising
edge of ``clk`` where both are high. Once ``valid`` is high, it stays high and
the payload stays unchanged until the transfer. ``ready`` may rise and fall
at any time, and the unit never makes its own ``cmd_ready``, ``lit_ready``,
``luma_valid`` or ``chroma_valid`` depend on the other side's signal in the
same cycle.

Neither east ready may wait for data on the other east port, or on the west
side. The loop filter must accept each bus on its own. The literal stream
carries all luma words of a string ahead of its chroma words, so a loop
filter that held ``luma_ready`` low until chroma arrived could stall the
unit forever.

Commands
--------

A command is a 64-bit word. Bits 63 and 62 give its kind. Reserved bits must
be 0 and are ignored.

.. list-table::
   :header-rows: 1

   * - ``cmd_data[63:62]``
     - Kind
     - Fields
   * - 0
     - String
     - ``[12:0]`` copy length ``L`` (0 to 4096), ``[25:13]`` literal count
       ``K`` (0 to 4096), ``[26]`` explicit vector, ``[30:27]`` predictor
       index, ``[39:31]`` vector x (signed), ``[47:40]`` vector y (signed)
   * - 1
     - CU header
     - ``[4:0]`` x / 4, ``[9:5]`` y / 4, ``[12:10]`` log2(width) - 2,
       ``[15:13]`` log2(height) - 2
   * - 2
     - CTU boundary
     - none
   * - 3
     - reserved
     - raises ``ERR.OPCODE`` and is otherwise ignored

CTU boundary
  The role of the two CTU slots swaps. The current CTU becomes the left one,
  and the old left CTU is no longer readable. There is no current CU until
  the next CU header. The predictor list is kept.

CU header
  Starts a CU at luma position (x, y) of the current CTU. Widths and heights
  are 4, 8, 16, 32 or 64. The CU must lie inside the CTU and be aligned to its
  own width and height. A header that breaks these rules raises
  ``ERR.CU_HEADER`` and leaves no current CU. The scan position of the CU
  starts at 0.

String
  Copies ``L`` luma pixels and then takes ``K`` literal pixels, in horizontal
  raster order inside the current CU from the scan position, which then
  advances by ``L + K``. Luma pixel ``p`` of a W-wide CU at (x, y) lies at
  (x + p mod W, y + p div W). For ``L > 0`` the vector (vx, vy) comes from the
  command when bit 26 is set, and otherwise from entry ``index`` of the
  predictor list. Destination pixel (px, py) copies luma pixel (px + vx,
  py + vy), where negative x addresses the left CTU (x from -128 to -1).
  A string with ``L = 0`` uses no vector and leaves the list alone.

Chroma follows luma at the luma positions where both x and y are even. The
chroma pair at (px / 2, py / 2) belongs to the string that produces luma
pixel (px, py). A copied pair comes from the pair that holds the luma source
position, which is pair (px / 2 + floor(vx / 2), py / 2 + floor(vy / 2)). A
string therefore moves the chroma pairs of the even-even positions among its
luma positions, and those pairs are consecutive in the chroma raster of the
CU (half the CU's width and height).

Predictor list
  Twelve entries, most recent first, empty after a core reset. An index
  below the number of entries selects that entry, which then moves to the
  front. An explicit vector that equals an entry moves that entry to the
  front; any other explicit vector is inserted at the front, and the last
  entry drops out when the list is full. A string that uses an index at or
  beyond the number of entries raises ``ERR.PRED_INDEX``.

Literals
--------

Literal words arrive on ``lit_data`` in string order. The luma words of a
string come first, then its chroma words, each tagged by ``lit_chroma``. Every
string starts its luma words and its chroma words on fresh 64-bit words, and
unused samples at the end of the last word are ignored.

.. list-table::
   :header-rows: 1

   * - Word
     - Samples per word
     - Layout
   * - luma (``lit_chroma = 0``)
     - 8 samples
     - sample ``i`` in bits ``8i+7:8i``, first in scan order in bits 7:0
   * - chroma (``lit_chroma = 1``)
     - 4 pairs
     - pair ``i`` in bits ``16i+15:16i``, Cb in the low byte

A string with ``K`` literals at scan position ``p`` has ``ceil(K / 8)`` luma
words and ``ceil(Kc / 4)`` chroma words, where ``Kc`` counts the even-even
positions among its literal positions ``p + L`` to ``p + L + K - 1``. The
count is the same when the string runs past its CU, with the raster of the
CU continued below its last row. The decoder always sends exactly these
words, and the unit consumes all of them, even for a string that it drops.

East transfers
--------------

Pixels leave in the order in which they are produced, one transfer for each
beat. A transfer carries one destination group, which is 32 luma samples
(or 8 chroma pairs) of one row, aligned in the CTU row, with a mask of the
samples that it carries. The same group can therefore arrive as several
masked transfers, for example for a narrow CU, a short string or a string
that ends inside the group. A CTU is not marked on the east buses. Data bits
outside the mask are not defined.

Each luma and each chroma sample of every string leaves exactly once. A
dropped string (see Errors) sends nothing.

Latency and throughput
----------------------

A string's first luma transfer completes no more than 14 core cycles after
the edge that accepted its command. The bound holds when the string is not
queued behind an earlier string's beats, both east readies stay high, its
literal words were accepted before its command, and its first beat meets no
overlap stall (a source word written by one of the two beats just before it
and not served by the history). The unit takes 12 cycles in that case, or 13
when the first beat needs two reads of one macro.

Strings whose sources lie in the left CTU move 32 luma pixels per cycle, and
their chroma 8 pairs (16 samples) per cycle, in CUs of width 32 or 64. A
source inside the current CU that trails its destination by ``d`` pixels in
the CU's scan order (vector (-d, 0), or (0, -1) in a ``d``-wide CU, and the
like) moves a full beat per cycle for any ``d`` from 1 to 64. Where the source
of a row starts outside the CU (vector (-d, 0) at the start of each row), the
part outside is read from the store, in beats cut at the CU's edge. Such a
beat takes two issue cycles when it needs two reads of one macro. A row read
wholly from the store can also wait for write-back room, so it can take more
than a cycle a beat.

Errors
------

Each error sets a sticky flag in ``ERR`` and never stops the unit. A string
that is dropped still consumes its literal words.

.. list-table::
   :header-rows: 1

   * - Flag
     - Cause
     - Outcome
   * - ``OPCODE``
     - command kind 3
     - command ignored
   * - ``CU_HEADER``
     - size code above 4, CU past the CTU edge or not aligned
     - no current CU
   * - ``NO_CU``
     - string with no current CU
     - string dropped
   * - ``PRED_INDEX``
     - index that the string uses (``L > 0``, bit 26 clear) at or beyond
       the number of entries, or above 11
     - string dropped, list unchanged
   * - ``PAST_CU``
     - ``p + L + K`` beyond the CU's pixel count
     - string dropped, scan position still advances
   * - ``SRC_RANGE``
     - a source pixel outside the current and left CTU
     - pixels of the string undefined
   * - ``SRC_UNREADY``
     - a source pixel not yet rebuilt: in the current CU at or after its
       destination, or in a CU of the current CTU that is not finished
     - pixels of the string undefined

Undefined pixels still leave on the east buses and are written to the store,
so later copies of them are undefined too.

A dropped string is otherwise handled like a valid one. Its scan position
advances by ``L + K``, so every later string of a CU that was overrun is
dropped too, and it updates the predictor list unless it raised
``PRED_INDEX``. One string can raise several flags. A dropped string raises
no ``SRC_RANGE`` or ``SRC_UNREADY``, and a string without a current CU raises
no ``PAST_CU``. Without a current CU, a string keeps the size and scan
position of the last CU with a valid header (a 4x4 CU at the origin after a
core reset) for its chroma word count, and advances that position by
``L + K``. Both are kept across CTU boundaries. A CU is marked rebuilt
only when it took at least one string.

When a register write and a core event meet in one cycle, the write acts
first and the event then counts or sets its flag. Address bits 1:0 are
ignored.

Where requests meet
-------------------

A copy of a pixel that an earlier string produced always returns the value
that string wrote, however recently, including a source in the left CTU whose
write-back was still in flight at the CTU boundary. A read of a store word
in flight is served from the history or the write-back buffer, or waits at
issue for at most two cycles (an overlap stall).

A narrow CU shares store words with its neighbours. The unit merges its
pixels into the old word (read-modify-write), and the result is the same as
if every earlier write had already landed.

Two reads of one store macro in one beat take two issue cycles. Reads of a
macro always go first, and write-back waits for a free cycle in the
write-back buffer, so a write never delays a read.

Registers
---------

The slave answers every access with OKAY. Unmapped addresses read 0 and
ignore writes. Byte strobes are honoured on ``CTRL`` only, and any write to a
counter clears it.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53505231
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - ``[0] HALT``: ``cmd_ready`` stays low while set
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - ``[0] BUSY`` (a command, beat or east transfer pending),
       ``[15:8]`` command FIFO level, ``[23:16]`` luma literal FIFO level,
       ``[31:24]`` chroma literal FIFO level. The literal levels leave out
       the up to six words per plane already moved to the literal window,
       which takes words ahead of their string's command.
   * - 0x00C
     - ``ERR``
     - W1C
     - 0
     - ``[0] OPCODE``, ``[1] CU_HEADER``, ``[2] NO_CU``, ``[3] PRED_INDEX``,
       ``[4] PAST_CU``, ``[5] SRC_RANGE``, ``[6] SRC_UNREADY``
   * - 0x010
     - ``STRINGS``
     - RO, write clears
     - 0
     - strings taken, dropped ones included
   * - 0x014
     - ``LUMA_BEATS``
     - RO, write clears
     - 0
     - luma beats that send a transfer
   * - 0x018
     - ``CHROMA_BEATS``
     - RO, write clears
     - 0
     - chroma beats that send a transfer
   * - 0x01C
     - ``STALLS``
     - RO, write clears
     - 0
     - cycles in which a luma beat waited at issue, including the extra
       issue cycle of a beat that reads one macro twice

Bits without a field read 0 and ignore writes. Counters wrap at 2^32. A read
of a register and a core event in the same cycle return the value before the
event.

The slave serves one transaction at a time. A write is taken when both its
address and its data have arrived, and a read when its address has arrived.
When a write and a read arrive at the same edge, the write goes first.

Resets
------

The two resets are independent once both have been applied. Each is
synchronous and active low, and its effect is staged so that no port takes a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Clears
     - Power-up order
   * - ``s_axi_aresetn``
     - ``s_axi_aclk``
     - the AXI4-Lite slave and its request toggles
     - asserted for at least two ``s_axi_aclk`` edges before, or while,
       ``rst_n`` is released for the first time
   * - ``rst_n``
     - ``clk``
     - the core domain (all but the sample store)
     - released for the first time only after ``s_axi_aresetn`` has been
       asserted as above; the release order of the two is then free

At power-up ``s_axi_aresetn`` must be asserted for at least two
``s_axi_aclk`` edges before, or while, ``rst_n`` is released for the first
time. The registers take requests from the slave by a toggle, and a slave
that has never been reset can hold a random request, which the core would
apply after its own reset (a write to ``CTRL.HALT`` among them). The
gate-level reset simulation shows this: from an unknown start, a core reset
alone leaves ``cmd_ready`` unknown two edges after release, while the same
reset after a slave reset leaves every core output known.

Core reset (``rst_n``)
  Let E0 be the first ``clk`` edge that samples ``rst_n`` low. At E0,
  ``cmd_ready``, ``lit_ready``, ``luma_valid`` and ``chroma_valid`` fall. A
  command or literal word offered at E0 while the ready was high is taken at
  E0 and then lost with the rest of the pipe. From E0 + 1 the whole core
  domain is in reset: the FIFOs, the predictor list, the CU state, both pipes,
  the output queues and the registers ``CTRL``, ``ERR`` and the counters. The
  sample store is not cleared. Until the first CTU boundary after the reset,
  the samples of the left CTU are undefined. Let R0 be the first edge that
  samples ``rst_n`` high again. The logic runs from R0 + 1, the readies are
  high after R0 + 1, and the first transfer can be taken at R0 + 2.

AXI reset (``s_axi_aresetn``)
  Let A0 be the first ``s_axi_aclk`` edge that samples it low. At A0 the
  slave's ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid``
  fall. From the next ``s_axi_aclk`` edge the slave is in reset, and a
  transaction in flight is dropped without a response. A write taken before
  A0 may already have landed. The reset itself changes no register, and the
  core traffic goes on. After release, ``awready``, ``wready`` and ``arready`` rise one
  ``s_axi_aclk`` cycle after the first edge that samples ``s_axi_aresetn``
  high.

A core reset while a transaction is in flight
  The registers apply a request at any core edge up to E0, and the slave
  then answers it, during the reset if need be. The slave keeps any other
  request that it has taken, and keeps its readies low, until the core
  domain has left reset. It then applies the request and answers it, so a
  write lands in the register's reset value and a read returns the value
  after reset.
