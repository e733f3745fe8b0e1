--- a/tb/urbania_tds_tb.sv
+++ b/tb/urbania_tds_tb.sv
@@ -217,6 +217,112 @@
   bit pos_reset_request = 1'b0;
   realtime pos_release_time = 200.0 * 1ns;
 
+  // Peak window of the workload
+  localparam int STORE_LINES = 32;
+  localparam int PEAK_MIN_LINES = 16;
+  int band_lines_done [4] = '{default: 0};
+  realtime band_last_line_at [4];
+  realtime store_full_at = -1.0;
+  longint line_start_cycles [$];
+  realtime line_start_times [$];
+  realtime line_end_times [$];
+  longint peak_from_ns = -1;
+  longint peak_to_ns = -1;
+
+  // Position resets in mid-stream
+  localparam int STREAM_PERIODS = 48;
+  localparam int STREAM_HISTORY = 4;
+  localparam int STREAM_MAX_LINE_GAP = 2 * PERIOD_CYCLES;
+  localparam logic [15:0] ADDR_FLAGS = 16'h0002;
+  localparam logic [15:0] ADDR_LINE_COUNT = 16'h0005;
+  localparam logic [15:0] ADDR_STALE = 16'h0024;
+  localparam logic [31:0] FLAG_STALE = 32'h10;
+  localparam logic [31:0] FLAG_POS_OVERFLOW = 32'h80;
+  localparam int READINGS_STEADY = 0;
+  localparam int READINGS_EDGES_1_2 = 1;
+  localparam int READINGS_EDGE_3 = 2;
+
+  typedef struct {
+    realtime fall;
+    realtime rise;
+    realtime third_clk;
+    realtime third_pos;
+    int pattern;
+    realtime quiet_until;
+  } pulse_t;
+
+  typedef struct {
+    realtime at;
+    logic [31:0] along;
+    logic [31:0] yaw;
+    bit takeable;
+  } reading_t;
+
+  typedef struct {
+    int line;
+    logic [31:0] along;
+    logic [31:0] yaw;
+    bit stale;
+  } entry_t;
+
+  typedef struct {
+    int line;
+    realtime at;
+    realtime previous_at;
+    int along_tag [2];
+    int yaw_tag [2];
+    int stale_tag [2];
+  } entry_check_t;
+
+  typedef struct {
+    logic [31:0] flags;
+    longint first_line;
+    longint last_line;
+  } flag_read_t;
+
+  bit stream_active = 1'b0;
+  realtime stream_start = 0.0;
+  realtime stream_first_row_start = 0.0;
+  pulse_t pulse_plan [$];
+  pulse_t pulses [$];
+  realtime last_pos_edge = 0.0;
+  reading_t readings [$];
+  entry_t log_entries [2][$];
+  entry_check_t entry_checks [$];
+  flag_read_t flag_reads [$];
+  int clk_edges_after_fall = 0;
+  int pos_edges_after_rise = 0;
+  bit restart_pending = 1'b0;
+  realtime row_start_at = 0.0;
+  realtime previous_row_start_at = 0.0;
+  int reading_count = 0;
+  logic [31:0] stream_along = '0;
+  logic [31:0] stream_yaw = '0;
+  logic [31:0] stream_pitch = '0;
+  logic [31:0] last_pitch [2];
+  logic [31:0] setting_origin = '0;
+  logic [31:0] setting_out_pitch = '0;
+  logic [31:0] setting_offset [2];
+  bit polling = 1'b0;
+  bit poll_has_base = 1'b0;
+  logic [31:0] poll_base = '0;
+  int poll_tag = 0;
+  longint poll_started = 0;
+  bit flags_pending = 1'b0;
+  int flags_tag = 0;
+  logic [31:0] started_line = '0;
+  bit flags_armed = 1'b0;
+  longint armed_line = 0;
+  int stale_entries = 0;
+  int good_entries = 0;
+  int free_entries = 0;
+  int stale_raised_checks = 0;
+  int stale_quiet_checks = 0;
+  int stream_lines = 0;
+  int stream_words = 0;
+  longint stream_last_sol = -1;
+  longint stream_widest_gap = 0;
+
   // Clocks
   initial begin
     void'($value$plusargs("period_ns=%f", clk_period_ns));
@@ -450,12 +556,25 @@
     end
   endfunction
 
+  function automatic void band_line_done(int band);
+    bit full;
+    band_lines_done[band]++;
+    band_last_line_at[band] = $realtime;
+    full = 1'b1;
+    for (int k = 0; k < 4; k++)
+      if (band_lines_done[k] < STORE_LINES)
+        full = 1'b0;
+    if (store_full_at < 0.0 && full)
+      store_full_at = $realtime;
+  endfunction
+
   // Sensor drivers
   function automatic void sensor_step();
     for (int k = 0; k < 4; k++) begin
       if (sen_valid[k] && seen_sen_ready[k]) begin
         word_pointer[k]++;
         if (word_pointer[k] == line_queue_words[k][0]) begin
+          band_line_done(k);
           word_pointer[k] = 0;
           void'(line_queue_index[k].pop_front());
           void'(line_queue_number[k].pop_front());
@@ -539,6 +658,11 @@
     if (!transfer)
       return;
 
+    if (stream_active) begin
+      stream_word();
+      return;
+    end
+
     if (epoch >= epoch_total)
       fail($sformatf("output word after the last expected epoch (epoch %0d)", epoch));
     if (epoch_received >= epoch_words[epoch])
@@ -552,8 +676,13 @@
     if (seen_out_data !== expected)
       fail($sformatf("out_data epoch %0d line %0d word %0d: got %h expected %h", epoch,
                      epoch_received / LINE_WORDS, epoch_received % LINE_WORDS, seen_out_data, expected));
-    if (seen_out_sol)
+    if (seen_out_sol) begin
       sol_cycles.push_back(cycle);
+      line_start_cycles.push_back(cycle);
+      line_start_times.push_back($realtime);
+    end
+    if (epoch_received % LINE_WORDS == LINE_WORDS - 1)
+      line_end_times.push_back($realtime);
     epoch_received++;
     words_checked++;
   endfunction
@@ -765,7 +894,9 @@
   // Position side: readings, and the position reset with a reading in the first cycle after it
   always @(negedge pos_clk) begin
     pos_valid <= 1'b0;
-    if (pos_reset_request) begin
+    if (stream_active)
+      stream_reading();
+    else if (pos_reset_request) begin
       pos_reset_request = 1'b0;
       pos_rst_n <= 1'b0;
       pos_release_time = $realtime + 10.0 * 1us;
@@ -820,6 +951,546 @@
     tick();
   endtask
 
+  // Position resets in mid-stream
+  function automatic realtime clk_period();
+    return clk_period_ns * 1ns;
+  endfunction
+
+  function automatic realtime pos_period();
+    return pos_period_ns * 1ns;
+  endfunction
+
+  // A reading presented this long before a row start has entered the FIFO 16 core cycles ahead of it.
+  function automatic realtime reading_lead();
+    return 16.0 * clk_period() + pos_period();
+  endfunction
+
+  function automatic realtime next_pos_edge(realtime after);
+    realtime edge_time;
+    edge_time = last_pos_edge;
+    while (edge_time <= after)
+      edge_time += pos_period();
+    return edge_time;
+  endfunction
+
+  // Just before a pos_clk edge, chosen so that the clk edge after the second pos_clk edge that follows
+  // comes early or late. The restart is then seen at both phases of the two clocks.
+  function automatic realtime rise_before_edge(realtime after, bit early);
+    realtime edge_time;
+    realtime offset;
+    edge_time = next_pos_edge(after);
+    offset = edge_time + pos_period() - stream_first_row_start;
+    offset -= $floor(offset / clk_period()) * clk_period();
+    if ((offset > 0.5 * clk_period()) != early)
+      edge_time += pos_period();
+    return edge_time - 1.3 * 1ns;
+  endfunction
+
+  function automatic realtime stream_row_start(int period);
+    return stream_first_row_start + real'(period * PERIOD_CYCLES) * clk_period();
+  endfunction
+
+  function automatic void plan_pulse(realtime fall, realtime width, int pattern, realtime quiet_until);
+    pulse_t pulse;
+    pulse.fall = fall;
+    pulse.rise = fall + width;
+    pulse.third_clk = 0.0;
+    pulse.third_pos = 0.0;
+    pulse.pattern = pattern;
+    pulse.quiet_until = quiet_until;
+    pulse_plan.push_back(pulse);
+  endfunction
+
+  function automatic logic [15:0] log_address(int row, int line, int half);
+    return ADDR_LOG + 16'(128 * row + 2 * (line % 64) + half);
+  endfunction
+
+  function automatic logic [15:0] stale_address(int row, int line);
+    return ADDR_STALE + 16'(2 * row + (line % 64) / 32);
+  endfunction
+
+  function automatic logic [31:0] line_position(int row, logic [31:0] line);
+    return setting_origin + line * setting_out_pitch + setting_offset[row];
+  endfunction
+
+  function automatic bit not_before(logic [31:0] a, logic [31:0] b);
+    logic [31:0] difference;
+    difference = a - b;
+    return !difference[31];
+  endfunction
+
+  // Index of the lower entry of the interval that brackets a position, -1 below the first entry
+  function automatic int bracket_index(int row, logic [31:0] position);
+    int n;
+    n = -1;
+    foreach (log_entries[row][i])
+      if (not_before(position, log_entries[row][i].along))
+        n = i;
+    return n;
+  endfunction
+
+  function automatic bit lines_touch_stale(longint first, longint last, output bit unknown);
+    bit touched;
+    int n;
+    touched = 1'b0;
+    unknown = 1'b0;
+    for (longint m = first; m <= last; m++)
+      for (int r = 0; r < 2; r++) begin
+        n = bracket_index(r, line_position(r, 32'(m)));
+        if (n < 0 || n + 1 >= log_entries[r].size())
+          unknown = 1'b1;
+        else if (log_entries[r][n].stale || log_entries[r][n + 1].stale)
+          touched = 1'b1;
+      end
+    return touched;
+  endfunction
+
+  // Pulses run from their own process, so that their edges fall between the bench's clock edges.
+  task automatic pulse_driver();
+    foreach (pulse_plan[i]) begin
+      pulse_t pulse;
+      pulse = pulse_plan[i];
+      #(pulse.fall - $realtime);
+      pulse.fall = $realtime;
+      pulses.push_back(pulse);
+      clk_edges_after_fall = 0;
+      restart_pending = 1'b1;
+      pos_rst_n = 1'b0;
+      #(pulse.rise - $realtime);
+      pos_rst_n = 1'b1;
+      pulses[pulses.size() - 1].rise = $realtime;
+      pos_edges_after_rise = 0;
+    end
+  endtask
+
+  always @(posedge clk)
+    if (stream_active) begin
+      if (pulses.size() > 0 && pulses[pulses.size() - 1].third_clk == 0.0) begin
+        clk_edges_after_fall++;
+        if (clk_edges_after_fall == 3)
+          pulses[pulses.size() - 1].third_clk = $realtime;
+      end
+      if (sen_row_start != 2'b00) begin
+        previous_row_start_at = row_start_at;
+        row_start_at = $realtime;
+      end
+    end
+
+  always @(posedge pos_clk) begin
+    last_pos_edge = $realtime;
+    if (stream_active) begin
+      if (pos_rst_n) begin
+        pos_edges_after_rise++;
+        if (restart_pending && pos_edges_after_rise == 3) begin
+          pulses[pulses.size() - 1].third_pos = $realtime;
+          restart_pending = 1'b0;
+        end
+      end
+      if (pos_valid) begin
+        reading_t reading;
+        reading.at = $realtime;
+        reading.along = pos_along;
+        reading.yaw = pos_yaw;
+        reading.takeable = !restart_pending;
+        readings.push_back(reading);
+      end
+    end
+  end
+
+  // The stage moves on steadily, so every reading is unique and tells when it was presented.
+  function automatic void stream_reading();
+    realtime edge_at;
+    int edge_after_rise;
+    bit present;
+    logic [31:0] along_step;
+
+    edge_at = $realtime + 0.5 * pos_period();
+    reading_count++;
+    present = reading_count % 11 != 7;
+    if (pulses.size() > 0 && pulses[pulses.size() - 1].pattern != READINGS_STEADY
+        && edge_at < pulses[pulses.size() - 1].quiet_until) begin
+      if (!pos_rst_n)
+        edge_after_rise = pulses[pulses.size() - 1].rise < edge_at ? 1 : 0;
+      else
+        edge_after_rise = pos_edges_after_rise + 1;
+      if (edge_after_rise > 0)
+        present = pulses[pulses.size() - 1].pattern == READINGS_EDGES_1_2 ? edge_after_rise <= 2
+                                                                          : edge_after_rise == 3;
+    end
+    if (!present)
+      return;
+
+    along_step = 32'(longint'($floor((edge_at - stream_first_row_start) / clk_period() * real'(stream_pitch)
+                                     / real'(PERIOD_CYCLES))));
+    pos_valid <= 1'b1;
+    pos_along <= stream_along + along_step;
+    pos_yaw <= stream_yaw + 32'(reading_count % 7) - 32'd3;
+  endfunction
+
+  function automatic void stream_word();
+    if (stream_words % LINE_WORDS == 0) begin
+      if (!seen_out_sol)
+        fail($sformatf("out_sol low on word 0 of output line %0d after the position resets", stream_lines));
+      if (stream_last_sol >= 0 && cycle - stream_last_sol > stream_widest_gap)
+        stream_widest_gap = cycle - stream_last_sol;
+      stream_last_sol = cycle;
+      stream_lines++;
+    end
+    else if (seen_out_sol)
+      fail($sformatf("out_sol on word %0d of an output line after the position resets", stream_words % LINE_WORDS));
+    stream_words++;
+  endfunction
+
+  function automatic string entry_name(int row, int line);
+    return $sformatf("row %s entry %0d", row == 0 ? "A" : "B", line % 64);
+  endfunction
+
+  // Judges one row start's entries against the pulses and readings seen at the ports.
+  function automatic void judge_entry(entry_check_t check);
+    realtime lead;
+    realtime taken_from;
+    int last_pulse;
+    bit certain;
+    bit possible;
+    realtime newest_due;
+    string verdict;
+    string rule;
+
+    lead = reading_lead();
+    last_pulse = -1;
+    foreach (pulses[i])
+      if (pulses[i].third_clk != 0.0 && pulses[i].third_clk <= check.at)
+        last_pulse = i;
+    taken_from = -1.0e12;
+    if (last_pulse >= 0)
+      taken_from = pulses[last_pulse].third_pos != 0.0 ? pulses[last_pulse].third_pos : 1.0e12;
+
+    certain = 1'b0;
+    possible = 1'b0;
+    newest_due = -1.0e12;
+    foreach (readings[i])
+      if (readings[i].takeable && readings[i].at >= taken_from && readings[i].at < check.at) begin
+        if (readings[i].at >= check.previous_at - lead)
+          possible = 1'b1;
+        if (readings[i].at + lead <= check.at) begin
+          newest_due = readings[i].at;
+          if (readings[i].at >= check.previous_at)
+            certain = 1'b1;
+        end
+      end
+
+    for (int r = 0; r < 2; r++) begin
+      entry_t entry;
+      entry_t previous;
+      logic [31:0] stale_bits;
+      int found;
+
+      entry.line = check.line;
+      entry.along = reg_done_data[check.along_tag[r]];
+      entry.yaw = reg_done_data[check.yaw_tag[r]];
+      stale_bits = reg_done_data[check.stale_tag[r]];
+      entry.stale = stale_bits[check.line % 32];
+      previous = log_entries[r][log_entries[r].size() - 1];
+
+      if (entry.stale) begin
+        if (certain)
+          fail($sformatf("%s is stale, but a reading was taken at least %0.1f ns before its row start",
+                         entry_name(r, check.line), lead));
+        if (entry.along !== previous.along + last_pitch[r] || entry.yaw !== previous.yaw)
+          fail($sformatf("%s is stale with along %h yaw %h, expected along %h yaw %h",
+                         entry_name(r, check.line), entry.along, entry.yaw, previous.along + last_pitch[r],
+                         previous.yaw));
+      end
+      else begin
+        found = -1;
+        foreach (readings[i])
+          if (readings[i].along == entry.along && readings[i].yaw == entry.yaw)
+            found = i;
+        if (found < 0)
+          fail($sformatf("%s is good with along %h yaw %h, which no single reading carried",
+                         entry_name(r, check.line), entry.along, entry.yaw));
+        if (!readings[found].takeable || readings[found].at < taken_from)
+          fail($sformatf("%s logs as good the reading presented at %0.1f ns, before or during a position reset",
+                         entry_name(r, check.line), readings[found].at));
+        if (!possible)
+          fail($sformatf("%s logs as good the reading presented at %0.1f ns, but no reading is due since its last row start",
+                         entry_name(r, check.line), readings[found].at));
+        if (readings[found].at < newest_due || readings[found].at >= check.at)
+          fail($sformatf("%s logs the reading presented at %0.1f ns, but the newest one due is from %0.1f ns",
+                         entry_name(r, check.line), readings[found].at, newest_due));
+        if (!previous.stale)
+          last_pitch[r] = entry.along - previous.along;
+      end
+      log_entries[r].push_back(entry);
+    end
+
+    if (certain) begin
+      good_entries++;
+      rule = "must be good";
+    end
+    else if (!possible) begin
+      stale_entries++;
+      rule = "must be stale";
+    end
+    else begin
+      free_entries++;
+      rule = "either";
+    end
+    verdict = log_entries[0][log_entries[0].size() - 1].stale ? "stale" : "good";
+    $display("bench: row start at %0.1f ns logs entry %0d %s (%s)", check.at, check.line % 64, verdict, rule);
+  endfunction
+
+  function automatic void judge_flags(flag_read_t read);
+    bit touched;
+    bit unknown;
+
+    touched = lines_touch_stale(read.first_line, read.last_line, unknown);
+    if (touched && (read.flags & FLAG_STALE) == 0)
+      fail($sformatf("FLAGS %h: STALE clear, but an output line from %0d to %0d touches a stale entry", read.flags,
+                     read.first_line, read.last_line));
+    if (!touched && !unknown && (read.flags & FLAG_STALE) != 0)
+      fail($sformatf("FLAGS %h: STALE set, but no output line from %0d to %0d touches a stale entry", read.flags,
+                     read.first_line, read.last_line));
+    if (touched)
+      stale_raised_checks++;
+    else if (!unknown)
+      stale_quiet_checks++;
+  endfunction
+
+  // FLAGS is read and STALE cleared right after each output line starts, so that every read
+  // covers the lines started since the one before. The next line cannot start for 128 cycles,
+  // and these transfers go ahead of the queued log reads to stay well inside that time.
+  function automatic void start_poll();
+    if (polling || flags_pending)
+      return;
+    polling = 1'b1;
+    poll_has_base = 1'b0;
+    poll_started = cycle;
+    poll_tag = reg_push(1'b0, ADDR_LINE_COUNT, '0, 1'b0, '0, "LINE_COUNT", 1'b1);
+  endfunction
+
+  function automatic void poll_step();
+    logic [31:0] value;
+
+    if (polling && reg_done_data.exists(poll_tag)) begin
+      value = reg_done_data[poll_tag];
+      if (!poll_has_base) begin
+        poll_base = value;
+        poll_has_base = 1'b1;
+      end
+      else if (value != poll_base) begin
+        void'(reg_push(1'b1, ADDR_FLAGS, FLAG_STALE, 1'b0, '0, "STALE clear", 1'b1));
+        flags_tag = reg_push(1'b0, ADDR_FLAGS, '0, 1'b0, '0, "FLAGS", 1'b1);
+        started_line = value;
+        polling = 1'b0;
+        flags_pending = 1'b1;
+      end
+      if (polling) begin
+        if (cycle - poll_started > STREAM_MAX_LINE_GAP)
+          polling = 1'b0;
+        else
+          poll_tag = reg_push(1'b0, ADDR_LINE_COUNT, '0, 1'b0, '0, "LINE_COUNT", 1'b1);
+      end
+    end
+
+    if (flags_pending && reg_done_data.exists(flags_tag)) begin
+      flag_read_t read;
+      flags_pending = 1'b0;
+      read.flags = reg_done_data[flags_tag];
+      if ((read.flags & FLAG_POS_OVERFLOW) != 0)
+        fail($sformatf("FLAGS %h: POS_OVERFLOW with one reading per pos_clk cycle at most", read.flags));
+      read.first_line = armed_line + 1;
+      read.last_line = longint'(started_line);
+      if (flags_armed)
+        flag_reads.push_back(read);
+      flags_armed = 1'b1;
+      armed_line = longint'(started_line);
+    end
+  endfunction
+
+  // Flag reads are judged once every entry logged so far has been read back, since the lines
+  // they cover may bracket an entry logged just before them.
+  function automatic void stream_collect();
+    while (entry_checks.size() > 0 && reg_done_data.exists(entry_checks[0].stale_tag[1]))
+      judge_entry(entry_checks.pop_front());
+    poll_step();
+    while (flag_reads.size() > 0 && entry_checks.size() == 0)
+      judge_flags(flag_reads.pop_front());
+  endfunction
+
+  task automatic stream_period(int s, int line);
+    for (int pc = 0; pc < PERIOD_CYCLES; pc++) begin
+      case (pc)
+        0: start_poll();
+        40: begin
+          sen_row_start <= 2'b11;
+          sen_row_line <= {6'(line), 6'(line)};
+        end
+        41: sen_row_start <= '0;
+        48: begin
+          entry_check_t check;
+          if (row_start_at != stream_row_start(s))
+            fail($sformatf("row start at %0.1f ns, planned for %0.1f ns", row_start_at, stream_row_start(s)));
+          check.line = line;
+          check.at = row_start_at;
+          check.previous_at = s == 0 ? -1.0e12 : previous_row_start_at;
+          for (int r = 0; r < 2; r++) begin
+            check.along_tag[r] = reg_push(1'b0, log_address(r, line, 0), '0, 1'b0, '0, "LOG along", 1'b0);
+            check.yaw_tag[r] = reg_push(1'b0, log_address(r, line, 1), '0, 1'b0, '0, "LOG yaw", 1'b0);
+            check.stale_tag[r] = reg_push(1'b0, stale_address(r, line), '0, 1'b0, '0, "STALE bits", 1'b0);
+          end
+          entry_checks.push_back(check);
+          for (int k = 0; k < 4; k++) begin
+            line_queue_index[k].push_back(lines_sent[k]);
+            line_queue_number[k].push_back(lines_sent[k][5:0]);
+            line_queue_words[k].push_back(SENSOR_WORDS);
+            lines_sent[k]++;
+          end
+        end
+        default: ;
+      endcase
+      tick();
+      stream_collect();
+    end
+  endtask
+
+  function automatic string phase_text(realtime at);
+    realtime clk_phase;
+    realtime pos_phase;
+    clk_phase = at - stream_first_row_start;
+    clk_phase -= $floor(clk_phase / clk_period()) * clk_period();
+    pos_phase = at - last_pos_edge;
+    pos_phase -= $floor(pos_phase / pos_period()) * pos_period();
+    return $sformatf("%0.1f ns after clk, %0.1f ns after pos_clk", clk_phase, pos_phase);
+  endfunction
+
+  // Lines flow on, with a reading on most pos_clk cycles, while pos_rst_n alone is pulsed.
+  task automatic position_reset_stream();
+    int line;
+    realtime at;
+    logic [31:0] data;
+
+    line = int'(lines_sent[0]);
+    for (int k = 1; k < 4; k++)
+      if (lines_sent[k] != lines_sent[0])
+        fail("the bands end the vectors on different lines");
+    reg_read(ADDR_ORIGIN, setting_origin);
+    reg_read(ADDR_OUT_PITCH, setting_out_pitch);
+    reg_read(ADDR_OFFSET_A, setting_offset[0]);
+    reg_read(ADDR_OFFSET_B, setting_offset[1]);
+
+    // the last entries of the vectors
+    for (int back = STREAM_HISTORY; back >= 1; back--)
+      for (int r = 0; r < 2; r++) begin
+        entry_t entry;
+        entry.line = line - back;
+        reg_read(log_address(r, line - back, 0), entry.along);
+        reg_read(log_address(r, line - back, 1), entry.yaw);
+        reg_read(stale_address(r, line - back), data);
+        entry.stale = data[(line - back) % 32];
+        if (entry.stale && back <= 2)
+          fail($sformatf("%s is stale, so the stream has no good pitch to start from", entry_name(r, line - back)));
+        log_entries[r].push_back(entry);
+      end
+    stream_pitch = log_entries[0][STREAM_HISTORY - 1].along - log_entries[0][STREAM_HISTORY - 2].along;
+    for (int r = 0; r < 2; r++)
+      last_pitch[r] = log_entries[r][STREAM_HISTORY - 1].along - log_entries[r][STREAM_HISTORY - 2].along;
+    stream_along = log_entries[0][STREAM_HISTORY - 1].along + stream_pitch;
+    stream_yaw = log_entries[0][STREAM_HISTORY - 1].yaw;
+
+    stream_start = $realtime;
+    stream_first_row_start = stream_start + 40.5 * clk_period();
+
+    // shortest pulse, row start on the third clk edge after the fall
+    at = stream_row_start(2);
+    plan_pulse(at - 2.0 * clk_period() - 0.3 * 1ns, 50.0 * 1ns, READINGS_STEADY, 0.0);
+
+    // row start on the second clk edge after the fall
+    at = stream_row_start(5);
+    plan_pulse(at - 2.0 * clk_period() + 0.3 * 1ns, 56.2 * 1ns, READINGS_STEADY, 0.0);
+
+    // fall just after a pos_clk edge
+    at = stream_row_start(8);
+    plan_pulse(next_pos_edge(at - 3.0 * clk_period() - pos_period()) + 0.2 * 1ns, 75.0 * 1ns, READINGS_STEADY, 0.0);
+
+    // two row starts inside one pulse
+    at = stream_row_start(11);
+    plan_pulse(at - 60.0 * clk_period() - 4.6 * 1ns, 250.0 * clk_period() + 11.9 * 1ns, READINGS_STEADY, 0.0);
+
+    // readings on the first two pos_clk edges after the rise only
+    at = stream_row_start(16);
+    plan_pulse(rise_before_edge(at - 20.0 * clk_period(), 1'b1) - 200.0 * 1ns, 200.0 * 1ns, READINGS_EDGES_1_2,
+               at + clk_period());
+
+    // one reading, on the third pos_clk edge after the rise
+    at = stream_row_start(19);
+    plan_pulse(rise_before_edge(at - 40.0 * clk_period(), 1'b1) - 203.3 * 1ns, 203.3 * 1ns, READINGS_EDGE_3,
+               at + clk_period());
+
+    // two pulses before one row start
+    at = stream_row_start(22);
+    plan_pulse(at - 100.0 * clk_period() - 1.1 * 1ns, 50.0 * 1ns, READINGS_STEADY, 0.0);
+    plan_pulse(next_pos_edge(at - 52.0 * clk_period()) - 0.2 * 1ns, 62.5 * 1ns, READINGS_STEADY, 0.0);
+
+    // fall just before a pos_clk edge
+    at = stream_row_start(25);
+    plan_pulse(next_pos_edge(at - 4.0 * clk_period()) - 0.2 * 1ns, 50.0 * 1ns, READINGS_STEADY, 0.0);
+
+    // restart close to the row start
+    at = stream_row_start(28);
+    plan_pulse(at - 15.0 * clk_period() - 5.5 * 1ns, 100.7 * 1ns, READINGS_STEADY, 0.0);
+
+    // fall mid-cycle
+    at = stream_row_start(31);
+    plan_pulse(at - 3.0 * clk_period() - 5.0 * 1ns, 50.0 * 1ns, READINGS_STEADY, 0.0);
+
+    // fall just after the row start
+    at = stream_row_start(34);
+    plan_pulse(at + 2.5 * 1ns, 80.0 * 1ns, READINGS_STEADY, 0.0);
+
+    // the two restart cases again, at the other phase of the clocks
+    at = stream_row_start(37);
+    plan_pulse(rise_before_edge(at - 20.0 * clk_period(), 1'b0) - 137.2 * 1ns, 137.2 * 1ns, READINGS_EDGES_1_2,
+               at + clk_period());
+    at = stream_row_start(40);
+    plan_pulse(rise_before_edge(at - 40.0 * clk_period(), 1'b0) - 50.0 * 1ns, 50.0 * 1ns, READINGS_EDGE_3,
+               at + clk_period());
+
+    foreach (pulse_plan[i])
+      $display("bench: position reset %0d falls %s, rises %s, low for %0.1f ns", i, phase_text(pulse_plan[i].fall),
+               phase_text(pulse_plan[i].rise), pulse_plan[i].rise - pulse_plan[i].fall);
+
+    stream_active = 1'b1;
+    fork
+      pulse_driver();
+    join_none
+    for (int s = 0; s < STREAM_PERIODS; s++)
+      stream_period(s, line + s);
+    while (reg_busy || reg_queue.size() > 0 || entry_checks.size() > 0 || flag_reads.size() > 0 || polling
+           || flags_pending || out_idle_cycles < DRAIN_CYCLES) begin
+      tick();
+      stream_collect();
+    end
+
+    if (pulses.size() != pulse_plan.size())
+      fail($sformatf("%0d of %0d position resets applied", pulses.size(), pulse_plan.size()));
+    if (stream_words % LINE_WORDS != 0)
+      fail($sformatf("the last output line after the position resets ends after %0d words",
+                     stream_words % LINE_WORDS));
+    if (stream_lines < STREAM_PERIODS - 2)
+      fail($sformatf("%0d output lines for %0d input lines around the position resets", stream_lines,
+                     STREAM_PERIODS));
+    if (stream_widest_gap > STREAM_MAX_LINE_GAP)
+      fail($sformatf("output line starts up to %0d cycles apart around the position resets", stream_widest_gap));
+    if (stale_entries == 0 || good_entries == 0 || stale_raised_checks == 0 || stale_quiet_checks == 0)
+      fail($sformatf("position resets: %0d entries must be stale, %0d good, STALE seen raised %0d and clear %0d times",
+                     stale_entries, good_entries, stale_raised_checks, stale_quiet_checks));
+    $display("bench: %0d position resets, %0d entries that must be stale, %0d good, %0d either way", pulses.size(),
+             stale_entries, good_entries, free_entries);
+    $display("bench: STALE raised in %0d reads and clear in %0d, %0d output lines, line starts at most %0d cycles apart",
+             stale_raised_checks, stale_quiet_checks, stream_lines, stream_widest_gap);
+  endtask
+
   // Final register values
   task automatic check_final_regs();
     logic [31:0] data;
@@ -847,6 +1518,45 @@
     $display("FIGURE lanes %0d", LANES);
   endfunction
 
+  // The peak window holds whole output lines, back to back, from the first line after every band
+  // has filled its store to the last line that ends while every band still takes lines. Its bounds
+  // are the clock edges that launch the first word and take the last one, 1.5 and 0.5 periods
+  // before the falling edge at which the bench checks a word.
+  function automatic void report_peak_window();
+    int first;
+    int last;
+    realtime inputs_end;
+
+    inputs_end = band_last_line_at[0];
+    for (int k = 1; k < 4; k++)
+      if (band_last_line_at[k] < inputs_end)
+        inputs_end = band_last_line_at[k];
+    first = -1;
+    last = -1;
+    if (store_full_at >= 0.0)
+      foreach (line_start_times[i])
+        if (first < 0 && line_start_times[i] > store_full_at)
+          first = i;
+    if (first >= 0)
+      for (int i = first; i < line_end_times.size(); i++) begin
+        if (i > first && line_start_cycles[i] - line_start_cycles[i - 1] != LINE_WORDS)
+          break;
+        if (line_end_times[i] - line_start_times[i] != real'(LINE_WORDS - 1) * clk_period()
+            || line_end_times[i] > inputs_end)
+          break;
+        last = i;
+      end
+    if (first < 0 || last - first + 1 < PEAK_MIN_LINES)
+      fail($sformatf("the workload holds %0d full-rate output lines after the stores fill, fewer than %0d",
+                     last - first + 1, PEAK_MIN_LINES));
+    peak_from_ns = longint'($floor((line_start_times[first] - 1.5 * clk_period()) / 1ns));
+    peak_to_ns = longint'($ceil((line_end_times[last] - 0.5 * clk_period()) / 1ns));
+    $display("bench: peak window over output lines %0d to %0d, stores full at %0.1f ns, inputs end at %0.1f ns",
+             first, last, store_full_at, inputs_end);
+    $display("FIGURE peak_from_ns %0d", peak_from_ns);
+    $display("FIGURE peak_to_ns %0d", peak_to_ns);
+  endfunction
+
   // Watchdog
   longint watchdog_cycles = 0;
 
@@ -888,8 +1598,12 @@
     check_final_regs();
     if (test_mode_lines_due)
       test_mode_lines();
-    if (test_name == "workload")
+    if (test_name == "reset_pos")
+      position_reset_stream();
+    if (test_name == "workload") begin
       report_throughput();
+      report_peak_window();
+    end
     $display("bench: %0d cycles, %0d output words and %0d register reads checked", cycle, words_checked,
              regs_checked);
     if (!failed)
