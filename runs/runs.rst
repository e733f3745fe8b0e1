Runs
====

Every layout run that decided something, newest last. Timing is setup at the
slow corner (1.08 V, 125 C) with 5% derates, 0.3 ns of uncertainty and ideal
clocks, on placed wires; hold is not judged before the clock tree. Overflow is
the global-route estimate that the flow's report stage runs, or from the
routing stage where that is named. Area is the placed standard-cell area
without macros. DRC counts the router's markers after detailed routing and,
where the stream was checked, the kit's DRC markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (µm²)
     - Record
   * - band-place-1
     - tds_band
     - ``30057ad``
     - place
     - +1.268
     - 0
     - not judged
     - not run
     - not run
     - not kept
     - Trial placement of both levels
   * - band-place-2
     - tds_band
     - ``d401a8c``
     - place
     - +1.530
     - 0
     - not judged
     - 0
     - not run
     - 256,239
     - Trial placement of both levels
   * - top-place-1
     - urbania_tds
     - ``9ca61f3``
     - place
     - -2.353
     - -248.5
     - not judged
     - not kept
     - not run
     - not kept
     - Trial placement of both levels
   * - top-place-2
     - urbania_tds
     - ``8e33334``
     - place
     - -2.732
     - -178.7
     - not judged
     - 113
     - not run
     - 607,541
     - Trial placement of both levels
   * - top-place-3
     - urbania_tds
     - ``53707fc``
     - place
     - +0.668
     - 0
     - not judged
     - 0
     - not run
     - 599,030
     - Trial placement of both levels
   * - band-route-1
     - tds_band
     - ``53707fc``
     - GDS and sign-off
     - +1.376 (shift, slow)
     - 0
     - +0.066 (shift, fast)
     - 0
     - 0 router markers, 0 kit DRC markers
     - not kept
     - Partition first pass to GDS
   * - band-route-2
     - tds_band
     - ``53707fc``
     - GDS and sign-off
     - +1.482 (func, slow)
     - 0
     - +0.048 (func, fast)
     - 0
     - 0 router markers, 0 kit DRC markers
     - 309,437
     - Partition second pass to GDS
   * - top-cts-1
     - urbania_tds
     - ``53707fc``
     - clock tree
     - 0.000 (estimated parasitics)
     - 0
     - -0.05 (estimated parasitics)
     - 407 edges (global route, ten rounds)
     - not run
     - not kept
     - Top first pass to GDS
   * - top-route-1
     - urbania_tds
     - ``53707fc``
     - detailed route, stopped
     - not measured
     - not measured
     - not measured
     - 456 edges (global route, ten rounds)
     - 1,569 router markers after round 7
     - not kept
     - Top first pass to GDS
   * - top-route-2
     - urbania_tds
     - ``53707fc``
     - detailed route, stopped
     - +0.13 after the clock tree (estimated parasitics)
     - 0
     - +0.04 after the clock tree (estimated)
     - 1,225 edges (routing stage)
     - 1,165 router markers after round 6
     - not kept
     - Top second pass
   * - top-route-3
     - urbania_tds
     - ``53707fc``
     - detailed route, stopped
     - +0.26 after the clock tree (estimated parasitics)
     - 0
     - +0.03 after the clock tree (estimated)
     - 2,171 edges (routing stage)
     - 13,760 router markers after round 2
     - not kept
     - Top second pass
   * - top-route-4
     - urbania_tds
     - ``53707fc``
     - detailed route, stopped
     - -1.33 after the clock tree (estimated parasitics)
     - -13.6
     - -0.45 after the clock tree (estimated)
     - 88 edges (routing stage)
     - 363 router markers after round 8, stopped
     - not kept
     - Top second pass
   * - top-cts-5
     - urbania_tds
     - ``53707fc``
     - clock tree (flow ``5861661``)
     - -0.18 after the clock tree (estimated parasitics)
     - -0.82
     - +0.03 after the clock tree (estimated)
     - not run
     - not run
     - not kept
     - Top third pass
   * - top-route-5
     - urbania_tds
     - ``53707fc``
     - detailed route, stopped
     - as top-cts-5
     - as top-cts-5
     - as top-cts-5
     - 90 edges (routing stage)
     - 138 router markers after round 15, stopped in round 16
     - not kept
     - Top third pass
   * - top-route-6
     - urbania_tds
     - ``53707fc``
     - detailed route to round 12, then stopped by DRT-0352 in antenna repair
     - as top-cts-5
     - as top-cts-5
     - as top-cts-5
     - 90 edges (routing stage)
     - 173 router markers after round 12
     - not kept
     - Top third pass
   * - top-route-7
     - urbania_tds
     - ``53707fc``
     - detailed route to round 12, fill, GDS (flow ``83496ef``)
     - -0.199 (func, one extraction of the routed database)
     - -0.59
     - -0.008 (fast, same extraction)
     - 90 edges (routing stage)
     - 173 router markers after round 12; 218 antenna nets; 2 LVS shorts; kit DRC in the whole sign-off run: M2.b 16, M3.b 3, M4.b 1, TM1.b 3, TV2.a 24, TV2.b 24
     - 830,244 (without fill)
     - Top third pass, Top fourth pass
   * - top-route-8
     - urbania_tds
     - ``53707fc``
     - floorplan to GDS with the grid, via stack, wire estimate and antenna fixes (flow ``6e92a47``); whole sign-off
     - -0.227 (sign-off, func and bist)
     - -0.918
     - +0.026 (fast, sign-off)
     - 2 (routing stage)
     - 0 router markers after round 5 and after the antenna round; sign-off routing check 3 shorts; kit DRC TV2.a 904, TV2.b 6,536, TM1.b 3, M2.b 2 (whole sign-off run, 7,330 s)
     - 852,015 (without fill, 1,012 diodes among them)
     - Top fourth pass
   * - band-route-3
     - tds_band
     - ``53707fc``
     - synthesis to GDS with the transition target and the ECO stage (flow ``a3d5c64``); whole sign-off, SIGNOFF PASS
     - +0.905 (sign-off)
     - 0
     - +0.057 (fast, sign-off)
     - 0 (routing stage)
     - 0 router markers; kit DRC 0
     - 313,800
     - Top fifth pass
   * - top-route-10
     - urbania_tds
     - ``53707fc``
     - synthesis to routing, 1.0 ns transition target throughout (flow ``94d947e``); route stage failed in its antenna round (DPL-0036)
     - not timed
     - not timed
     - not timed
     - 376 (routing stage)
     - 422 router markers after twelve rounds
     - not kept
     - Top fifth pass
   * - top-route-11
     - urbania_tds
     - ``53707fc``
     - synthesis to GDS with the ECO stage (flow ``928fedf``); whole sign-off from ``486b574`` stopped before DRC finished
     - +0.086 (sign-off, func and bist)
     - 0
     - +0.070 (fast, sign-off)
     - 31 (routing stage)
     - 0 router markers; sign-off routing check 3 shorts at the taps; kit DRC not finished
     - 867,909 (without fill, 1,100 diodes among them)
     - Top fifth pass
   * - top-route-12
     - urbania_tds
     - ``53707fc``
     - floorplan to GDS with the ECO stage (flow ``9a66de8``); whole sign-off of both levels from ``ddb7a6c``
     - +0.083 (sign-off, func and bist)
     - 0
     - +0.059 (fast, sign-off)
     - 87 (routing stage)
     - 0 router markers; no short in sign-off's routing check; kit DRC: deck back TM1.b 1 at the 5/6 south tap, decks extra0 and extra3 not read; LVS clean
     - 874,887 (without fill, 1,125 diodes among them)
     - Top sixth pass
   * - band-route-4
     - tds_band
     - ``53707fc``
     - synthesis to views, ECO repairing limits after hold (flow ``c0dd423``); whole sign-off from ``c0dd423``, SIGNOFF PASS (30 checks)
     - +0.905 (sign-off)
     - 0
     - +0.057 (fast, sign-off)
     - not read
     - 0 router markers; kit DRC 0 (sign-off)
     - 313,800 (sign-off's cell area)
     - Top seventh pass
   * - top-route-13
     - urbania_tds
     - ``53707fc``
     - floorplan to ECO (flow ``4d9a97b``); ECO failed on setup, no GDS
     - -1.088 (ECO's extraction, after the ECO)
     - -78.576
     - +0.053 (fast, ECO's extraction)
     - 136 (routing stage)
     - 13 router markers after the route stage, 0 after the ECO's routing; no kit DRC
     - not read
     - Top seventh pass
   * - band-route-5
     - tds_band
     - ``53707fc``
     - synthesis to views, the ECO timing its new nets on wire estimates (flow ``4f5c9ed``, ECO again with ``50cc247``, same database); whole sign-off from ``6d32280`` and from ``37a7cf1`` with ``--record``, SIGNOFF PASS (29 checks)
     - +0.906 (sign-off)
     - 0
     - +0.057 (fast, sign-off)
     - not read
     - 0 router markers; kit DRC 0 (sign-off)
     - 313,840 (sign-off's cell area)
     - Top eighth pass
   * - top-route-14
     - urbania_tds
     - ``53707fc``
     - floorplan to views (flow ``50cc247``); whole sign-off from ``37a7cf1`` with ``--record``, SIGNOFF PASS (30 checks)
     - +0.018 (sign-off, func and bist)
     - 0
     - +0.035 (fast, sign-off)
     - 127 (routing stage)
     - 0 router markers after the route stage and the ECO; kit DRC 0 in every deck; LVS clean (sign-off)
     - 884,549 (without fill, 2,306 diodes among them)
     - Top eighth pass
   * - band-release-1
     - tds_band
     - ``53707fc``
     - release run: ``make signoff`` from a clean clone of ``52d46c9`` into an empty build folder, synthesis to views at 8 threads, products equal to band-route-5's; sign-off with ``--record`` SIGNOFF PASS (28 checks), with ``--release`` SIGNOFF PASS (29 checks)
     - +0.906 (sign-off)
     - 0
     - +0.057 (fast, sign-off)
     - not read
     - 0 router markers; kit DRC 0 (sign-off)
     - 313,840 (sign-off's cell area)
     - Release 1.0
   * - top-release-1
     - urbania_tds
     - ``53707fc``
     - release run, as above: floorplan to views at 12 threads, products equal to top-route-14's from the route stage on; sign-off with ``--record`` SIGNOFF PASS (29 checks), with ``--release`` SIGNOFF PASS (30 checks)
     - +0.018 (sign-off, func and bist)
     - 0
     - +0.035 (fast, sign-off)
     - 127 (routing stage; its report equals top-route-14's)
     - 0 router markers after the route stage and the ECO; kit DRC 0 in every deck; LVS clean (sign-off)
     - 884,549 (without fill, 2,306 diodes among them)
     - Release 1.0
   * - base-1, base-2
     - both
     - ``52d46c9``
     - ``make base``: release 1.0 rebuilt from its own commit into ``build/base`` (base-2 in the release run's clean clone); the ECOs' databases and DEFs of both levels equal base-1's by checksum, and base-2's clock-tree database differs
     - +0.018 (1.0 ECO)
     - 0
     - +0.035 (fast)
     - as top-route-14
     - 0 router markers
     - as top-route-14
     - Release 1.1 position-reset ECO
   * - band-eco-1
     - tds_band
     - ``c6e3195``
     - partition by the 1.1 flow, databases equal to the base's; sign-off with ``--record`` SIGNOFF PASS (29 checks), power 48.09 mW in the peak window
     - +0.906 (sign-off)
     - 0
     - +0.057 (fast, sign-off)
     - as band-route-5
     - 0 router markers; kit DRC 0
     - 313,840
     - Release 1.1 position-reset ECO
   * - top-eco-1
     - urbania_tds
     - ``c6e3195``
     - position-reset ECO on the base: 103 cells added, none moved or removed, 348 nets rerouted; top's own VSS drop 0.847%
     - +0.008 (ECO extraction)
     - 0
     - +0.035 (fast)
     - n/a (incremental)
     - 0 router markers; sign-off not finished
     - 884,549 and the ECO's cells
     - Release 1.1 position-reset ECO
   * - top-eco-2
     - urbania_tds
     - ``ad6bc6c``
     - top-eco-1 with the strengthened supply grid: ir 0.60% VDD, 0.69% VSS; kit DRC found 119,232 off-grid TopVia2, 36 off-grid TopMetal2 and 2 Slt.c.TM1
     - +0.008
     - 0
     - +0.035
     - n/a
     - kit DRC failed (as listed)
     - as top-eco-1
     - Release 1.1 position-reset ECO
   * - top-eco-3
     - urbania_tds
     - ``8da771f``
     - the grid on the kit's grid and risers apart; ECO database and DEF equal to the release run's by checksum
     - +0.008
     - 0
     - +0.035
     - n/a
     - 0 router markers; kit DRC see the record
     - as top-eco-1
     - Release 1.1 position-reset ECO
   * - base-3
     - both
     - ``52d46c9``
     - ``make base`` in the release run of 1.1 on an empty build folder; every checksum of base-1 recurs, the clock-tree database among them
     - +0.018 (1.0 ECO)
     - 0
     - +0.035 (fast)
     - as top-route-14
     - 0 router markers
     - as top-route-14
     - Release 1.1
   * - band-release-2
     - tds_band
     - ``77769a2``
     - release run of 1.1: the partition by the current flow, databases equal to the base's, views byte for byte those of ``b22c650``; sign-off with ``--record`` SIGNOFF PASS (29 checks), with ``--release`` SIGNOFF PASS (30 checks)
     - +0.906 (sign-off)
     - 0
     - +0.057 (fast, sign-off)
     - as band-route-5
     - 0 router markers; kit DRC 0
     - 313,840
     - Release 1.1
   * - top-release-2
     - urbania_tds
     - ``77769a2``
     - release run of 1.1: the position-reset ECO on base-3 (checksums of top-eco-3) and the top's views by the new script; sign-off with ``--record`` SIGNOFF PASS (31 checks), with ``--release`` SIGNOFF PASS (32 checks); power 249.93 mW in the peak window
     - +0.008 (sign-off)
     - 0
     - +0.035 (fast, sign-off)
     - n/a (incremental)
     - 0 router markers; kit DRC 0 in every deck; LVS clean (sign-off)
     - 886,420 (sign-off's cell area)
     - Release 1.1
   * - band-route-6
     - tds_band
     - ``f2fa82c``
     - mended RTL, pins by place_pins; ECO 9 cells; sign-off with ``--record`` SIGNOFF PASS (29 checks) from the working checkout; its pins had moved (superseded)
     - +1.113 (sign-off)
     - 0
     - +0.055 (fast, sign-off)
     - n/a
     - 0 router markers; kit DRC 0; LVS clean (sign-off)
     - 313,750 (sign-off's cell area)
     - Release 1.2
   * - top-route-15
     - urbania_tds
     - ``f2fa82c``
     - place: legalization failed on 2 wire buffers over the north-west partition (DPL-0036)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.2
   * - top-route-16
     - urbania_tds
     - ``f2fa82c``
     - reach 1,500 by 400 µm at place; clock-tree stage failed on 6 output buffers
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.2
   * - top-route-17
     - urbania_tds
     - ``f2fa82c``
     - reach 1,500 by 1,000 µm; clock-tree stage failed on 15 cells
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.2
   * - top-route-18
     - urbania_tds
     - ``f2fa82c``
     - pocket 120 µm; global placement diverged, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.2
   * - top-route-19
     - urbania_tds
     - ``f2fa82c``
     - retry at 2,000 by 1,300 µm legalized all cells; global route read, then stopped in detailed routing: its pins had moved
     - -1.48 (global route)
     - -33.10
     - -0.38 (global route)
     - see record
     - not reached
     - n/a
     - Release 1.2
   * - band-route-7
     - tds_band
     - ``f2fa82c``
     - pins from the committed lists; sign-off with ``--record`` SIGNOFF PASS (29 checks) from the working checkout at ``eb71cd2``
     - +1.332 (sign-off)
     - 0
     - +0.051 (fast, sign-off)
     - n/a
     - 0 router markers; kit DRC 0; LVS clean (sign-off)
     - 313,680 (sign-off's cell area)
     - Release 1.2
   * - top-route-20
     - urbania_tds
     - ``f2fa82c``
     - pins from the committed lists; clock-tree stage stopped by hold repair at its buffer limit (RSZ-0060): 1,095 hold endpoints, worst at ``u_stitch_out.out_data``
     - -3.747 (after the tree, before repair)
     - -169.7
     - -1.224 (fast, before repair)
     - n/a
     - not reached
     - n/a
     - Release 1.2
   * - top-cts-6
     - urbania_tds
     - ``f2fa82c``
     - clock-tree stage on top-route-20's placement, far leaves hung on nearer branches: latest register clock 3.705 ns (4.592 before); hold repair 5,258 buffers
     - -2.462 (after repair)
     - n/a
     - met after repair
     - n/a
     - n/a
     - n/a
     - Release 1.2
   * - top-route-21
     - urbania_tds
     - ``f2fa82c``
     - synthesis without the generic ABC pass, far leaves hung on nearer branches: clock-tree stage legalization failed on 357 cells after hold repair (1,647 buffers); stopped
     - +0.063 (after repair)
     - n/a
     - -0.389 before repair
     - n/a
     - n/a
     - n/a
     - Release 1.2
   * - top-route-22
     - urbania_tds
     - ``f2fa82c``
     - pocket's ``pos_clk`` registers on a delayed branch of the pin's net: legalization failed on 60 cells after hold repair (1,158 buffers); stopped
     - +0.052 (after repair)
     - n/a
     - -0.271 before repair
     - n/a
     - n/a
     - n/a
     - Release 1.2
   * - top-route-23
     - urbania_tds
     - ``f2fa82c``
     - pocket's ``pos_clk`` registers moved to the spine instead: legalization failed on 81 cells after hold repair (1,259 buffers); stopped, not kept
     - -0.529 (after repair)
     - n/a
     - -0.487 before repair
     - n/a
     - n/a
     - n/a
     - Release 1.2
   * - top-route-24
     - urbania_tds
     - ``f2fa82c``
     - flow ``1f32fc4``: the branch of top-route-22 and the west margin's rows under a soft blockage: clock-tree stage legalized at the first try, hold met with 1,246 buffers
     - +0.032 (after repair)
     - 0
     - +0.030 (estimate)
     - n/a
     - n/a
     - n/a
     - Release 1.2
   * - band-release-3
     - tds_band
     - ``f2fa82c``
     - release run of 1.2 on a clean clone: products equal to band-route-7's; sign-off with ``--record`` SIGNOFF PASS (29 checks), with ``--release`` SIGNOFF PASS (30 checks)
     - +1.332 (sign-off)
     - 0
     - +0.051 (fast, sign-off)
     - n/a
     - 0 router markers; kit DRC 0; LVS clean (sign-off)
     - 313,677 (sign-off's cell area)
     - Release 1.2
   * - top-release-3
     - urbania_tds
     - ``f2fa82c``
     - release run of 1.2 (flow ``1f32fc4``, sign-off at ``eb45810``): clock-tree stage equal to top-route-24's; route 1,735 s, ECO 798 s (hold aimed at 0.08 ns); sign-off with ``--record`` and ``--release`` SIGNOFF FAIL on ``slack`` alone: hold at two sensor inputs
     - +0.291 (sign-off)
     - 0
     - -0.008 (fast, sign-off); -0.025 in flat timing
     - 53 edges after global route, 0 after detailed routing
     - 0 router markers; kit DRC 0 in every deck; LVS clean (sign-off)
     - 891,564 (sign-off's cell area)
     - Release 1.2
   * - top-release-4
     - urbania_tds
     - ``f2fa82c``
     - ECO of top-release-3's routed database aiming hold at 0.16 ns (``bb345b7``): 1,134 hold buffers inserted, detailed route stopped (DRT-0352, congested guides); withdrawn in ``ae2b6b6``
     - +0.324 (ECO estimate)
     - n/a
     - +0.160 (ECO estimate)
     - n/a
     - not reached
     - n/a
     - Release 1.2
   * - top-eco-probe-2
     - urbania_tds
     - ``f2fa82c``
     - ECO of top-release-3's routed database timing the inputs' hold with a minimum input delay of -0.1 ns (flow of ``64757b0``): 497 hold buffers, detailed route left 332 markers and then stopped on congested guides (DRT-0352)
     - +0.324 (ECO estimate)
     - n/a
     - +0.080 (ECO estimate)
     - n/a
     - not reached
     - n/a
     - Release 1.3
   * - band-route-8
     - tds_band
     - ``1557401``
     - partition from the mended RTL, outline sized from its synthesis: die 2,542,231 µm², over the 2,540,000 µm² limit; the top's floorplan found 44 supply columns of bands 2 and 3 without a spine strap; not kept
     - +1.782 (ECO report)
     - 0
     - +0.052 (ECO report)
     - n/a
     - 0 router markers
     - n/a
     - Release 1.3
   * - band-route-9
     - tds_band
     - ``1557401``
     - outline held at the one of RTL freeze (52.1% at start), flow ``64757b0``; sign-off from the working checkout with ``--record`` SIGNOFF PASS (29 checks) and ``--release`` SIGNOFF PASS (30 checks)
     - +0.600 (sign-off)
     - 0
     - +0.056 (fast, sign-off)
     - n/a
     - 0 router markers; kit DRC 0; LVS clean (sign-off)
     - 316,098 (sign-off's cell area)
     - Release 1.3
   * - top-route-25
     - urbania_tds
     - ``1557401``
     - flow ``64757b0`` on band-route-9's views: route 1,830 s (7 router markers), ECO with the inputs' hold at a minimum input delay of -0.1 ns, 217 hold buffers, 2 router markers (Metal5 spacing, two sensor nets) that two reroutes kept; sign-off from the working checkout at ``2d44f89`` with ``--record`` SIGNOFF PASS (30 checks) and ``--release`` SIGNOFF PASS (31 checks)
     - +0.284 (sign-off)
     - 0
     - +0.068 (fast, sign-off)
     - n/a
     - 2 router markers; kit DRC 0 in every deck; LVS clean (sign-off)
     - 901,700 (sign-off's cell area)
     - Release 1.3
   * - band-release-4
     - tds_band
     - ``79e8b6d``
     - release run of 1.4: ``make signoff`` on a clean clone into an empty build folder; synthesis, every stage's database, the ECO's database and DEF, the abstract, the netlist and the timing views equal to band-route-9's by checksum; sign-off with ``--record`` SIGNOFF PASS (29 checks), with ``--release`` SIGNOFF PASS (30 checks)
     - +0.600 (sign-off)
     - 0
     - +0.056 (fast, sign-off)
     - n/a
     - 0 router markers; kit DRC 0; LVS clean (sign-off)
     - 316,098 (sign-off's cell area)
     - Release 1.4
   * - top-release-5
     - urbania_tds
     - ``79e8b6d``
     - release run of 1.4, the top from the mended RTL on band-release-4's views at 12 threads: route 1,438 s (0 router markers), ECO 775 s with 485 hold buffers; sign-off with ``--record`` SIGNOFF PASS (30 checks), with ``--release`` SIGNOFF PASS (31 checks); power 248.50 mW in the peak window
     - +0.166 (sign-off)
     - 0
     - +0.061 (fast, sign-off)
     - n/a
     - 0 router markers; kit DRC 0 in every deck; LVS clean (sign-off)
     - 895,777 (sign-off's cell area)
     - Release 1.4
   * - band-release-5
     - tds_band
     - ``2bc1770``
     - release run of 1.5: ``make signoff`` on a clean clone into an empty build folder, the partition with the 9-bit line ports, ``store_stale`` and ``write_held``; clock lead 1.289 ns; sign-off with ``--record`` SIGNOFF PASS (29 checks), with ``--release`` SIGNOFF PASS (30 checks)
     - +1.027 (sign-off)
     - 0
     - +0.054 (fast, sign-off)
     - n/a
     - 0 router markers; kit DRC 0; LVS clean (sign-off)
     - 327,142 (sign-off's cell area)
     - Release 1.5
   * - top-release-6
     - urbania_tds
     - ``2bc1770``
     - release run of 1.5, the top on band-release-5's views at 12 threads: route 1,734 s (0 router markers), ECO 1,127 s with 200 hold buffers and 9 antenna diodes; sign-off with ``--record`` SIGNOFF FAIL: ``antenna`` (pocket_clock_leaf_5_out, Metal2 ratio 205.46 against 200) and ``clocks`` (clock slew 169.34 ps at typical against 150 ps at 3 registers on pocket_clock_leaf_4_out, whose net carries 4 of the diodes)
     - +0.246 (sign-off)
     - 0
     - +0.059 (fast, sign-off)
     - n/a
     - 0 router markers; kit DRC 0 in every deck; LVS clean (sign-off)
     - 957,368 (sign-off's cell area)
     - Release 1.5, not signed off
   * - top-route-26
     - urbania_tds
     - ``44ec9b2``
     - ``make urbania_tds-eco`` from an empty build folder at 12 threads: route 1,387 s (0 router markers, 7 antenna nets); the ECO's first antenna round (16 diodes, 1 jumper) ended in DRT-0352, input route guides congested. The same routed database with the ECO of ``0ea758c`` (6 threads): three antenna rounds routed with 0 markers, 19 diodes; 1 net left over the antenna ratio (``net14989``, Metal2 284.10 against 200, four diodes on it); no sign-off run
     - +0.092 (ECO report)
     - 0
     - +0.034 (fast, ECO report)
     - n/a
     - 0 router markers
     - n/a
     - Release 1.5.1
   * - band-release-6
     - tds_band
     - ``3d01b9d``
     - ``make signoff`` on a clean clone into an empty build folder; the partition of ``c354ca6``'s RTL; sign-off with ``--record`` SIGNOFF PASS (29 checks), and again in the runs at ``43c4a99`` and ``b0456a3`` in the same build folder, the last also with ``--release`` SIGNOFF PASS (30 checks), where its stages were kept (its ECO, rerun at ``b0456a3``, gave the same database by checksum)
     - +0.977 (sign-off)
     - 0
     - +0.054 (fast, sign-off)
     - n/a
     - 0 router markers; kit DRC 0; LVS clean (sign-off)
     - 326,592 (sign-off's cell area)
     - Release 1.5.1
   * - top-release-7
     - urbania_tds
     - ``3d01b9d``
     - the same run, the top with compact pocket clock leaves (13 leaves, 2 middle buffers) at 12 threads: route 1,613 s (0 router markers, 3 antenna nets), ECO 774 s inserting 483 cells (477 of them sg13g2_buf_1, 205 from hold repair) and 5 diodes, 0 antenna nets; sign-off with ``--record``: ``antenna`` and ``clocks`` pass, ``ir`` fails (VSS 0.890%, 10.7 mV, against 0.8%, on the spine's top row at the logs' east end); stopped during ``drc``
     - +0.167 (ECO report)
     - 0
     - +0.037 (fast, ECO report)
     - n/a
     - 0 router markers
     - n/a
     - Release 1.5.1
   * - top-release-8
     - urbania_tds
     - ``43c4a99``
     - ``make signoff`` in the same build folder, the top from its floorplan with the spine rows beside the logs trimmed: route 1,257 s (0 router markers, 2 antenna nets); the ECO inserted 194 hold buffers and 16 diodes and routed clean, 0 antenna nets, but its extraction read setup -0.002 ns (slow) and hold -0.012 ns (fast) against its pass mark of 0, so no eco.odb and no sign-off of the top; the partition signed off again with ``--record`` (29 checks)
     - -0.002 (ECO report)
     - -0.002
     - -0.012 (fast, ECO report)
     - n/a
     - 0 router markers
     - n/a
     - Release 1.5.1
   * - top-release-9
     - urbania_tds
     - ``b0456a3``
     - release run of 1.5.1: ``make signoff`` in the same build folder; the top's ECO in two rounds, the first as top-release-8's, the second 15 cells inserted and 3 resized, routed clean, 0 antenna nets; sign-off with ``--record`` SIGNOFF PASS (30 checks), with ``--release`` SIGNOFF PASS (31 checks); static IR 0.69% (VSS); power 265.56 mW in the peak window
     - +0.317 (sign-off)
     - 0
     - +0.080 (fast, sign-off)
     - n/a
     - 0 router markers; kit DRC 0 in every deck; LVS clean (sign-off)
     - 964,856 (sign-off's cell area)
     - Release 1.5.1
   * - band-release-7
     - tds_band
     - ``9100cdf``
     - the partition of release 1.5.1, built into a build folder that began empty, from inputs equal to ``9100cdf``'s: route 1,339 s, ECO 80 s with nothing to fix; ``make signoff`` at ``9100cdf`` found its stages up to date and signed it off with ``--record`` SIGNOFF PASS (29 checks), its figures equal to band-release-6's; ``--release`` SIGNOFF PASS (30 checks), run by hand at the same commit
     - +0.977 (sign-off)
     - 0
     - +0.054 (fast, sign-off)
     - n/a
     - 0 router markers; kit DRC 0; LVS clean (sign-off)
     - 326,592 (sign-off's cell area)
     - Release 1.5.2
   * - top-release-10
     - urbania_tds
     - ``9100cdf``
     - the top with every TopMetal2 gap at least 5 µm, in the same build folder at 12 threads: route 3,372 s beside a sign-off run (0 router markers, 2 antenna nets; grid additions 27 TopMetal2 pieces, 10.4% of the die); the ECO in two rounds, the first 239 cells and 17 diodes, short at hold -0.012 ns (fast), the second 15 cells inserted and 3 resized, routed clean, 0 antenna nets; ``topmetal2-spacing`` 0 places; sign-off with ``--record`` SIGNOFF PASS (30 checks), with ``--release`` SIGNOFF PASS (31 checks, run by hand at the same commit); static IR 0.69% (VSS, 8.27 mV); power 265.56 mW in the peak window
     - +0.283 (sign-off)
     - 0
     - +0.080 (fast, sign-off)
     - n/a
     - 0 router markers; kit DRC 0 in every deck; LVS clean (sign-off)
     - 964,856 (sign-off's cell area)
     - Release 1.5.2

Function runs that decided something are recorded in the records
"Synthesis mismatches found by the first mutant run" and "Mutants".
