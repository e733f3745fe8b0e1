// The top's bench with probes on the line memories, lanes, seams and ports, for the peak window
module peak_window_tb;

  urbania_tds_tb bench ();

  typedef struct {
    realtime at;
    logic [15:0] read;
    logic [15:0] write;
    logic [15:0][31:0] read_data;
    logic [3:0] feed;
    logic [15:0][7:0] pixel;
    logic [2:0] seam;
    logic out;
    logic [3:0] taken;
  } sample_t;

  sample_t samples [$];

  // Each sample holds what the design shows just before a rising edge of clk, so it counts the
  // reads, writes and transfers that this edge performs.
  always @(posedge bench.clk) begin
    sample_t sample;
    sample.at = $realtime;
    sample.read = {bench.dut.u_band3.u_store.read_enable, bench.dut.u_band2.u_store.read_enable,
                   bench.dut.u_band1.u_store.read_enable, bench.dut.u_band0.u_store.read_enable};
    sample.write = {bench.dut.u_band3.u_store.write_enable, bench.dut.u_band2.u_store.write_enable,
                    bench.dut.u_band1.u_store.write_enable, bench.dut.u_band0.u_store.write_enable};
    sample.read_data = {bench.dut.u_band3.u_store.port_b_capture, bench.dut.u_band2.u_store.port_b_capture,
                        bench.dut.u_band1.u_store.port_b_capture, bench.dut.u_band0.u_store.port_b_capture};
    sample.feed = {bench.dut.u_band3.u_out.feed_valid, bench.dut.u_band2.u_out.feed_valid,
                   bench.dut.u_band1.u_out.feed_valid, bench.dut.u_band0.u_out.feed_valid};
    sample.pixel = {bench.dut.u_band3.lane_pixel, bench.dut.u_band2.lane_pixel,
                    bench.dut.u_band1.lane_pixel, bench.dut.u_band0.lane_pixel};
    sample.seam = bench.dut.u_seam_blend.stage_hit;
    sample.out = bench.out_valid && bench.out_ready;
    sample.taken = bench.sen_valid & bench.sen_ready;
    samples.push_back(sample);
  end

  function automatic string percent(int count, int total);
    return $sformatf("%6.2f%%", 100.0 * count / total);
  endfunction

  final begin
    realtime from_ns;
    realtime to_ns;
    int cycles;
    int lines;
    int reads [16];
    int writes [16];
    int toggled [16];
    int feeds [4];
    int new_pixels [16];
    int blends [3];
    int transfers;
    int taken [4];
    int faults;

    // With +peak_defect the window runs on to the end of the last output line, past the inputs.
    from_ns = real'(bench.peak_from_ns);
    to_ns = real'(bench.peak_to_ns);
    if ($test$plusargs("peak_defect"))
      to_ns = bench.line_end_times[bench.line_end_times.size() - 1] - 0.5 * bench.clk_period();
    cycles = int'((to_ns - from_ns) / (bench.clk_period_ns * 1.0));
    lines = cycles / bench.LINE_WORDS;
    if (bench.peak_from_ns < 0 || cycles <= 0) begin
      $display("FAIL the bench gave no peak window");
      $finish;
    end

    foreach (reads[i]) begin
      reads[i] = 0;
      writes[i] = 0;
      toggled[i] = 0;
      new_pixels[i] = 0;
    end
    foreach (feeds[i]) begin
      feeds[i] = 0;
      taken[i] = 0;
    end
    foreach (blends[i])
      blends[i] = 0;
    transfers = 0;

    for (int s = 1; s < samples.size(); s++) begin
      if (samples[s].at <= from_ns || samples[s].at > to_ns)
        continue;
      for (int m = 0; m < 16; m++) begin
        reads[m] += int'(samples[s].read[m]);
        writes[m] += int'(samples[s].write[m]);
        toggled[m] += $countones(samples[s].read_data[m] ^ samples[s - 1].read_data[m]);
        new_pixels[m] += int'(samples[s].pixel[m] != samples[s - 1].pixel[m]);
      end
      for (int k = 0; k < 4; k++) begin
        feeds[k] += int'(samples[s].feed[k]);
        taken[k] += int'(samples[s].taken[k]);
      end
      for (int j = 0; j < 3; j++)
        blends[j] += int'(samples[s].seam[j]);
      transfers += int'(samples[s].out);
    end

    $display("window %0.0f ns to %0.0f ns, %0d cycles, %0d output lines", from_ns, to_ns, cycles, lines);
    $display("");
    $display("| Line memory | Reads | Writes | Read data bits toggled |");
    $display("|---|---|---|---|");
    for (int m = 0; m < 16; m++)
      $display("| u_band%0d memory %0d | %s | %s | %s |", m / 4, m % 4, percent(reads[m], cycles),
               percent(writes[m], cycles), percent(toggled[m], 32 * cycles));
    $display("");
    $display("| Lane | Tap words in | New pixel out |");
    $display("|---|---|---|");
    for (int m = 0; m < 16; m++)
      $display("| u_band%0d lane %0d | %s | %s |", m / 4, m % 4, percent(feeds[m / 4], cycles),
               percent(new_pixels[m], cycles));
    $display("");
    $display("| Seam | Blended words | Expected (8 of 128) |");
    $display("|---|---|---|");
    for (int j = 0; j < 3; j++)
      $display("| seam %0d | %s | %s |", j, percent(blends[j], cycles), percent(8 * lines, cycles));
    $display("");
    $display("| Port | Words | Expected |");
    $display("|---|---|---|");
    $display("| out | %s | %s |", percent(transfers, cycles), percent(cycles, cycles));
    for (int k = 0; k < 4; k++)
      $display("| sen%0d | %s | %s |", k, percent(taken[k], cycles), percent(cycles / 2, cycles));
    $display("");

    // A lane that repeats its pixel in more than one cycle in ten is taken as idle, since the
    // workload's pixels are random and change on every line.
    faults = 0;
    for (int m = 0; m < 16; m++) begin
      if (reads[m] != cycles) begin
        $display("FAIL u_band%0d memory %0d reads in %0d of %0d cycles", m / 4, m % 4, reads[m], cycles);
        faults++;
      end
      if (10 * new_pixels[m] < 9 * cycles) begin
        $display("FAIL u_band%0d lane %0d gives a new pixel in %0d of %0d cycles", m / 4, m % 4,
                 new_pixels[m], cycles);
        faults++;
      end
    end
    for (int j = 0; j < 3; j++)
      if (blends[j] != 8 * lines) begin
        $display("FAIL seam %0d blends %0d words in %0d lines", j, blends[j], lines);
        faults++;
      end
    if (transfers != cycles) begin
      $display("FAIL the output sends %0d words in %0d cycles", transfers, cycles);
      faults++;
    end
    for (int k = 0; k < 4; k++)
      if (taken[k] != cycles / 2) begin
        $display("FAIL band %0d takes %0d sensor words in %0d cycles", k, taken[k], cycles);
        faults++;
      end
    if (faults == 0)
      $display("PASS every line memory reads in every cycle of the peak window, and every lane, seam and port is busy");
  end

endmodule
