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

![Routed top urbania_tds, release 1.2](runs/urbania_tds_release_1_2_routed.png)

The routed top of release 1.2 (run top-release-3, commit `eb45810`): the four
partitions stand 2x2 around the 340 µm spine, both position logs at its west
end, and the north pins' pocket in the north-west corner, with rows below it
in the west margin for the repair buffers of its long nets. The routed
partition is in `runs/tds_band_release_1_2_routed.png` (run band-route-7,
rebuilt product for product as band-release-3).

**Status of main: release 1.2 is not signed off.** The top misses hold by
8 ps. Main mends six functional faults of release 1.1 (BIST_READY with words
waiting at the east port, no output after a core reset before the first
reading, the datapath's rest while BIST runs and out of reset, the write hold
against a clamped lowest tap, and lags longer than the log after a long east
stall). It also times `test_mbist_mode` in func and bist, and lays both levels
out anew from the mended RTL with their pins held to the committed pin order
lists (record "Release 1.2"). Each fault has a test in the bench that fails
on release 1.1's RTL and passes on main's at 4 and 2 lanes (`make
bench-lanes`).

The release run, `make signoff` on a clean clone into an empty build folder,
gave these results:
- The partition (band-release-3, product for product band-route-7): SIGNOFF
  PASS with `--record` (29 checks) and with `--release` (30).
- The top (top-release-3): SIGNOFF FAIL on one check, `slack`. Hold misses at
  the fast corner on two sensor inputs by up to 0.008 ns (`sen3_data[26]`).
  The other 29 checks pass, the kit's DRC (0 markers in every deck) and LVS
  among them. Setup is +0.291 ns.
- The own checks pass and fail on their defects, except flat timing, which
  reads the same hold miss (-0.025 ns on 17 endpoints), and `peak-window`,
  whose rules the build had lost. Back in the build, it passed on the same
  RTL from the working checkout, and failed on its defect.
- The top's ECO had aimed its hold repair at 0.08 ns and read +0.065 ns on
  its own extraction. Aimed at 0.16 ns, it inserted 1,134 buffers, and its
  detailed route stopped on congested guides (top-release-4). Main keeps
  top-release-3's flow.

**Release 1.1 is signed off at commit `77769a2`** (record "Release 1.1"). It
fixed the position-reset crossing as an ECO on release 1.0's routed top and
strengthened the top's supply grid within the same ECO; its release run gave
SIGNOFF PASS at both levels (`--record` 29 and 31 checks, `--release` 30 and
32). Its ECO scripts, patches and make rules stay in `eco/`, outside the
build and CI; they run at `77769a2`, whose `make base` rebuilt release 1.0's
routed top as their start. Release 1.0 is signed off at commit `52d46c9`
(record "Release 1.0"), and is built by checking out that commit and running
`make signoff`.

## Targets and results

Release 1.2's figures, from its release run (record "Release 1.2"): the
partition of run band-release-3, equal product for product to band-route-7,
and the top of run top-release-3.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off, every check | SIGNOFF PASS | PASS: 29 checks with `--record`, 30 with `--release` | band-release-3 |
| Top sign-off, every check | SIGNOFF PASS | FAIL on `slack` alone: hold -0.008 ns at the fast corner on two sensor inputs; 29 other checks pass with `--record` (kit DRC 0 in every deck, LVS clean, no antenna net, no pin over a Liberty limit), 30 with `--release` | top-release-3 |
| Sustained rate, line_cycles x LANES | at most 512 | 128 x 4 = 512 | sign-off `bench` (run `workload`) |
| Bench, every run, both levels | pass | pass; 24 of 24 runs at 4 and 2 lanes (`make bench-lanes`) | sign-off `bench`, same runs |
| Line and branch coverage | 90% | partition 100% / 99.3%, top 98.7% / 98.0% | sign-off `coverage`, same runs |
| Mutants caught, all / control | 85% / 70% | partition 93% / 90%, top 97% / 85% | sign-off `mutants`, same runs |
| Setup, every mode, slow corner | 0 ns or better | partition +1.332 ns; top +0.291 ns in func and bist, +6.851 ns in shift | band-release-3; top-release-3 (sign-off) |
| Hold, every mode, fast corner | 0 ns or better | partition +0.051 ns; top **-0.008 ns** (fast) in every mode, two sensor inputs; +0.117 ns at the slow corner | band-release-3; top-release-3 (sign-off) |
| Worst data transition, slow (the flow's target) | 1.0 ns; the top 1.5 ns after its clock tree | partition 0.870 ns, top 0.580 ns (ECO reports, on their extraction) | band-route-7; top-release-3 |
| Flat timing over both levels, every mode | 0 ns or better | setup +0.291 ns (func and bist, slow), +6.851 ns (shift); hold **-0.025 ns** (fast, 17 endpoints), +0.066 ns (slow) | `make flat-timing`, top-release-3 |
| Clock insertion over both levels, every mode | at most 5.1 ns | 3.351 ns latest, 2.884 ns mean, 1.556 ns earliest (routed and extracted, both levels) | `make clock-insertion`, top-release-3 |
| Top to the partition clock pins, slow | at most 1.5 ns | 0.835 ns (clock-tree stage estimate) | top-route-24 |
| Inside a partition, slow | at most 3.0 ns | 2.346 ns (the clock tree path of its slow view) | band-route-7 |
| Memory clock lead | about 1.3 ns | partition 1.17 ns, logs 1.29 ns (clock-tree stage estimates) | band-route-7, top-route-24 |
| Static IR drop at workload power, each level | at most 0.8% | partition 0.056%; top VDD 0.57% (6.81 mV), VSS 0.63% (7.62 mV) | sign-off `ir`, band-release-3 and top-release-3 |
| Merged IR drop of both grids at 1.25 x peak | at most 2% (24 mV) | VDD 9.46 mV, VSS 10.59 mV | `make power-grid`, top-release-3 |
| Supply current density at 1.25 x peak | under 70% of the DC limit | worst 0.586 of the 70% limit (TopMetal2, VDD) | `make power-grid`, same run |
| Tap currents at 1.25 x peak (own criterion) | each at least half of its rail's mean | 0.65 of the mean or more (VDD 33.7 to 72.8 mA, VSS 40.0 to 59.1 mA) | `make power-grid`, same run |
| Peak-workload power | about 0.2 W for the block | 250.19 mW in the workload's peak window: partition 48.04 mW each, top 58.03 mW of its own | sign-off `power`, band-release-3 and top-release-3 |
| Scan shift through every chain | every chain flushes | partition 4 chains (465 to 469 flops); top 20 chains: 19 on clk of 734 to 742 flops, 597 on pos_clk | `make scan-shift`, `make scan-shift-top`, top-release-3 |
| Memory BIST, all 18 memories, both netlists | passes | passes on both final netlists | `make bist-netlist`, top-release-3 |
| Control outputs known after reset, four-state | none unknown | none unknown | `make four-state`, top-release-3 |
| Partition utilization at start | 52% | 52.0% | band-route-7 |
| Die area (outline at RTL freeze) | partition at most 2,540,000 µm², top at most 12,300,000 µm² | partition 2,531,516 µm², top 12,263,183 µm² (sign-off `die_area_um2`) | band-release-3; top-release-3 |
| Top utilization, routed | no target for the top | 43.8% of the core less macros | `make utilization`, top-release-3 |
| Router and kit DRC markers, partition | none | 0 and 0 | band-release-3 |
| Router markers and kit DRC, top | none | router 0; kit DRC 0 in every deck (density not checked by sign-off) | top-release-3 |
| Antenna nets, top | none | 0 (sign-off `antenna`) | top-release-3 |

The run table and the records of every run that decided something are in
`runs/`, the sign-off figures of the whole runs in `runs/signoff.csv`.

## Using the repository

The test command, which CI runs on a clean checkout:

    make ci

It runs the bench, coverage and mutants of both levels, the bench at 4 and 2
lanes (`make bench-lanes`), places the partition,
synthesizes the top, runs the early sign-off of both levels and the floorplan
check. It takes about 15 minutes on 15 cores.

The whole sign-off is `make signoff`: it builds both levels from their sources
to GDS and views, runs the sign-off command on each with `--record`, then the
project's own checks with their `-fails` targets, and, with nothing pending,
the release bars (`signoff run --release`). A level's layout repeats exactly
only at a fixed thread count, so the Makefile pins the partition to 8 threads
and the top to 12 (`THREADS_tds_band`, `THREADS_urbania_tds`); `THREADS` (12)
sets the sign-off command's jobs. Release 1.0's release run took 3 hours and 4 minutes on 15 cores; release 1.1's rebuilt the base and the partition first and then ran `make signoff` in 1 hour and 35 minutes (record "Release 1.1"); release 1.2's built the partition first and then ran `make signoff` in about 3 hours (record "Release 1.2"). `make handoff` collects the hand-off views (GDS, LEF,
Liberty and SPEF per corner, netlist, stand-alone SDC per mode and corner, pin
order per edge, and a manifest) in `build/handoff/`.

Other targets: `make LEVEL-STAGE` builds a level up to a stage (`synth`,
`floorplan`, `global_place`, `place`, `scan`, `cts`, `route`, `gds`, `views`,
`final-image`, `eco`), `make tds_band-signoff` runs the partition's whole sign-off,
`make check-floorplan` checks both placed levels, `make check-grid` the supply
grid geometry of both floorplans, and `make early-LEVEL` runs the
early sign-off on a placed level. The own checks are `four-state`,
`scan-shift`, `scan-shift-top`, `flat-timing`, `clock-insertion`,
`utilization`, `power-grid`, `bist-netlist`, `peak-window` and `reset-domains`; each has a `-fails` target that
shows it failing on a deliberate defect. `python3 -B model/gen_cases.py`
regenerates the bench vectors. Stages rerun when the content of their inputs
changes. `make LEVEL-view-arcs` compares a level's timing views with its
flat timing on sign-off's extraction.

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
| `tests/cases/` | generated bench vectors, one folder per run, and the 2-lane vectors under `lanes2/` |
| `constraints/` | SDC per level and mode |
| `flow/` | the Tcl flow library and the per-level settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, review table, integration notes, power analysis |
| `runs/` | run table, run records, sign-off figures and layout pictures |

## Open items

- The top misses hold at the fast corner on two sensor inputs by up to
  0.008 ns in sign-off and on 17 endpoints by up to 0.025 ns in flat timing
  (top-release-3), so release 1.2 is not signed off. Sign-off counts these
  inputs' budgets from the register nearest the mean arrival and reads them
  about 0.07 ns worse than the ECO's own timing. A hold aim of 0.16 ns for
  the whole top congested the ECO's routing (top-release-4). Next: aim the
  ECO at sign-off's reference for the port inputs, or raise the aim at those
  inputs alone.
- `peak-window` did not run in the release run, since its rules had stayed
  in `eco/eco.mk`. Back in the build, it passed on main's RTL from the
  working checkout (every line memory reads in every cycle of the peak
  window), and its `-fails` target failed on its defect.
- Coverage of the position search does not reach its restart past an
  invalid entry, its loss in the middle of a walk, or the saturation of its
  distance counter (record "Release 1.2").
- The top's Liberty views (top-release-3) differ from its flat timing at
  263 of its inputs' setup and hold arcs at the slow corner and 284 at the
  fast corner, by up to 86.5 ps and 41.7 ps, setup pessimistic and hold
  optimistic: a model holds an input's long wire as one lumped pin
  capacitance. Time the top's inputs from its netlist and SPEF where hold
  matters (integration notes). The partition's views (band-route-7) differ
  from flat timing at `test_scan_enable` hold, by 8.1 and 11.1 ps at the
  slow corner and 5.9 ps at the typical. Both stand in `signoff/pending`, so
  the release bars (`--release`) have not run on release 1.2.
- The stricter antenna deck finds 7 nets over a ratio of 220 in the
  partition's release 1.2 layout, all on memory address and data pins, the
  largest 272.6 (`runs/antenna_strict_tds_band_release_1_2.txt`); release
  1.0's layout had 5. It has not run on the top's release 1.2 layout.
- Peak power in the workload's steady state is 250.2 mW for the block,
  against the plan's estimate of about 0.2 W.

- Sign-off's kit DRC does not check density (its own note). The kit's
  density deck on the release 1.0 GDS finds the minimums unmet, as neither
  level carries metal or Activ fill: the top with its partitions reads Activ
  31.75% and Metal1 to Metal5 18.4% to 24.5% against 35%, and 203 windows
  of 800 µm under 25% (`runs/density_release_1_0.txt`). The fill is left to
  the chip (integration notes, "Keep-outs and routing over the block").
- Mutants that survive: the top's 26 and 96 and the partition's 8, 20 and
  109 are release 1.1's, with their reasons in the record "Mutants", and the
  top's 104 and 106 are close kin of its 103 and 105 there. The partition's
  110 (`band_write`, `starting` inverted in the logic of `line_open`) is new
  in release 1.2 and has not been analysed.
- Flat timing reads the flow platform's stdcell Liberty (revision 0.1.3), as
  the flow, the views and sign-off do. On the kit's later revision 0.1.4,
  with separate rise and fall pin capacitances, log B's write data missed
  setup by about 0.3 ns on release 1.0's layout; that risk is not closed.
- The top holds a transition target of 1.5 ns after its clock tree, against
  the plan's 1.0 ns, since 1.0 ns throughout overflowed the spine's west end
  (run top-route-10).
- The route stage's own report reads the global route's estimate; the ECO
  stage reports timing on its extraction.
- The partition's memory clock lead is 1.17 ns against about 1.3 ns in the
  plan (band-route-7's clock-tree stage), capped by its register tree's
  insertion budget; hold at the memories is met at every corner.
- The top's synthesis leaves out Yosys's generic ABC pass and the
  partition's keeps it, so the two levels' netlists are mapped differently
  (specification, "Floorplan").
- The partition's lanes are placed east of the memories rather than in the read
  channel between them, which the plan asks for.
- The top's own logic is about twice its planned area, and the spine carries
  every horizontal route past the logs, so the spine grew from 200 to 340 µm.
