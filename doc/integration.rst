===============================
Urbania-TDS integration notes
===============================

Urbania-TDS is one hardened block with four hardened partitions inside. On the
chip it abuts the sensor interface on its west edge and the defect detector on
its east edge, and it shares the core clock with both of them without
synchronizers. The interferometer receiver and the register host connect at the
west end of the north edge, and clock, reset and test enter on the south edge.
What the ports carry is specified in *Urbania-TDS interface*.

The figures below are release 1.4's and come from its release run (record
"Release 1.4"): the top of run top-release-5 and the partition of run
band-release-4.


Timing budgets
==============

Every budget counts from the mean arrival of the clock edge at the block's
registers. The block keeps its port registers near that mean, and the chip's
clock tree must bring the edge to the neighbours' port registers at the same
time. Any skew between the two counts against these budgets. The minimum input
and output delays are 0 ns in every mode, so a neighbour's data must not change
before that mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 25 25

   * - Neighbour
     - Ports
     - Clock
     - Its outputs reach our pins within
     - It gets for our outputs
   * - Sensor interface (west)
     - ``sen*``
     - ``clk``
     - 4.0 ns
     - 4.0 ns (``senK_ready``)
   * - Defect detector (east)
     - ``out_*``
     - ``clk``
     - 4.5 ns (``out_ready``)
     - 4.5 ns
   * - Interferometer receiver (north)
     - ``pos_*``
     - ``pos_clk``
     - 10.0 ns
     -
   * - Register host (north)
     - ``reg_*``
     - ``clk``
     - 5.5 ns
     - 5.5 ns
   * - Test controller (south)
     - ``test_*``
     - ``clk``, ``pos_clk``
     - 5.0 ns
     - 5.0 ns

The budgets assume that every input is driven by an ``sg13g2_buf_4`` and every
output drives 20 fF. The west ready output takes the same budget as the
inputs, because the sensor interface registers it in the same way.

The sensor interface must give every line its row start at least 4 cycles before
the first word of that line is accepted, and must keep presenting a word until
it is accepted. The block recovers from a single lost row start at the cost of
that line. Two or more lost in a row stop the output until the row has logged
63 more lines, after which output resumes with BRACKET set. Each band has its own ready, and the sensor interface
must keep feeding a band whose ready is high while another band's is low. At the
largest yaw slope band 0 can stay held for many lines while the other bands go
on. The defect detector may hold ``out_ready`` low for any time. When a stall lasts
until sensor lines fall 48 lines behind their rows, the block drops those lines
(PAIR) and skips the output lines that can no longer be placed (BRACKET), and
the lines that follow lie at their right ground positions again. It
must decode
the words through the word map, and treat the first ``out_sol`` after a core
reset or a BIST run as the start of a new line.


Pin order
=========

Each interface keeps to its own stretch of edge: the sensor interface's 306
pins on the west edge and the defect detector's 131 pins on the east edge,
both within the spine's height, the 150 interferometer and register pins at
the west end of the north edge (die x 0 to 100 µm), and the 45 test, clock and
reset pins at the channel mouth on the south edge. The pins alternate between
two layers (Metal3 and Metal5 on the west and east edges, Metal2 and Metal4 on
the north and south edges). Their order follows release 1.0's placement, where
each pin was put next to the logic it serves, and not bus and bit.

That order and the positions are held to fixed lists. The lists are kept in
``doc/pin_order/``, one file per edge and level, and ``scripts/pin_order.py``
writes them from each level's routed LEF with the pin, its bus and bit, its
layer and its position along the edge (from the die's south-west corner). The
floorplan stage places every pin at its listed edge, position and layer, so a
change of the logic moves no pin. The floorplan check
(``scripts/check_floorplan.py``) holds each level's own database to the lists:
every signal pin must sit on its listed edge, in the listed order and on the
listed layer, and a missing or malformed list fails the check. ``make
handoff`` writes the same files from the release's LEF into the hand-off. An
intended change needs the lists written again (``doc/pin_order/README`` gives
the commands), agreed with the neighbours and committed with it.

The west and east lists run from south to north and the north and south lists
from west to east.

.. csv-table:: West edge, sensor interface
   :file: pin_order/urbania_tds_pins_west.csv
   :header-rows: 1

.. csv-table:: East edge, defect detector
   :file: pin_order/urbania_tds_pins_east.csv
   :header-rows: 1

.. csv-table:: North edge, interferometer receiver and register host
   :file: pin_order/urbania_tds_pins_north.csv
   :header-rows: 1

.. csv-table:: South edge, test controller, clock and reset
   :file: pin_order/urbania_tds_pins_south.csv
   :header-rows: 1

Each partition has its 183 pins on the south edge of its own layout, on
Metal4 east of the memories, and its west, east and north lists are empty. The
list is in the partition's own coordinates. In the top, bands 2 and 3 are
placed MY and R180, so their pins run from east to west, and bands 1 and 3 are
placed MX and R180, so their pin edge faces north onto the spine.

.. csv-table:: Partition, south edge
   :file: pin_order/tds_band_pins_south.csv
   :header-rows: 1


Clocks and resets
=================

``clk`` is the core clock at 100 MHz, and 25 MHz in scan shift. The block's
insertion delay from its ``clk`` pin to every flop and memory clock pin is at
most 5.1 ns in every mode. The chip's tree must match it at the neighbours'
port registers, since the sensor interface and the defect detector share this
clock without synchronizers.

.. list-table:: Insertion delay from the ``clk`` pin over both levels (run
   top-release-5 with band-release-4, routed and extracted)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode
     - Latest
     - Mean
     - Earliest
     - Clock pins
   * - func
     - 3.199 ns
     - 2.899 ns
     - 1.553 ns
     - 13,991 flops, 68 memory
   * - shift
     - 3.199 ns
     - 2.899 ns
     - 1.553 ns
     - 13,991 flops, 68 memory
   * - bist
     - 3.199 ns
     - 2.899 ns
     - 1.553 ns
     - 13,991 flops, 68 memory

These are late arrivals at the slow corner with the 5% late derate
(``make clock-insertion``). The memories are clocked about 1.3 ns ahead of
their flops and give the earliest figures. The port budgets count from the
mean arrival over the flops alone, without derate, which the flat timing runs
read as 2.764 ns at the slow corner and 1.218 ns at the fast corner in every
mode. That is the time at which the neighbours' port registers must be
clocked.

``pos_clk`` is the interferometer receiver's 40 MHz clock (25 MHz in scan
shift) and has no phase relation to ``clk``. The block crosses it internally.

``rst_n`` and ``pos_rst_n`` are active low and may be asserted at any time,
independently of each other and of the clocks. ``rst_n`` is asserted
asynchronously and released through two flops on each clock. Since release
1.1 ``pos_rst_n`` resets no flop: it is sampled by two flops on each clock and
must stay low for at least two ``pos_clk`` periods (50 ns) to be seen. At
power-up both resets must stay low until ``clk`` and ``pos_clk`` run, and may
then be released in either order. The core logic leaves reset two ``clk`` edges after
``rst_n`` rises, and a register request made earlier waits for it. The
register host then writes the settings and
CTRL.ENABLE, and must do so again after every core reset, since every register
returns to 0. A BIST run and a scan test both leave the memories and flops
undefined, so each must be followed by a core reset before functional traffic.
With ``test_mode`` high ``rst_n`` reaches the flops directly, and ``pos_rst_n``
stays a sampled input.


Reset-domain crossings
----------------------

Sign-off does not judge crossings between reset domains, so ``make
reset-domains`` checks them on the top's final netlist, written from the ECO
stage's database. The netlist is read flat with the cell functions of the
kit's typical Liberty, and ``test_mode``, ``test_scan_enable`` and
``test_mbist_mode`` are held at 0, which cuts the test-mode bypass of every
reset synchronizer and the scan inputs of every flop.

A flop's reset domain is the set of inputs that can assert its asynchronous
reset or set. The reset pin is traced back through logic to the ports. Where a
flop drives the reset net, as in a reset synchronizer, only that flop's own
asynchronous reset counts, so the trace goes on from its reset pin. In release
1.0, for example, ``u_pos_log.latest`` is in {``rst_n``}, while
``u_pos_reset`` and the position FIFO's read side are in {``pos_rst_n``,
``rst_n``}.

A data path from a flop F to a flop G is a hazard when F's domain has a source
r that G's domain lacks, because r can then change F while G is running. The
path is accepted only when a qualifier blocks it. A qualifier is a flop on G's
clock at the end of a chain of two or more flops on that clock, with nothing
but buffers between the stages, whose first stage samples r itself or a flop
whose domain contains r. Every qualifier is set to the value it holds while r
is asserted, the constants are propagated, and the path is accepted only if
G's data input no longer depends on F. A clock-gate enable counts as a data
input of every flop behind the gate.

A partition is a black box in the domain of its ``rst_n`` pin, with its inputs
as capture points and its outputs as launch points of that domain. An SRAM
macro has no reset. Its outputs change only at a clock edge, so they launch
nothing, and it writes only while an enable is high, so its inputs are
captured in the domain of the flops that drive ``A_MEN`` and ``A_BIST_MEN``.

The report has one line per hazard group, naming the launching and capturing
flop groups, the reset and one path, and ends with ``PASS reset domains: N
flops in K domains, 0 hazards`` or ``FAIL``. The check exits with 1 on a
hazard and with 2 on anything it cannot read, such as an unknown cell.
``make reset-domains-fails`` runs it on release 1.0's final netlist, where the
FIFO's read side reaches ``u_pos_log.latest`` unblocked, and on the small
netlists in ``tests/reset_domains``.


Supply
======

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V. Supply enters only at
TopMetal2 taps on the die edge, five per rail, three on the south edge and two
on the north edge, with the ``VDD`` tap west of the ``VSS`` tap in each pair.
The positions, widths and expected currents of the taps are given in the power
plan of *Urbania-TDS specification*, and their final positions are those of
the block's LEF. The chip connects its core-supply pads to these taps in
TopMetal2 and must size those connections for the tap currents of the merged
IR report. The block uses TopMetal1 and TopMetal2 for its grid, and its signals
stay at or below TopMetal1.


.. list-table:: Supply taps of run top-release-5 (die x of the tap's centre;
   currents at 1.25 times peak from the merged analysis in *Urbania-TDS merged
   supply grid analysis*)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Edge
     - VDD tap
     - VDD current
     - VSS tap
     - VSS current
   * - South
     - 779.8 µm
     - 38.5 mA
     - 811.8 µm
     - 58.4 mA
   * - South
     - 2,295.3 µm
     - 44.3 mA
     - 2,327.3 µm
     - 55.7 mA
   * - South
     - 3,883.8 µm
     - 33.5 mA
     - 3,915.8 µm
     - 58.2 mA
   * - North
     - 1,163.6 µm
     - 70.0 mA
     - 1,195.6 µm
     - 46.7 mA
   * - North
     - 3,456.9 µm
     - 72.6 mA
     - 3,488.9 µm
     - 39.9 mA

Each tap is 30 µm wide and 6 µm deep. The block draws 248.5 mW in the peak
window of its workload (``workload`` bench run, sign-off of run
top-release-5), 207.1 mA from each rail at 1.2 V, and 258.9 mA at 1.25 times
that power.


Keep-outs and routing over the block
====================================

The block's LEF obstructs every routing layer, Metal1 to TopMetal2, over the
whole die apart from the pins. The chip routes no signal and no supply over
the block. Signal pins are at the die edge on Metal3 and Metal5 (west and east
edges) and on Metal2 and Metal4 (north and south edges), and the supply taps
are TopMetal2 shapes 30 µm wide that reach 6 µm into the die from the north and
south edges. The chip's core supply straps must meet the taps in TopMetal2
from outside the die.

The block carries no metal or Activ fill, only filler cells in its rows. The
kit's density deck, run on the release 1.0 GDS of the top with its
partitions, reads global densities of 31.75% for Activ and 18.4% to 24.5%
for Metal1 to Metal5, against minimums of 35%, and 203 windows of
800 x 800 µm under the 25% minimum coverage on Metal1 to Metal5 (the most,
56, on Metal2); TopMetal1 and TopMetal2 meet their 25% minimum, and no
maximum is exceeded (excerpt ``runs/density_release_1_0.txt``). The
block's obstructions cover every layer, so the chip's fill must be placed
inside the block's outline by the chip's fill step, on the stream, and that
step's result must keep clear of the block's shapes by the kit's spacing
rules.


Scan and memory BIST
====================

Scan needs ``test_mode`` high for the whole test. With ``test_scan_enable``
high, ``clk`` and ``pos_clk`` shift the 20 chains at up to 25 MHz from
``test_scan_in`` to ``test_scan_out``. A capture is one functional clock
cycle with ``test_scan_enable`` low. The memories are not on the chains, and
the test must be followed by a core reset before functional traffic.

.. list-table:: Scan chains (run top-release-5, ``make scan-shift-top``)
   :header-rows: 1
   :widths: 20 15 65

   * - Chains
     - Clock
     - Flops
   * - 0 to 15
     - ``clk``
     - 736 each: a chain of one partition (467 to 471 flops, chains
       4k to 4k+3 in ``u_bandk``) and then the top's flops
   * - 16 to 18
     - ``clk``
     - 734 to 745, the top's flops
   * - 19
     - ``pos_clk``
     - 597, the top's flops of the interferometer clock

A full load therefore takes 745 shift cycles, 29.8 µs at 25 MHz.

Memory BIST tests all 18 memories in one run, through the register port:
raise ``test_mbist_mode``, wait for STATUS.BIST_READY, write CTRL.BIST_START,
wait for STATUS.BIST_DONE and read BIST_FAIL, lower ``test_mbist_mode``, and
apply a core reset. A run takes about 20,540 ``clk`` cycles (0.2 ms at
100 MHz). *Urbania-TDS interface* gives the register fields and what each
port does in ``bist`` mode.


Hand-off views
==============

The Makefile builds every view from a clean checkout of the repository, and
``make handoff`` collects them in ``build/handoff/`` with a manifest of each
file's checksum and the commit it was collected at.

The project's own constraints count each port budget from the mean clock
arrival of the level's registers, which a helper of the sign-off command
measures as the timing tool runs. The hand-off copies carry the result as a
number instead. For each level, mode and corner, ``scripts/handoff_sdc.tcl``
measures the mean arrival on the routed level (with its own extraction and
propagated clocks) and moves every input budget later and every output budget
earlier by it, so that each port delay counts from the clock's edge at the
block's clock port. The header of each file gives the arrival it used. On the
partition at the slow corner the copy and the source give the same worst
setup and hold slack (1.21 and 0.23 ns).

Each level has one Liberty timing model per corner, and every model serves all
three modes. It is written from the functional constraints with
``test_scan_enable`` free (at the top also ``test_mbist_mode``), so it holds
the arcs of ``func`` and ``bist`` and the scan arcs of ``shift`` together. A
user's case analysis on these pins removes no arc inside the model.
``test_mode`` is held at 0 for the model and has no arc. The model therefore
times ``rst_n`` through the reset synchronizer in every mode, as ``func``
does (a recovery arc of -1.58 ns at the partition's slow corner). With
``test_mode`` high the reset reaches every flop directly, and the partition
would need 3.12 ns of recovery at the slow corner. No timing run checks these
paths, so ``rst_n`` must stay high while the chains shift. The clock ports'
driving cells are left out of the model, since the user's clock tree takes
their place.

Each corner is written in a session of its own, on parasitics extracted as
sign-off extracts them. These are the kit's nominal wires, with 1.12 times the
capacitance at the slow corner and 0.88 times at the fast corner. The scale
stands in the ``*C_UNIT`` line of each corner's SPEF (``LEVEL_CORNER.spef``).
``LEVEL.spef`` is a copy of the slow one.

The models leave out derates and clock uncertainty, which the user applies.
Their setup and hold arcs are single values. Each output has one
clock-to-output arc, the latest arrival, which the user's hold checks take as
well. A model pin's capacitance includes the level's own wire on it, which a
driver outside sees as one lumped load. The partition's ``test_mode`` shows
215 fF at the slow corner.

The partition's models are taken with a ``sg13g2_buf_4`` driving each input
and no other load on it, so the arcs hold that driver's delay into the pin's
own load, which the user's driver counts again (4.6 ps at most). ``make
tds_band-view-arcs`` compares each model with flat timing of the partition on
sign-off's extraction. On the partition of releases 1.3 and 1.4 (runs
band-route-9 and band-release-4, equal by checksum) every input is within 10.8 ps and every output within 1 ps. Only the hold arcs of
``test_scan_enable`` are off by more than both 5 ps and 1% (7.0 and 9.9 ps
at the slow corner, 5.2 ps at the typical), and the comparison fails on them.

The top's inputs run from the die's edge to the logic, with up to 450 fF of
wire. Its models are written, in a session of their own, with each data input
driven by the edge that a ``sg13g2_buf_4`` gives it on that wire and no
driving cell, so the user's driver is counted once. Their clock tree paths
count the partitions' own trees. On release 1.4's top (run top-release-5)
``make urbania_tds-view-arcs`` finds clock to output within 1.5 ps and the
clock tree paths equal to flat timing within 0.1 ps. At 371 of the inputs'
setup and hold arcs at the slow corner, 383 at the typical and 396 at the
fast, the models still differ by more than the tolerance: setup larger and
hold smaller than flat timing, by up to 132.7 ps at the slow corner, 81.5 ps
at the typical and 52.2 ps at the fast, since a lumped pin capacitance slows
the user's driver more than the resistive wire does. Time the top's inputs
from its netlist and SPEF where hold matters, or keep 133 ps (slow) and 53 ps
(fast) of hold margin at its inputs when timing with the Liberty models.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - View
     - Levels
     - Content
   * - GDS
     - block, partition
     - Final layout
   * - LEF abstract
     - block, partition
     - Pins, supply pins on TopMetal2 (block) and TopMetal1 (partition),
       obstructions, the partition's free TopMetal1 columns
   * - Liberty timing model
     - block, partition
     - Slow, typical and fast corners, each for all three modes with
       ``test_mode`` at 0
   * - Netlist
     - block, partition
     - Verilog of the routed database, the block with the partitions as
       instances
   * - SPEF
     - block, partition
     - Parasitics extracted from the routed database as sign-off extracts
       them, one file per corner
   * - SDC
     - block, partition
     - Constraints for ``func``, ``shift`` and ``bist`` at each corner, in
       plain SDC, and the functional constraints as the timing tool resolved
       them
   * - Pin order
     - block, partition
     - One file per die edge, from the LEF
   * - IR and current density
     - block with partitions
     - Merged static IR drop and current density at 1.25 times peak power,
       with the current of every tap (``make power-grid``, described in
       *Urbania-TDS merged supply grid analysis*)
