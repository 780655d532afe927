diff -ruN a/tb/margaret_mfnr_tb.sv b/tb/margaret_mfnr_tb.sv
--- a/tb/margaret_mfnr_tb.sv
+++ b/tb/margaret_mfnr_tb.sv
@@ -20,9 +20,18 @@
   localparam logic [11:0] NOISE_ADDRESS  = 12'h100;
 
   localparam int APB_HALF_PERIOD = 2;
+  localparam realtime APB_PERIOD_NS = 2.0 * APB_HALF_PERIOD;
   localparam int PIXEL_RESET_CYCLES = 4;
   localparam int APB_RESET_CYCLES = 4;
 
+  // The ECO's cases come from the patched model, which writes them beside the patched sources.
+  localparam string CASES_ROOT = "build/eco/src/tests/cases/";
+
+  // A read that the flag register reaches through the synchronizer later
+  // than this may return either value. The window covers the reset pipeline
+  // ahead of the register, its two apb_clk stages and the read's capture.
+  localparam realtime FLAG_CROSSING_NS = 16.0;
+
   // register map checks
   localparam logic [11:0] UNMAPPED_ADDRESSES [12] = '{12'h00c, 12'h010, 12'h03c, 12'h060, 12'h0fc, 12'h10c,
                                            12'h13c, 12'h2fc, 12'h300, 12'h400, 12'hffc, 12'h041};
@@ -91,6 +100,7 @@
   logic [75:0] ref_beats      [BEAT_DEPTH];
   logic [71:0] coarse_beats   [BEAT_DEPTH];
   logic [71:0] merged_beats   [MERGED_DEPTH];
+  logic [3:0]  flag_beats     [MERGED_DEPTH];
   logic [71:0] other_beats    [MERGED_DEPTH];
   logic [47:0] apb_writes     [WRITE_DEPTH];
   int          quad_count = 0;
@@ -169,6 +179,20 @@
   bit          apb_random = 1'b0;
   bit          apb_busy = 1'b0;
 
+  // STATUS.SATURATED that the model gives after each merged quad, with the times it changed
+  bit          flag_expected = 1'b0;
+  realtime     flag_times [$];
+  bit          flag_values [$];
+  realtime     apb_ready_edge = -1000.0;
+  int          flag_reads = 0;
+  int          flag_reads_crossing = 0;
+
+  // merged_tready held low from a merged quad on, as the main sequence asks
+  int          hold_index = -1;
+  int          hold_request = -1;
+  int          hold_count = 0;
+  int          holds_seen = 0;
+
   int unsigned random_state = 1;
 
   function automatic int unsigned random_word();
@@ -337,6 +361,11 @@
       kicks_seen          = kick_count;
       last_progress_cycle = cycle;
     end
+    if (holds_seen != hold_count) begin
+      hold_index          = hold_request;
+      holds_seen          = hold_count;
+      last_progress_cycle = cycle;
+    end
 
     if (!rst_pix_n)
       pixel_reset_edges++;
@@ -398,6 +427,10 @@
       end
     end
 
+    // the pixel reset clears the flag, whether judged or not
+    if (!rst_pix_n)
+      note_flag(1'b0);
+
     held_valid = merged_tvalid && !merged_tready && rst_pix_n;
     held_beat  = merged_word;
     merged_tready <= next_ready();
@@ -420,6 +453,7 @@
           sweep_miss_first[burst] = 1'b1;
         if (merged_word != other_beats[index])
           sweep_miss_second[burst] = 1'b1;
+        note_flag(flag_beats[index][0]);
       end
       sweep_count++;
       return;
@@ -434,10 +468,13 @@
     if (merged_word != expected)
       report_error($sformatf("merged quad %0d: got %s, expected %s", out_index,
                              describe(merged_word), describe(expected)));
+    note_flag(flag_beats[out_index][0]);
     out_index++;
   endtask
 
   function automatic bit next_ready();
+    if (hold_index >= 0 && out_index >= hold_index)
+      return 1'b0;
     if (!ready_random)
       return 1'b1;
 
@@ -514,6 +551,63 @@
                cycle, ref_in, coarse_in, out_count, errors);
   end
 
+  // Saturation flag
+
+  // record the model's flag whenever it changes
+  function automatic void note_flag(input bit value);
+    if (flag_times.size() > 0 && value == flag_expected)
+      return;
+    flag_expected = value;
+    flag_times.push_back($realtime);
+    flag_values.push_back(value);
+    if (flag_times.size() > 16) begin
+      void'(flag_times.pop_front());
+      void'(flag_values.pop_front());
+    end
+  endfunction
+
+  // Compare a read of STATUS.SATURATED with every value that the flag held
+  // from FLAG_CROSSING_NS before the read's capture edge to that edge.
+  function automatic void check_saturated(input bit seen, input realtime done);
+    realtime capture;
+    bit      may_be_zero;
+    bit      may_be_one;
+    bit      reached;
+
+    flag_reads++;
+    capture     = done - APB_PERIOD_NS;
+    may_be_zero = 1'b0;
+    may_be_one  = 1'b0;
+    reached     = 1'b0;
+
+    // The synchronizer leaves reset with the register block and passes the flag three cycles later.
+    if (done - apb_ready_edge < 3.5 * APB_PERIOD_NS) begin
+      may_be_zero = 1'b1;
+      reached     = 1'b1;
+    end else begin
+      for (int i = flag_times.size() - 1; i >= 0 && !reached; i--) begin
+        if (flag_times[i] > capture)
+          continue;
+        if (flag_values[i])
+          may_be_one = 1'b1;
+        else
+          may_be_zero = 1'b1;
+        reached = flag_times[i] <= capture - FLAG_CROSSING_NS;
+      end
+    end
+
+    // take either value where the history does not reach back far enough
+    if (!reached) begin
+      may_be_zero = 1'b1;
+      may_be_one  = 1'b1;
+    end
+
+    if (may_be_zero && may_be_one)
+      flag_reads_crossing++;
+    else if (seen != may_be_one)
+      report_error($sformatf("STATUS.SATURATED read %0d, the model's flag is %0d", seen, may_be_one));
+  endfunction
+
   // APB-side monitors
 
   always @(posedge apb_clk) begin
@@ -580,6 +674,12 @@
       report_error($sformatf("APB access to 0x%03h took %0d wait states", address, waited));
   endtask
 
+  // note the edge at which apb_pready rises after a reset
+  always @(negedge apb_clk) begin
+    if (!apb_pready)
+      apb_ready_edge = $realtime + APB_HALF_PERIOD;
+  end
+
   // end the transfer unless the next one follows at once
   always @(negedge apb_clk) begin
     if (!apb_busy && !apb_random) begin
@@ -604,12 +704,18 @@
     if (slave_error != error_expected)
       report_error($sformatf("read of 0x%03h: apb_pslverr %0d, expected %0d", address, slave_error,
                              error_expected));
+    if (address == STATUS_ADDRESS && !slave_error && judging)
+      check_saturated(data[2], $realtime);
   endtask
 
   task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input bit error_expected = 1'b0);
     logic [31:0] data;
+    logic [31:0] mask;
     apb_read(address, data, error_expected);
-    if (data !== expected)
+
+    // apb_read has checked STATUS.SATURATED against the model
+    mask = address == STATUS_ADDRESS ? 32'hffff_fffb : 32'hffff_ffff;
+    if ((data & mask) !== (expected & mask))
       report_error($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h", address, data, expected));
   endtask
 
@@ -685,7 +791,7 @@
   // Case loading
 
   task automatic load_case(input string name);
-    case_folder = {"tests/cases/", name};
+    case_folder = {CASES_ROOT, name};
     $display("loading case %s", name);
 
     // A missing file is only a warning in Verilator, so clear the sizes
@@ -713,6 +819,16 @@
     $readmemh({case_folder, "/merged.hex"}, merged_beats);
     $readmemh({case_folder, "/apb.hex"}, apb_writes);
 
+    // the model's flag after each merged quad
+    foreach (flag_beats[i])
+      flag_beats[i] = 4'hf;
+    $readmemh({case_folder, "/saturated.hex"}, flag_beats);
+    for (int i = 0; i < merged_count; i++)
+      if (flag_beats[i] > 4'h1) begin
+        report_error($sformatf("case %s has no flag for merged quad %0d; run model/make_cases.py", name, i));
+        finish_run();
+      end
+
     // find where bursts and their coarsest levels begin and end
     for (int b = 0; b < MAX_BURSTS; b++) begin
       ref_level_end[b]    = 0;
@@ -826,10 +942,18 @@
       program_burst(b, 1'b1);
     end
     wait_merged_done();
+    read_status_after(name);
     if (figure)
       report_throughput();
   endtask
 
+  task automatic read_status_after(input string name);
+    logic [31:0] status;
+    apb_read(STATUS_ADDRESS, status);
+    $display("case %s: STATUS 0x%0h after its last merged quad, the model's flag %0d", name, status,
+             flag_beats[merged_count - 1][0]);
+  endtask
+
   task automatic report_throughput();
     longint span;
     longint figure;
@@ -1245,11 +1369,156 @@
     ready_random = 1'b0;
   endtask
 
+  // Saturation flag over eight one-level bursts
+
+  // first merged quad after a burst
+  function automatic int burst_end(input int burst);
+    return burst + 1 < burst_count ? merged_burst_first[burst + 1] : merged_count;
+  endfunction
+
+  // Commit the next burst's staged set once this burst's set has loaded,
+  // then stage the set after it. A burst is only seven tiles long, too short
+  // for all of a set's writes between a load and the next burst's first tile.
+  task automatic commit_next(input int burst);
+    if (burst + 1 >= burst_count)
+      return;
+    wait (source_taken[0] >= ref_burst_first[burst] + 16);
+    wait_not_busy();
+    apb_write(COMMIT_ADDRESS, 32'h1);
+    if (burst + 2 < burst_count)
+      program_burst(burst + 2, 1'b0);
+  endtask
+
+  task automatic hold_output(input int index);
+    hold_request = index;
+    hold_count++;
+    wait (holds_seen == hold_count);
+  endtask
+
+  // read STATUS while merged quad index waits with merged_tready low
+  task automatic read_while_held(input int index, input string what);
+    logic [31:0] status;
+    wait (held_valid && out_index == index);
+    apb_read(STATUS_ADDRESS, status);
+    $display("STATUS 0x%0h while %s waits, the model's flag %0d", status, what, flag_expected);
+  endtask
+
+  // read STATUS after a burst's last quad, before the next burst's first quad leaves
+  task automatic read_after_burst(input int burst, output logic [31:0] status);
+    int next_first;
+    next_first = burst_end(burst);
+    wait (out_index >= next_first);
+    #(FLAG_CROSSING_NS);
+    apb_read(STATUS_ADDRESS, status);
+    $display("STATUS 0x%0h after burst %0d, the model's flag %0d", status, burst, flag_beats[next_first - 1][0]);
+    if (out_index != next_first)
+      report_error($sformatf("the read after burst %0d came after the next burst's first quad", burst));
+  endtask
+
+  task automatic run_saturated();
+    logic [31:0] status;
+    int          first_rail;
+
+    // a few short gaps in the reference stream move the bursts against the APB clock
+    load_case("saturated");
+    set_gaps(0, 10, 4, 0, 1);
+    program_burst(0, 1'b1);
+    program_burst(1, 1'b0);
+    expect_merged(0, merged_count);
+    play_case(0, quad_count, 0, 0);
+
+    // burst 0 lands its first quad on 0x7fff, and burst 1 clears the flag
+    commit_next(0);
+    read_after_burst(0, status);
+    commit_next(1);
+    read_after_burst(1, status);
+
+    // Hold burst 2's last quad, which lands on 0x7fff, and then burst 3's
+    // first quad and first clamped quad. The flag moves only when they are taken.
+    commit_next(2);
+    hold_output(burst_end(2) - 1);
+    read_while_held(burst_end(2) - 1, "burst 2's last quad");
+
+    // Commit burst 4's set early in burst 3. It loads while burst 3's last
+    // quads, after its clamps, are still on their way out.
+    commit_next(3);
+    hold_output(merged_burst_first[3]);
+    read_after_burst(2, status);
+    read_while_held(merged_burst_first[3], "burst 3's first quad");
+    first_rail = merged_burst_first[3];
+    while (!flag_beats[first_rail][0])
+      first_rail++;
+    hold_output(first_rail);
+    read_while_held(first_rail, "burst 3's first clamped quad");
+    hold_output(-1);
+    read_after_burst(3, status);
+    if (status[0])
+      report_error("burst 4's set was not loaded when burst 3's output ended");
+    commit_next(4);
+    read_after_burst(4, status);
+
+    // Stop the streams after burst 5's fifth tile, whose blocks hold its
+    // clamps at 0x8000. Reset the pixel side alone once they have left, so
+    // that no quad is on its way out during the reset. The output register
+    // then loads a stale clamped quad in reset, which the flag must not take.
+    commit_next(5);
+    for (int s = 0; s <= alternates; s++)
+      source_end[s] = ref_burst_first[5] + 5 * 64;
+    first_rail = merged_burst_first[5];
+    while (!flag_beats[first_rail][0])
+      first_rail++;
+    wait (out_index >= merged_burst_first[5] + 5 * 32);
+    repeat (100) @(posedge clk_pix);
+    apb_read(STATUS_ADDRESS, status);
+    $display("STATUS 0x%0h in burst 5 after %0d of its quads, the first clamped one %0d", status,
+             out_index - merged_burst_first[5], first_rail - merged_burst_first[5]);
+    resume_index = merged_burst_first[6];
+    pixel_reset(PIXEL_RESET_CYCLES);
+    apb_read(STATUS_ADDRESS, status);
+    $display("STATUS 0x%0h in the first APB cycle after rst_pix_n", status);
+    #(FLAG_CROSSING_NS);
+    apb_read(STATUS_ADDRESS, status);
+    $display("STATUS 0x%0h once the reset has crossed", status);
+    if (status[2] || !status[1])
+      report_error($sformatf("STATUS 0x%0h after rst_pix_n alone", status));
+
+    // let the sources go on, and the pixel side resumes at burst 6
+    for (int s = 0; s <= alternates; s++)
+      source_end[s] = quad_count;
+
+    // burst 6 lands its first quad on 0x8000, and burst 7 clamps
+    commit_next(6);
+    read_after_burst(6, status);
+    read_after_burst(7, status);
+
+    // reset the APB side alone with the flag set
+    apb_reset(APB_RESET_CYCLES);
+    apb_read(STATUS_ADDRESS, status);
+    $display("STATUS 0x%0h in the first cycle after apb_rst_n", status);
+    if (status != 32'h0)
+      report_error($sformatf("STATUS 0x%0h in the first cycle after apb_rst_n", status));
+    repeat (4) @(posedge apb_clk);
+    apb_read(STATUS_ADDRESS, status);
+    $display("STATUS 0x%0h four cycles later", status);
+    if (status != 32'h4)
+      report_error($sformatf("STATUS 0x%0h after apb_rst_n alone with the flag set", status));
+  endtask
+
+  // Play frames5 and then frames1 in one run, with both resets between
+  // them, to keep to the twelve runs that sign-off allows.
+  task automatic run_frame_counts();
+    run_frames5();
+    both_resets();
+    run_case("frames1");
+  endtask
+
   // End of run
 
   task automatic finish_run();
     $display("%s: reference quads in %0d, coarse quads in %0d, merged quads out %0d, cycles %0d, errors %0d",
              test_name, ref_in, coarse_in, out_count, cycle, errors);
+    $display("%s: %0d STATUS reads checked against the model's flag, %0d of them while it crossed", test_name,
+             flag_reads, flag_reads_crossing);
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -1308,6 +1577,8 @@
       "directed":     run_directed();
       "commit_sweep": run_commit_sweep();
       "scan":         run_scan();
+      "saturated":    run_saturated();
+      "frame_counts": run_frame_counts();
       default:        report_error($sformatf("unknown test %s", test_name));
     endcase
 
