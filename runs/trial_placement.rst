Trial placement of both levels
==============================

Both levels were synthesized at full size (LANES = 4) and placed on their
designed floorplans with ``make tds_band`` and ``make urbania_tds``. The top
reads the placed partition through its abstract and one timing view per
corner.

Partition
---------

The partition meets timing after placement. Its worst path is the memory read
into the capture flops beside the memory pins, which the plan expects to bind::

   setup_wns_ns 1.530
   worst_start u_store.g_memory[2].u_ram.u_macro/B_DOUT[0]
   worst_end u_store.port_b_capture[64]$_DFF_PN0_/D

Its die is 2,247.36 x 1,126.44 µm at 52.0% starting utilization (52.4% placed,
1,387 repair buffers), and the global-route estimate has no overflow (Metal2
12.3%, Metal3 12.1%, Metal4 0.7%, Metal5 1.1%).

Top
---

The first top placement missed by 2.35 ns on the register read path::

   Startpoint: u_reg_port.addr_q[6]
   Endpoint: u_reg_port.reg_rdata[0]
   -2.353   slack (VIOLATED)

A 16-bit address decoder fed a 23-way read mux whose sources sit all along the
spine. The address is now decoded into a one-hot select as it is registered
(commit ``8e33334``). The same run failed the position FIFO's read-side reset
by 1.10 ns, because that synchronizer took ``pos_rst_n`` from the pin, whose
10 ns input budget used the whole 10 ns crossing bound; it now takes the
``pos_clk`` synchronizer's output.

The second placement moved the worst path into ``line_param``::

   -2.732 u_line_param.line_index[0] -> u_reg_port.reg_rdata[30]
   -2.170 u_line_param.state[17]     -> u_line_param.distance_far
   -2.030 u_line_param.state[17]     -> u_line_param.pitch_over[0]
   -0.685 u_pos_log.g_row[1].din[57] -> u_pos_log.g_row[1].u_log.u_memory (hold)

LINE_COUNT was decoded from ``line_index`` with a 32-bit decrement and then
crossed the spine, and the pitch and distance subtractions followed a state
decode and a row mux in one cycle. These are RTL depth, not placement; they are
fixed in commit ``885c52d``, and the bracket walk's bound select in commit
``53707fc``. The last line is a hold check (the log's hold time is 0.95 ns),
which the memories' early clock is meant to cover once the clock tree exists;
the log's inputs already come straight from flops. The top's own cells take 607,541 µm² (34,043 cells with
5,150 repair buffers) against 320,000 µm² planned, so the 200 µm spine is too
full: global placement diverged at densities of 0.6 and 0.8, and the
global-route estimate left 113 overflows in small hot spots (at most 3 per
tile). The spine is raised to 260 µm for the next run.

The third placement (commit ``53707fc``, on a clean build of that commit)
meets setup with the RTL fixes and the 260 µm spine, and its global-route
estimate has no overflow::

   setup_wns_ns 0.668
   setup_tns_ns 0.000
   worst_start u_line_param.position[34]
   worst_end u_line_param.u_bracket_a.along_low[8]

The die is 4,654.56 x 2,551.50 µm. The top's own cells take 599,030 µm²
(33,483 cells with 4,323 repair buffers). The floorplan check passes on it: the
partitions in R0, MX, MY and R180, a 260.8 µm spine, a 40.3 µm channel, a
99.8 µm west margin, both logs at the spine's west end, every pin group on its
edge and five taps per rail. The log memories' input hold check still reads
-0.69 ns with ideal clocks, which the early memory clock is meant to cover.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Overflow
     - Cell area (µm²)
   * - top-place-2
     - -2.732
     - -178.7
     - 113
     - 607,541
   * - top-place-3
     - +0.668
     - 0
     - 0
     - 599,030

Not judged yet: hold, clock trees, detailed routing and DRC.
