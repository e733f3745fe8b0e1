"""Bit-exact reference model of Urbania-TDS.

The model takes what the testbench drives, line period by line period, and
returns the stitched output words of every epoch and the register values at
the end.  The arithmetic is exact to the bit.  Time is kept in clock cycles,
but the pipeline depths of the block are not known here, so ``expected`` runs
a case under several latency sets (``PROFILES``) and accepts it only when all
of them give the same words and the same end registers.  A case whose result
would depend on a pipeline depth is rejected rather than guessed.

``simulate(case, timing)`` runs one latency set and ``output_lines(case)``
returns the output lines of each epoch (128 words of 128 bits), which is what
an activity or power script needs.  ``interpolate_band_line`` and
``stitch_line`` build a line directly from stored band lines.

Stimulus
--------
A run is a list of line periods of 128 cycles.  In period s the bench acts at
these cycles, counted from the first cycle of the period:

* cycle 0: the period's reading pair (along, yaw) on ``pos_clk``, if its flag
  is set.
* cycle 40: a row start for each row whose flag is set, with the row's line
  number (field value mod 64) on ``sen_row_line``.
* cycle 48: one line is queued for each band whose flag is set.  Band k's j-th
  line of the run (j counted from 0 over the whole run, across resets) has the
  line number j mod 64 and the pixels pix(seed, k, j, col).  A band that skips
  a period therefore stays one period behind for the rest of the run.  A period
  that sends a row's lines with that row's start flag clear is a missing row
  start.
* a driver per band presents queued words whenever ready allows.

The row line fields hold the row's line index counted from the start of the
run, modulo 256.  In the run named ``workload`` every pixel of an odd line j
is inverted.  ``regs.hex`` is written after every core reset and ends with
the CTRL write, so that line 0 is computed with every setting in place.

Event codes (bits 71:64 of a period):

====  ===================================================================
code  action in the period
====  ===================================================================
0x00  none
0x01  ``rst_n`` low from cycle 10 to cycle 200, so the row starts at cycles
      40 and 168 are lost.  The bench writes ``regs.hex`` again, its first
      request in the first cycle after ``rst_n`` rises.  Band queues are kept.
0x02  ``pos_rst_n`` low for 10 us (1,000 cycles) from cycle 60.  The eight
      periods that follow carry no reading.
0x03  ``out_ready`` low from cycle 0 for 768 cycles.
0x04  ``out_ready`` low in every third cycle from cycle 0 until an 0x05.
0x05  ``out_ready`` high again from cycle 0.
0x06  the next write of ``mid_regs.hex``, requested at cycle 64.
0x07  ``test_mbist_mode`` = 1 at cycle 0.  The period stops at cycle 1 while
      the bench waits for STATUS.BIST_READY and runs BIST twice: it writes
      CTRL.BIST_START, checks that STATUS shows BIST_BUSY and not BIST_DONE,
      waits for STATUS.BIST_DONE and checks BIST_FAIL = 0 and STATUS.BIST_FAIL
      = 0 after each run.  It then clears ``test_mbist_mode``, and the period
      goes on from cycle 1 with a core reset exactly as in 0x01.
0x08  an extra row A start at cycle 90 with line (row A line + 1) mod 64.
      With the row A flag clear this is a late row start.
0x09  a read of LOG row A entry L, along half (address 0x0100 + 2L, L = row
      A line mod 64), requested at cycle 40 with that row start.  The period
      has a reading, and the read must return that reading's along value.
0x0A  a read of the next address of ``mid_reads.hex``, requested at cycle
      64.  The bench checks it against the value listed there, which the
      model gives only when the register holds it from cycle 64 to cycle
      112 under every latency set.
0x0B  after the run and its final register reads, the bench raises
      ``test_mode``, pulses ``rst_n`` and has every band send one line
      (number 9, with ``sen_row_line`` at 9 for both rows), which each band
      must take in full.  Nothing of it is compared with the model.
0x0C  band 0's line of this period is sent with its first 7 words only, so
      the sol of its next line ends it early.
====  ===================================================================

Expected output
---------------
An epoch is the traffic between core resets.  An epoch that ends in a core
reset or in BIST may be cut anywhere, so the bench compares what it received
as a prefix of that epoch's lines; the model lists every line that any
latency set started before the cut, and completes a cut line with the words
it would have read at the reset.  The last epoch must arrive in full.  Every
case is also checked to leave no word in the bench queues at the end and to
have no output pause of 2,000 cycles after the last period.

Timing assumptions
------------------
* A reading given in cycle 0 is seen by the row start at cycle 40 and not by
  the one before.
* Lines of a band are accepted and written in order, one input word per two
  cycles at most, and a line is complete when its 64th word is written.  The
  bands of one row complete a line in the same cycle when their inputs are
  presented in the same cycles.
* A row start logs its entry before the first word of that line is accepted
  (the sol word sees the valid bit one cycle after the row start).
* A line's parameters are computed after the previous line starts (or is
  skipped, or after CTRL.ENABLE for line 0), in 17 to 102 cycles once the
  log entries they need are there, so a line follows the previous one with
  no idle slot.  A skip takes 3 to 36 cycles.
* The partition clamps taps against the newest line and line count it holds
  when word 0 of the output line is read, and keeps them for the line.  Its
  write hold raises keep_line to the oldest line of that same view, unless
  the view's count is 0.
* A first word that does not follow the newest line, in a band whose count
  is not 0, lowers the count in one cycle without a write (seen from the
  next cycle) and is written 5 cycles after that cycle at the earliest.
* A band's newest line, line count and ``write_held`` reach ``line_param``
  after the band status latency.  ``write_held`` is registered from the head
  of the band's input buffer.  From the cycle after a band first shows
  count 0, and for as long as it does, no line is offered, and an offered
  line that has not started is taken back.
* The stale flag of a band is registered from the newest line that
  ``line_param`` sees and from row_line two cycles after the row start.  The
  band sees the flag two cycles later, and no longer once its own newest line
  has changed.
* The sensor input sees a row's newest logged line, and its 9-bit row_line,
  one cycle after the row start, and the position search sees them after the
  log write to bracket latency.
* ``out_ready`` only delays words; the output FIFO holds 16 words and a word
  is started only with a place reserved for it.

The latency sets cover: input path 3 to 10 cycles with 8 to 12 words in
flight per band, dropped words one per cycle or one per two cycles, band
status to the top 2 to 6, log write to bracket 1 to 6, bracket start 1 to 12,
skip 2 to 24, parameters 16 to 90, line start 1 to 4, word_go to memory read
1 to 4, word_go to output FIFO 6 to 10, line start to keep_line 1 to 4,
reset synchronizer 2 to 3, first register ack 3 to 6 cycles after the
synchronized reset ends, 2 to 4 cycles per register write, and the
``regs.hex`` writes done before period 0 or overlapping its first cycles.
LANES = 4 (one word per cycle).

Choices where the block's rules leave a case open
-------------------------------------------------
* STALE, SLOPE, PITCH and BRACKET belong to a line and are raised when it
  starts; a line skipped before the first output line raises none.  Every
  case is checked to give the same FLAGS when they are raised as soon as the
  parameters are ready instead.
* P_r(m) is the formula itself, with ORIGIN and OUT_PITCH as snapshotted for
  line m, so an OUT_PITCH write moves every later line by m times the change.
* The fraction uses the whole difference P_r - p[n] and saturates at 4095,
  also when PITCH has saturated the pitch.  The pitch is the unsigned 32-bit
  difference, so a negative one saturates too.  A pitch of 0 (possible only
  with BRACKET) is taken as 1 and raises PITCH.
* A dropped line counts 64 words like a forwarded one; a sol inside it ends
  it early and sets FRAME.
* A row start that comes before the first reading since the core reset logs
  nothing, so the row's first entry is always a reading.
* A word lags when its line (the number of the latest sol word) lies 48 to 63
  lines below its row's newest logged line.  It is dropped at once, sets no
  FRAME, and only a lagging sol word sets PAIR.  A forwarded line that starts
  to lag is cut there without a flag, and the band restarts its line count
  after it.  Before a row's first entry since reset no word lags.
* A line's 9-bit number is taken when its sol word is accepted, and its other
  words carry the same number.
* The search count of a row grows by the line distance of every entry it
  logs (both lines of a filled start) and falls by one with every step of
  the pointer.  A count of 63 or more is acted on when the search for a line
  begins, while it waits for an entry, and while a found line waits for its
  bands.  The search then starts again for the same m, and a found line is
  given up.  Only a line already offered still starts after a stall.  The
  line being sent goes on, and each band holds every write into the memory
  place of a line that it reads until its reads are done, although the
  distance rule of the write hold no longer applies.
* A position reset does not clear the latest reading or the fresh bits; only
  a core reset does.
* Register bits outside a field read 0, and signed fields read back without
  sign extension.  A write to a read-only or unmapped address is
  acknowledged and ignored.  A core reset clears the BIST status and fail
  bits.
* Log RAM contents survive a core reset (only the valid, stale and pointer
  state is cleared); no case reads an entry written before the last reset.
"""

from __future__ import annotations

import bisect
from collections import deque
from dataclasses import dataclass, field, replace
from fractions import Fraction

# geometry
COLS = 512
IN_WORDS = 64
MEM_WORDS = 128
STORE_LINES = 32
MAX_SPAN = 30
IN_CREDITS = 8
OUT_FIFO_WORDS = 16
S_LIMIT = 21845
LAG_DROP = 48
LINE_MASK = 511
STALE_LINES = 128
JUMP_CYCLES = 5
SEARCH_LOST = 63
SEARCH_RESTART = 47
PERIOD = 128
MASK32 = 0xFFFFFFFF

# register map
REG_CTRL = 0x0000
REG_STATUS = 0x0001
REG_FLAGS = 0x0002
REG_BIST_FAIL = 0x0003
REG_FIRST_LINE = 0x0004
REG_LINE_COUNT = 0x0005
REG_ORIGIN = 0x0010
REG_OUT_PITCH = 0x0011
REG_OFFSET_A = 0x0012
REG_OFFSET_B = 0x0013
REG_YAW_SCALE = 0x0014
REG_DELAY = 0x0018
REG_VALID = 0x0020
REG_STALE = 0x0024
REG_LOG = 0x0100

SETTINGS = {
    REG_ORIGIN: MASK32,
    REG_OUT_PITCH: 0xFFFFFF,
    REG_OFFSET_A: MASK32,
    REG_OFFSET_B: MASK32,
    REG_YAW_SCALE: 0xFFFF,
    REG_DELAY + 0: 0xFFFF,
    REG_DELAY + 1: 0xFFFF,
    REG_DELAY + 2: 0xFFFF,
    REG_DELAY + 3: 0xFFFF,
}

# flag bits
FLAG_SPAN = 1 << 0
FLAG_CLAMP = 1 << 1
FLAG_PAIR = 1 << 2
FLAG_FRAME = 1 << 3
FLAG_STALE = 1 << 4
FLAG_SLOPE = 1 << 5
FLAG_PITCH = 1 << 6
FLAG_POS_OVERFLOW = 1 << 7
FLAG_BRACKET = 1 << 8
FLAG_NAMES = ["SPAN", "CLAMP", "PAIR", "FRAME", "STALE", "SLOPE", "PITCH",
              "POS_OVERFLOW", "BRACKET"]

# event codes
EVENT_NONE = 0x00
EVENT_CORE_RESET = 0x01
EVENT_POS_RESET = 0x02
EVENT_HOLD = 0x03
EVENT_STALL_ON = 0x04
EVENT_STALL_OFF = 0x05
EVENT_MID_WRITE = 0x06
EVENT_BIST = 0x07
EVENT_EXTRA_START = 0x08
EVENT_LOG_READ = 0x09
EVENT_MID_READ = 0x0A
EVENT_TEST_MODE = 0x0B
EVENT_SHORT_LINE = 0x0C

# bench timing inside a period
CYCLE_ROW_START = 40
CYCLE_QUEUE = 48
CYCLE_MID_WRITE = 64
CYCLE_MID_READ = 64
MID_READ_WINDOW = 48
CYCLE_EXTRA_START = 90
RESET_ASSERT = 10
RESET_RELEASE = 200
POS_RESET_START = 60
POS_RESET_CYCLES = 1000
HOLD_CYCLES = 6 * PERIOD
SHORT_LINE_WORDS = 7


class ModelError(Exception):
    pass


def sdiff32(a, b):
    d = (a - b) & MASK32
    return d - (1 << 32) if d & 0x80000000 else d


def sdist9(a):
    a &= LINE_MASK
    return a - 512 if a >= 256 else a


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def flag_names(value):
    return "|".join(n for i, n in enumerate(FLAG_NAMES) if value >> i & 1) or "none"


# pixels

def pixel(seed, band, line, col, invert_odd=False):
    h = (seed * 0x9E3779B1 + band * 0x85EBCA6B + line * 0xC2B2AE35
         + col * 0x27D4EB2F) & MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    value = h & 0xFF
    if invert_odd and line & 1:
        value ^= 0xFF
    return value


# cubic convolution, a = -1/2, weights in 1/8192

def cubic_weights(k):
    return (-k ** 3 + 32 * k * k - 256 * k,
            3 * k ** 3 - 80 * k * k + 8192,
            -3 * k ** 3 + 64 * k * k + 256 * k,
            k ** 3 - 16 * k * k)


WEIGHTS = [cubic_weights(k) for k in range(17)]


def cubic(phase, p):
    w = WEIGHTS[phase]
    v = (w[0] * p[0] + w[1] * p[1] + w[2] * p[2] + w[3] * p[3] + 4096) >> 13
    return 0 if v < 0 else 255 if v > 255 else v


# reciprocal

def selection_table():
    """Radix-4 digit selection, digits -2..2, for a carry-save residual.

    Index (i, y): i is the divisor's three bits after its leading one, y the
    7-bit residual estimate in sixteenths (signed).  Built from the
    containment condition |4w - q d| <= 2/3 d, with the estimate error of two
    truncated operands (0 to 2/16) and the bound |4w| <= 8/3 d.
    """
    table = {}
    third = Fraction(2, 3)
    bound = Fraction(8, 3)
    for i in range(8):
        d_low = Fraction(8 + i, 16)
        d_high = Fraction(9 + i, 16)
        for y16 in range(-64, 64):
            low = Fraction(y16, 16)
            high = low + Fraction(2, 16)
            points = {d_low, d_high, -low / bound, high / bound}
            points = [d for d in points if d_low <= d <= d_high]
            spans = []
            for d in points:
                w_low = max(low, -bound * d)
                w_high = min(high, bound * d)
                if w_low <= w_high:
                    spans.append((d, w_low, w_high))
            choice = None
            if spans:
                for q in (0, 1, -1, 2, -2):
                    if all((q - third) * d <= w_low and w_high <= (q + third) * d
                           for d, w_low, w_high in spans):
                        choice = q
                        break
            table[i, y16] = choice
    return table


_TABLE = None


def reciprocal_recurrence(dn):
    """floor(2^32 / dn) by the radix-4 digit recurrence, 9 digits.

    The residual is kept in carry-save form on 20 bits (16 fraction bits),
    the digit comes from 7 bits of the shifted residual and 3 divisor bits,
    the quotient from on-the-fly conversion, and a negative final residual
    selects Q - 1.
    """
    global _TABLE
    if _TABLE is None:
        _TABLE = selection_table()
    if not (1 << 15) <= dn < (1 << 16):
        raise ModelError(f"divisor {dn} not normalized")
    width = 20
    mask = (1 << width) - 1
    index = (dn >> 12) & 7
    sum_word = 1 << 14
    carry_word = 0
    q_word = 0
    q_minus = -1
    for _ in range(9):
        sum_word = (sum_word << 2) & mask
        carry_word = (carry_word << 2) & mask
        estimate = signed((sum_word >> 12) + (carry_word >> 12), 7)
        digit = _TABLE[index, estimate]
        if digit is None:
            raise ModelError(f"no digit for dn={dn} estimate={estimate}")
        addend = (-digit * dn) & mask
        new_sum = sum_word ^ carry_word ^ addend
        new_carry = ((sum_word & carry_word) | (sum_word & addend)
                     | (carry_word & addend)) << 1
        sum_word = new_sum & mask
        carry_word = new_carry & mask
        residual = signed(sum_word + carry_word, width)
        if 3 * abs(residual) > 2 * dn:
            raise ModelError(f"residual out of bound for dn={dn}")
        if digit >= 0:
            q_next = 4 * q_word + digit
        else:
            q_next = 4 * q_minus + 4 + digit
        if digit > 0:
            q_minus = 4 * q_word + digit - 1
        else:
            q_minus = 4 * q_minus + 3 + digit
        q_word = q_next
    if signed(sum_word + carry_word, width) < 0:
        return q_minus
    return q_word


def reciprocal(dn):
    return (1 << 32) // dn


def normalize_pitch(pitch):
    """Exponent, normalized divisor and reciprocal of a pitch (1 .. 2^24-1)."""
    e = pitch.bit_length() - 1
    dn = (pitch << 15) >> e
    return e, dn, reciprocal(dn)


# line parameters

@dataclass
class RowFraction:
    frac: int
    recip: int
    exponent: int
    pitch_flag: bool
    bracket_flag: bool


def row_fraction(position, along_n, along_next):
    diff = sdiff32(position, along_n)
    pitch = (along_next - along_n) & MASK32
    pitch_flag = False
    if pitch >= 1 << 24:
        pitch = (1 << 24) - 1
        pitch_flag = True
    elif pitch == 0:
        pitch = 1
        pitch_flag = True
    e, dn, recip = normalize_pitch(pitch)
    if diff < 0:
        return RowFraction(0, recip, e, pitch_flag, True)
    frac = min(4095, (diff * recip) >> (e + 5))
    return RowFraction(frac, recip, e, pitch_flag, False)


def yaw_slope(yaw, yaw_scale, recip, exponent):
    """Slope S in 2^-20 line per column, and whether it saturated."""
    t = (signed(yaw, 32) * signed(yaw_scale, 16)) >> 16
    t = max(-(1 << 23), min((1 << 23) - 1, t))
    s = (t * recip) >> (exponent + 5)
    if s > S_LIMIT:
        return S_LIMIT, True
    if s < -S_LIMIT:
        return -S_LIMIT, True
    return s, False


def band_position(n, frac, delay, slope, band):
    return (n * 4096 + frac + signed(delay, 16) + ((slope * 480 * band) >> 8)) % (1 << 21)


# shift_gen

def rounded_shift(d, s, col):
    x = (d * 256 + s * col) % (1 << 29)
    return ((x + (1 << 15)) >> 16) % 8192


def word_base(d, s, w):
    col = 4 * w if s >= 0 else 4 * w + 3
    return (rounded_shift(d, s, col) >> 4) & LINE_MASK


def word_phases(d, s, w):
    base = word_base(d, s, w)
    phases = []
    for j in range(4):
        ph = (rounded_shift(d, s, 4 * w + j) - 16 * base) % 8192
        if ph > 16:
            raise ModelError(f"phase {ph} out of range (d={d} s={s} w={w})")
        phases.append(ph)
    return base, phases


def window(d, s):
    """Lowest and highest tap line of a band's output line, 9 bits."""
    first = word_base(d, s, 0)
    last = word_base(d, s, MEM_WORDS - 1)
    if s < 0:
        first, last = last, first
    return (first - 1) & LINE_MASK, (last + 2) & LINE_MASK


def reach(count):
    """Lines below the newest one that a band with this line count can read."""
    return min(max(count - 1, 0), MAX_SPAN)


def clamp_tap(tap, newest, count):
    back = reach(count)
    dist = sdist9(tap - newest)
    if dist > 0:
        return newest, True
    if dist < -back:
        return (newest - back) & LINE_MASK, True
    return tap, False


# seams and output word

def blend(a, b, j):
    return a + (((b - a) * (2 * j + 1) + 32) >> 6)


def stitch_word(t, slots):
    """Pack the four bands' pixels of output word t, blending the seams."""
    slots = [list(p) for p in slots]
    for s in range(3):
        first = 120 - 8 * s
        if first <= t < first + 8:
            for j4 in range(4):
                j = 4 * (t - first) + j4
                v = blend(slots[s][j4], slots[s + 1][j4], j)
                slots[s][j4] = v
                slots[s + 1][j4] = v
    word = 0
    for k in range(4):
        for j in range(4):
            word |= slots[k][j] << (32 * k + 8 * j)
    return word


def interpolate_band_line(read, band, d, s, newest, count):
    """Pixels of one band's output line, 512 values, column order.

    ``read(line, col)`` returns the stored pixel of a 9-bit line number.
    Taps are clamped against ``newest`` and ``count`` as the partition does.
    Returns the pixels and whether any tap was clamped.
    """
    out = []
    clamped = False
    for w in range(MEM_WORDS):
        base, phases = word_phases(d, s, w)
        taps = []
        for j in range(-1, 3):
            tap, hit = clamp_tap((base + j) & LINE_MASK, newest, count)
            clamped |= hit
            taps.append(tap)
        for j in range(4):
            col = 4 * w + j
            out.append(cubic(phases[j], [read(tap, col) for tap in taps]))
    return out, clamped


def stitch_line(band_pixels):
    """128 output words of a line from four bands' 512 interpolated pixels."""
    words = []
    for t in range(MEM_WORDS):
        slots = []
        for k in range(4):
            w = (8 * k + t) % MEM_WORDS
            slots.append(band_pixels[k][4 * w:4 * w + 4])
        words.append(stitch_word(t, slots))
    return words


# case description

@dataclass
class Period:
    reading: tuple | None = None
    row_start: tuple = (False, False)
    row_line: tuple = (0, 0)
    lines: tuple = (False, False, False, False)
    event: int = EVENT_NONE


@dataclass
class Case:
    name: str
    seed: int
    periods: list
    regs: list
    mid_regs: list = field(default_factory=list)
    final_reads: list = field(default_factory=list)
    mid_reads: list = field(default_factory=list)
    invert_odd: bool = False
    period_cycles: int = PERIOD


@dataclass(frozen=True)
class Timing:
    in_latency: int = 5
    in_capacity: int = 10
    drop_interval: int = 1
    status_latency: int = 3
    pos_latency: int = 6
    log_latency: int = 3
    bracket_delay: int = 4
    skip_latency: int = 6
    param_latency: int = 40
    start_latency: int = 2
    read_latency: int = 2
    out_latency: int = 8
    keep_latency: int = 2
    reset_sync: int = 2
    reg_first_ack: int = 4
    reg_interval: int = 3
    mid_ack: int = 2
    initial_regs_start: int = -400
    stall_phase: int = 0
    word_interval: int = 1


NOMINAL = Timing()
PROFILES = {
    "nominal": NOMINAL,
    "fast": Timing(in_latency=3, in_capacity=8, drop_interval=1, status_latency=2,
                   pos_latency=4, log_latency=1, bracket_delay=1, skip_latency=2,
                   param_latency=16, start_latency=1, read_latency=1, out_latency=6,
                   keep_latency=1, reset_sync=2, reg_first_ack=3, reg_interval=2,
                   mid_ack=1, initial_regs_start=-200, stall_phase=1),
    "slow": Timing(in_latency=10, in_capacity=12, drop_interval=2, status_latency=6,
                   pos_latency=12, log_latency=6, bracket_delay=12, skip_latency=24,
                   param_latency=90, start_latency=4, read_latency=4, out_latency=10,
                   keep_latency=4, reset_sync=3, reg_first_ack=6, reg_interval=4,
                   mid_ack=4, initial_regs_start=0, stall_phase=2),
    "mixed": Timing(in_latency=9, in_capacity=8, drop_interval=2, status_latency=2,
                    pos_latency=10, log_latency=6, bracket_delay=2, skip_latency=20,
                    param_latency=24, start_latency=4, read_latency=1, out_latency=10,
                    keep_latency=1, reset_sync=3, reg_first_ack=3, reg_interval=4,
                    mid_ack=1, initial_regs_start=-50, stall_phase=0),
    "skewed": Timing(in_latency=3, in_capacity=12, drop_interval=1, status_latency=6,
                     pos_latency=4, log_latency=1, bracket_delay=12, skip_latency=2,
                     param_latency=80, start_latency=1, read_latency=4, out_latency=6,
                     keep_latency=4, reset_sync=2, reg_first_ack=6, reg_interval=2,
                     mid_ack=4, initial_regs_start=-300, stall_phase=1),
}


# simulation state

@dataclass
class OutLine:
    m: int
    epoch: int
    d: list
    s: int
    lo: list
    hi: list
    n: list
    frac: list
    position: list
    start: int
    flags: int
    words: list = field(default_factory=lambda: [None] * MEM_WORDS)
    read_times: list = field(default_factory=lambda: [None] * MEM_WORDS)
    synthesized: set = field(default_factory=set)
    views: list | None = None
    view_time: int = 0
    clamps: int = 0
    depth: int = -256
    span: int = 0


@dataclass
class Epoch:
    lines: list = field(default_factory=list)
    cut: bool = False
    skipped: int = 0
    hold_cycles: int = 0
    received: int = 0
    lost: list = field(default_factory=list)


class _Log:
    def __init__(self):
        self.ram_along = [[0] * 64 for _ in range(2)]
        self.ram_yaw = [[0] * 64 for _ in range(2)]
        self.history = [[[] for _ in range(64)] for _ in range(2)]
        self.clear()

    def clear(self):
        self.valid_since = [[None] * 64 for _ in range(2)]
        self.stale = [[False] * 64 for _ in range(2)]
        self.stale_hist = [[[] for _ in range(64)] for _ in range(2)]
        self.first = [None, None]
        self.first_time = [None, None]
        self.first_count = [None, None]
        self.latest = (0, 0)
        self.fresh = [False, False]
        self.taken = False
        self.lines_logged = [0, 0]
        self.row_line = [0, 0]
        self.newest_history = [[], []]
        self.has_prev = [False, False]
        self.prev_along = [0, 0]
        self.prev_yaw = [0, 0]
        self.prev_stale = [False, False]
        self.prev_line = [0, 0]
        self.last_pitch = [0, 0]

    def write(self, row, line, time):
        # A row start before the first reading since reset logs nothing, since the latest
        # reading register still holds its reset value.
        if not self.taken:
            return

        # one missing start
        if self.has_prev[row] and (line - self.prev_line[row]) & 63 == 2:
            self._store(row, (line - 1) & 63, time,
                        (self.prev_along[row] + self.last_pitch[row]) & MASK32,
                        self.prev_yaw[row], True)
        if self.fresh[row]:
            along, yaw = self.latest
            stale = False
            if self.has_prev[row] and not self.prev_stale[row]:
                self.last_pitch[row] = (along - self.prev_along[row]) & MASK32
            self.fresh[row] = False
        else:
            stale = True
            if self.has_prev[row]:
                along = (self.prev_along[row] + self.last_pitch[row]) & MASK32
                yaw = self.prev_yaw[row]
            else:
                along, yaw = self.latest
                self.last_pitch[row] = 0
        self._store(row, line, time, along, yaw, stale)
        if self.first[row] is None:
            self.first[row] = line
            self.first_time[row] = time
            self.first_count[row] = self.lines_logged[row]

    def _store(self, row, line, time, along, yaw, stale):
        if self.has_prev[row]:
            self.lines_logged[row] += (line - self.prev_line[row]) & 63
        self.row_line[row] = (self.row_line[row] + ((line - self.row_line[row]) & 63)) & LINE_MASK
        self.newest_history[row].append((time, line, self.lines_logged[row], self.row_line[row]))
        self.prev_along[row] = along
        self.prev_yaw[row] = yaw
        self.prev_stale[row] = stale
        self.prev_line[row] = line
        self.has_prev[row] = True
        self.ram_along[row][line] = along
        self.ram_yaw[row][line] = yaw
        self.history[row][line].append((time, along, yaw))
        self.stale[row][line] = stale
        self.stale_hist[row][line].append((time, stale))
        self.valid_since[row][line] = time
        self.valid_since[row][(line + 1) % 64] = None

    def valid(self, row, line, time, latency):
        since = self.valid_since[row][line]
        return since is not None and since + latency <= time

    def newest(self, row, time, latency):
        """Newest logged line of a row, the row's count of logged lines and the newest line
        in 9 bits (row_line), or None."""
        history = self.newest_history[row]
        for i in range(len(history) - 1, -1, -1):
            t, line, count, row_line = history[i]
            if t + latency <= time:
                return line, count, row_line
        return None

    def row_line_at(self, row, time, latency):
        newest = self.newest(row, time, latency)
        return 0 if newest is None else newest[2]

    def entry(self, row, line, time, latency):
        value = None
        for t, along, yaw in self.history[row][line]:
            if t + latency <= time:
                value = (along, yaw)
        if value is None:
            raise ModelError(f"log entry {row}/{line} read before it was written")
        return value

    def stale_at(self, row, line, time, latency):
        value = False
        for t, stale in self.stale_hist[row][line]:
            if t + latency <= time:
                value = stale
        return value


class _Band:
    def __init__(self, index):
        self.index = index
        self.row = index % 2
        self.queue = deque()
        self.sent = 0
        self.queued = []
        self.hold_cycles = 0
        self.reset(-10 ** 9)

    def reset(self, time):
        self.pair_state = 0
        self.pair_count = 0
        self.last_drop = -10 ** 9
        self.pipe = deque()
        self.occupancy = 0
        self.busy_until = -10 ** 9
        self.current = None
        self.line = 0
        self.cut = False
        self.pair_line = 0
        self.pair_line9 = 0
        self.written = 0
        self.follows = False
        self.jump_at = None
        self.newest = 0
        self.count = 0
        self.status_times = [time]
        self.status_values = [(0, 0)]
        self.stale_seen = 0
        self.stale_times = [time]
        self.stale_values = [(False, None)]
        self.held_times = [time]
        self.held_values = [False]
        self.keep_times = [time]
        self.keep_values = [(0, False, None)]
        self.mem = [[None] * MEM_WORDS for _ in range(STORE_LINES)]
        self.ready_from = 10 ** 18

    def status(self, time):
        i = bisect.bisect_right(self.status_times, time) - 1
        return self.status_values[i]

    def publish(self, time):
        self.status_times.append(time)
        self.status_values.append((self.newest, self.count))

    def held(self, time):
        i = bisect.bisect_right(self.held_times, time) - 1
        return self.held_values[i]

    def stale(self, time):
        """The spine's stale flag and the newest line it was judged on."""
        i = bisect.bisect_right(self.stale_times, time) - 1
        return self.stale_values[i]

    def report_held(self, time, value):
        if value != self.held_values[-1]:
            self.held_times.append(time)
            self.held_values.append(value)

    def keep(self, time):
        i = bisect.bisect_right(self.keep_times, time) - 1
        return self.keep_values[i]


PAIR_IDLE, PAIR_FORWARD, PAIR_DROP = 0, 1, 2


class Simulation:
    """Cycle-stepped run of one case under one latency set."""

    def __init__(self, case, timing=NOMINAL):
        self.case = case
        self.t = timing
        self.P = case.period_cycles
        self.seed = case.seed
        self.pixels = {}
        self.word_cache = {}
        self.log = _Log()
        self.bands = [_Band(k) for k in range(4)]
        self.epochs = [Epoch()]
        self.reg_queue = []
        self.mid_index = 0
        self.mid_read_index = 0
        self.mid_read_pending = []
        self.mid_read_values = []
        self.regs = {}
        self.hold_until = -1
        self.stalling = False
        self.stall_start = 0
        self.rest = False
        self.active_from = 10 ** 18
        self.reset_pending = []
        self.foreign_reads = 0
        self.emit_times = []
        self.last_activity = 0
        self._clear_core(-10 ** 9)
        self._schedule_regs(case.regs, self.t.initial_regs_start, first_ack=self.t.reg_first_ack)
        self.active_from = self.t.initial_regs_start
        for band in self.bands:
            band.ready_from = self.t.initial_regs_start + 1

    # core state

    def _clear_core(self, time):
        self.log.clear()
        self.regs = {a: 0 for a in SETTINGS}
        self.enable = False
        self.flag_sets = {}
        self.flag_clears = []
        self.flag_sets_computed = {}
        self.first_line = 0
        self.line_count = 0
        self.running = False
        self.lp_state = "off"
        self.lp_m = 0
        self.lp_n = [None, None]
        self.lp_logged = [None, None]
        self.first_started = False
        self.ever_started = False
        self.lp_line = None
        self.active = None
        self.next_word = MEM_WORDS
        self.last_issue = -10 ** 9
        self.inflight = deque()
        self.fifo = deque()
        self.reads = deque()
        self.rest = False

    def _set_flag(self, mask, time, computed=None):
        target = self.flag_sets if computed is None else computed
        for bit in range(9):
            if mask >> bit & 1:
                target[bit] = max(target.get(bit, -10 ** 18), time)

    def _flags(self, sets):
        value = 0
        for bit, set_time in sets.items():
            cleared = [t for t, m in self.flag_clears if m >> bit & 1]
            if not cleared or set_time >= max(cleared):
                value |= 1 << bit
        return value

    def _schedule_regs(self, writes, release, first_ack):
        ack = release + self.t.reset_sync + first_ack
        for addr, data in writes:
            self.reg_queue.append((ack, addr, data))
            ack += self.t.reg_interval
        self.reg_queue.sort(key=lambda x: x[0])

    def _apply_write(self, addr, data, time):
        if addr == REG_CTRL:
            enable = bool(data & 1)
            if enable and not self.enable and self.lp_state == "off":
                self.lp_state = "begin"
                self.lp_begin_at = time + 1
            self.enable = enable
        elif addr == REG_FLAGS:
            self.flag_clears.append((time, data & 0x1FF))
        elif addr in SETTINGS:
            self.regs[addr] = data & SETTINGS[addr]

    # pixels and words

    def _line_pixels(self, band, line):
        key = (band, line)
        p = self.pixels.get(key)
        if p is None:
            p = [pixel(self.seed, band, line, c, self.case.invert_odd) for c in range(COLS)]
            self.pixels[key] = p
        return p

    def _views(self, line, time):
        """Newest line and line count of every band as it was when the line started."""
        if line.views is None:
            at = min(time, line.view_time)
            line.views = [band.status(at) for band in self.bands]
        return line.views

    def _keep(self, band, time):
        """Line that band holds its writes against, and whether it holds at all.

        This is keep_line raised to the oldest line that the started output line can read
        in the band, since a tap below that line is clamped to it.  A line that started on
        an empty window keeps keep_line, because the jump line that emptied the window
        takes the newest line's place and must still be written.
        """
        keep_line, keep_valid, line = band.keep(time)
        if line is None:
            return keep_line, keep_valid
        newest, count = self._views(line, time)[band.index]
        if count == 0:
            return keep_line, keep_valid
        span = reach(count)
        if sdist9(newest - keep_line) > span:
            keep_line = (newest - span) & LINE_MASK
        return keep_line, keep_valid

    def _place_held(self, band, line_number, time):
        """Whether a write of line_number waits for the output line in flight.

        The line in flight reads the band's lines from hold_line (keep_line, raised as in
        ``_keep``) up to the newest line of its view, or only that newest line when keep_line
        lies above it, and every write into the memory place of one of them waits until its
        reads are done.
        """
        line = self.active
        if line is None or time < line.view_time:
            return False
        if self.next_word < MEM_WORDS or any(r[1] is line for r in self.reads):
            newest, count = self._views(line, time)[band.index]
            lowest = line.lo[band.index]
            span = reach(count)
            depth = sdist9(newest - lowest)
            if depth < 0:
                lowest = newest
            elif depth > span and count != 0:
                lowest = (newest - span) & LINE_MASK
            return (line_number - lowest) % STORE_LINES <= (newest - lowest) & LINE_MASK
        return False

    def _read_word(self, line, t, time):
        self._views(line, time)
        slots = []
        clamped = False
        for k in range(4):
            band = self.bands[k]
            newest, count = line.views[k]
            line.depth = max(line.depth, sdist9(newest - line.lo[k]))
            w = (8 * k + t) % MEM_WORDS
            d = line.d[k]
            s = line.s
            base, phases = word_phases(d, s, w)
            stored = []
            for j in range(-1, 3):
                tap, hit = clamp_tap((base + j) & LINE_MASK, newest, count)
                clamped |= hit
                entry = band.mem[tap % STORE_LINES][w]
                if entry is None:
                    raise ModelError(f"band {k} reads unwritten line {tap} word {w}")
                index, number = entry
                if number != tap:
                    self.foreign_reads += 1
                stored.append(index)
            key = (k, d, s, w, tuple(stored))
            px = self.word_cache.get(key)
            if px is None:
                lines = [self._line_pixels(k, i) for i in stored]
                px = []
                for j in range(4):
                    col = 4 * w + j
                    px.append(cubic(phases[j], [lines[0][col], lines[1][col],
                                                lines[2][col], lines[3][col]]))
                self.word_cache[key] = px
            slots.append(px)
        if clamped:
            line.clamps += 1
            self._set_flag(FLAG_CLAMP, time)
        return stitch_word(t, slots)

    # reset

    def _core_reset(self, time, release):
        epoch = self.epochs[-1]
        epoch.cut = True
        if self.active is not None:
            for t in range(MEM_WORDS):
                if self.active.words[t] is None:
                    self.active.words[t] = self._read_word(self.active, t, time)
                    self.active.synthesized.add(t)
        for band in self.bands:
            epoch.hold_cycles += band.hold_cycles
            band.hold_cycles = 0
            band.reset(time)
            band.ready_from = release + self.t.reset_sync + 1
        self._clear_core(time)
        self.epochs.append(Epoch())
        self.active_from = release + self.t.reset_sync
        if any(r[0] >= time for r in self.reg_queue):
            raise ModelError("a register write is pending across a core reset")
        self._schedule_regs(self.case.regs, release, self.t.reg_first_ack)

    # line parameters

    def _begin(self, time):
        if not self.enable:
            self.lp_state = "wait_enable"
            return
        self.lp_snap = dict(self.regs)
        base = self.lp_snap[REG_ORIGIN] + self.lp_m * self.lp_snap[REG_OUT_PITCH]
        self.lp_pos = [(base + self.lp_snap[REG_OFFSET_A]) & MASK32,
                       (base + self.lp_snap[REG_OFFSET_B]) & MASK32]
        self.lp_state = "bracket"
        self.lp_attempt = time + self.t.bracket_delay

    def _bracket(self, time):
        lat = self.t.log_latency
        log = self.log
        for r in range(2):
            if log.first[r] is None or log.first_time[r] + lat > time:
                return "wait"
        for r in range(2):
            if self.lp_n[r] is None:
                self.lp_n[r] = log.first[r]
                self.lp_logged[r] = log.first_count[r]
        if self._search_lost(time):
            return "restart"
        if not self.first_started:
            for r in range(2):
                along, _ = log.entry(r, self.lp_n[r], time, lat)
                if sdiff32(self.lp_pos[r], along) < 0:
                    return "skip"
        for r in range(2):
            while True:
                nxt = (self.lp_n[r] + 1) & 63
                if not log.valid(r, nxt, time, lat):
                    return "wait"
                along, _ = log.entry(r, nxt, time, lat)
                if sdiff32(self.lp_pos[r], along) >= 0:
                    self.lp_n[r] = nxt
                    self.lp_logged[r] += 1
                else:
                    break
        return "found"

    def _search_lost(self, time):
        """Restart every row search whose lower entry lies 63 lines below its newest entry.

        The output then goes back to its state before the first line: the skip tests apply,
        no band holds its writes, and the line being searched is searched again.
        """
        lost = False
        for r in range(2):
            if self.lp_n[r] is None:
                continue
            newest = self.log.newest(r, time, self.t.log_latency)
            if newest is None or newest[1] - self.lp_logged[r] < SEARCH_LOST:
                continue
            self.lp_n[r] = (newest[0] - SEARCH_RESTART) & 63
            self.lp_logged[r] = newest[1] - SEARCH_RESTART
            lost = True
        if not lost:
            return False
        self._set_flag(FLAG_BRACKET, time)
        self._set_flag(FLAG_BRACKET, time, self.flag_sets_computed)
        self.epochs[-1].lost.append(time)
        self.first_started = False
        for band in self.bands:
            band.keep_times.append(time + self.t.keep_latency)
            band.keep_values.append((0, False, None))
        return True

    def _parameters(self, time):
        lat = self.t.log_latency
        log = self.log
        snap = self.lp_snap
        rows = []
        flags = 0
        for r in range(2):
            n = self.lp_n[r]
            along_n, yaw_n = log.entry(r, n, time, lat)
            along_next, _ = log.entry(r, (n + 1) & 63, time, lat)
            rf = row_fraction(self.lp_pos[r], along_n, along_next)
            if rf.pitch_flag:
                flags |= FLAG_PITCH
            if rf.bracket_flag:
                flags |= FLAG_BRACKET
            if log.stale_at(r, n, time, lat) or log.stale_at(r, (n + 1) & 63, time, lat):
                flags |= FLAG_STALE

            # entry n in 9 bits, counted down from the row's newest line
            _, logged, row_line = log.newest(r, time, lat)
            entry = (row_line - (logged - self.lp_logged[r])) & LINE_MASK
            rows.append((n, rf, yaw_n, entry))
        slope, saturated = yaw_slope(rows[0][2], snap[REG_YAW_SCALE], rows[0][1].recip,
                                     rows[0][1].exponent)
        if saturated:
            flags |= FLAG_SLOPE
        d = []
        for k in range(4):
            _, rf, _, entry = rows[k % 2]
            d.append(band_position(entry, rf.frac, snap[REG_DELAY + k], slope, k))
        ends = [window(d[k], slope) for k in range(4)]
        self.lp_line = dict(m=self.lp_m, d=d, s=slope, ends=ends, flags=flags,
                            n=[rows[0][0], rows[1][0]],
                            frac=[rows[0][1].frac, rows[1][1].frac],
                            position=list(self.lp_pos))
        self._set_flag(flags, time, self.flag_sets_computed)

    def _count_zero(self, time):
        """Whether line_param sees a band at count 0, one cycle after the band shows it."""
        return any(band.status(time - 1)[1] == 0 for band in self.bands)

    def _offer_check(self, time):
        seen = time - self.t.status_latency
        views = [band.status(seen) for band in self.bands]
        if any(count == 0 or band.stale(time)[0] for (_, count), band in zip(views, self.bands)):
            return "wait"
        lo, hi = zip(*self.lp_line["ends"])
        if not self.first_started:
            for k in range(4):
                newest, count = views[k]
                # distance back from the newest line, right for a window ahead too
                if sdist9(newest - lo[k]) > reach(count):
                    return "skip"
        for k, band in enumerate(self.bands):
            newest = views[k][0]
            if sdist9(hi[k] - newest) <= 0 or sdist9(newest - lo[k]) >= MAX_SPAN:
                continue
            if self.first_started and band.held(seen):
                continue
            return "wait"

        # The tests above see counts a few cycles old, so a band that a jump has just
        # emptied stops the offer.
        if self._count_zero(time):
            return "wait"
        return "ready"

    def _start_line(self, time):
        info = self.lp_line
        views = [band.status(time - self.t.status_latency) for band in self.bands]
        lo, hi = (list(v) for v in zip(*info["ends"]))
        low = max(sdist9(views[k][0] - lo[k]) for k in range(4))
        high = min(sdist9(views[k][0] - hi[k]) for k in range(4))
        flags = info["flags"]
        if low - high > MAX_SPAN:
            flags |= FLAG_SPAN
            self._set_flag(FLAG_SPAN, time, self.flag_sets_computed)
        self._set_flag(flags, time)
        epoch = self.epochs[-1]
        line = OutLine(m=info["m"], epoch=len(self.epochs) - 1, d=info["d"], s=info["s"],
                       lo=lo, hi=hi, n=info["n"], frac=info["frac"],
                       position=info["position"], start=time, flags=flags)
        line.span = low - high
        epoch.lines.append(line)
        if not self.ever_started:
            self.first_line = info["m"]
            self.ever_started = True
        self.first_started = True
        self.line_count = info["m"]
        self.running = True
        line.view_time = time + self.t.read_latency
        keep_at = time + max(self.t.keep_latency, self.t.read_latency)
        for k, band in enumerate(self.bands):
            band.keep_times.append(keep_at)
            band.keep_values.append((lo[k], True, line))
        self.active = line
        self.next_word = 0
        self.lp_m += 1
        self._begin(time)

    def _line_param(self, time):
        # an offer not yet taken goes back to the test once a band shows count 0
        if self.lp_state == "offered" and self._count_zero(time):
            self.lp_state = "check"
        for _ in range(4):
            state = self.lp_state
            if state == "begin" and time >= self.lp_begin_at:
                self._begin(time)
                continue
            if state == "wait_enable" and self.enable:
                self._begin(time)
                continue
            if state == "bracket" and time >= self.lp_attempt:
                result = self._bracket(time)
                if result == "restart":
                    self._begin(time)
                elif result == "skip":
                    self.lp_state = "skip"
                    self.lp_skip_at = time + self.t.skip_latency
                    self.epochs[-1].skipped += 1
                elif result == "found":
                    self._parameters(time)
                    self.lp_state = "computing"
                    self.lp_ready_at = time + self.t.param_latency
                return
            if state == "skip" and time >= self.lp_skip_at:
                self.lp_m += 1
                self._begin(time)
                continue
            if state == "computing" and time >= self.lp_ready_at:
                self.lp_state = "check"
                continue
            if state == "check":
                result = self._offer_check(time)
                if result == "skip":
                    self.epochs[-1].skipped += 1
                    self.lp_state = "skip"
                    self.lp_skip_at = time + 1
                elif result == "ready":
                    self.lp_state = "offered"
                    self.lp_offered_at = time
                elif self._search_lost(time):
                    # the same m is searched again from its snapshot
                    self.lp_state = "bracket"
                    self.lp_attempt = time + self.t.bracket_delay
                return
            return

    # output

    def _output(self, time, out_ready):
        t = self.t
        while self.inflight and self.inflight[0][0] <= time:
            _, line, word = self.inflight.popleft()
            self.fifo.append((line, word))
        while self.reads and self.reads[0][0] <= time:
            _, line, word = self.reads.popleft()
            line.words[word] = self._read_word(line, word, time)
            line.read_times[word] = time
        if out_ready and self.fifo:
            self.last_activity = time
            self.fifo.popleft()
            self.epochs[-1].received += 1
            self.emit_times.append(time)
        if self.rest:
            return
        credit = len(self.fifo) + len(self.inflight) < OUT_FIFO_WORDS
        slot = time - self.last_issue >= t.word_interval
        if not (credit and slot):
            return
        if self.next_word >= MEM_WORDS and self.lp_state == "offered" \
                and time >= self.lp_offered_at + t.start_latency:
            self._start_line(time)
        if self.next_word < MEM_WORDS:
            line = self.active
            word = self.next_word
            self.next_word += 1
            self.last_issue = time
            self.reads.append((time + t.read_latency, line, word))
            self.inflight.append((time + t.out_latency, line, word))

    # input

    def _accept(self, band, time):
        if not band.queue or time < band.ready_from or self.rest or time < self.active_from:
            return
        j, v = band.queue[0]
        line_number = j & 63
        open_line = band.pair_state != PAIR_IDLE
        lagging = self._lagging(band, line_number if v == 0 else band.pair_line, time)
        if v == 0:
            ends_open = open_line and band.pair_count < IN_WORDS
            paired = not lagging and self.log.valid(band.row, line_number, time, 1)
            forward = paired
        else:
            forward = band.pair_state == PAIR_FORWARD and not lagging
        if forward:
            if band.occupancy >= self.t.in_capacity:
                return
        elif time - band.last_drop < self.t.drop_interval:
            return
        band.queue.popleft()
        self.last_activity = time
        if v == 0:
            if ends_open and not lagging:
                self._set_flag(FLAG_FRAME, time)
            band.pair_state = PAIR_FORWARD if paired else PAIR_DROP
            band.pair_count = 1
            band.pair_line = line_number
            band.pair_line9 = self._extend(band, line_number, time)
            if not paired:
                self._set_flag(FLAG_PAIR, time)
        elif band.pair_state == PAIR_IDLE:
            if not lagging:
                self._set_flag(FLAG_FRAME, time)
        else:
            # A forwarded line that falls too far behind its row is cut here.
            if lagging:
                band.pair_state = PAIR_DROP
            band.pair_count += 1
            if band.pair_count == IN_WORDS:
                band.pair_state = PAIR_IDLE
        if forward:
            band.pipe.append((time + self.t.in_latency, j, v, band.pair_line9))
            band.occupancy += 1
        else:
            band.last_drop = time

    def _lagging(self, band, line_number, time):
        """Whether a line lies 48 to 63 lines below its row's newest logged line."""
        newest = self.log.newest(band.row, time, 1)
        return newest is not None and (newest[0] - line_number) & 63 >= LAG_DROP

    def _extend(self, band, line_number, time):
        """A line's number in 9 bits, counted down from its row's newest line by its lag."""
        newest = self.log.newest(band.row, time, 1)
        last, _, row_line = newest if newest is not None else (0, 0, 0)
        return (row_line - ((last - line_number) & 63)) & LINE_MASK

    def _first_hold(self, band, time):
        """Whether the head of the input buffer is a first word that keep_line holds."""
        if not band.pipe or band.pipe[0][0] > time:
            return False
        _, _, v, line = band.pipe[0]
        if v != 0:
            return False
        keep_line, keep_valid = self._keep(band, time)
        return keep_valid and (line - keep_line) & LINE_MASK in (MAX_SPAN + 1, MAX_SPAN + 2)

    def _follows(self, band, line, time):
        """Whether a line continues the band's run of consecutive lines."""
        if band.count == 0 or line != (band.newest + 1) & LINE_MASK:
            return False
        stale, judged = band.stale(time - 2)
        return not (stale and judged == band.newest)

    def _write(self, band, time):
        if time < band.busy_until or not band.pipe or band.pipe[0][0] > time:
            return
        _, j, v, line = band.pipe[0]
        follows = v == 0 and self._follows(band, line, time)

        # jump: the line in this memory place and every older one stop being readable first
        if v == 0 and not follows and (band.count > 0 or band.jump_at is not None):
            if band.jump_at is None:
                band.hold_cycles += 1
                if self._first_hold(band, time):
                    return
                band.jump_at = time
                count = min(band.count, (band.newest - line) % STORE_LINES)
                if count != band.count:
                    band.count = count
                    band.publish(time + 1)
                return
            if time < band.jump_at + JUMP_CYCLES:
                band.hold_cycles += 1
                return

        if self._place_held(band, line, time) or (v == 0 and self._first_hold(band, time)):
            band.hold_cycles += 1
            return
        band.pipe.popleft()
        band.occupancy -= 1
        self.last_activity = time
        if v == 0:
            if band.current is not None:
                band.cut = True
            band.current = j
            band.line = line
            band.follows = follows
            band.jump_at = None
            band.written = 0
        if band.current is None or v != band.written:
            raise ModelError(f"band {band.index} word {v} out of order")
        slot = band.mem[band.line % STORE_LINES]
        slot[2 * v] = (band.current, band.line)
        slot[2 * v + 1] = (band.current, band.line)
        band.written = v + 1
        band.busy_until = time + 2
        if v == IN_WORDS - 1:
            if band.follows and not band.cut:
                band.count = min(63, band.count + 1)
            else:
                band.count = 1
            band.cut = False
            band.newest = band.line
            band.publish(time + 2)
            band.current = None

    def _stale(self, band, time):
        """Flag a store whose newest line lies 128 lines below its row's newest line.

        The flag is judged on the newest line that line_param sees and holds until that
        line changes.
        """
        newest = band.status(time - self.t.status_latency)[0]
        value = band.stale_values[-1]
        if newest != band.stale_seen:
            value = (False, None)
        elif (self.log.row_line_at(band.row, time, 2) - newest) & LINE_MASK >= STALE_LINES:
            value = (True, newest)
        band.stale_seen = newest
        if value != band.stale_values[-1]:
            band.stale_times.append(time + 1)
            band.stale_values.append(value)

    # main loop

    def run(self):
        case = self.case
        P = self.P
        periods = case.periods
        end_of_periods = len(periods) * P
        begin = min(self.t.initial_regs_start, 0) - 1
        time = begin
        limit = end_of_periods + 200 * P
        while True:
            time += 1
            s, c = divmod(time, P)
            period = periods[s] if 0 <= s < len(periods) else None

            if period is not None and c == 0:
                self._period_start(period, s, time)
            for assert_time, release in list(self.reset_pending):
                if time == assert_time:
                    self._core_reset(time, release)
                    self.reset_pending.remove((assert_time, release))
            active = time >= self.active_from

            if period is not None and period.reading is not None and c == self.t.pos_latency \
                    and active:
                self.log.latest = (period.reading[0] & MASK32, period.reading[1] & MASK32)
                self.log.fresh = [True, True]
                self.log.taken = True
            if period is not None and c == CYCLE_ROW_START and active and not self.rest:
                for r in range(2):
                    if period.row_start[r]:
                        self.log.write(r, period.row_line[r] & 63, time)
            if period is not None and c == CYCLE_EXTRA_START and active and not self.rest \
                    and period.event == EVENT_EXTRA_START:
                self.log.write(0, (period.row_line[0] + 1) & 63, time)
            if period is not None and c == CYCLE_QUEUE:
                for k, band in enumerate(self.bands):
                    if period.lines[k]:
                        short = k == 0 and period.event == EVENT_SHORT_LINE
                        for v in range(SHORT_LINE_WORDS if short else IN_WORDS):
                            band.queue.append((band.sent, v))
                        band.sent += 1
                        band.queued.append(time)
            if period is not None and c == CYCLE_MID_WRITE and period.event == EVENT_MID_WRITE:
                if self.mid_index >= len(case.mid_regs):
                    raise ModelError("mid_regs exhausted")
                addr, data = case.mid_regs[self.mid_index]
                self.mid_index += 1
                self.reg_queue.append((max(time, self.active_from) + self.t.mid_ack, addr, data))
                self.reg_queue.sort(key=lambda x: x[0])

            if active:
                for band in self.bands:
                    band.report_held(time + 1, self._first_hold(band, time))
                    self._write(band, time)
                    self._stale(band, time)
                for band in self.bands:
                    self._accept(band, time)
                self._line_param(time)
            out_ready = time >= self.hold_until and not (
                self.stalling and (time - self.stall_start + self.t.stall_phase) % 3 == 0)
            if active:
                self._output(time, out_ready)

            while self.reg_queue and self.reg_queue[0][0] <= time:
                if not active:
                    break
                _, addr, data = self.reg_queue.pop(0)
                self._apply_write(addr, data, time)

            if period is not None and c == CYCLE_MID_READ and period.event == EVENT_MID_READ:
                if self.mid_read_index >= len(case.mid_reads):
                    raise ModelError("mid_reads exhausted")
                if not active:
                    raise ModelError("mid-run read while the core is in reset")
                addr = case.mid_reads[self.mid_read_index]
                self.mid_read_index += 1
                self.mid_read_pending.append((time + MID_READ_WINDOW, addr,
                                              self.read_register(addr)))
            while self.mid_read_pending and self.mid_read_pending[0][0] <= time:
                _, addr, value = self.mid_read_pending.pop(0)
                if self.read_register(addr) != value:
                    raise ModelError(f"register {addr:#06x} changes within the window of a "
                                     f"mid-run read at cycle {time}")
                self.mid_read_values.append((addr, value))

            if time >= end_of_periods and time - self.last_activity > 6 * P:
                break
            if time > limit:
                raise ModelError("run does not settle")
        if self.mid_index != len(case.mid_regs):
            raise ModelError("not every mid_regs write has an 0x06 event")
        if self.mid_read_index != len(case.mid_reads) or self.mid_read_pending:
            raise ModelError("not every mid_reads address has an 0x0A event")
        for band in self.bands:
            self.epochs[-1].hold_cycles += band.hold_cycles
        self.end_time = time
        self._check_tail(end_of_periods)
        return self._result()

    def _period_start(self, period, s, time):
        event = period.event
        if event == EVENT_CORE_RESET:
            self.reset_pending.append((time + RESET_ASSERT, time + RESET_RELEASE))
        elif event == EVENT_BIST:
            self.rest = True
            self.reset_pending.append((time + RESET_ASSERT, time + RESET_RELEASE))
        elif event == EVENT_HOLD:
            self.hold_until = time + HOLD_CYCLES
        elif event == EVENT_STALL_ON:
            self.stalling = True
            self.stall_start = time
        elif event == EVENT_STALL_OFF:
            self.stalling = False
        elif event == EVENT_POS_RESET:
            count = (POS_RESET_START + POS_RESET_CYCLES) // self.P
            for later in self.case.periods[s + 1:s + 1 + count]:
                if later.reading is not None:
                    raise ModelError("reading given during a position reset")
        elif event == EVENT_SHORT_LINE:
            if not period.lines[0]:
                raise ModelError("a short line needs a line of band 0")
        elif event == EVENT_LOG_READ:
            if period.reading is None or not period.row_start[0]:
                raise ModelError("log read collision needs a reading and a row A start")

    def _check_tail(self, end_of_periods):
        times = [t for t in self.emit_times if t >= end_of_periods]
        previous = end_of_periods
        for t in times:
            if t - previous >= 2000:
                raise ModelError("output pauses 2,000 cycles after the last period")
            previous = t

    def _result(self):
        regs = {}
        flags = self._flags(self.flag_sets)
        for addr in self.case.final_reads:
            regs[addr] = self.read_register(addr, flags)
        computed = self._flags({**self.flag_sets_computed,
                                **{b: t for b, t in self.flag_sets.items()
                                   if (1 << b) & (FLAG_CLAMP | FLAG_PAIR | FLAG_FRAME
                                                  | FLAG_SPAN)}})
        return Result(self.case, self.t, self.epochs, regs, flags, computed,
                      self.foreign_reads, [list(b.queued) for b in self.bands],
                      [len(b.queue) for b in self.bands], list(self.mid_read_values))

    def read_register(self, addr, flags=None):
        if flags is None:
            flags = self._flags(self.flag_sets)
        if addr == REG_CTRL:
            return int(self.enable)
        if addr == REG_STATUS:
            return int(self.running)
        if addr == REG_FLAGS:
            return flags
        if addr == REG_BIST_FAIL:
            return 0
        if addr == REG_FIRST_LINE:
            return self.first_line & MASK32
        if addr == REG_LINE_COUNT:
            return self.line_count & MASK32
        if addr in SETTINGS:
            return self.regs[addr]
        if REG_VALID <= addr < REG_VALID + 4:
            row, half = divmod(addr - REG_VALID, 2)
            return sum(1 << i for i in range(32)
                       if self.log.valid_since[row][32 * half + i] is not None)
        if REG_STALE <= addr < REG_STALE + 4:
            row, half = divmod(addr - REG_STALE, 2)
            return sum(1 << i for i in range(32) if self.log.stale[row][32 * half + i])
        if REG_LOG <= addr < REG_LOG + 0x100:
            row, rest = divmod(addr - REG_LOG, 0x80)
            line, half = divmod(rest, 2)
            return self.log.ram_yaw[row][line] if half else self.log.ram_along[row][line]
        return 0


@dataclass
class Result:
    case: Case
    timing: Timing
    epochs: list
    registers: dict
    flags: int
    flags_at_compute: int
    foreign_reads: int
    queued: list
    left_queued: list
    mid_reads: list

    def lines(self, epoch=-1):
        """Output words of an epoch's lines, 128 words of 128 bits each."""
        return [list(line.words) for line in self.epochs[epoch].lines]


def simulate(case, timing=NOMINAL):
    """Run a case under one latency set."""
    return Simulation(case, timing).run()


def output_lines(case, timing=NOMINAL):
    """Output lines of every epoch of a case, for activity and power scripts."""
    result = simulate(case, timing)
    return [result.lines(e) for e in range(len(result.epochs))]


@dataclass
class Expected:
    case: Case
    epochs: list
    counts: list
    registers: list
    results: dict
    mid_reads: list

    def words(self):
        for epoch in self.epochs:
            for line in epoch:
                yield from line


def _line_signature(line):
    return (line.m, tuple(line.d), line.s)


def expected(case, profiles=None):
    """Expected output and end registers, identical under every latency set."""
    profiles = profiles or PROFILES
    results = {name: simulate(case, timing) for name, timing in profiles.items()}
    names = list(results)
    ref = results[names[0]]
    for name in names[1:]:
        other = results[name]
        if len(other.epochs) != len(ref.epochs):
            raise ModelError(f"{case.name}: epoch count differs under {name}")
        if other.mid_reads != ref.mid_reads:
            diff = [(hex(a), hex(x), hex(y)) for (a, x), (_, y) in zip(ref.mid_reads, other.mid_reads)
                    if x != y]
            raise ModelError(f"{case.name}: mid-run reads differ under {name}: {diff}")
        if other.registers != ref.registers:
            diff = {hex(a): (hex(ref.registers[a]), hex(other.registers[a]))
                    for a in ref.registers if ref.registers[a] != other.registers[a]}
            raise ModelError(f"{case.name}: end registers differ under {name}: {diff}")
    for name, result in results.items():
        if result.flags != result.flags_at_compute:
            raise ModelError(f"{case.name}: FLAGS depend on when line flags are raised "
                             f"({flag_names(result.flags)} against "
                             f"{flag_names(result.flags_at_compute)}) under {name}")
        if any(result.left_queued):
            raise ModelError(f"{case.name}: input words left in the bench queues under {name}")
        if result.foreign_reads:
            raise ModelError(f"{case.name}: {result.foreign_reads} reads of overwritten lines")
    epochs = []
    for e in range(len(ref.epochs)):
        cut = ref.epochs[e].cut
        lists = {name: results[name].epochs[e].lines for name in names}
        if not cut:
            for name in names[1:]:
                a, b = lists[names[0]], lists[name]
                if len(a) != len(b):
                    raise ModelError(f"{case.name}: epoch {e} has {len(a)} lines under "
                                     f"{names[0]} and {len(b)} under {name}")
                for i, (x, y) in enumerate(zip(a, b)):
                    if _line_signature(x) != _line_signature(y):
                        raise ModelError(f"{case.name}: epoch {e} line {i} parameters "
                                         f"differ under {name}")
                    if x.words != y.words:
                        bad = [t for t in range(MEM_WORDS) if x.words[t] != y.words[t]]
                        raise ModelError(f"{case.name}: epoch {e} line {i} (m={x.m}) words "
                                         f"{bad[:8]} differ under {name}")
            epochs.append([list(line.words) for line in lists[names[0]]])
            continue
        longest = max(len(v) for v in lists.values())
        merged = []
        for i in range(longest):
            present = [lists[n][i] for n in names if i < len(lists[n])]
            sigs = {_line_signature(x) for x in present}
            if len(sigs) != 1:
                raise ModelError(f"{case.name}: cut epoch {e} line {i} parameters differ")
            words = []
            for t in range(MEM_WORDS):
                real = {x.words[t] for x in present if t not in x.synthesized}
                if len(real) > 1:
                    raise ModelError(f"{case.name}: cut epoch {e} line {i} word {t} differs")
                if real:
                    words.append(real.pop())
                else:
                    words.append(present[0].words[t])
            merged.append(words)
        epochs.append(merged)
    counts = [len(e) for e in epochs]
    registers = [(a, ref.registers[a]) for a in case.final_reads]
    return Expected(case, epochs, counts, registers, results, list(ref.mid_reads))


def cross_check(result):
    """Recompute every unclamped line of complete epochs from the input alone.

    The band's line with number L is taken as the latest line of that band
    queued before the output line started, and the line is built with
    ``interpolate_band_line`` and ``stitch_line``.  Returns the number of
    lines compared.
    """
    case = result.case
    compared = 0
    for epoch in result.epochs:
        if epoch.cut:
            continue
        for line in epoch.lines:
            if line.clamps:
                continue
            pixels = []
            for k in range(4):
                queued = result.queued[k]

                def read(number, col, k=k, queued=queued):
                    index = max(j for j in range(len(queued))
                                if j % 64 == number % 64 and queued[j] <= line.start)
                    return pixel(case.seed, k, index, col, case.invert_odd)

                px, clamped = interpolate_band_line(read, k, line.d[k], line.s, line.hi[k],
                                                    MAX_SPAN + 1)
                if clamped:
                    raise ModelError(f"line m={line.m} clamps in the cross check")
                pixels.append(px)
            if stitch_line(pixels) != line.words:
                raise ModelError(f"{case.name}: line m={line.m} differs from its recomputation")
            compared += 1
    return compared


def check_weights():
    for k, w in enumerate(WEIGHTS):
        if sum(w) != 8192:
            raise ModelError(f"weights of phase {k} sum to {sum(w)}")
    if WEIGHTS[0] != (0, 8192, 0, 0) or WEIGHTS[16] != (0, 0, 8192, 0):
        raise ModelError("end phases are not the stored lines")


def check_reciprocal():
    for dn in range(1 << 15, 1 << 16):
        r = reciprocal_recurrence(dn)
        if r != (1 << 32) // dn:
            raise ModelError(f"reciprocal of {dn}: {r}, expected {(1 << 32) // dn}")
        if not (1 << 16) < r <= (1 << 17):
            raise ModelError(f"reciprocal of {dn} out of range")
    return (1 << 16) - (1 << 15)
