=========================
Urbania-TDS specification
=========================

Urbania-TDS is the TDI stage synchronizer and stitcher of a wafer-inspection
image computer, built in IHP SG13G2 for a 100 MHz core clock. It takes four
adjacent 512-column sensor bands from two staggered sensor rows and turns them
into one image line of 1,952 ground columns, aligned along track. The chip holds
two of these blocks.

Each band has its own partition, ``tds_band`` (instances ``u_band0`` to
``u_band3``, band k in ``u_bandk``). A partition keeps the last 32 lines of its
band in four line memories and resamples them along track with a 4-tap cubic
interpolator, so that every band's output line lands on the same ground
position. The top level, ``urbania_tds``, logs where each sensor row was at
every line start, works out which fractional line each band must read for every
output line, blends the three 32-column seams and sends 128-bit words east. It
also holds the memory BIST controller and a request/acknowledge register port.

Everything runs on the core clock ``clk`` except the capture of the
interferometer readings, which arrive on their own 40 MHz clock ``pos_clk``.
The ports, registers and their timing rules are specified in *Urbania-TDS
interface*, and the neighbours' view in *Urbania-TDS integration notes*.

Bands 0 and 2 belong to sensor row A and bands 1 and 3 to row B, so band k is
on row r(k) = k mod 2. Band k's column c sees ground column 480k + c, so band
k's columns 480 to 511 and band k+1's columns 0 to 31 see the same ground.


Units and pipeline
==================

A band line is 512 pixels of 8 bits. It arrives as 64 input words of 8 pixels
and is stored as 128 memory words of 4 pixels. The interpolator lanes per band
are set by ``LANES`` in ``tds_pkg``, 4 at plan and 2 allowed. A band line then
takes 512/LANES cycles, which is 128 cycles at plan, and every output line is
made of 128 word slots.

.. list-table:: Partition units (``tds_band``)
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Job
   * - ``band_write``
     - Input buffer, line and word counters, memory write control, credits to
       the top, write hold
   * - ``line_store``
     - Four memory wrappers, read addressing, read-data capture flops beside
       the memory pins
   * - ``shift_gen``
     - Rounded shift per column, integer line per word, phase per column, tap
       clamping
   * - ``cubic_lane``
     - LANES copies, 17-phase 4-tap cubic convolution, rounding and clamping to
       8 bits
   * - ``band_out``
     - Output register, status to the top
   * - ``band_mbist``
     - BIST collar for the four memories, owner of their BIST enables

.. list-table:: Top units (``urbania_tds``)
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Job
   * - ``sensor_pipe``
     - West input registers and skid buffers, line pairing and framing,
       credited stages across the spine to each partition
   * - ``pos_capture``, ``pos_fifo``
     - Reading pairs in the ``pos_clk`` domain, asynchronous FIFO into ``clk``
   * - ``pos_log``
     - Logs the latest reading pair at every row start, fills a single
       missing start, valid and stale bits, log read arbitration
   * - ``bracket``
     - Finds the two logged line starts around each output line's position
   * - ``recip_r4``
     - Radix-4 digit-recurrence reciprocal of the measured line pitch
   * - ``line_param``
     - Fraction, yaw slope, line position D and slope S for every band, window
       check, output line start
   * - ``seam_blend``
     - Blends the three seams
   * - ``stitch_out``
     - Word starts against FIFO places, output FIFO at the east edge, framing
   * - ``reg_port``
     - Register file behind the request/acknowledge port
   * - ``mbist_ctrl``
     - March C- over all 18 memories, collar for the two logs

A sensor word enters at the west edge, is paired with its row's logged line
start, and crosses the spine to its partition, where ``band_write`` stores one
input word as two memory words in two cycles. At 4 lanes the write side and the
read side both move 4 pixels a cycle, so at full rate both memory ports are busy
and the sensor ready is high half the time.

For each output line ``stitch_out`` starts word 0 in all four partitions in the
same cycle and then one word per slot. Each partition reads the four memories
for the word, captures the data beside the memories, interpolates, and returns 4
pixels. The spine blends the seams and writes the 128-bit word into the output
FIFO. A line-memory read address must reach ``out_data`` in at most 10 cycles.
The pipeline below needs nine.

.. list-table:: Read latency (cycle in which each stage's register loads)
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Stage
   * - 0
     - Read address registered at the memory
   * - 1
     - Read data captured beside the memory
   * - 2 to 4
     - Multiply, sum, round and clamp, partition output register
   * - 5
     - Spine register at the partition pins
   * - 6 and 7
     - Seam blend
   * - 8
     - Output FIFO and ``out_data`` register

At 2 lanes a memory word takes two cycles in the lanes, ``word_go`` comes at
most every second cycle, and a line takes 256 cycles. Everything else is the
same.


Line store and windows
======================

Line n of a band is written to memory n mod 4, at slot (n div 4) mod 8 and word
w, so the address is {slot, w}. Each memory is an
``RM_IHPSG13_2P_1024x32_c2_bm_bist``. Port A writes and port B reads. Memory
word w holds the pixels of columns 4w to 4w+3, pixel j in bits 8j+7 to 8j, and
input word v is written as memory words 2v and 2v+1. The four lines around any
shift lie in four different memories, so one read of every memory serves one
output word.

A band counts a line complete when its word 63 is written. It reports the
newest complete line (``newest_line``) and the number of consecutive complete
lines ending there (``line_count``, saturating at 63). A line that does not
follow the newest one, as after a dropped or cut line, restarts the count at 1.
The oldest line that can be read is newest - min(line_count - 1, 30), since the
line being written takes the place of line newest - 31.

A line that does not follow the newest one takes the place of a line that may
still be readable. With newest line 66 and line 67 left out, line 68 goes into
the place of line 36. So before the first word of such a line L is written, the
count drops to (newest - L) mod 32 if it is larger, which is the number of lines
above the one whose place L takes. Line 36 and everything older then stop being
readable (count 30, oldest line 37), and a tap on them is clamped. The write
itself comes 5 cycles after the drop. An output line that started before the
drop has its window's places guarded by the second rule of "Write hold", and
one that starts after it clamps against the lower count.

When L lies a multiple of 32 lines above the newest line, the count drops to 0.
``line_param`` judges the bands on counts that are a few cycles old, so it
makes no offer while any band's count stands at 0, and an output line that has
been offered to ``stitch_out`` but not yet taken is taken back and judged
again. The 5 cycles cover the path from the band's count to the withdrawal, so
a line that is taken meanwhile still finds the newest line intact. Such a line
starts on an empty window, reads the newest line alone, and keeps its own lowest
tap as hold_line (see "Write hold"), so line L is written once its reads are
done.

The sensors number their lines modulo 64. Inside the block line numbers are 9
bits wide, counted on from each row's log. The spine keeps ``row_line``, the
newest logged line of each row extended to 9 bits, and ``sensor_pipe`` extends
each accepted line by its lag behind that line, which is 0 to 47 (see "Lags
longer than the log"). The position search extends its log entries in the same
way, so band lines, log entries and windows all share one numbering. Every
distance between two lines is taken modulo 512 and read as a signed value from
-256 to 255. A search entry lies at most 64 lines below its row's newest line,
and the delays and the largest slope put a band's taps at most about 52 lines
above the entry and 50 below it, so windows lie between about 52 lines above
the row's newest line and 114 below it. A band's lines lie 0 to 47 lines below
it when they are written. Once a band's newest line lies 128 lines below it,
the spine flags the band's store as stale until the band finishes a new line.
No window can reach such a store, so ``line_param`` treats the band as empty,
and the band does not let a new line follow its stale newest line. The store
itself is kept, because a line offered before a long stall still reads its
window there. Every distance that the tests below compare is therefore read
right, however many lines the sensors leave out and however long the output
stalls.

For each output line and band, ``line_param`` takes the integer lines i_first
and i_last of the band's memory words 0 and 127 (word numbers, not output
order). When S >= 0 the lowest tap line is lo_k = i_first - 1 and the highest
is hi_k = i_last + 2. When S < 0 the two words swap roles. The sign of S makes
the choice, because the two integers are only known modulo 64.

The four partitions run in lockstep and the sensors deliver a line to every band
at about the same time, so the limit applies to the four windows together. The
span from the lowest to the highest tap line over all four bands, each counted
back from that band's newest line, must be at most 30 lines. That leaves the
line being written and one spare place, so the next line can be written while
the current output line is read. A window that filled all 32 places would make
each write wait for the output line and halve the rate.

The specification allows a row stagger of up to 8 lines and a yaw slope of up to
1/128 line per column. The first and last ground columns are 1,951 columns apart.

.. list-table:: Largest span of the four windows
   :header-rows: 1
   :widths: 70 30

   * - Contribution
     - Lines
   * - Row stagger
     - 8
   * - Yaw slope over 1,951 columns at 1/128 line per column
     - 15.24
   * - Taps i-1 to i+2 (3) and the integer rounding (1)
     - 4
   * - Span
     - 27.2 of 30

The remaining 2.8 lines cover the skew between the bands' newest lines. At each
line start ``line_param`` computes the span and sets the sticky flag SPAN when it
exceeds 30, rather than wait. A tap outside the stored lines is clamped to the
nearest stored line and sets CLAMP, so no wait is unbounded. A band clamps
against its ``newest_line`` and ``line_count`` as they stand when the output
line starts (``line_go``) and keeps that window for the whole line, although
newer lines complete meanwhile.


Line start
----------

An output line starts when both rows' brackets are found and all four bands are
ready. A band with no complete line waits. Otherwise band k is ready when any of
these holds:

* its highest tap is stored (hi_k - newest_k <= 0),
* waiting longer would push its lowest tap out of the store
  (newest_k - lo_k >= 30),
* after the first output line, the first write of its next line is held by the
  write hold (``write_held``), since a held band gets no newer line however
  long the others wait.

For example, when the sensors leave out lines 25 to 61 while line m reads lines
21 to 24, line m + 1 (lines 22 to 25) waits for line 25. Once line 62 is stored
its window lies 37 to 40 lines below the newest line, so the band is ready, and
m + 1 starts with every tap clamped to line 62 and CLAMP set. Output goes on
line by line over the left-out lines. When instead line 43 follows line 15 and
line m reads from line 12, line 43 is held (31 above hold_line), the band
reports it, and line m + 1 starts with its taps above line 15 clamped.

Before the first output line has started, a line m is skipped, and m moves on,
when its position lies before a row's first logged entry or when its window
reaches below a band's oldest stored line, that is, when newest_k - lo_k exceeds
min(line_count_k - 1, 30). A window that lies ahead of the store is waited for
and not skipped. The test is made again while the line waits, so a line can be
skipped after it has waited.
Output therefore begins only once every band's window and both rows' brackets
lie in data written since reset. FIRST_LINE reports m of the first line that
starts. The same state returns when a position search loses its place in the
log (see "Lags longer than the log").


Write hold
----------

While output lines start (after the first, and not while the output skips
lines after losing its place), ``band_write`` holds its writes by two rules.

The first write of line L waits while L - hold_line is 31 or 32.
hold_line is the lowest line that the latest started output line reads in that
band: its lo_k (keep_line), raised to the band's oldest readable line newest -
min(line_count - 1, 30), with all three as the band saw them at ``line_go``,
since a lower tap is clamped to that line. Both lines are compared by their
distance below that newest line, so a keep_line above the store (a window that
lies ahead of the stored lines) stays hold_line. A line that started on an empty
window keeps its keep_line too, since the line that emptied the window must
still be written. Holding at 31 keeps the newest
line at hold_line + 30, so hold_line can still be read. A distance of 32 arises
when line hold_line + 31 was dropped, and line L would then overwrite hold_line
itself. While the write waits the input buffer fills, the credits stop and the
sensor ready falls, and the band reports ``write_held`` to ``line_param``. A
line further above hold_line, which only left-out lines can bring, is written.
It takes the place of a line above hold_line, and the count rule of "Line store
and windows" stops that line being read.

Every write, not only a line's first, also waits while the output line in
flight still reads the band and the write's memory place (line mod 32) holds
one of the lines that it reads. Those are the lines from hold_line to the
newest line at ``line_go``, or the newest line alone when keep_line lies above
it. The reads end with the tap request of the line's 128th word, and a write
also waits in a cycle in which a tap request reads its memory place. In steady
traffic the first rule keeps every write out of those places. The second
matters after dropped lines and after a stall longer than the log, when a line
can arrive at any distance from hold_line and take the place of a line that the
line in flight reads. The write then goes on once the line in flight has been
read.

Raising keep_line matters when the output line's lowest tap lies below the
band's window. With newest line 40 and 31 lines stored, a line whose lowest tap
is 9 reads line 10 in its place. Line 41 may already be in writing, since it
takes the place of line 9, but line 42 must then wait, although 42 - 9 = 33.
When the window lies ahead of the store, with keep_line 46 and newest line 34,
hold_line is 46, and the band writes lines up to 76 while the line in flight
reads line 34.

For example, with keep_line = 10 a band writes lines up to 40 and holds line 41
until a later output line moves keep_line on. It reports ``write_held`` and
counts as ready meanwhile.


Limits of the window span
-------------------------

Every distance is read right (see "Line store and windows"), so a window that
reaches further than the store holds is clamped as described, and SPAN is set
when the four windows span more than 30 lines. A span of 31 lines or more makes
each write wait for the line in flight, and a window that lies 31 or more lines
from its band's newest line reads only clamped taps, but no pixel is misread.


Lags longer than the log
------------------------

Each row's log keeps 63 lines and the sensors' line numbers are 6 bits, so a
band line or a position search that lags its row by 64 lines or more would be
paired with a newer entry of the same number. This happens when the east port stalls for
longer than the store and the log can cover: the bands hold their writes, the
sensors wait with their lines, and the rows go on logging. Two rules keep every
lag short of the log.

``sensor_pipe`` measures each presented word's line against its row's newest
logged line, modulo 64. A word whose line lies 48 or more lines below (or 1 to
16 lines ahead) is taken at once, whatever the credits, and dropped. Its line is
dropped with PAIR, or, if its sol word had already gone on, cut short, and a
partition restarts its line count after a cut line. Only while a word taken in
place of a withdrawn late word waits in the input register (see "Flow control
and buffer depths") is a late word left waiting, and the waiting word is itself
dropped in this way once its line falls 48 lines behind. The sensors' backlog
therefore drains at the word rate during the stall, and no band line lags by
more than 48 lines when it is written. That lag is also what extends the line's
number to 9 bits.

``bracket`` counts exactly how many lines its lower entry lies below its row's
newest logged line, from the line numbers of every row write, including those
logged while the output waits. At 63 lines the search has lost its place, since
the entries above its pointer are being written over. The test is made while the
search runs and also while a found line waits for its bands, because those bands
may be holding their writes for that line, which would then never be ready. The
waiting line is given up, and only a line already offered to the output still
starts. The search for the same m starts again at the entry 47 lines below the
newest (or the next valid one above it) and sets BRACKET, and ``line_param``
returns to the state before the first output line.
Lines are skipped by the tests of "Line start" until one starts. The line in
flight keeps its hold until its reads are done, and from then on no band holds
its writes until a line starts. FIRST_LINE and RUNNING keep their values.

For example, after a stall of 80 lines at one line per 160 cycles, row A has
logged up to line 100 while the output still wants line 24. The bands drop
every sensor line 48 or more lines behind and then take lines from about 53 on,
each starting a new count. The search for line 25's position finds its pointer
at 24, 76 lines behind, and starts again at entry 53. Lines up to about 53 are
skipped, and output resumes at the right ground positions with BRACKET and PAIR
set.

When the sensors send nothing through such a stall and resume close to their
row, say with line 98 when row A has logged line 100, the restarted search's
window lies about 47 lines below line 98. Before line 98 is stored the window
lies far above the bands' lines from before the stall, so the line waits. Once
it is stored the window lies below the store, and lines are skipped until a
window lies within the new lines. A band whose lines from before the stall have
fallen 128 lines behind counts as empty and is waited for in the same way.


Largest slope
-------------

At the largest slope (``|S|`` = 21,845, 1/48 line per column) band 3's line
position lies S * 1,440 / 256 = 122,878 units of 1/4,096 line, which is 30.0
lines, from band 0's, and each band's own window spans about 14 lines (511/48 +
3). The four windows then cover about 44 lines, more than the store can serve,
unless the band delays pull the windows together.
With DELAY_0 = +8 lines and DELAY_3 = -8 lines the span comes back within 30
lines and every pixel is defined; the seams run checks this at S = +21,845
together with the SLOPE flag. Without such delays, what the design does follows
from the rules above and depends on the sign of S.

With S < 0, band 3's window lies about 30 lines below band 0's. Output keeps
its full rate. Band 3's taps below its store are clamped to its oldest readable
line (CLAMP), and SPAN is set.

With S > 0, band 3's window reaches about 44 lines above band 0's lowest tap.
Band 3 waits for its highest tap while band 0's writes are held at
keep_line + 31. A band held there counts as ready, and a band that is not held
keeps taking lines until its window is stored or its own writes are held, so the
write hold cannot stall the output for good as long as the sensor interface
keeps feeding the bands that are not held. Band 0 then runs behind its sensor by about
14 lines plus the row stagger. It catches up only when the sensor pauses, because
at full rate a band takes lines no faster than the sensor sends them.

Before the first output line, a saturated slope of either sign gets every line
skipped, because some band's window always reaches outside its store. Since the
skip test measures back from the newest line, output can start once the slope
has come back within its limit; no run covers that sequence.


Resampling
==========

The top sends every band a line position D (9-bit line number with 12
fraction bits, 21 bits) and a slope S (signed 16 bits, in 2^-20 line per
column). ``shift_gen`` works in 2^-20 line:

* x(c) = D * 256 + S * c (mod 2^29) for column c from 0 to 511,
* r(c) = ((x(c) + 2^15) >> 16) mod 8192, the shift rounded to sixteenths,
* for memory word w, the lower-shift column c_low is 4w when S >= 0 and 4w + 3
  when S < 0, and i_w = floor(r(c_low) / 16) mod 512,
* ph(c) = (r(c) - 16 * i_w) mod 8192 is the phase of column c in word w,
* the taps are lines i_w - 1, i_w, i_w + 1 and i_w + 2 (mod 512).

Within a word the shift moves away from c_low by at most three columns times
``|S|``. The top saturates ``|S|`` at 21,845, the largest integer below
2^20/48, so three columns move the shift by at most 65,535 units, less than one
sixteenth (65,536). The rounded shift therefore differs from r(c_low) by 0 or 1,
and since r(c_low) - 16 i_w is 0 to 15, every phase is 0 to 16. The lanes have
17 phases. Phase 16 has the weights 0, 0, 1, 0, which is line i_w + 1 itself,
so no fifth line is ever needed. A larger slope could need phase 17, whose taps
reach line i_w + 3, a fifth line. The window rule above needs ``|S|`` <= 1/128
for full rate. Slopes between 1/128 and 1/48 are still resampled correctly but
can exceed the span, and at 1/48 the windows no longer fit the store (see the
largest slope above).

Rounding comes before the integer is taken. With S = 0 and D = 36 + 4090/4096,
every column rounds to 592 sixteenths, so i_w = 37 and every phase is 0. A
phase can only reach 16 where a column crosses an integer inside its word, as in
this example with D = 36 + 3891/4096 and S = 21,845:

.. list-table:: Example of shift generation (S = 21,845)
   :header-rows: 1
   :widths: 14 30 14 22 20

   * - Word
     - r(c) for its columns
     - i_w
     - Phases
     - Taps
   * - 0
     - 591, 592, 592, 592
     - 36
     - 15, 16, 16, 16
     - 35 to 38
   * - 1
     - 593, 593, 593, 594
     - 37
     - 1, 1, 1, 2
     - 36 to 39

Each ``cubic_lane`` is the cubic convolution kernel with a = -1/2 at phase
k = ph (0 to 16), with weights in 1/8192 that sum to 8192:

* w_m1 = -k^3 + 32k^2 - 256k
* w_0 = 3k^3 - 80k^2 + 8192
* w_p1 = -3k^3 + 64k^2 + 256k
* w_p2 = k^3 - 16k^2

The pixel is clamp_0_255((w_m1 p[i-1] + w_0 p[i] + w_p1 p[i+1] + w_p2 p[i+2] +
4096) >>> 13). Phase 8 gives -512, 4608, 4608, -512.

Output word t of a line (0 to 127) takes memory word (8k + t) mod 128 in band
k, so band k starts its line at column 32k and wraps at 512. With these start
columns, band k's columns 480 to 511 and band k+1's columns 0 to 31 leave their
partitions in the same cycles, so the seam blender needs no buffer. The start
column comes from the static input ``band_index``, because the four partitions
are one hardened block.


Position path
=============

The interferometer delivers a reading pair (along-track position in counts,
yaw) on every ``pos_clk`` cycle with ``pos_valid`` high. ``pos_capture`` writes
each pair into an 8-entry asynchronous FIFO with Gray pointers and two-flop
synchronizers (``tds_sync``). The core side pops every entry as it arrives into
a latest-reading register and marks the reading fresh for both rows. A full FIFO
drops the reading and sets POS_OVERFLOW. When a row start sees a reading is
given in *Urbania-TDS interface*, section "Position input".

At each row start of row r with line number L, ``pos_log`` writes an entry
{yaw, along} at address L of row r's ``RM_IHPSG13_1P_64x64_c2_bm_bist``.

* If a fresh reading arrived since the row's previous start, the entry is that
  reading and is good. When the previous entry was good too, the row's last
  good pitch becomes the difference of the two along values.
* Otherwise the entry is stale. It repeats the previous yaw and carries the
  previous along value plus the last good pitch, so a missing reading costs
  little accuracy. With no previous entry since reset it takes the latest
  reading register and the pitch stays 0.
* A row start that comes before the first reading has been taken since reset
  logs nothing, since the latest reading register holds no position yet. Its
  lines find no valid entry and are dropped with PAIR.

Each row keeps 64 valid bits and 64 stale bits in flops. Logging L sets
valid[L] and clears valid[(L + 1) mod 64], so the last 63 logged lines are
valid. A core reset clears all of them, together with the latest reading and the
fresh marks. A position reset keeps the latest reading and clears the fresh
marks (see "Clocks and resets"), so after it row starts log stale entries
until a new reading arrives.

A single lost row start is filled in. When row r logs line L and its previous
entry since reset is line L - 2, ``pos_log`` first writes entry L - 1 as a stale
estimate (the previous along value plus the last good pitch, and the previous
yaw). In the next cycle it writes entry L by the rules above, with the estimate
as the previous entry, so the last good pitch is kept. The two writes set
valid[L - 1] and valid[L] and clear valid[L + 1]. Two or more consecutive lost
starts are not filled, which is a limitation of the design. What both cases do
at the ports is given in *Urbania-TDS interface*.

Output line m sits at position P_r(m) = ORIGIN + m * OUT_PITCH + OFFSET_r (mod
2^32) for row r, from the settings sampled for line m. The product m * OUT_PITCH
is kept by addition from line to line and is computed again with the multiplier
when OUT_PITCH changes, so the result is always the formula itself. A write of
ORIGIN or OUT_PITCH therefore moves every later line, not only the next one. The
per-row offset makes the row stagger follow the measured pitch instead of being
a fixed line count. All position comparisons use the signed 32-bit difference.
``bracket`` keeps a pointer n_r per row, starting at the first entry logged
since reset. While entry n_r + 1 is valid and P_r - p[n_r + 1] >= 0 it moves n_r
on, and while entry n_r + 1 is not valid it waits. The pointer moves back only
when the search loses its place (see "Lags longer than the log").
The bracket is found when p[n] <= P_r < p[n + 1]. An interval with a stale entry
at either end sets STALE. After the first output line has started, a position
behind p[n] gets fraction 0 and sets BRACKET.


Line parameters and the reciprocal
==================================

The registers are sampled when the computation of an output line begins. The
parameters of line m + 1 are computed while line m is produced, so lines follow
with no idle cycle when the data is there. For each row:

* pitch = p[n + 1] - p[n], as an unsigned 32-bit difference. A pitch of 2^24
  or more, which includes a negative difference, is clamped to 2^24 - 1 and sets
  PITCH. A pitch of 0, which can only occur together with BRACKET, is taken as 1
  and sets PITCH as well.
* e = floor(log2(pitch)) and dn = floor(pitch * 2^(15 - e)), so 2^15 <= dn < 2^16.
* R = floor(2^32 / dn). R lies in (2^16, 2^17] and is held in 18 bits
  (R = 2^17 exactly when dn = 2^15).
* frac_r = min(4095, ((P_r - p[n]) * R) >> (e + 5)), the fraction in 1/4096
  line, truncated.

The yaw slope comes from row A alone. With Y the yaw of entry n_A and K =
YAW_SCALE, T = saturate_signed_24((Y * K) >>> 16) is the along-track offset per
column in 1/256 count. S = (T * R_A) >>> (e_A + 5) is saturated to -21,845 to
21,845 and sets SLOPE when it saturates. The line position of band k is

D_k = (n_r(k) * 4096 + frac_r(k) + DELAY_k + ((S * 480 * k) >>> 8)) mod 2^18,

with DELAY_k sign-extended, so the slope runs on across the bands' ground
columns.

For example, with p[n] = 1,000,000, p[n + 1] = 1,005,000 and P_r - p[n] =
1,250, the pitch is 5,000, e = 12, dn = 40,000 and R = 107,374. The fraction is
(1,250 * 107,374) >> 17 = 1,023. The exact value is 1,024, and the model
matches the truncated one.

``recip_r4`` computes R by the radix-4 digit recurrence of "Low Latency
Digit-Recurrence Reciprocal and Square-Root Reciprocal Algorithm and
Architecture", section "Reciprocal: Radix-4 Implementation". The residual
follows w[j+1] = 4w[j] - q(j+1) d in carry-save form, the digits are -2 to 2,
and each digit is selected from 7 bits of the shifted residual and 3 bits of the
divisor. The quotient is built by on-the-fly conversion, and a final correction
on the residual's sign makes R exactly the truncated quotient, bit for bit with
the model. Each digit (residual update and selection) takes one cycle. We use
the digit recurrence alone and leave out the Newton-Raphson step that the paper
overlaps with it. The two rows share one unit, each reciprocal takes about 15
cycles, and a line leaves 128.


Seams and output
================

Seam s (0 to 2) joins bands s and s + 1 in output words 120 - 8s to 127 - 8s,
where slot s holds band s's columns 480 to 511 and slot s + 1 holds band s+1's
columns 0 to 31. For seam column j (0 to 31), with a the band s pixel and b the
band s+1 pixel, ``seam_blend`` computes

v = a + (((b - a) * (2j + 1) + 32) >>> 6)

in signed arithmetic, and both slots carry v. With a = 200 and b = 40, column 0
gives 198 and column 31 gives 43. A line therefore has 2,048 pixel slots for
1,952 ground columns. The word map is given in *Urbania-TDS interface*.

``stitch_out`` sends ``word_go`` to all four partitions together (with
``line_go`` on word 0), only while the words in the FIFO plus the words in
flight are fewer than 16. A line costs exactly 128 word slots, and word 0 of the
next line may follow word 127 in the very next slot.


Flow control and buffer depths
==============================

Both directions across the spine are registered on each side of every partition
edge, so ready cannot travel through them in one cycle. Both use credits.

The input loop runs from ``sensor_pipe`` to the partition and back.

.. list-table:: Input credit loop
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Stage
   * - 0
     - ``sensor_pipe`` sends a word and spends a credit
   * - 1
     - Spine register at the partition pins
   * - 2
     - Partition input register, the word enters the buffer
   * - 3
     - The word leaves the buffer, ``in_credit`` register
   * - 4
     - Spine register on the way back
   * - 5
     - Credit counter in ``sensor_pipe``

A credit returns 5 cycles after it was spent. The top starts with IN_CREDITS =
8 credits per band and ``band_write`` holds 8 words, so even a burst of one word
a cycle never waits for a credit, with 3 to spare. The band drains one word every
two cycles, and the buffer absorbs the difference. The west input register and a
skid buffer absorb the registered ``senK_ready``. A ready raised for a late word
(see "Lags longer than the log") can take another word in the next cycle, when
the sensor interface has withdrawn the late one. Such a word stays in the input
register, with ``senK_ready`` low, until the skid buffer has room for it.

The output loop runs from the start of a word to the moment its FIFO place is
free again. It adds three cycles before the read latency table (the
``word_go`` register, the spine register and the partition input register) and
one after it (the counter update when the word leaves the FIFO), about 13 cycles
in all. With a 16-word FIFO of 128 bits (2,048 flops in the spine) and the count
of words in flight, one word a cycle keeps flowing with 3 places to spare, and
no word ever finds the FIFO full when ``out_ready`` falls.


Memory BIST
===========

In ``bist`` mode (``test_mbist_mode`` high) the datapath is first brought to
rest. The sensor ready goes low, no ``word_go`` is sent, row starts are
ignored, words already in flight drain, and the words already started leave the
east port. STATUS.BIST_READY then rises. One flop holds the datapath at rest. The
core reset sets it, and it then follows ``test_mbist_mode``, BIST_READY, a
pending start and BIST_BUSY, so the datapath also rests in the first cycle after
a core reset and until a started BIST has ended, even if ``test_mbist_mode``
falls meanwhile. A
write of CTRL.BIST_START makes ``mbist_ctrl`` pulse ``bist_start`` to the four
collars and run its own collar for the two logs.

Each collar keeps its memories idle (MEN and BIST_MEN low) for one cycle, raises
BIST_EN from a flop, waits one more idle cycle, and runs March C- with the
elements {up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)}. The
data "0" is 0x5555... and "1" is 0xAAAA.... A two-port memory is tested
through port A and then through port B. The log memories use their single port.
The collar compares locally, so only a narrow command bus and four fail bits
cross a partition edge. At the end it idles one cycle, lowers BIST_EN, idles one
more cycle and reports done. With one operation a cycle, a line memory takes 2
x 10 x 1,024 = 20,480 cycles and a log 640, so BIST_DONE rises about 20,500
cycles (0.2 ms) after the start.

Fail bits are sticky until the next start. BIST leaves the memory contents
undefined, so functional traffic resumes only after a core reset.


Test
====

Scan uses ``sg13g2_sdfrbp_1`` flops inserted and stitched by location in the
flow, with the scan ports declared in the RTL. Each partition has 4 chains and
the top 4 of its own (3 on ``clk`` and 1 on ``pos_clk``), 20 in all at the
block's ports. Chains 4k to 4k + 3 pass through ``u_bandk``, chains 16 to 18 lie
in the top on ``clk`` and chain 19 on ``pos_clk``. No chain mixes clocks or ends
on a synchronizer's first stage. The flops are swapped for their scan versions
ahead of global placement, so that the placer sees their larger area, and
stitched after legal placement.

Shift time is set by the longest chain. A partition chain holds 467 or 468
flops, and the top has about 6,400 flops of its own on ``clk``, so three chains
of the top alone would hold about 2,140 each, 4.6 times a partition chain. The
top's ``clk`` flops are therefore spread over all 19 ``clk`` chains. Each chain
through a partition continues from the partition's scan output through the
top's flops nearest that pin, up to the mean length less the partition's own,
and the rest form chains 16 to 18. The mean is (16 x 467 + 6,397) / 19, about
730 flops. The top's scan stage balances the chains from the partition's chain
report, and the floorplan check holds every ``clk`` chain within 10% of the
mean. Chain 19 keeps the 595 ``pos_clk`` flops.

Clock gates are ``sg13g2_slgcp_1`` behind ``tds_clock_gate``, used only on
register banks that load rarely: the settings and register file, the line
parameters, each row's log state, the entries of the output FIFO (which most
words pass by) and the BIST state. Their test enable is ``test_mode``. A gate is
also open while the core is in reset (GATE = enable or not ``rst_n``), so the
registers behind it take their reset at a clock edge as well. A simulation that
starts them from random values with the reset already low gives their
asynchronous reset no edge to act on. With ``test_mode`` high the core reset's
synchronizers are bypassed and ``rst_n`` reaches the flops directly, while
``pos_rst_n`` stays a sampled input.


Clocks and resets
=================

.. list-table:: Clocks by mode
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mode
     - Controls
     - ``clk`` period
     - ``pos_clk`` period
   * - ``func``
     - none
     - 10 ns
     - 25 ns
   * - ``bist``
     - none, as ``func``; ``test_mbist_mode`` is timed as an input
     - 10 ns
     - 25 ns
   * - ``shift``
     - ``test_mode`` = 1, ``test_scan_enable`` = 1
     - 40 ns
     - 40 ns

The setup uncertainty is 300 ps and the hold uncertainty 50 ps on both clocks.
The register port runs on ``clk``. The memories' BIST clock pins take ``clk``
as well.

The core reset ``rst_n`` is active low, asserted asynchronously and released
through ``tds_reset_sync`` (two stages). The partitions receive the top's
synchronized core reset and synchronize it again. The position side
(``pos_capture`` and the FIFO's write side) is reset by the core reset
synchronized into ``pos_clk``, and the FIFO's read side by the core reset
again, so the FIFO's flops reset only together with the log that reads them.

The position reset ``pos_rst_n`` is not an asynchronous reset of any flop.
It is sampled as data by two-flop synchronizers, one on each clock, and must
stay low for at least two ``pos_clk`` periods (50 ns). In release 1.0 it
reset the FIFO's write side asynchronously and its read side through a
synchronizer whose assertion was asynchronous to ``clk``. The pointer and
memory flops then cleared at different instants while the log, on the core
reset, kept loading ``latest`` whenever the FIFO showed a word, so a zero or
mixed reading could be logged as good. Now each domain reacts to the
position reset on its own clock edges:

* ``pos_clk``: ``u_pos_run_sync`` samples ``pos_rst_n`` into ``pos_run``.
  While ``pos_run`` is low, ``pos_capture`` pushes no reading. Readings
  presented from the third ``pos_clk`` edge after ``pos_rst_n`` falls up to
  the second edge after it rises are ignored.
* ``clk``: ``pos_take`` is high only when ``pos_rst_n`` sampled by
  ``u_pos_rst_clk_sync`` is high, ``pos_run`` sampled by
  ``u_pos_run_clk_sync`` is high, and was so for three more cycles
  (``pos_run_late``). While ``pos_take`` is low the log clears both fresh
  marks and loads nothing into ``latest``, and the FIFO keeps popping, so
  every reading that was pushed before the position side stopped is drained
  and dropped. ``pos_take`` falls by the third ``clk`` edge after
  ``pos_rst_n`` falls, and rises three cycles after ``pos_run`` is seen high.
  The edge counts here hold in simulation; in silicon a synchronizer may take
  one edge more, which the three extra cycles cover.

Between its fall and the first reading taken after ``pos_rst_n`` rises, the
log holds no fresh reading, so every row start logs a stale entry and the
lines whose intervals touch those entries carry STALE. The write pointer and
the memory hold their values through a position reset, so only the
single-bit Gray pointer steps cross to the read side, as in normal
operation.

Four kinds of signal cross between the domains: the FIFO's Gray pointers, the
core reset, the POS_OVERFLOW flag and the sampled position reset. The pointers,
the flag and the position reset go through ``tds_sync`` and the core reset
through ``tds_reset_sync``. Each crossing
path is bounded to one core period (10 ns), so that the bits of a Gray pointer
reach the receiver within one period of each other.


Floorplan
=========

The sizes were first taken from the estimates and have been redone from the
first synthesis, which Yosys ran with ``read_slang`` and mapped to the slow-corner
library, before scan, clock tree and repair. The figures below are from that
first synthesis, and later runs refine them. Starting utilization is the
synthesized cell area plus the macro area over the core area, as OpenROAD
reports it before scan, clock tree and repair. A partition is a rectangle twice
as wide as tall at 52%.

.. list-table:: Partition at first synthesis (``tds_band``, 4 lanes)
   :header-rows: 1
   :widths: 50 25 25

   * - ABC script
     - Cells
     - Area (µm²)
   * - Plain ABC
     - 14,959
     - 232,116
   * - The flow's speed script
     - 18,695
     - 267,361

The partition lands between 15,000 and 18,700 cells depending on the ABC
script, close to its 15,000-cell estimate. At 2 lanes it comes to about 10,500
cells in Yosys's generic library, further from the estimate, so ``LANES`` stays
4.

.. list-table:: Top's own logic at first synthesis (``urbania_tds``)
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Cells
   * - ``line_param``
     - 8,663
   * - ``stitch_out``
     - 4,728
   * - ``pos_log``
     - 2,645
   * - ``sensor_pipe``
     - 2,282
   * - ``seam_blend``
     - 1,979
   * - ``pos_fifo``
     - 1,656
   * - ``reg_port``
     - 1,065
   * - The rest of the top
     - 4,435
   * - Top's own logic
     - 27,453

The top's own logic is well above its 16,000-cell estimate, and three units
account for most of the difference. ``stitch_out`` holds the 16-word output FIFO
of 128 bits, about 2,000 flops with their clock gates and read multiplexer.
``pos_log`` does the log bookkeeping: 64 valid and 64 stale bits per row, the
previous entry and the last good pitch of each row, and the fill of a lost row
start. ``line_param`` holds the line-parameter datapath, with the two bracket
walks, the reciprocal, and one sequential Booth multiplier for the line
position, both fractions and the slope, together with its scaling and
saturation. All of it serves the function and none of it can be cut, so the
planned size of the top's own logic becomes 27,500 cells.

The top is synthesized without Yosys's generic ABC pass (``synth -noabc``),
and mapped to cells by the flow's ABC script alone. With that pass its 32-bit
adders came out as ripple chains of about 70 cells: timed on the netlist
alone, the bracket search's gap counter missed 10 ns by 1.39 ns, and after
placement the ORIGIN adders and the pitch difference by 1.88 ns. Without it
the netlist alone has 2.79 ns to spare, for 6% more cells (39,445) and 2.7%
more area. The partition keeps the pass, since its layout meets timing with
1.3 ns to spare.

.. list-table:: Partition and die sizes
   :header-rows: 1
   :widths: 24 16 20 20 20

   * - Basis
     - Partition cells (µm²)
     - Partition core at 52% (µm²)
     - Partition (µm)
     - Die (µm)
   * - Plan (15,000 cells at about 20 µm², estimate)
     - 300,000
     - 2,609,000
     - 2,284 x 1,142
     - 4,728 x 2,524
   * - First synthesis, plain ABC (14,959 cells)
     - 232,116
     - 2,478,000
     - 2,226 x 1,113
     - 4,613 x 2,466
   * - First synthesis, the flow's speed script (18,695 cells)
     - 267,361
     - 2,546,000
     - 2,257 x 1,128
     - 4,673 x 2,497

A partition holds four memories of 685.49 x 385.37 µm, 1,056,669 µm² in all.
At plan, cells and memories make 1,356,669 µm², which at 52% needs
2,609,000 µm². At an aspect ratio of 2 that is 2,284 x 1,142 µm. The first
synthesis rows follow in the same way, and the flow derives the core from each
synthesis.

The die width is the 100 µm west margin, two partitions, the 40 µm channel and
a 20 µm east margin (100 + 2,284 + 40 + 2,284 + 20 = 4,728 µm at plan). The
height is two 20 µm margins, two partitions and the 200 µm spine (20 + 1,142 +
200 + 1,142 + 20 = 2,524 µm). The spine holds the top's own logic and the two
784.48 x 64.36 µm logs. At the planned 16,000 cells (about 320,000 µm²) they
filled 46% of its 4,608 x 200 µm. The first synthesis gives the top's cell count
only. At the plan's 20 µm² a cell its 27,453 cells take about 549,000 µm², which
with the logs fills about 71% of the 4,553 x 200 µm spine of the speed-script
die (estimate).

Placement measured more. The top's own cells took 607,541 µm² after repair,
and global placement in the 200 µm spine diverged at densities of 0.6 and 0.8.
The spine is therefore 260 µm tall, which gives 20 + 1,126.44 + 260 + 1,126.44 +
20 µm, rounded to the row grid a die of 4,654.56 x 2,551.50 µm. There the top's
cells take 599,030 µm² and setup is met after placement (run top-place-3 in the
run table).

Routing measured more again. The first top route threaded Metal5 through the
partitions between their own wires and stalled on shorts there, so the
partitions are now closed to the top's signals below TopMetal1. The spine then
carries every horizontal route past the logs, and at 260 µm global routing
lacked about 150 tracks in the rows between them. The spine is therefore 340 µm
tall, which gives a die of 4,654.56 x 2,634.66 µm (run top-route-2).

The placement below is given at plan size, and its positions scale with the
partition. At the speed-script size of the first synthesis, the read channel
between the memory rows is 318 µm tall and the east end of a partition 826 µm
wide.

.. list-table:: Partition placement (die coordinates of the lower-left corner)
   :header-rows: 1
   :widths: 20 20 30 30

   * - Instance
     - Orientation
     - Position
     - Place
   * - ``u_band0``
     - R0
     - 100, 1,362
     - north-west
   * - ``u_band1``
     - MX
     - 100, 20
     - south-west
   * - ``u_band2``
     - MY
     - 2,424, 1,362
     - north-east
   * - ``u_band3``
     - R180
     - 2,424, 20
     - south-east

Inside ``u_band0`` the four memories form a 2 x 2 block at the west end, 20 µm
from the partition edges and 20 µm apart in a row, with a 10 µm halo. The memory
pins lie on one edge. The upper row (memories 0 and 1, west to east) is placed
R0 and the lower row (memories 2 and 3) MX, so that both rows' pins face the
channel between them, which is 1,142 - 2 x 20 - 2 x 385.37 = 331 µm tall. The
capture flops and the lanes sit in that channel, so the 128 bits of read data
stay off the memories and leave Metal5 over them to the grid. The east end,
2,284 - (20 + 2 x 685.49 + 20 + 20) = 853 µm wide, holds the write side, the
collar and the output. All partition pins lie on the spine-facing edge of the
east end, so all sixteen partition interfaces meet at the die centre, where the
seam blender, the output line control and the BIST controller sit.

The spine's west end holds the input registers, the position logic, the
register port and the two logs, next to their pins. The logs are stacked at the
west end, log A under the spine's north edge (R0) and log B over its south edge
(MX), so that both pin edges face the rows between them. With log B moved east
of log A instead, global routing overflowed on a thousand times as many edges
(run record *Top first pass to GDS*). The east end holds the output FIFO and the
output registers.

Partitions route signals on Metal1 to Metal5. The top routes signals up to
TopMetal1, and over a partition on TopMetal1 only. Routing obstructions close
Metal1 to Metal5 there, except a 2 µm strip along each edge for the pins. West and east pins use Metal3 and Metal5 within the spine's height.
The 150 north pins (67 position, 83 register port) sit at the west end of the
north edge, above the 100 µm west margin that carries them down to the spine.
The 40 µm channel has about 166 vertical tracks (Metal2 and Metal4 at 0.48 µm)
and cannot take them. The west margin has rows in an 80 µm pocket under these
pins, for their port buffers and the position capture's registers, and
below it down to the spine under a soft blockage: global placement puts no
logic there, but the repairs' buffers of the pocket's long nets may stand
there. Without those rows the pocket overfilled with repair, hold and port
buffers, and legalization failed on 60 to 357 cells (runs top-route-21 to
top-route-23). ``clk``, ``rst_n`` and the test pins sit on the south edge
at the channel mouth. The pin order is given in *Urbania-TDS integration notes*.


Clock plan
==========

``clk`` enters at the south edge at the channel mouth and runs up the channel to
a root at the spine centre. From there the top's tree reaches the four partition
clock pins, which lie near the die centre, the spine registers, the logs at the
west end and the output FIFO at the east end. ``pos_clk`` comes down the west
margin and clocks only ``pos_capture`` and the FIFO's write side. Its tree
reaches the FIFO in the spine; the position capture's registers in the
pocket under its pin and down the west margin get a branch of their own from
the pin's net, with delay buffers that bring them to 0.25 to 0.3 ns ahead of
the clock's mean arrival, from which the position inputs' budgets count. The
branch's leaves each clock at most eight registers lying within 100 µm of
each other, so that no leaf net runs down the margin, and past eight leaves
middle buffers keep every buffer of the branch within the fanout limit of 8. Over the tree, they
were reached up to 1.0 ns after the mean, and the inputs' hold then needed
buffers that the pocket had no room for.

The insertion delay from ``clk`` to every flop and memory clock pin must stay
under 5.1 ns in every mode.

.. list-table:: Clock insertion budget (slow corner)
   :header-rows: 1
   :widths: 70 30

   * - Segment
     - Delay
   * - ``clk`` pin to the partition clock pins
     - 1.5 ns
   * - Partition clock pin to every flop
     - 3.0 ns
   * - Sum
     - 4.5 ns
   * - With the 5% late derate
     - 4.73 ns
   * - Margin to 5.1 ns
     - 0.37 ns

The top balances its own flops and the logs against the partition flops, whose
internal delay it takes from the partition's timing model (the clock tree path
of its slow view, 2.32 ns with the partition's extracted wires). The block's port registers therefore sit near the
mean clock arrival, which is what the port budgets count from.

Global placement leaves some registers of the north ports by their pins, 1.1
mm up the west margin, and a tree balanced to them reached the whole spine
later. Before the tree is built, the registers of ``clk`` in the margins beside
the partitions therefore move to the nearest spine row, while the port buffers
stay at the pins and the ``pos_clk`` registers stay near their own clock's pin.

The tree builder's H-tree spans the spine from the west margin to the east
port, and it can hang a leaf on a branch far from the leaf's registers: the
east end's output registers hung on branches 1.1 to 2.0 mm west of them and
were clocked at 4.5 ns against a mean of 3.27 ns (run top-route-20). A leaf
that lies more than 300 µm from its branch, once at its registers, is
therefore fed by the nearest branch buffer of the same level of its tree,
which has the same arrival, while that buffer drives fewer than ten loads.

The tree builder makes the register tree of the spine alone, with a buffer
every 300 µm. Its leaves do not always stay with their registers: on the
spine's edge rows some stood up to 1.3 mm east of them, and 100 register
clock pins saw up to 331 ps of slew (run top-route-11). After the tree is
built, the registers more than 200 µm from their leaf are grouped by
distance, each group within 200 µm of its first register. A leaf with no near
register moves to its largest group; every other group gets a leaf of its
own at its centre, fed by the old leaf's parent. The long wire then reaches
only a buffer input. One group for all far registers of a leaf put a new
leaf at the centre of four pocket registers and one 1.1 mm away in the spine,
which then saw 193 ps (run top-route-12). Left to it, the partition pins joined the macro tree with the
clock gates and were reached at 2.26 ns, and with a buffer every 100 µm the
spine's mean register arrival was 3.8 ns. The partition pins therefore get a
branch of their own from the root buffer at the clock pin: one repeater up the
channel and one leaf buffer beside the four pins. Delay buffers ahead of that
branch bring the partitions' registers to within 0.15 ns of the spine's mean,
as long as the pins stay 0.15 ns inside their 1.5 ns budget.

The memories' read access at the slow corner is 7.4 to 7.7 ns, and their input
hold times reach 1.03 ns. All 18 memories are therefore clocked about 1.3 ns
ahead of their flops, from a branch that leaves the tree at a common buffer near
the partition's clock pin (for the logs, where the spine's west branch starts).
The common buffer keeps the pessimism between the two branches small. With the memories 1.0 ns
early the hold slack at a far memory's inputs would be about +0.04 ns, so 1.3 ns
gives about +0.34 ns (estimate). The read data still has about 2.8 ns of slack
into the capture flops (estimate). Because every partition port is registered on
both sides of its edge, each crossing gets a full cycle.


Transition target
=================

The kit's cell tables reach an input transition of 2.5 ns at the slow corner,
and a repair that aims only at that limit leaves data nets at 1.6 to 2.3 ns on
long wires. Such an edge slows every stage it reaches. A ``sg13g2_nand2_1``
with 23 fF of load takes 0.18 ns from a 0.1 ns input edge, 0.47 ns from a
1.0 ns edge and 0.73 ns from a 2.5 ns edge (slow corner), and a capture flop's
setup time grows with it. The flow therefore holds every net to a transition
of at most 1.0 ns, a tenth of the 10 ns cycle, in each repair step (placement,
clock tree, global route and the ECO). A path can then carry one or two slow
edges and still keep its setup margin. The repairs use a margin of 20% (10% in
the ECO), so they aim at about 0.8 ns on their wire estimates. The memories'
own pin limits (0.60 ns at the slow corner) still apply where they are
tighter. The target is the flow's. Sign-off judges the Liberty and SDC limits,
and each run record reports the worst data transition of its level.

The top holds 1.0 ns through placement and the first repair of the clock-tree
stage, and 1.5 ns (15% of the cycle) in the repairs after the tree and in the
ECO. Its spine is 4.6 mm long, and at 1.0 ns throughout, the repairs after
the tree estimated its wires as sign-off extracts them and put in about 700
more buffers than without a target, and the global route then overflowed by
376 edges at the spine's west end between the logs. At 1.5 ns the same
nand2_1 takes 0.57 ns, 0.10 ns more than at 1.0 ns.

The ECO repairs transition and capacitance again after its hold repair, and
hold once more where that took delay away. Hold repair puts small buffers at
the head of the paths it lengthens, port wires of a millimetre among them:
on run top-route-12 two ``sg13g2_buf_1`` drove 490 and 636 fF at 4.0 ns,
past the Liberty limits, because the ECO's transition repair had run before
its hold repair.

The ECO times the routed nets on their extraction and the nets that its
repair makes on placement estimates, with the level's sign-off wire figures
where it has them (the top's 1.3 times the kit's wire capacitance and 20 ohm
via cuts). Timed from the extraction alone, a net that repair made had no
wire: on run top-route-13 fanout repair put ``sg13g2_buf_1`` cells on
millimetre reset wires, its estimate read setup +0.138 ns and the extraction
afterwards -1.088 ns. With the estimates, the repair of run top-route-14
estimated +0.077 ns and the extraction read +0.018 ns.

The estimate can still miss by about 0.1 ns where the router draws a
repaired net differently from its estimate: on run top-release-8 the ECO
estimated setup +0.091 ns and hold +0.081 ns, and its extraction read
-0.002 ns and -0.012 ns, both on input ports' paths. The ECO therefore
works in up to two rounds: a round whose extracted timing is short of the
pass mark, with every other check met, hands its result to a second round,
which repairs it on its own extraction.

Antennas
========

The top routes nets of a millimetre and more through the spine and the
margins, and a long run on one layer into a small gate breaks the antenna
ratio: a capture register 1.1 mm from its port buffer kept a ratio of 949
(limit 200) on Metal2 through the ECO's three antenna rounds (run
top-route-12). Before routing, the top therefore puts a diode beside the
farthest gate of each net that lies more than 400 µm (pin to pin, the
shortest route) from its driver, as it does beside the partitions' inputs
and the gates that partitions drive, whose abstract has no antenna areas.
The flow's timing counts a diode as a load against the cells' fanout limit
of 8, so a net gets its diode only while its loads stay within that limit: a
diode beside every far gate (run top-route-13) put 99 drivers over it. The
router's antenna rounds then repair the rest. Sign-off counts an antenna
diode as capacitance and not as fanout.


Power plan
==========

The supply is 1.2 V. Peak power is about 0.2 W, half of it in the memories
(estimate). The peak workload runs all four bands at the full lane rate with
every pixel changing on every line, the largest yaw slope and all three seams
blending. The grid is sized at 1.25 times that power. We split the memory power
by memory count and the logic power by cell count.

.. list-table:: Supply current at 1.25 times peak power (estimate)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Consumer
     - Peak (mW)
     - x 1.25 (mW)
     - Current (mA)
   * - 16 line memories
     - 88.9
     - 111.1
     - 92.6
   * - 2 logs
     - 11.1
     - 13.9
     - 11.6
   * - Partition logic (4 x 15,000 cells)
     - 78.9
     - 98.7
     - 82.2
   * - Top logic (16,000 cells)
     - 21.1
     - 26.3
     - 21.9
   * - Block
     - 200
     - 250
     - 208.3

One partition draws 43.7 mA at 1.25 times peak (23.1 mA in its memories) and
one line memory 5.8 mA. The table splits the logic power by the planned cell
counts. With the first-synthesis counts (4 x 18,695 and 27,453 cells) the top's
share of the logic power rises from 21% to 27%, and the tap currents below
still rest on the planned split.

Static IR drop must stay within 2% per rail at 1.25 times peak power. The drops
of the top and the partitions add, so each level gets 1%. Static drop scales
with current, so the limit at the workload's own power, where sign-off measures
it, is 1% / 1.25 = 0.8% at each level.

.. list-table:: IR drop allowance per rail
   :header-rows: 1
   :widths: 40 30 30

   * - Scope
     - At 1.25 x peak
     - At workload power
   * - Block (both levels)
     - 2% (24 mV)
     - 1.6% (19.2 mV)
   * - Top level
     - 1% (12 mV)
     - 0.8% (9.6 mV)
   * - Partition
     - 1% (12 mV)
     - 0.8% (9.6 mV)

The technology LEF of the kit gives the values below. For a routing layer the
DC current density limit is in mA per µm of wire width, and we size every supply
wire for 70% of it.

.. list-table:: Layer data from the technology LEF
   :header-rows: 1
   :widths: 25 20 25 30

   * - Layer
     - Direction
     - Sheet resistance (Ω/sq)
     - DCCURRENTDENSITY, 70% (mA/µm)
   * - Metal1
     - horizontal
     - 0.135
     - 1, 0.7
   * - Metal5
     - horizontal
     - 0.103
     - 2, 1.4
   * - TopMetal1
     - vertical
     - 0.021
     - 15, 10.5
   * - TopMetal2
     - horizontal
     - 0.0145
     - 16, 11.2

The partition grid has the Metal1 rails of the cell rows, TopMetal1 straps,
which are its supply pins, and Metal5 straps over the memories only. Metal5 is
horizontal, like the rails, so over the cell rows it would add nothing. The
rails reach TopMetal1 through via stacks at every crossing, and Metal5 over the
cell rows stays free for signals. Over the memories the Metal5 straps cross the
memories' vertical Metal4 supply pins, with ``VDDARRAY!`` joined to ``VDD``. At
least two straps per net cross the memory's periphery band along its pin edge,
where ``VDD!`` lies.

Each partition leaves TopMetal1 free in 12 column pairs for the top's straps.
The pairs are centred at 97 + 190j µm (j = 0 to 11) from the partition's west
edge, symmetric about its centre, so the mirrored partitions line up. Each pair
is 48 µm wide and takes a 20 µm VDD strap and a 20 µm VSS strap 4 µm apart. Per
net that is 288 µm free (12.6% of the width) and 240 µm of strap (10.5%), above
the 10% needed to carry the top's north-south current over the partitions.

The top grid has these straps:

* TopMetal1 straps in the partitions' columns, running the full die height,
* TopMetal1 straps of the partition pattern over the spine,
* a pair of 16 µm TopMetal1 straps in the channel and a pair of 20 µm straps in
  the west margin,
* TopMetal2 straps east-west over the whole core area, which tie the
  partitions' TopMetal1 pins to the top grid.

A cell rail reaches the TopMetal1 straps through via stacks where it crosses
them. The spine rows beside the logs start under the first TopMetal1 pair
east of the logs rather than at the logs' halo, so that both rails of each
such row are fed at their west end: from the halo, 61 µm of VSS rail was fed
from its east end only, and sign-off read the top's worst static drop there
(run top-release-7).

.. list-table:: Supply straps
   :header-rows: 1
   :widths: 24 16 16 22 22

   * - Strap
     - Layer
     - Width
     - Pitch per net
     - Where
   * - Cell rails
     - Metal1
     - 0.44 µm
     - 7.56 µm
     - partition and spine rows
   * - Memory straps
     - Metal5
     - 5 µm
     - 20 µm
     - over each memory
   * - Partition straps
     - TopMetal1
     - 6 µm
     - 76 µm
     - partition and spine, outside the columns
   * - Top columns
     - TopMetal1
     - 20 µm
     - 190 µm
     - full die height
   * - Top straps
     - TopMetal2
     - 10 µm
     - 60 µm
     - whole core area

Supply enters only at TopMetal2 taps on the die edge, five per rail, with VDD
and VSS side by side. A pair of TopMetal2 margin straps runs along the south
and the north edge, 12 µm wide each, and every top column crosses both and
joins the one of its own net. The net whose margin strap lies outermost
reaches it from its tap in TopMetal2. The other net's tap drops to TopMetal1,
crosses under that strap and rises to its own strap through an array of about
120 TopVia2 cuts. The taps are 30 µm wide and 6 µm deep. Every TopMetal2
strap is wider than 5 µm and runs the die's width, so the kit's rule TM2.bR
(5.0 µm beside a line wider than 5.0 µm over a parallel run of more than
50.0 µm) sets every gap: 5 µm between the taps and the outer margin strap,
between the two margin straps, within each wide pair, and at least that from
the inner margin strap to the first wide pair, whose slots begin there. The
outer margin strap lies over the partitions' outer 3 µm and the inner one
over their outer 20 µm, where the top owns TopMetal2.
The inner tap's TopMetal1 therefore also runs over the partition's edge, where
the partition has its own TopMetal1 supply pins. The floorplan stage moves each
tap pair along the edge until that TopMetal1 keeps the layer's spacing from
every partition pin of the other net, and from every supply shape of its own
net, the top's and the partitions', either overlaps or keeps the spacing. At 40 µm wide and placed without that rule, the
inner taps shorted to the partitions' pins (run top-route-11), and their 34 µm
long TopMetal1 needed slits, which the kit requires on TopMetal1 wider than
30 µm. Keeping the spacing only from the other net left the 5W/6
south tap 1.6 µm from a VDD column of the top's grid (TM1.b, runs
top-route-11 and top-route-12).

The margin straps carry each tap's current sideways to the columns, up to
about 15 mA each way beside a tap. At the 4 µm of the first layout, sign-off
read 0.5 mV per 10 µm beside each south tap, and 3.2 to 5.5 mV of VSS drop
already within the south margin (run top-route-8). At 12 µm the same current
drops a third of that.

Release 1.1 measures power in the workload's peak window, where the top's own
VSS drop read 0.847% against its 0.8% share. Most of the top's drop is spent
beside the die edges. About 70% of the grid's loss lay in the margin straps,
the TopMetal1 beside them and the taps' TopVia2 arrays, so the top's route
stage adds metal there after detailed routing, in TopMetal1 and TopMetal2 only
(``flow/urbania_tds/supply_grid.tcl``).

* Within 300 µm of the north and south edges, each TopMetal2 strap grows into
  the wide gap beside it, leaving 5 µm to the other net's strap, and a strap
  next to one of its own net grows towards it. No strap becomes wider than
  26 µm, below the 30 µm at which the kit requires slits.
* The outermost margin strap of each edge grows to 2 µm from the die edge,
  except beside the other net's taps: it keeps 2 µm from their ends and,
  over them, the 5 µm that it leaves to their full length.
* Under that strap a TopMetal1 plate of the same net runs the length of the
  edge, between the die edge and the partitions, joined to the strap by
  TopVia2 all along. It breaks only where another net's TopMetal1 stands,
  and keeps 2 µm from it.
* The inner taps' TopMetal1 risers and TopMetal2 grow along the edge, away
  from the other net's tap, as far as the other net's TopMetal1 allows.
* New TopVia2 arrays join every added piece to the TopMetal1 of its own net
  below, the top's columns and the partitions' supply pins.

The top routes few signals on TopMetal1 (371 shapes), and every added shape
keeps 2 µm from them, so no signal wire moves for the grid.

.. list-table:: Supply taps (die x of the pair centre, from the floorplan stage;
   currents are the plan's estimates)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Edge
     - Nominal
     - Pair centre
     - Tap width
     - Current per tap (estimate)
   * - South
     - W/6
     - 795 µm
     - 30 µm
     - 40 mA
   * - South
     - W/2
     - 2,311 µm (channel)
     - 30 µm
     - 41 mA
   * - South
     - 5W/6
     - 3,899 µm
     - 30 µm
     - 39 mA
   * - North
     - W/4
     - 1,179 µm
     - 30 µm
     - 45 mA
   * - North
     - 3W/4
     - 3,472 µm
     - 30 µm
     - 44 mA

The widths follow from the worst current each wire carries at 1.25 times peak.
The currents are estimates from a resistive sheet model of the top grid, with
the consumers of the current table placed where the floorplan puts them.

.. list-table:: Current density check (1.25 x peak, estimate)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Wire
     - Worst current
     - Width needed at 70%
     - Width used
   * - TopMetal2 tap
     - 45 mA
     - 4.0 µm
     - 30 µm
   * - TopMetal2 strap
     - 13 mA
     - 1.2 µm
     - 10 µm
   * - TopMetal2 margin strap beside a tap
     - 16 mA
     - 1.4 µm
     - 12 µm
   * - TopMetal1 column under a tap
     - 45 mA
     - 4.3 µm
     - 20 µm
   * - TopMetal1 partition strap
     - 10 mA
     - 1.0 µm
     - 6 µm
   * - Metal5 memory strap
     - 5.8 mA (a whole memory)
     - 4.1 µm
     - 5 µm

The Metal5 strap is sized so that one strap could carry a whole memory's
current, although about 19 straps per net share it. Over the cell rows a via
stack carries about 44 µA at four times the average current density, which is
about 3 µA a cut with 14 cuts per via layer. Even read per µm² of cut area, the
Via1 limit of 0.4 allows 14 µA for a 0.19 µm cut, 10 µA at 70%.

The pitches follow from the drop.

.. list-table:: Static IR drop at 1.25 x peak (estimate)
   :header-rows: 1
   :widths: 60 20 20

   * - Path
     - Drop
     - Allowance
   * - Top sheet model, taps to partition pins and spine rails
     - 4.9 mV
     - 12 mV
   * - The same without the partitions' own TopMetal1
     - 6.0 mV
     - 12 mV
   * - TopVia2 array under a tap (80 cuts of 2.2 Ω, 45 mA)
     - 1.2 mV
     - in the top's 12 mV
   * - Partition, Metal1 rails and via stacks at four times the average
       current density
     - under 1 mV
     - 12 mV

About half the top's allowance stays in reserve, because the sheet model
spreads the current evenly within each region and leaves out the via arrays
away from the taps. The partition grid is far from its limit, and its TopMetal1
pitch is set by the top's vertical current and the current per via stack rather
than by its own drop.

The top's TopMetal2 ties the partitions' TopMetal1 pins, which then carry part
of the top's vertical current that neither level's own analysis sees. A merged
analysis of the top and partition grids at 1.25 times peak therefore gives the
final drop, the current density in every supply wire and via against 70% of the
LEF limits, and the current of every tap. The figures come from that run.


Verification
============

The specification and a bit-exact Python reference model
(``model/tds_model.py``) come before the RTL. The model writes the stimulus and
the expected output of every bench run into ``tests/cases/``. The top's
self-checking testbench is written from this specification by someone other
than the RTL's author, and tests the partitions where they stand.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it shows
   * - ``workload``
     - Peak workload at the largest stagger and slope, prints the line cycles
       and lanes, gives the activity for power
   * - ``stalls``
     - Output stalls, with ``out_ready`` held low for six lines and low one
       cycle in three, at full rate. Stalls longer than the log, one with
       sensors that pause and skip lines, with the line in flight checked
       against the scene. Sensors that pause and resume 31 or 32 lines above
       hold_line, whose held band lets the waiting line start. Sensors that
       leave out 27, 28, 33, 38 or 43 lines, a left-out line whose first
       write takes the oldest readable line's place while the delays fall,
       sensors paused through stalls longer than the log that resume close
       to their row, a series of such stalls at one line per 320 cycles, and
       512 left-out lines, whose next line comes round to the number after
       the bands' stale newest line, and 31 left-out lines, whose next line
       takes the newest line's place, with the line start swept around the
       count's drop to 0, each judged line by line against the stored lines
       with exact clamping
   * - ``reset_core``
     - Core reset alone in mid-traffic, a register access in the first cycle
       after it
   * - ``reset_pos``
     - 10 µs position reset alone in mid-traffic, stale entries and flags
   * - ``registers``
     - Register map, flag set and clear, writes against line starts, log reads
       against logging
   * - ``position``
     - Brackets, pitches and reciprocals against the model, reading gaps
   * - ``windows``
     - Phase range cases, the span rule and one step beyond it, and each
       ordered pair of bands alone at a span of 30 and of 31 lines
   * - ``seams``
     - Seam blending and the word map
   * - ``pairing``
     - Row starts with extra and missing pulses, pairing by line number
   * - ``start``
     - Output start when the first output line lies before the stored data,
       and when the output grid starts ahead of full stores
   * - ``hold``
     - Write hold under a long output stall, with the lowest tap clamped, with
       a window that lies ahead of the store after an ORIGIN write, and with
       late sensor words shown and withdrawn while ``senK_ready`` is low
   * - ``mbist``
     - BIST of all 18 memories, entered and left with traffic running

Own scripts cover the scan shift through every chain, a four-state start in
Icarus, flat timing over both levels, the clock insertion delay, utilization,
the merged IR and current-density analysis, and BIST on the final netlists of
both levels together. Measured results are recorded with the runs.
