# Urbania-TDS

Urbania-TDS is the TDI stage synchronizer and stitcher of a wafer-inspection
image computer, in IHP SG13G2 at 100 MHz. It takes four adjacent 512-column
sensor bands from two staggered sensor rows, resamples each band along track
with a 4-tap cubic interpolator so that all four land on the same ground
position, blends the three 32-column seams and sends 128-bit stitched words
east. Each band has its own hardened partition, `tds_band`, with four two-port
line memories holding the last 32 lines. The top level, `urbania_tds`, logs the
interferometer position at every line start in two position logs, brackets
each output line between logged lines, divides by the measured line pitch with
a radix-4 digit-recurrence reciprocal, and holds the register port and the
memory BIST controller.

![Routed top urbania_tds](runs/urbania_tds_routed.png)

The routed top of run top-route-12 (flow commit `9a66de8`): the four
partitions 2x2 around the 340 µm spine, both position logs at its west end,
the port buffers' pocket in the north-west corner. The routed partition is in
`runs/tds_band_routed.png` (run band-route-4, commit `c0dd423`).

**Status: the partition is signed off; the top is not, and release 1.0 has
not been run.** The partition `tds_band` was rebuilt from its sources as run
band-route-4 (flow `c0dd423`) and passes its whole sign-off run from that
commit (SIGNOFF PASS, 30 checks; RTL frozen at `53707fc`). The top's last
whole sign-off run is that of run top-route-12, from commit `ddb7a6c`: 24
checks passed (slack: setup +0.083 ns, hold +0.059 ns; ir: VDD 0.35%, VSS
0.36%; lvs clean; no short), and electrical, antenna and clocks failed (two
ECO hold buffers driving long port wires at 4.0 ns and 636 fF, one register
with an antenna ratio of 949 and a clock pin at 193 ps); the kit's DRC found
one TM1.b marker at the 5/6 south tap, and two of its decks were not read
before the run's report was lost with the build machine. Each of these is in
`signoff/pending`. The fixes for them are in the flow, and the rebuild of
the top with them (run top-route-13) failed in its ECO stage: a diode beside
every far gate put 99 drivers over the fanout limit, the ECO's fanout repair
put weak buffers on the reset tree, and routed setup missed by 1.09 ns. The
diode rule is corrected (commit `7b12a97`) but not yet run through routing.
The records "Top sixth pass" and "Top seventh pass" give the details.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition sign-off, every check | SIGNOFF PASS | PASS, 30 checks (the die-area goal among them) | band-route-4, sign-off from `c0dd423` |
| Top sign-off, every check | SIGNOFF PASS | not signed off: 24 checks passed; electrical, antenna and clocks failed; kit DRC TM1.b 1 with two decks not read (all in `signoff/pending`); top-route-13 failed in its ECO (setup -1.088 ns) and has no sign-off run | top-route-12, sign-off from `ddb7a6c`; top-route-13, flow `4d9a97b` |
| Sustained rate, line_cycles x LANES | at most 512 | 128 x 4 = 512 | bench `workload`, `3eb35cf` and top-route-8's run |
| Bench, every run, both levels | pass | pass | sign-off `bench`, band-route-3's run (partition), top-route-8's run (top) |
| Line and branch coverage | 90% | partition 100% / 99.3%, top 98.8% / 98.3% | sign-off `coverage`, same runs |
| Mutants caught, all / control | 85% / 70% | partition 93% / 90%, top 90% / 80% | sign-off `mutants`, same runs |
| Setup, every mode, slow corner | 0 ns or better | partition +0.905 ns; top +0.083 ns in func and bist, +7.508 ns in shift | band-route-4; top-route-12 |
| Hold, every mode, fast corner | 0 ns or better | partition +0.057 ns; top +0.059 ns (fast; +0.231 ns slow) in every mode | band-route-4; top-route-12 |
| Worst data transition, slow (the flow's target) | 1.0 ns; the top 1.5 ns after its clock tree | partition 0.470 ns (the ECO's extraction); top 4.160 ns at an ECO hold buffer's port wire, 449 pins over 1.0 ns, 1.60 ns elsewhere | band-route-4; `scripts/worst_slew.tcl` on top-route-12 |
| Flat timing over both levels, every mode | 0 ns or better | setup +0.083 ns (func and bist, slow), +7.508 ns (shift); hold +0.065 ns (fast) | `make flat-timing` on top-route-12's sign-off run |
| Clock insertion over both levels, every mode | at most 5.1 ns | 3.230 ns latest, 2.833 ns mean, 1.499 ns earliest (routed and extracted, both levels) | `make clock-insertion`, same run |
| Top to the partition clock pins, slow | at most 1.5 ns | 0.834 ns (clock-tree stage estimate) | top-route-12 |
| Inside a partition, slow | at most 3.0 ns | 2.20 ns (sign-off's latency) | band-route-3 |
| Memory clock lead | about 1.3 ns | partition 1.20 ns, logs 1.27 ns (clock-tree stage estimates) | band-route-2, top-cts-5 |
| Static IR drop at workload power, each level | at most 0.8% | partition 0.050% (pin-fed); top VDD 0.35% (4.17 mV), VSS 0.36% (4.27 mV) | band-route-3; top-route-12 |
| Merged IR drop of both grids at 1.25 x peak | at most 2% (24 mV) | VDD 9.79 mV, VSS 10.43 mV (routed top, both levels' sign-off power) | `make power-grid` on top-route-12 |
| Supply current density at 1.25 x peak | under 70% of the DC limit | worst 0.46 of the 70% limit (Metal1, VSS) | `make power-grid`, same run |
| Peak-workload power | about 0.2 W for the block | 163.4 mW: partition 29.06 mW each, top 47.1 mW of its own | sign-off `power`, band-route-3 and top-route-11 |
| Scan shift through every chain | every chain flushes | partition 4 chains (467 and 468 flops); top 20 chains: 19 on clk of 730 to 736 flops, 595 on pos_clk | `make scan-shift` on band-route-3; `make scan-shift-top` on top-route-12 |
| Memory BIST, all 18 memories, both netlists | passes | passes on both final netlists | `make bist-netlist` on top-route-12 and band-route-3 |
| Control outputs known after reset, four-state | none unknown | none unknown | `make four-state` |
| Partition utilization at start | 52% | 52.0% | band-route-3 |
| Die area (outline at RTL freeze) | partition at most 2,540,000 µm², top at most 12,300,000 µm² | partition 2,531,516 µm², top 12,263,183 µm² (sign-off `die_area_um2`) | band-route-3; top-route-8 |
| Top utilization, routed | no target for the top | 43.0% of the core less macros (874,887 µm² of standard cells, 1,125 diodes among them) | `make utilization`, top-route-12 |
| Router and kit DRC markers, partition | none | 0 and 0 | band-route-4 |
| Router markers and kit DRC, top | none | router 0; no short in sign-off's routing check; kit DRC TM1.b 1 at the 5/6 south tap (deck back), decks extra0 and extra3 not read | top-route-12 |
| Antenna nets, top | none | 1 (sign-off: ratio 949 on one capture register's data wire) | top-route-12 |

The run table and the records of every run that decided something are in
`runs/`, the sign-off figures of the whole runs in `runs/signoff.csv`.

## Using the repository

The test command, which CI runs on a clean checkout:

    make ci

It runs the bench, coverage and mutants of both levels, places the partition,
synthesizes the top, runs the early sign-off of both levels and the floorplan
check. It takes about 15 minutes on 15 cores.

The whole sign-off is `make signoff`: it builds both levels from their sources
to GDS and views, runs the sign-off command on each with `--record`, then the
project's own checks. `make handoff` collects the hand-off views (GDS, LEF,
Liberty and SPEF per corner, netlist, stand-alone SDC per mode and corner, pin
order per edge, and a manifest) in `build/handoff/`.

Other targets: `make LEVEL-STAGE` builds a level up to a stage (`synth`,
`floorplan`, `global_place`, `place`, `scan`, `cts`, `route`, `gds`, `views`,
`final-image`, `eco`), `make tds_band-signoff` runs the partition's whole sign-off,
`make check-floorplan` checks both placed levels, `make check-grid` the supply
grid geometry of both floorplans, and `make early-LEVEL` runs the
early sign-off on a placed level. The own checks are `four-state`,
`scan-shift`, `scan-shift-top`, `flat-timing`, `clock-insertion`,
`utilization`, `power-grid` and `bist-netlist`; each has a `-fails` target that
shows it failing on a deliberate defect. `python3 -B model/gen_cases.py`
regenerates the bench vectors. Stages rerun when the content of their inputs
changes.

## Tools the project needs

- `signoff`, the installed sign-off command, configured in `signoff/` for each
  level. Only its SIGNOFF PASS counts as signed off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, Verilator 5, Icarus
  Verilog (four-state check), Python 3.11 with NumPy.
- The IHP SG13G2 kit (standard cells and SRAM macros) under `PDK_ROOT` and the
  OpenROAD flow platform for it under `FLOW_HOME`, both used in place.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top's self-checking testbench |
| `model/` | the reference model and the generator of the bench vectors |
| `tests/cases/` | generated bench vectors, one folder per run |
| `constraints/` | SDC per level and mode |
| `flow/` | the Tcl flow library and the per-level settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, review table, integration notes, power analysis |
| `runs/` | run table, run records, sign-off figures and layout pictures |

## Open items

- The top is not signed off. On top-route-12's whole sign-off run,
  electrical failed on two ECO hold buffers (`sg13g2_buf_1`) at the head of
  long port wires (4.0 ns, 636 and 490 fF), antenna and clocks on one
  `pos_clk` capture register that placement put in the spine 1.1 mm from its
  driver (ratio 949; clock pin 193 ps), and the kit DRC found TM1.b at the
  5/6 south tap, 1.6 µm from a VDD column of the same net; decks extra0 and
  extra3 were not read. All four stand in `signoff/pending`. The flow now
  repairs limits after the ECO's hold repair, gives far register groups
  their own clock leaves, puts diodes on long nets and keeps the taps clear
  of their own net's shapes; the top has not been routed and signed off with
  all of these. Its rebuild top-route-13 failed in the ECO on setup
  (-1.088 ns, reset tree) after its first diode rule overloaded 99 drivers;
  that rule is corrected but not yet run through routing.
- Release 1.0 has not been run: `make signoff` runs the release bars only for
  a level with no row in `signoff/pending`, and the top has four.
- `power-grid-fails`: its `tap-vias` defect (one TopVia2 cut under one south
  VDD tap) no longer fails on top-route-12, since the other taps take over
  that tap's current (2.71 mA through the one cut); its other two defects
  still fail as intended. A defect that no other tap can absorb is open.
- Flat timing reads the flow platform's stdcell Liberty (revision 0.1.3), as
  the flow, the views and sign-off do. On the kit's later revision 0.1.4,
  with separate rise and fall pin capacitances, log B's write data misses
  setup by about 0.3 ns; that risk is not closed.
- The top holds a transition target of 1.5 ns after its clock tree, against
  the plan's 1.0 ns, since 1.0 ns throughout overflowed the spine's west end
  (run top-route-10); its worst data transition is 1.48 ns.
- The pin order follows placement within each interface's stretch of edge and
  is written per edge by `make handoff`; it is not yet held to a fixed list
  in the integration notes.
- The route stage's own report reads the global route's estimate; the ECO
  stage reports timing on its extraction, which on top-route-11 came within
  a picosecond of sign-off's setup and hold.
- The partition's memory clock lead is 1.20 ns against about 1.3 ns in the
  plan, capped by its register tree's insertion budget; hold at the memories is
  met at every corner.
- The partition's lanes are placed east of the memories rather than in the read
  channel between them, which the plan asks for.
- The top's own logic is about twice its planned area, and the spine carries
  every horizontal route past the logs, so the spine grew from 200 to 340 µm.
