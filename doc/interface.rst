Lacebark-CCE ports and registers
================================

Lacebark-CCE takes 16 lanes of 12-bit pixels from the sensor PHY on the west
edge, removes column offsets and row banding, and sends 16 corrected pixels a
cycle to the electron-counting block on the east edge. This document gives what
is seen at the ports and registers, in enough detail to build a testbench from.
The internal design is given in the Lacebark-CCE design plan, section Units.

Number formats
--------------

======================  ========  ===========================================
Quantity                Format    Bits
======================  ========  ===========================================
Raw pixel               u12       12, unsigned
Column offset           u12.4     16, unsigned, 4 fraction bits
Corrected pixel         s12.3     16, two's complement, 3 fraction bits
Segment mean, median    s12.3     16
Output pixel            s12.3     16
======================  ========  ===========================================

Ports
-----

Every port is synchronous to the clock named in its row, except the three reset
pins, which are asynchronous and are synchronized inside the block.

=================  ====  ======  ========  ===================================================
Port               Dir   Width   Clock     Function
=================  ====  ======  ========  ===================================================
rx_clk             in    1       --        forwarded sensor clock, 1.0 GHz ±100 ppm
rx_rst_n           in    1       async     sensor-port reset, active low
rx_data            in    192     rx_clk    lane L in bits 12L+11:12L, sampled on the rising edge
core_clk           in    1       --        core clock, 1.0 GHz
core_rst_n         in    1       async     core reset, active low
out_data           out   256     core_clk  pixel j in bits 16j+15:16j, s12.3
out_valid          out   1       core_clk  a beat is offered
out_ready          in    1       core_clk  the sink takes the beat
out_row_start      out   1       core_clk  first word of a row
out_row_end        out   1       core_clk  last word of a row
out_frame_start    out   1       core_clk  first word of the first image row sent in a frame
out_frame_end      out   1       core_clk  last word of the frame's last image row
out_row            out   13      core_clk  position of the row in its frame (see Rows and frames)
apb_clk            in    1       --        register clock, 100 MHz
apb_rst_n          in    1       async     APB slave reset, active low
apb_paddr          in    14      apb_clk   byte address
apb_psel           in    1       apb_clk   APB3
apb_penable        in    1       apb_clk   APB3
apb_pwrite         in    1       apb_clk   APB3
apb_pwdata         in    32      apb_clk   APB3
apb_prdata         out   32      apb_clk   APB3
apb_pready         out   1       apb_clk   APB3
apb_pslverr        out   1       apb_clk   APB3
scan_en            in    1       --        scan shift enable, 0 in functional mode
scan_in            in    16      --        scan chain inputs
scan_out           out   16      --        scan chain outputs
=================  ====  ======  ========  ===================================================

All outputs come straight from flip-flops. In functional mode scan_en must be 0.
scan_in is not read and scan_out is 0 in the RTL, since the chains are stitched
in the layout.

Sensor link
-----------

Each rx_clk cycle carries one 12-bit word on every lane. Word k of a row holds
columns 16k to 16k+15, with column 16k+L on lane L, so a row of 4096 columns is
256 words. Before each row every lane sends a preamble and a code word inside the
row blanking:

==========  ==========================================================
Word        Value
==========  ==========================================================
1           0xFFF
2           0x000
3           0x000
4           code word
5 to 260    the 256 pixel words of the row (none after 0xA00)
==========  ==========================================================

The blanking words other than the preamble may hold any value, subject to
Known limitations.

============  =======================================================
Code word     Meaning
============  =======================================================
0xC00         first row of a frame, image row (frame start)
0xD00         first row of a frame, shielded row (frame start)
0x800         image row
0x900         shielded row
0xA00         end of frame, no row follows
============  =======================================================

A lane searches for the preamble only between rows, because pixel words can
hold the same values. Each lane reports its code word in the rx_clk cycle that
captures it, and the lanes are aligned to the latest one. Lanes may be skewed
by up to three words from the earliest lane, and the skew may change from row
to row provided every lane keeps the 16 words of blanking given below. A code
window opens at the earliest lane's code word (cycle t0), takes every lane that
reports in cycles t0 to t0+3, and closes at t0+3. A lane whose code word came
at t0+k (k = 0 to 3) has its 256 pixel words at t0+k+1 to t0+k+256. The window
is a sync error when any lane has not sent its code word by its close, when a
code word has a nonzero low byte or an upper nibble other than 8, 9, 0xA, 0xC
or 0xD, or when the lanes' code words differ.

After a good row code (0x800, 0x900, 0xC00 or 0xD00) each lane skips its own
pixel words, and no report of the lane is taken until they have passed. Lane k
takes a code word again from cycle t0+k+260, the first whose whole preamble
follows its last pixel word. A preamble may therefore start in the word right after a lane's
last pixel word (a frame-end code word 4 words after the last pixel word is
taken), and the pixel words of a row that is taken are never searched. A good
0xA00 is followed by no skip.

Once the link is locked, a sync-error window is followed by a guard that lasts
259 cycles after the window closes. In the guard the lanes go on searching and
windows still form, but only a good window (a good row code or a good 0xA00) is
taken, and it acts as it would outside the guard. Any other window in the
guard is dropped without effect. It is not a sync error, drops no row, does not
restart the frame timeout, is not counted in out_row and leaves the guard as it
is. The guard keeps the pixel words of a row whose code word was spoiled from
adding sync errors.

The link is locked by the first good row code after rx_rst_n, whether or not a
frame is open to take its row. A good 0xA00 does not lock it. Until then a
sync-error window is followed by no guard, and reports are taken again from
the second cycle after the window closes. A reset that ends in mid-row can
make a lane take pixel words for a preamble. Each such window is still a sync
error, counted even with no frame open.

The sensor must keep at least 16 words of blanking between the last pixel word
of a row and the first pixel word of the next one, the preamble included, and
must send the frame-end code within 200 rx_clk cycles of the last pixel of the
frame's last row. Each frame must start with at least one shielded row, or else
leave at least 144 words of blanking between the last pixel word of the
previous frame and the first pixel word of its first row, the preamble
included. This repays the backlog that sink stalls build up at rx_clk +100 ppm
(see Output).

Rows and frames
---------------

A frame opens at a frame-start code (0xC00 or 0xD00) while CTRL.ENABLE is 1.
At that point the block samples HIT_THRESHOLD, CLIP_LIMIT, UPDATE_WEIGHTS,
CTRL.UPDATE_ENABLE, CTRL.BANDING_ENABLE and FRAME_TIMEOUT, and keeps these
values for the whole frame. A register write whose setup phase comes 10 ns or
more before the rx_clk edge that captures the frame-start code word is seen by
that frame, and one that comes 10 ns or more after that edge is not. A write in
between applies to the whole frame or to none of it. A frame holds shielded
rows first, then image rows.

Rows are handled as follows.

* A shielded row updates the offsets and is not sent east.
* An image row is corrected, updates the offsets, and is sent east. If the row
  buffer that it needs is still being read out (all three row buffers hold
  rows that have not been read out), the row is dropped whole: it still
  updates the offsets but none of its words is sent, DROPPED_ROW_COUNT
  increments and STATUS.ROW_OVERRUN is set. The drop is decided and counted
  when the row starts, so a dropped row that is then cut short still counts in
  DROPPED_ROW_COUNT.
* A row cut short by rx_rst_n or by the frame timeout is not sent. The offset
  updates of the words it had delivered stay.
* A row that loses a word (FIFO_OVERFLOW) is not sent either, and its words
  after the lost one still update offsets (see STATUS).
* A row code (0x800 or 0x900) with no open frame is ignored.
* A shielded row after an image row of the same frame is a sync error. The row
  is ignored and the frame stays open.
* A sync-error window (see Sensor link) drops its row. The frame stays open.

Every sync error sets STATUS.SYNC_ERROR and increments SYNC_ERROR_COUNT.

out_row gives each sent row's position in its frame: the number of code windows
of the frame before this row, counting its shielded rows, image rows, and rows
lost to sync errors, overruns or lost words, but no window dropped in a guard
(see Sensor link). The frame-start row is row 0. The count wraps at 8192. A
sink can therefore place every row even when rows are dropped.

out_frame_start is set on the first word of the first image row that is sent
in the frame, which is not always the frame's first image row.

A frame closes normally at the code 0xA00. FRAME_COUNT then increments, and if
the row window just before the 0xA00 was an image row that is sent, its last
word carries out_frame_end. A frame whose last row was dropped has no
out_frame_end, and the sink sees the next frame's out_frame_start instead.
A frame also closes, with a sync error and without out_frame_end, on any of:

* a frame-start code while it is open (the new frame then opens if ENABLE is 1);
* rx_rst_n;
* the frame timeout, when no code window comes within FRAME_TIMEOUT x 256 + 1
  core_clk cycles of the previous one.

Every code window restarts the timer, a sync-error window as well as a row
code, except a window dropped in a guard. The timer runs on through a row's
words. FRAME_TIMEOUT x 256 must therefore exceed the longest spacing of code
windows in a frame, blanking and the frame-end code included. For example, at
FRAME_TIMEOUT 2 (513 cycles) rows 272 cycles apart keep the frame open. A row
code 548 cycles after the previous one finds the frame closed and is ignored,
unless a sync-error window came 260 to 512 cycles after the previous code word.
That window restarts the timer, and the row code is taken even if it comes in
the guard that follows.

FRAME_TIMEOUT 0 and 1 act as 2, because 513 cycles is the shortest timeout
that exceeds the least spacing of two row codes (272 cycles). The register
reads back the value that was written. We chose this over refusing such a
write with PSLVERR, since PSLVERR is kept for table accesses outside IDLE, and
firmware that writes 0 for the shortest timeout keeps working.

A code 0xA00 with no open frame is ignored. Clearing CTRL.ENABLE lets the open
frame run to its end, and no new frame opens. Setting it takes effect at the
next frame-start code, so no partial frame is ever sent.

Processing
----------

For column c of a row, with raw pixel p and offset o read from the offset
table (o is taken as a 17-bit signed value):

.. code-block:: text

   d         = 16*p - o
   corrected = d >>> 1                      (arithmetic shift, 16-bit result)

A pixel of an image row is a hit when corrected >= HIT_THRESHOLD (signed).

**Offset update.** While UPDATE_ENABLE is 1, every pixel of every row of an
open frame updates its offset, except hits. The shift w is
UPDATE_WEIGHTS.SHIELDED_SHIFT in shielded rows and IMAGE_SHIFT in image rows.

.. code-block:: text

   r     = the low w bits of ROW_SEQUENCE, in reverse bit order
   step  = (d + r) >>> w
   step  = max(-CLIP_LIMIT, min(CLIP_LIMIT, step))
   o_new = o + step

Because 0 <= r < 2^w, the step never goes past 16 p, so o_new always lies
between o and 16 p and needs no clamp. ROW_SEQUENCE is a 16-bit count, cleared
by core_rst_n, that increments at the end of every row of an open frame that
has delivered its first word to the column correction. Shielded rows, image
rows, rows dropped by an overrun and rows cut short all count. A row lost
before its first word, such as one whose code window was a sync error, does
not. Because r runs through every value from 0 to 2^w - 1 over 2^w rows, the
mean step is d / 2^w with no dead band, and a column with a constant input
settles at exactly 16 p. For example, with w = 6, o = 1600 and p = 101, d = 16,
so the offset first rises by one LSB in 16 rows of every 64, then more slowly
as d falls, and reaches 1616 within 224 rows.
An update is written back before the same column is read in the next row.

**Segment statistic.** A segment is 16 consecutive words (256 columns), so a
row has 16 segments. Each word of a sent image row is split into two trim
groups of eight pixels, lanes 0 to 7 and lanes 8 to 15. In each group let n be
the number of pixels that are not hits. Sort the non-hits in ascending order,
and take c = n div 2 of them starting at rank (n - c) div 2 (rank 0 is the
lowest). Their sum and c add into the segment's sum and count. At the end of
the segment:

.. code-block:: text

   mean = sign(sum) * floor((2*|sum| + count) / (2*count))   (nearest, ties away from zero)

A segment with a count of zero is empty. Example: a group with pixels 10, 20,
..., 80 and one hit (80) has n = 7 and c = 3, so ranks 2 to 4 (30, 40 and 50)
are summed.

**Row banding.** With m nonempty segments, sort their means in ascending order
and take a = rank (m - 1) div 2 and b = rank m div 2. The median is
(a + b) >>> 1. When m is 0 the median is 0 and EMPTY_ROW_COUNT increments,
whatever BANDING_ENABLE is. Only sent rows are counted, so a row dropped by an
overrun or cut short is never an empty row. If the frame's BANDING_ENABLE is 0
the median is taken as 0.

**Output pixel.** out = clamp(corrected - median, -32768, 32767).

Output
------

The east port is a valid/ready stream. A beat is taken in a cycle where
out_valid and out_ready are both 1. A row is 256 beats, in word order, the
first with out_row_start and the last with out_row_end. While out_valid is 1
and out_ready is 0, out_valid stays 1 and out_data, the four marks and out_row
stay unchanged. out_valid does not depend on out_ready in the same cycle.
While out_valid is 0, out_data, the four marks and out_row carry no meaning,
and the sink must not act on them.

With the sink always ready, a row leaves at one beat a cycle, and its first
beat leaves at most 48 core_clk cycles after the rx_clk edge that captured the
row's last pixel. Any time for which rx_clk stands still during the four cycles
after that edge is added to this bound. If rx_clk stops between a frame's last
pixel and its end code, the last row carries out_frame_end only if the end code
reaches the block before that row's last beat is offered.

The sink may hold out_ready low for up to 16 of the cycles in which a row's
beats are offered, in every row, without any row being dropped, provided the
sensor keeps to the blanking rules above. Longer stalls end in dropped rows
(ROW_OVERRUN).

Resets
------

Each reset pin must be held low for at least 40 ns with all three clocks
running. The resets may be asserted alone or together, in any order.

============  ====================================================================
Reset         Effect
============  ====================================================================
rx_rst_n      Clears the sensor port. The core drops the row in progress (its
              offset updates so far stay), and an open frame closes with a sync
              error. A row whose last pixel word (on its latest lane) was
              captured at least 16 rx_clk cycles before the pin falls is still
              sent, and one captured nearer may be sent or dropped. After the
              reset the lanes search for a preamble, and a preamble whose code
              word comes four or more rx_clk cycles after the pin rises is
              taken. The engine waits for a frame-start code, and until the
              link is locked a sync-error window is followed by no guard (see
              Sensor link).
core_rst_n    Clears the core: registers to their reset values, counters and
              STATUS to 0, every row in flight. out_valid is 0 from the third
              core_clk edge after the pin falls until a new row is ready. While
              the core is in reset the sensor port discards every word, and
              every APB access ends with PSLVERR. The sensor port keeps its
              preamble search and link lock, and takes words again from the
              first rx_clk cycle after the pin rises. Offset table contents are
              kept. After the reset the engine waits for a frame-start code.
apb_rst_n     Clears the APB slave. apb_pready is 0 while the slave is in reset.
              A transfer in progress is abandoned: a write that had already
              been passed to the core may or may not be performed. The master
              must drop apb_psel while the pin is low, because the slave starts
              a transfer on apb_psel and would carry out a held one after the
              reset. Registers keep their values, and an open frame goes on
              with its rows sent.
============  ====================================================================

An APB transfer may start in the first apb_clk cycle after any reset ends. After
core_rst_n the slave holds apb_pready low until the core has left reset, and
then carries the transfer out. A request from before a reset is never carried
out after it.

APB
---

The slave follows APB3. apb_pready is held low for several apb_clk cycles while
each access crosses to core_clk and back (typically 5 to 7). apb_paddr[1:0] are
ignored. An access to an address that is not listed below reads 0 and writes
nothing, without error. apb_pslverr is set, with apb_prdata 0, in these cases:

* any access while the core is in reset, or a transfer that core_rst_n
  interrupts;
* an OFFSET access unless CTRL.ENABLE is 0 and STATUS.IDLE is 1 when the core
  handles it. The access then changes nothing.

A write that core_rst_n interrupts may already have been carried out, which
APB allows (AMBA APB Protocol Specification, section Error response). A
register written that way goes back to its reset value with the rest of the
core. An OFFSET word keeps the new value, because the table keeps its contents
through the reset, so firmware writes the word again after a PSLVERR that a
core reset caused.

Registers
---------

=============  =================  ======  ================================================
Offset         Name               Access  Contents
=============  =================  ======  ================================================
0x000          CTRL               RW      see below
0x004          STATUS             RO/W1C  see below
0x008          HIT_THRESHOLD      RW      [15:0] s12.3, reset 0x7FFF
0x00C          CLIP_LIMIT         RW      [15:0] u12.4 largest step, reset 0x0200
0x010          UPDATE_WEIGHTS     RW      [3:0] SHIELDED_SHIFT, reset 3; [11:8] IMAGE_SHIFT, reset 6
0x014          FRAME_TIMEOUT      RW      [15:0] in units of 256 core_clk cycles, reset 0x1000; 0 and 1 act as 2
0x020          FRAME_COUNT        RO      frames closed by their end code
0x024          ROW_COUNT          RO      image rows sent (counted at the beat with out_row_end)
0x028          HIT_COUNT          RO      hits in sent image rows
0x02C          SYNC_ERROR_COUNT   RO      sync errors
0x030          DROPPED_ROW_COUNT  RO      image rows dropped by ROW_OVERRUN
0x034          EMPTY_ROW_COUNT    RO      sent image rows with no nonempty segment
0x2000-0x3FFC  OFFSET             RW      word w: column 2w in [15:0], column 2w+1 in [31:16]
=============  =================  ======  ================================================

Unlisted bits read 0. The counters are 32 bits and wrap.

CTRL

=====  ===============  =====  =========================================================
Bit    Name             Reset  Function
=====  ===============  =====  =========================================================
0      ENABLE           0      frames open only while 1 (see Rows and frames)
1      UPDATE_ENABLE    1      offsets are updated
2      BANDING_ENABLE   1      the row median is subtracted
3      CLEAR_COUNTERS   0      writing 1 clears the six counters; reads 0
=====  ===============  =====  =========================================================

STATUS

=====  ===============  ======  ========================================================
Bit    Name             Access  Function
=====  ===============  ======  ========================================================
0      IDLE             RO      no frame is open and no row is in the block or at the port
                                (rows that open no frame are ignored and leave IDLE at 1)
1      FRAME_ACTIVE     RO      a frame is open
8      SYNC_ERROR       W1C     a sync error has occurred
9      FIFO_OVERFLOW    W1C     the sensor port's FIFO was full and a word was lost
10     ROW_OVERRUN      W1C     a row was dropped because its buffer was busy
=====  ===============  ======  ========================================================

A FIFO overflow can only happen if rx_clk runs faster than the specification
allows. The row that lost a word is dropped as a sync error. After a lost word
the rest of that row still updates offsets, each column from a later word of
its lane, so those offsets are wrong until they settle again or the table is
reloaded.

rx_clk may run slower than specified or stop between words. That only leaves
gaps between the words that reach the core, and a row with gaps is corrected
and sent like any other (see Output for the latency bound and out_frame_end).

IDLE is not tied to a particular cycle after a row's last beat or a frame's
end. It reads 1 only when no frame is open and no row or table access is in
progress, so software polls it before a table access.

Requests that meet
------------------

===============================================  ==========================================
Case                                             Outcome
===============================================  ==========================================
Register write near a frame-start code           the whole frame takes the old or the new
                                                 value (see Rows and frames)
OFFSET access while ENABLE is 1 or IDLE is 0     PSLVERR, nothing changes
ENABLE cleared during a frame                    the frame runs to its end
OFFSET access and a frame-start code             cannot meet: with ENABLE 0 no frame opens
CLEAR_COUNTERS and an increment, same cycle      the counter is 0 afterwards
STATUS W1C and a new event, same cycle           the flag stays 1
Stall and a row overrun                          the stalled beat is held; the new row is
                                                 dropped whole
Table write                                      read-modify-write of one offset-bank word,
                                                 finished before the access ends
Table write and core_rst_n                       PSLVERR, the word holds the old or the new
                                                 value
False code word ahead of a row code              one sync error, and the row is taken except
                                                 as in Known limitations
Each reset in mid-transfer                       see Resets
===============================================  ==========================================

Known limitations
-----------------

**A false code word just ahead of a real one.** A lane takes the word after
0xFFF, 0x000, 0x000 as a code word wherever it searches, in the blanking or in
pixel words. A real code window is lost when such a false code word comes from
three cycles before the earliest lane's real code word up to the close of the
real window, because the real code words then join the false window. Before
lock it is also lost when the false code word comes four cycles before, which
puts the earliest real code word in the one refused cycle after a sync-error
window. The false window counts as one sync error. After lock the lost code
words add none, since late lanes that form a window of their own fall in the
guard and are dropped. Before lock such a window is a second sync error. If the
false code word equals the row's code and comes on a lane whose real code word
is the latest of the window, the window is good instead, and that lane's words
are taken up to four words early, starting with its real preamble. After lock
a row whose code word is also spoiled, and which comes in the guard of a false
window in the blanking ahead of it, is dropped without a count and is missing
from out_row. If the lost row is a frame start, its frame is lost as well. A
sensor that sends 0x000 in the seven words ahead of each preamble never shows
any of this.

**A good code word in the pixel words after rx_rst_n.** If every lane's pixel
words after a reset hold a preamble and the same row code (a uniform test
pattern, for example), the window is good. It locks the link, and the lanes
then skip 256 words as after any good row code, which can hide the next frame
start.

**A good code word in the pixel words of a spoiled row.** After lock the lanes
search the pixel words of a row whose code window was a sync error, because
these words fall in the guard. A preamble with the same good code word on every
lane within four cycles is then taken as a code window.

Earlier releases
----------------

Releases 1.1 and 1.0 differ from the above in two points of the sensor link.

* After a good row code one skip covers all lanes, and a code word is taken
  again only from 263 cycles after the first lane's code word. A frame-end
  code word 4 to 6 words after the last pixel word is therefore refused, and
  the frame stays open until the frame timeout or a frame-start code closes it
  with a sync error.
* After lock, a sync-error window is followed by the same skip, in which every
  report is refused for 259 cycles after the window closes. A real row code
  that comes after a false code word in the blanking is lost whole.

With release 1.1 or 1.0, have the sensor send the frame-end code word 7 or more
words after the last pixel word, and 0x000 in every blanking word ahead of each
preamble.

Release 1.0 differs in two further points.

* FRAME_TIMEOUT 0 and 1 both give a timeout of 257 cycles, which is shorter
  than the least spacing of two row codes. Every frame then closes with a sync
  error in the blanking after its first row. That row is sent if it is an
  image row, without out_frame_end, and the rest of the frame is ignored, so
  FRAME_COUNT does not count it. Firmware for release 1.0 must write 2 or more.
* Every sync-error window is followed by the skip, also before the link is
  locked. The skip ends 259 words after the window closes. When rx_rst_n ends
  while the sensor is sending a row and one lane's pixel words hold 0xFFF,
  0x000, 0x000, the resulting skip can swallow the next frame-start code and
  its whole frame. With release 1.0, release rx_rst_n only while the sensor
  sends no row, or have the sensor send no row after the reset and its next
  frame-start code at least 523 rx_clk cycles after rx_rst_n rises.
