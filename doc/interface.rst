=====================
Urbania-TDS interface
=====================

Urbania-TDS takes four sensor bands on its west edge, interferometer readings
and the register port on its north edge, and sends stitched image lines east.
This page gives what is seen at its ports and registers, and at the ports of
the partition ``tds_band``. The algorithms behind the values are in
*Urbania-TDS specification*. Every output is driven from a flop.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low
   * - ``senK_data`` (K = 0 to 3)
     - in
     - 64
     - clk
     - 8 pixels of band K, pixel j (column 8w + j of word w) in bits 8j+7:8j
   * - ``senK_valid``
     - in
     - 1
     - clk
     - Word valid
   * - ``senK_sol``
     - in
     - 1
     - clk
     - First word (w = 0) of a line
   * - ``senK_line``
     - in
     - 6
     - clk
     - Line number mod 64, read with the sol word
   * - ``senK_ready``
     - out
     - 1
     - clk
     - Word accepted where valid and ready are both high
   * - ``sen_row_start``
     - in
     - 2
     - clk
     - Bit r pulses for one cycle when row r starts a line (row A = 0, row B
       = 1)
   * - ``sen_row_line``
     - in
     - 12
     - clk
     - Line number of row r's start in bits 6r+5:6r
   * - ``out_data``
     - out
     - 128
     - clk
     - Stitched word, slot k in bits 32k+31:32k
   * - ``out_valid``
     - out
     - 1
     - clk
     - Word valid
   * - ``out_sol``
     - out
     - 1
     - clk
     - First word of an output line
   * - ``out_ready``
     - in
     - 1
     - clk
     - Receiver accepts where valid and ready are both high
   * - ``pos_clk``
     - in
     - 1
     -
     - Position clock, 40 MHz, asynchronous to ``clk``
   * - ``pos_rst_n``
     - in
     - 1
     -
     - Position reset, active low
   * - ``pos_along``
     - in
     - 32
     - pos_clk
     - Along-track position, unsigned counts
   * - ``pos_yaw``
     - in
     - 32
     - pos_clk
     - Yaw, signed
   * - ``pos_valid``
     - in
     - 1
     - pos_clk
     - A reading pair in this cycle
   * - ``reg_req``
     - in
     - 1
     - clk
     - Request
   * - ``reg_write``
     - in
     - 1
     - clk
     - Write (1) or read (0)
   * - ``reg_addr``
     - in
     - 16
     - clk
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - clk
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - clk
     - One-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - clk
     - Read data, valid with ``reg_ack``
   * - ``test_mode``
     - in
     - 1
     - clk
     - Test mode (scan, reset synchronizer bypass, clock gates open)
   * - ``test_scan_enable``
     - in
     - 1
     - clk
     - Scan shift
   * - ``test_mbist_mode``
     - in
     - 1
     - clk
     - Memory BIST mode
   * - ``test_scan_in``
     - in
     - 20
     - clk, pos_clk
     - Scan chain inputs, chain 19 on ``pos_clk``
   * - ``test_scan_out``
     - out
     - 20
     - clk, pos_clk
     - Scan chain outputs

Chains 4k to 4k+3 pass through ``u_bandk`` and then through about 263 of the
top's own ``clk`` flops, chains 16 to 18 lie in the top on ``clk`` (about 731
flops each) and chain 19 in the top on ``pos_clk`` (595 flops). The chains are stitched by the flow, so in
the RTL ``test_scan_out`` is driven 0. The timing budget of every port is in
*Urbania-TDS integration notes*.


Sensor input
============

A word of band K is accepted in every cycle where ``senK_valid`` and
``senK_ready`` are both high. A word that is not accepted is not seen, so the
sensor interface may change or withdraw it. ``senK_ready`` comes from a flop.
At full rate a band stores one word every two cycles, so ready is high about
half the time. It also falls when the band's write is held (see the write hold
in *Urbania-TDS specification*), in ``bist`` mode and during a core reset.

A line is 64 words. The word with ``senK_sol`` high is word 0 and carries the
line number L in ``senK_line``. Line numbers count the lines of the band's
sensor row, modulo 64.

.. list-table:: Framing faults
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - A word without sol while no line is open (after 64 words, after
       reset)
     - The word is dropped and FRAME is set
   * - A sol word before 64 words of the open line have arrived (a line
       whose sol word was dropped is open as well)
     - The open line ends early and never completes in its partition, and the
       partition's line count restarts after it. The new line starts. FRAME is
       set.

Row r announces the start of its line L with a one-cycle pulse on
``sen_row_start[r]`` and L on ``sen_row_line[6r+5:6r]``. The row start must
come at least 4 cycles before the first word of line L is accepted in any band
of that row. Both rows may start in the same cycle. At a row start the block
logs the latest interferometer reading as row r's entry L.

A band line is paired with its row's logged start by line number. When the sol
word of band K's line L is accepted, the line goes on to the partition only if
entry L of row r(K) = K mod 2 is valid, that is, logged since the last core
reset and not older than the row's last 63 logged lines. Otherwise the line's
words are dropped and PAIR is set, and they set no FRAME.

A line that has fallen far behind its row is dropped as well. A word of band K
whose line lies 48 or more lines below row r(K)'s newest logged line, counted
modulo 64, is taken as soon as it is presented, whatever the partition's
credits, and dropped. The line of a word without sol is that of the last sol
word accepted. A dropped sol word sets PAIR, and none of these words sets FRAME.
A line whose sol word had already gone on loses its remaining words and ends
early in its partition, which restarts its line count after it. So no band
line lags its row by 64 lines or more, where its 6-bit number would pair it
with a newer entry, however long the east port stalls, and the lag of every
accepted line extends its number to the 9 bits used inside the block. A line
numbered 1 to 16 lines ahead of the row's newest entry is dropped the same way.

The ready raised for a late word is high in the next cycle whatever the sensor
interface then presents. A word accepted in place of a withdrawn late word goes
to its partition like any other. Until the band has room for it, ``senK_ready``
stays low, and a late word presented meanwhile waits too. If the waiting word's
own line falls 48 lines behind, it is dropped as a late word.

For example, a row A start at cycle 40 with ``sen_row_line[5:0]`` = 17 logs row
A's entry 17. Lines of bands 0 and 2 whose sol word carries 17 and is accepted
from cycle 44 on are paired with that entry. A band 1 line numbered 17 waits for
row B's own entry 17.

The sensor interface must give every line its row start. The block recovers
from a single lost start by itself. When row r logs line L and its previous
entry since reset is line L - 2, the block first logs entry L - 1 as a stale
estimate (the previous along value plus the last good pitch, and the previous
yaw) and then entry L. The sol word of the lost line has normally been accepted
before that, so the line's words are dropped and PAIR is set. The bands of the
row restart their line count at line L, output lines whose windows reach below
line L have those taps clamped and set CLAMP, and the intervals on both sides of
the estimate set STALE. Output goes on. A band that lags its row by a line or
more accepts the lost line's sol word after the estimate is logged, and then
pairs the line with the estimate.

Two or more consecutive lost starts are not filled, which is a limitation of the
design. The position search waits for the first missing entry, so output stops
until the row has logged 63 lines past the search's entry. The search then
starts again lower in the log, as after a long stall (see East output).

For example, if row A logs lines 20 and 22 but not 21, entry 21 holds the along
value of entry 20 plus the last good pitch and is stale. Band 0's line 21 was
dropped with PAIR, band 0 restarts its count at line 22, and the output lines
bracketed by entries 20 to 22 carry STALE.


Position input
==============

Every ``pos_clk`` cycle with ``pos_valid`` high delivers one reading pair. There
is no flow control. The pair enters an 8-entry FIFO into the core domain, which
the core side empties as fast as pairs arrive. A pair that finds the FIFO full is
dropped and sets POS_OVERFLOW. A row start logs a reading when the ``pos_clk``
edge that samples ``pos_valid`` high with it comes at least 16 core cycles
before the ``clk`` edge that samples the row start. Pairs are ignored while
either side of the FIFO is in reset.


East output
===========

A word is transferred in every cycle where ``out_valid`` and ``out_ready`` are
both high. While ``out_valid`` is high and ``out_ready`` low, ``out_data`` and
``out_sol`` hold. ``out_ready`` may be low for any time, and ``out_valid`` may
be low between the words of a line. At 4 lanes a line can leave in 128
consecutive cycles.

After a stall of any length the lines lie at their right ground positions
again once the sensors' backlog has drained. While the stall lasts, sensor
lines that fall 48 lines behind their row are dropped with PAIR (see Sensor
input). When a row's position search has fallen 63 lines behind the row's
newest entry, BRACKET is set and the search starts again at the entry 47 lines
below the newest. The output then skips lines as before its first line until a
line starts, and FIRST_LINE and RUNNING keep their values.

An output line is 128 words, and ``out_sol`` marks word 0. Lines leave in order
of their number m. A line ends early only when a core reset cuts it or when
``bist`` mode stops the output. The receiver must then take the next
``out_sol`` as the start of a new line.

Word t of a line (0 to 127) holds four slots of 32 bits. Slot k, in bits
32k+31:32k, belongs to band k and holds its columns (32k + 4t) mod 512 to
(32k + 4t) mod 512 + 3, pixel p in bits 32k+8p+7:32k+8p. Band k's column c is
ground column 480k + c, so the bands' columns are rotated by their start
columns. In each seam both slots carry the same blended value.

.. list-table:: Word map
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Words t
     - Slot 0 (band 0)
     - Slot 1 (band 1)
     - Slot 2 (band 2)
     - Slot 3 (band 3)
   * - 0 to 103
     - columns 4t
     - columns 32 + 4t
     - columns 64 + 4t
     - columns 96 + 4t (508 at t = 103)
   * - 104 to 111
     - columns 4t
     - columns 32 + 4t
     - seam 2, columns 480 to 511
     - seam 2, columns 0 to 31
   * - 112 to 119
     - columns 4t
     - seam 1, columns 480 to 511
     - seam 1, columns 0 to 31
     - columns 4t - 416
   * - 120 to 127
     - seam 0, columns 480 to 511
     - seam 0, columns 0 to 31
     - columns 4t - 448
     - columns 4t - 416

Outside the seams the table gives the first of the four columns in a slot.
Seam s covers words 120 - 8s to 127 - 8s, and seam column j is 4(t - 120 + 8s)
+ p. A line carries 2,048 pixel slots for 1,952 ground columns.

.. list-table:: Worked example (band, columns and ground columns of each slot)
   :header-rows: 1
   :widths: 8 23 23 23 23

   * - t
     - Slot 0
     - Slot 1
     - Slot 2
     - Slot 3
   * - 0
     - band 0, 0 to 3 (ground 0 to 3)
     - band 1, 32 to 35 (512 to 515)
     - band 2, 64 to 67 (1,024 to 1,027)
     - band 3, 96 to 99 (1,536 to 1,539)
   * - 104
     - band 0, 416 to 419 (416 to 419)
     - band 1, 448 to 451 (928 to 931)
     - v, seam 2, j = 0 to 3 (1,440 to 1,443)
     - the same v as slot 2
   * - 120
     - v, seam 0, j = 0 to 3 (480 to 483)
     - the same v as slot 0
     - band 2, 32 to 35 (992 to 995)
     - band 3, 64 to 67 (1,504 to 1,507)
   * - 127
     - v, seam 0, j = 28 to 31 (508 to 511)
     - the same v as slot 0
     - band 2, 60 to 63 (1,020 to 1,023)
     - band 3, 92 to 95 (1,532 to 1,535)

In word 120, if band 0's column 480 holds a = 200 and band 1's column 0 holds
b = 40, then bits 7:0 and bits 39:32 both carry v = 198.


Register port
=============

A transfer starts when ``reg_req`` is high and ends with ``reg_ack``, which is
high for one cycle. The requester holds ``reg_write``, ``reg_addr`` and
``reg_wdata`` from the first cycle of ``reg_req`` until ``reg_ack``. Transfers
are one at a time, and a new request may start in the cycle after ``reg_ack``.
``reg_rdata`` is valid only with ``reg_ack``. Every register but LOG is
acknowledged in the second cycle after ``reg_req`` is first high. A LOG read is
acknowledged in the sixth cycle, one cycle later for each row-start write or
line-parameter read of its row that it meets, and, while the logs' BIST runs
(about 650 cycles after BIST_START), only after that test. Every request is
acknowledged once the core logic is out of reset. An
unmapped address reads 0 and ignores a write, and is acknowledged. A write to a
read-only register is ignored. Bits not listed read 0.

Every register resets to 0 with the core reset.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 22 10 54

   * - Address
     - Name
     - Access
     - Bits
   * - 0x0000
     - CTRL
     - rw
     - [0] ENABLE, [1] BIST_START (a write of 1 starts BIST, reads 0)
   * - 0x0001
     - STATUS
     - ro
     - [0] RUNNING, [1] BIST_BUSY, [2] BIST_DONE, [3] BIST_FAIL, [4] BIST_READY
   * - 0x0002
     - FLAGS
     - rw1c
     - [0] SPAN, [1] CLAMP, [2] PAIR, [3] FRAME, [4] STALE, [5] SLOPE,
       [6] PITCH, [7] POS_OVERFLOW, [8] BRACKET
   * - 0x0003
     - BIST_FAIL
     - ro
     - [15:0] line memory j of band k at bit 4k + j, [16] log A, [17] log B
   * - 0x0004
     - FIRST_LINE
     - ro
     - [31:0] m of the first output line since reset
   * - 0x0005
     - LINE_COUNT
     - ro
     - [31:0] m of the latest output line started
   * - 0x0010
     - ORIGIN
     - rw
     - [31:0] position of output line 0, counts
   * - 0x0011
     - OUT_PITCH
     - rw
     - [23:0] counts per output line
   * - 0x0012
     - OFFSET_A
     - rw
     - [31:0] row A offset, signed counts
   * - 0x0013
     - OFFSET_B
     - rw
     - [31:0] row B offset, signed counts
   * - 0x0014
     - YAW_SCALE
     - rw
     - [15:0] signed, 1/256 count of along-track offset per column per yaw
       count, times 2^16
   * - 0x0018 + k
     - DELAY_k (k = 0 to 3)
     - rw
     - [15:0] signed delay of band k, 1/4096 line
   * - 0x0020, 0x0021
     - VALID_A_LO, VALID_A_HI
     - ro
     - Row A log valid bits, entry 32h + i in bit i (h = 0 for LO, 1 for HI)
   * - 0x0022, 0x0023
     - VALID_B_LO, VALID_B_HI
     - ro
     - Row B log valid bits
   * - 0x0024, 0x0025
     - STALE_A_LO, STALE_A_HI
     - ro
     - Row A log stale bits
   * - 0x0026, 0x0027
     - STALE_B_LO, STALE_B_HI
     - ro
     - Row B log stale bits
   * - 0x0100 + 0x80r + 2L + h
     - LOG
     - ro
     - Entry L of row r, h = 0 along, h = 1 yaw

Output line m of row r lies at ORIGIN + m * OUT_PITCH + OFFSET_r (mod 2^32),
with the values sampled for line m. A write of ORIGIN or OUT_PITCH therefore
moves every later line and not only the next one. For example, raising
OUT_PITCH by 50 counts while m = 1,000 moves the next line by 50,000 counts.

CTRL.ENABLE lets the computation of output line 0 begin. While ENABLE is 0 no
line computation begins, and a line whose computation has begun may still
start. A write of CTRL always writes ENABLE from bit 0, so a BIST start writes
ENABLE as well. STATUS.RUNNING is set when an output line has started since
reset, BIST_BUSY while BIST runs, BIST_DONE when all collars are done (until the
next start), BIST_FAIL when any bit of BIST_FAIL is set, and BIST_READY in
``bist`` mode once the datapath is at rest and every started output word has
been transferred. FIRST_LINE and LINE_COUNT read 0
until a line has started.

A stale bit, like a LOG entry, is defined only while its valid bit is set. Otherwise the read
returns whatever the memory holds, which is undefined after BIST and after
power-up. In ``bist`` mode a LOG read is acknowledged with undefined data.

The flags are sticky. The datapath sets them in any cycle, and a write of 1
clears a bit. SPAN, STALE, SLOPE, PITCH and BRACKET belong to an output line and
are raised when that line starts, so a skipped line raises none of them. BRACKET
is also raised when a position search loses its place in the log. CLAMP is
raised as the clamped words are read.

.. list-table:: Sticky flags
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Flag
     - Set when
   * - 0
     - SPAN
     - At a line start, the span of the four windows exceeds 30 lines
   * - 1
     - CLAMP
     - A tap of some band lay outside its stored lines and was clamped
   * - 2
     - PAIR
     - A sol word was accepted for a line number whose row entry is not valid,
       or for a line 48 or more lines behind its row, and the line was dropped
   * - 3
     - FRAME
     - A word without sol arrived with no line open, or a sol word cut a line
       short
   * - 4
     - STALE
     - An output line was bracketed by an interval with a stale entry at either
       end
   * - 5
     - SLOPE
     - The yaw slope S was saturated to 1/48 line per column
   * - 6
     - PITCH
     - A bracket interval measured 2^24 counts or more (a negative one
       included) and was clamped, or measured 0 and was taken as 1
   * - 7
     - POS_OVERFLOW
     - A reading pair was dropped because the position FIFO was full
   * - 8
     - BRACKET
     - After the first output line, a line's position lay before its bracket's
       lower entry and got fraction 0, or a position search fell 63 lines
       behind its row's newest entry and started again lower in the log

After a core reset, PAIR is normally set by the lines that the sensor interface
presents before their row start has been logged again.


Resets
======

A reset of one domain alone never stops the other domain, and no port accepts
a transfer while the logic behind it is in reset. The core reset is asserted
asynchronously and released through a two-stage synchronizer. The position
reset is sampled on both clocks and must stay low for at least two
``pos_clk`` periods (50 ns).

.. list-table:: Effect of a reset at the ports
   :header-rows: 1
   :widths: 22 39 39

   * - Ports
     - Core reset (``rst_n`` low)
     - Position reset (``pos_rst_n`` low)
   * - ``senK_*``
     - ``senK_ready`` low, no word accepted
     - No effect
   * - ``sen_row_*``
     - Ignored. Log valid and stale bits, the latest reading and its fresh
       marks are cleared. After the reset, row starts log nothing until a
       reading has been taken.
     - Row starts are logged. The latest reading is kept and its fresh marks
       are cleared from the third ``clk`` edge after ``pos_rst_n`` falls, so
       the entries are stale until a reading taken after the reset arrives.
   * - ``out_*``
     - ``out_valid`` low, the FIFO is emptied, a line in progress is cut
     - No effect, lines may carry STALE
   * - ``pos_*``
     - Readings ignored, since the position side of the FIFO is held in reset
       too. Readings presented up to the fourth ``pos_clk`` edge after
       ``rst_n`` rises are ignored, and those from the sixth edge on are taken.
     - Readings ignored from the third ``pos_clk`` edge after ``pos_rst_n``
       falls; the readings already in the FIFO are drained and dropped
   * - ``reg_*``
     - No ``reg_ack``, a request waits
     - No effect
   * - Registers
     - All return to 0, so ENABLE must be written again
     - No effect

After a core reset the partitions are empty and m counts from 0 again. Row
starts log nothing until the first reading since the reset has been taken,
lines are dropped with PAIR until their row start has been logged, and output
begins only when every band's window and both rows' brackets lie in data
written since the reset. A register request whose first cycle is the first
cycle after ``rst_n`` rises waits until the core logic has left reset and is
then served on the reset values. A sensor word presented in that cycle waits
for ``senK_ready``.

After a position reset the readings in the FIFO are lost. The core domain keeps
running, and the latest reading that had already left the FIFO is kept but no
longer fresh, so no reading from before or during the reset is logged as good.
Row starts log stale entries until a reading taken after the reset arrives,
and the intervals that touch them set STALE. Readings presented from the third
``pos_clk`` edge after ``pos_rst_n`` rises are taken again. These edge counts,
and those in the table for the position input after a core reset, hold in
simulation, and a synchronizer may take one edge more in silicon.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A register write of a setting and the start of a line computation
     - The computation of a line begins in the cycle after the previous line
       starts (for line 0, once ENABLE is set) and reads the settings then. A
       line whose computation begins after the cycle of ``reg_ack`` uses the new
       value, and one whose computation began in that cycle or earlier uses the
       old value.
   * - A flag set by the datapath and a write of 1 to that bit, in one cycle
     - The set wins and the bit stays 1
   * - A LOG read of entry L and the row start that logs L, which for a filled
       entry is the start of line L + 1
     - The log write goes first. A read whose request is first seen in the cycle
       of that row start or later returns the new entry. A read acknowledged
       before the row start returns the old entry. Otherwise either is returned.
   * - A read of VALID or STALE bits and a row start
     - A request first seen 4 or more cycles after the row start sees its update.
       An earlier one may or may not.
   * - A register read of the log and the datapath's log accesses
     - Row-start writes go first, then the line parameter reads, then register
       reads, which only delays ``reg_ack``
   * - A row start and the sol word of its line less than 4 cycles apart
     - The order is free. The line is paired, or dropped with PAIR.
   * - A reading and a row start less than 16 core cycles apart
     - The order is free. The row start logs the new reading or the one before.
   * - Two row starts of the same number before the line arrives
     - The later one overwrites the entry. The line pairs with the entry as it
       stands, and the position search uses the entry as it stands when it reads
       it. The search reads each entry once, the first time it needs it, and
       keeps that value until its pointer has moved past it.
   * - Row starts of both rows in one cycle
     - Both are logged
   * - CTRL.BIST_START and traffic
     - Ignored unless STATUS.BIST_READY is set, and ignored while BIST_BUSY
   * - ``test_mbist_mode`` rising and traffic
     - ``test_mbist_mode`` is sampled on ``clk``. Row starts sampled after the
       edge that samples it high are ignored, and no word starts after that
       edge, so at most 16 words leave after it. ``senK_ready`` is low from the
       next edge.
   * - Row starts in ``bist`` mode
     - Ignored. Nothing is logged, and the valid bits and the fresh reading are
       kept.
   * - Sensor words in ``bist`` mode
     - ``senK_ready`` stays low. Words already inside are written or dropped,
       which is free, since BIST leaves the memories undefined.
   * - Output in ``bist`` mode
     - Words already started are delivered as ``out_ready`` allows, and no new
       word starts, so a line can end early. BIST_READY waits for those words.
   * - ``test_mbist_mode`` falling while BIST_BUSY
     - BIST runs to its end and the datapath stays at rest until then
   * - A core reset during BIST
     - BIST stops at once and the memories are undefined
   * - A core reset while ``test_mbist_mode`` is high
     - The datapath stays at rest throughout: ``senK_ready`` stays low, row
       starts are ignored and no word starts, also in the first cycle after
       the core logic leaves reset


Memory BIST at the ports
========================

A BIST run takes these steps, and the register port works throughout:

#. raise ``test_mbist_mode``,
#. wait for STATUS.BIST_READY,
#. write CTRL.BIST_START,
#. wait for STATUS.BIST_DONE and read BIST_FAIL,
#. lower ``test_mbist_mode``,
#. apply a core reset before functional traffic.

The BIST_FAIL bits stay set until the next start.


Partition ports (``tds_band``)
==============================

All partition ports are on ``clk``. Every input is registered at the
partition's edge and every output comes from a flop, and the top registers the
other side of each port in the spine.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - The top's synchronized core reset, synchronized again inside
   * - ``test_mode``, ``test_scan_enable``
     - in
     - 1
     - Test controls
   * - ``test_scan_in``, ``test_scan_out``
     - in, out
     - 4
     - Scan chains, output driven 0 in the RTL
   * - ``band_index``
     - in
     - 2
     - Static band number k, start column 32k
   * - ``in_valid``
     - in
     - 1
     - One input word, already paired and framed
   * - ``in_sol``
     - in
     - 1
     - First word of a line
   * - ``in_line``
     - in
     - 9
     - Line number, 9-bit, with ``in_sol``
   * - ``in_data``
     - in
     - 64
     - 8 pixels
   * - ``in_credit``
     - out
     - 1
     - One pulse for each input buffer place freed
   * - ``keep_line``
     - in
     - 9
     - Oldest line the current output line needs
   * - ``keep_valid``
     - in
     - 1
     - Write hold active: from the first output line on, except while the
       output skips lines after a search has lost its place
   * - ``store_stale``
     - in
     - 1
     - ``newest_line`` lies 128 or more lines below its row's newest logged
       line
   * - ``newest_line``
     - out
     - 9
     - Newest complete line
   * - ``line_count``
     - out
     - 6
     - Readable complete lines ending at ``newest_line``, saturating at 63,
       0 when nothing is stored
   * - ``write_held``
     - out
     - 1
     - The first write of the next line waits for ``keep_line``
   * - ``line_go``
     - in
     - 1
     - A new output line starts, ``line_d`` and ``line_s`` valid
   * - ``line_d``
     - in
     - 21
     - D, 9-bit line number in bits 20:12 and 12 fraction bits
   * - ``line_s``
     - in
     - 16
     - S, signed, 2^-20 line per column
   * - ``word_go``
     - in
     - 1
     - Produce the next memory word of the current output line
   * - ``pix_valid``
     - out
     - 1
     - One for each ``word_go``
   * - ``pix_data``
     - out
     - 32
     - 4 pixels, pixel j in bits 8j+7:8j
   * - ``clamp_hit``
     - out
     - 1
     - Pulse, a tap of this word was clamped
   * - ``bist_mode``
     - in
     - 1
     - ``test_mbist_mode`` as seen by the partition
   * - ``bist_start``
     - in
     - 1
     - Pulse, start March C- on the four memories
   * - ``bist_done``
     - out
     - 1
     - Level, until the next ``bist_start``
   * - ``bist_fail``
     - out
     - 4
     - Bit j for memory j, sticky until the next ``bist_start``

The top sends an input word only against a credit. It holds IN_CREDITS = 8
credits per partition after reset and gets one back with each ``in_credit``
pulse, so the partition never refuses a word. Words of a line arrive in order,
and a word with ``in_sol`` starts line ``in_line``. The partition abandons an
unfinished line when a new one starts. When word 63 of line L has been written,
``newest_line`` becomes L, and ``line_count`` grows by one (saturating) if L
follows the previous newest line and ``line_count`` was not 0, and becomes 1
otherwise, or when its start cut an unfinished line.

Line numbers at the partition ports are 9 bits wide, and every distance
between two of them is taken modulo 512 and read from -256 to 255. The top
extends each sensor line number by its lag behind the row's newest logged line,
so the numbers of a band's lines, of its row's log and of every window count on
together. A line follows ``newest_line`` when it is newest_line + 1,
``line_count`` is not 0 and ``store_stale`` is low. A line L that does not
follow takes the memory place of the line (newest_line - L) mod 32 lines below
``newest_line``. Unless ``line_count`` is 0, the partition first drops
``line_count`` to that number if it is larger, so the line whose place is taken
and every older one stop being readable, and writes L's first word 5 cycles
later at the earliest. A line that was not following at its first write
restarts the count at 1 when it is finished.

With ``keep_valid`` high, the first write of line L waits while (L -
hold_line) mod 512 is 31 or 32, and ``write_held`` is high in the next cycle
while it does. hold_line is ``keep_line``, raised to the band's
oldest readable line newest_line - min(line_count - 1, 30), with all three as
the band saw them at ``line_go``. A ``keep_line`` above that newest line stays
hold_line, and so does any ``keep_line`` when ``line_count`` was 0 at
``line_go``. Any write also waits, while the output line in flight has memory
words left to read, if its line's memory place (line mod 32) holds one of the
lines that the output line reads: hold_line up to newest_line at ``line_go``, or
that newest line alone when ``keep_line`` lies above it. The buffer then fills
and the credits stop. In any other case the write goes ahead.

``line_go`` comes with the ``word_go`` of word 0 of each line, and the partition
samples ``line_d`` and ``line_s`` in that cycle. It also takes ``newest_line``
and ``line_count`` as they stand in that cycle and clamps every tap of the line
against them. A tap above ``newest_line`` is clamped to it, and a tap below
newest_line - min(line_count - 1, 30) is clamped to that line. Either pulses
``clamp_hit`` with the word.
At 4 lanes ``word_go`` may come every cycle, at 2 lanes at most every second
cycle. Each ``word_go`` produces one ``pix_valid`` with its 32-bit word a fixed
number of cycles later, the same for every word, and the words come back in
order. Output word t takes memory word (8k + t) mod 128.

The partition leaves reset two cycles after the top's core logic. The top sends
it nothing before then, because a line needs a row start logged since the reset
at least 4 cycles before its first word.
