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

The routed top of run top-route-11 (flow commit `928fedf`): the four
partitions 2x2 around the 340 µm spine, both position logs at its west end,
the port buffers' pocket in the north-west corner. The routed partition is in
`runs/tds_band_routed.png` (run band-route-3, commit `a3d5c64`).

**Status: the partition is signed off; the top is not.** The partition
`tds_band` was rebuilt with this pass's flow and passes its whole sign-off run
(SIGNOFF PASS, 29 checks, run band-route-3; built from commit `a3d5c64`, run
again from `f59482e` with the same result; RTL frozen at `53707fc`). The top
was rebuilt as run top-route-11 (flow `928fedf`). Its whole sign-off run from
commit `486b574` was stopped at the session's end before the kit's DRC had
finished, so it has no verdict. Of the checks it completed, 24 passed, among
them slack (setup +0.086 ns, hold +0.070 ns), electrical, antenna, ir (VDD
0.56%, VSS 0.67%), power, gatesim, crossings and grid. Three failed, each now
in `signoff/pending` with its figure: clocks (100 clock pins at up to 331 ps of
slew), routing (three shorts of the supply taps with the partitions' TopMetal1)
and lvs (the short those make); the DRC decks that had finished found 6
markers at the same taps. The run record "Top fifth pass" gives their causes.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition sign-off, every check | SIGNOFF PASS | PASS, 29 checks (the die-area goal among them) | band-route-3, `a3d5c64` |
| Top sign-off, every check | SIGNOFF PASS | not finished: 24 checks passed, clocks, routing and lvs failed (in `signoff/pending`); drc, levels, goals and faults not reached when the run was stopped | top-route-11, flow `928fedf` (sign-off from `486b574`) |
| Sustained rate, line_cycles x LANES | at most 512 | 128 x 4 = 512 | bench `workload`, `3eb35cf` and top-route-8's run |
| Bench, every run, both levels | pass | pass | sign-off `bench`, band-route-3's run (partition), top-route-8's run (top) |
| Line and branch coverage | 90% | partition 100% / 99.3%, top 98.8% / 98.3% | sign-off `coverage`, same runs |
| Mutants caught, all / control | 85% / 70% | partition 93% / 90%, top 90% / 80% | sign-off `mutants`, same runs |
| Setup, every mode, slow corner | 0 ns or better | partition +0.905 ns; top +0.086 ns in func and bist, +7.435 ns in shift | band-route-3; top-route-11 |
| Hold, every mode, fast corner | 0 ns or better | partition +0.057 ns; top +0.070 ns (fast; +0.237 ns slow) in every mode | band-route-3; top-route-11 |
| Worst data transition, slow (the flow's target) | 1.0 ns; the top 1.5 ns after its clock tree | partition 0.93 ns, no pin over 1.0 ns; top 1.48 ns, 409 pins over 1.0 ns (2.21 ns and 1,834 pins on top-route-8, before the target) | `scripts/worst_slew.tcl` on band-route-3 and top-route-11 |
| Flat timing over both levels, every mode | 0 ns or better | setup -0.295 ns (func and bist, slow, 5 endpoints inside log B, which sign-off reads at +0.086 ns on the top alone), +7.415 ns in shift; hold +0.034 ns (fast) | `make flat-timing` on top-route-11's sign-off run |
| Clock insertion over both levels, every mode | at most 5.1 ns | 3.278 ns latest, 2.885 ns mean, 1.582 ns earliest, 13,880 registers and 68 memory pins in each mode (routed and extracted, both levels) | `make clock-insertion`, same run |
| Top to the partition clock pins, slow | at most 1.5 ns | 0.834 ns (clock-tree stage estimate) | top-route-11 |
| Inside a partition, slow | at most 3.0 ns | 2.20 ns (sign-off's latency) | band-route-3 |
| Memory clock lead | about 1.3 ns | partition 1.20 ns, logs 1.27 ns (clock-tree stage estimates) | band-route-2, top-cts-5 |
| Static IR drop at workload power, each level | at most 0.8% | partition 0.050% (pin-fed); top VDD 0.56% (6.67 mV), VSS 0.67% (8.01 mV) | band-route-3; top-route-11 |
| Merged IR drop of both grids at 1.25 x peak | at most 2% (24 mV) | VDD 9.09 mV, VSS 10.58 mV (routed top, both levels' sign-off power) | `make power-grid` on top-route-11 |
| Supply current density at 1.25 x peak | under 70% of the DC limit | worst 0.61 of the 70% limit (Metal1, VSS) | `make power-grid`, same run |
| Peak-workload power | about 0.2 W for the block | 163.4 mW: partition 29.06 mW each, top 47.1 mW of its own | sign-off `power`, band-route-3 and top-route-11 |
| Scan shift through every chain | every chain flushes | partition 4 chains (467 and 468 flops); top 20 chains: 19 on clk of 730 to 736 flops, 595 on pos_clk | `make scan-shift` on band-route-3; `make scan-shift-top` on top-route-11 |
| Memory BIST, all 18 memories, both netlists | passes | passes on both final netlists | `make bist-netlist` on top-route-11 and band-route-3 |
| Control outputs known after reset, four-state | none unknown | none unknown | `make four-state` |
| Partition utilization at start | 52% | 52.0% | band-route-3 |
| Die area (outline at RTL freeze) | partition at most 2,540,000 µm², top at most 12,300,000 µm² | partition 2,531,516 µm², top 12,263,183 µm² (sign-off `die_area_um2`) | band-route-3; top-route-8 |
| Top utilization, routed | no target for the top | 42.6% of the core less macros (867,909 µm² of standard cells, 1,100 diodes among them) | `make utilization`, top-route-11 |
| Router and kit DRC markers, partition | none | 0 and 0 | band-route-3 |
| Router markers and kit DRC, top | none | router 0; sign-off routing check 3 shorts of the inner supply taps with the partitions' TopMetal1; kit DRC not finished when the run was stopped, its finished decks Slt.c.TM1 5 and TM1.b 1 at the inner taps | top-route-11 |
| Antenna nets, top | none | 0 (sign-off antenna check passed; 9 after the route stage, 0 after the ECO's round) | top-route-11 |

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

- The top is not signed off. Its whole sign-off run on top-route-11 was
  stopped before the kit's DRC had finished, so the top has no verdict and no
  DRC figure for this build. Three of its checks failed, each in
  `signoff/pending`: 100 register clock pins at up to 331 ps of slew (the
  clock stage's legalization moved clk leaf buffers up to 1.4 mm from their
  registers in the spine, where the transition target's repair buffers had
  filled the rows), and three shorts of the inner supply taps with the
  partitions' TopMetal1 (routing and LVS), which the 12 µm margin straps
  brought: the inner strap now lies over the partitions' edge, and the tap's
  TopMetal1 reach lands on the partition's supply of the other net. The
  grid geometry check finds these overlaps since commit `999e40e`. The DRC
  decks that finished before the run was stopped found 6 markers at the same
  inner taps, whose 40 µm TopMetal1 reach is wider than the kit allows without
  slits (Slt.c.TM1 5, TM1.b 1). None of these is fixed in the flow yet.
- Flat timing over both levels reads setup 0.295 ns short inside log B's
  write data (5 endpoints), where sign-off and the ECO read +0.086 ns on the
  top alone; the difference is not traced.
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
