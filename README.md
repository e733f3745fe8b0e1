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

![Placed top urbania_tds](runs/urbania_tds_place.png)

The top placed (run top-place-3, commit `53707fc`): the four partitions 2x2
around the 260 µm spine, both position logs at the spine's west end, the
supply grid's TopMetal1 columns over the partitions. The placed partition is in
`runs/tds_band_place.png`.

**Status: not signed off.** The RTL, bench, constraints and flow are at full
size, and both levels are placed with setup met at the slow corner with ideal
clocks. The partition has had a first pass through scan, clock tree, routing
and GDS with the whole sign-off run on it (`runs/tds_band_routed.png`); its
misses stand in `signoff/pending`. The top's back end, the merged power
analysis and the top's sign-off are still to come (see the open items below).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, line_cycles x LANES | at most 512 | 128 x 4 = 512 | bench `workload`, `86b3b26` |
| Bench, all twelve runs, both levels | pass | pass | `signoff --only lock,design,bench`, `86b3b26` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 26 / 15, partition 28 / 18 | `signoff --only mutants`, `86b3b26` |
| Line and branch coverage, all runs | 90% | 98.8% lines, 98.3% branches | `signoff --only coverage`, `53707fc` |
| Control outputs known after reset, four-state | none unknown | none unknown in 612 cycles | `make four-state`, Icarus |
| Scan shift through every partition chain | every chain flushes | 4 chains of 467 to 468 flops flush | `make scan-shift`, partition scan database |
| Setup, slow corner, partition | 0 ns or better | +1.530 ns after placement, ideal clocks | band-place-2, `d401a8c` |
| Setup, slow corner, top | 0 ns or better | +0.668 ns after placement, ideal clocks | top-place-3, `53707fc` |
| Hold, slow and fast corners, partition | 0 ns or better | +0.066 ns (every mode, fast), routed and extracted | band-route-1, `53707fc` |
| Hold, top | 0 ns or better | not measured yet (no clock tree) | |
| Clock insertion delay, every mode | at most 5.1 ns | partition 2.23 ns at its clock pin (slow, routed, sign-off's figure) of its 3.0 ns share; top not measured yet | band-route-1, `53707fc` |
| Static IR drop per level at workload power | at most 0.8% (2% total at 1.25 x peak) | not measured yet | |
| Supply current density | under 70% of the DC limit | not measured yet | |
| Memory BIST, all 18 memories | passes on the final netlist | passes on the RTL (bench `mbist`, twice); final netlist not yet | `86b3b26` |
| Partition utilization at start | 52% | 52.0% | band-place-2, `d401a8c` |
| Global-route overflow after placement | none | partition 0, top 0 | band-place-2, top-place-3 |

The run table and the records of every run that decided something are in
`runs/`.

## Using the repository

The test command, which CI runs on a clean checkout:

    make ci

It runs the bench and mutants of both levels, places the partition, synthesizes
the top, runs the early sign-off of both levels and the floorplan check. It
takes about 12 minutes on 15 cores.

Other targets: `make tds_band` and `make urbania_tds` build a level through
placement with its timing report and picture, `make tds_band-abstract` writes
the partition's LEF and its timing views per corner, `make check-floorplan`
checks both placed levels, `make early-LEVEL` runs the early sign-off on a
placed level, `make four-state` and `make scan-shift` run the reset and scan
checks (each has a `-fails` target that shows it failing on a deliberate
defect), the `tds_band-scan`, `-cts`, `-route`, `-gds`, `-views` and
`-signoff` targets take the partition past placement, and
`python3 -B model/gen_cases.py` regenerates the bench vectors. Icarus Verilog
is needed for the four-state check.

## Tools the project needs

- `signoff`, the installed sign-off command, configured in `signoff/` for each
  level. Only its SIGNOFF PASS counts as signed off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Python 3.11.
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
| `scripts/` | the floorplan and scan target check |
| `signoff/` | sign-off configurations and locked limits |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table, run records and layout pictures |

## Open items

- The top's own logic is about twice its planned area (599,030 µm² placed
  against 320,000), so the spine grew from 200 to 260 µm.
- The log memories' input hold reads -0.69 ns with ideal clocks; the early
  memory clock of the clock-tree stage is meant to cover it.
- Partition: a VDD/VSS overlap in its Metal5 grid (routing and LVS), one
  memory read-data pin 2.75 fF over its capacitance limit, the memory clock
  lead at 1.18 ns instead of about 1.3 ns, and no recorded figures yet (the
  sign-off verdict is FAIL on routing, LVS, electrical and record; DRC is clean);
  `make tds_band-gds` reroutes once before it reproduces the GDS.
- Top: scan, clock tree, routing, GDS and sign-off; flat timing over both
  levels, the merged IR and current-density analysis with per-tap currents,
  BIST on the final netlists and the hand-off views are not done yet.
- The partition's lanes are placed east of the memories rather than in the read
  channel between them, which the plan asks for.
