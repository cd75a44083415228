diff --git a/design.json b/design.json
index 7b2ed2e..da19216 100644
--- a/design.json
+++ b/design.json
@@ -68,7 +68,6 @@
       "+test=identity",
       "+test=config",
       "+test=swap",
-      "+test=symbols",
       "+test=workload",
       "+test=learn_basic",
       "+test=learn_sweep +orx_phase_ps=1700",
@@ -76,7 +75,8 @@
       "+test=learn_reject",
       "+test=orx_faults",
       "+test=reset_min",
-      "+test=reset_solve +orx_phase_ps=900"
+      "+test=reset_solve +orx_phase_ps=900",
+      "+test=clip"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/README.rst b/tb/README.rst
index 9392324..fd2c78e 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -19,7 +19,8 @@ Files
      - Contents
    * - dpd_tb_pkg.sv
      - Register map, status and state bits, the PA model, the basis and
-       apply arithmetic used for the sample check, command words
+       apply arithmetic used for the sample check and for clipping, command
+       words
    * - crestone_dpd_tb.sv
      - Clocks, resets, slot driver, output monitor, ORx generator and the
        tests
@@ -61,6 +62,14 @@ flight and checks the following for every slot.
   may change to a second, announced set only in the first sample at or
   after a symbol boundary, and only to that whole set. Boundaries follow
   a copy of the symbol timer kept by the bench.
+- STATUS.TX_CLIPPED is compared in every read of STATUS with a copy of the
+  bit that the monitor keeps in input order, by the cycle relations of the
+  interface specification (Registers). A sample sets the copy when the
+  sums of the set it matched lie outside 16 bits, and COMMAND.CLEAR and
+  rst_dsp_n clear it. A sample that the bench does not compute (case-file
+  slots, and samples sent while a new set is being armed) makes the copy
+  unknown until the next CLEAR or reset, and reads are then left to their
+  other checks. Every run prints how many reads were compared.
 
 The DAC stream (the tx_out sample, zero in other slots) goes through the
 PA model and is packed three samples to a word, one word every clk_orx
@@ -132,10 +141,9 @@ Runs
      - tx_swap: a permuted selection and new coefficients at a boundary,
        commits in every slot of the guard window and in boundary slots, and
        a single commit in the last two slots of a guard window (refused) and
-       in the first slot after it (accepted)
-   * - +test=symbols
-     - tx_symbols: SYM_PERIOD 3 with short lengths, length changes, SYNC
-       inside a symbol, a 20-bit length
+       in the first slot after it (accepted). Then tx_symbols: SYM_PERIOD 3
+       with short lengths, length changes, SYNC inside a symbol, a 20-bit
+       length
    * - +test=workload
      - tx_workload: 20,000 samples with tx_in_valid high in every slot.
        Prints ``FIGURE tx_samples_per_cycle``
@@ -204,6 +212,18 @@ Runs
        and GRAM_BUSY rising 3 or 4 slots after the hand-over by its parity,
        with one hand-over of each parity. The same two captures again after
        a reset of 25 cycles
+   * - +test=clip
+     - PARAM version 2 and STATUS.TX_CLIPPED through two host sets. Clips
+       of the real part, the imaginary part and both, and each part at
+       32767 and -32768 after rounding and shift (not clipped) and one
+       beyond (clipped). A clipped sample of input slot m with STATUS read
+       in m+14 (0) and m+15 (1), that answer leaving tx_out 15 cycles after
+       the sample, and CLEAR in m+13, m+14 (bit kept) and m+15 (cleared).
+       Command and empty slots after a large sample, where a sample would
+       clip, leave the bit clear. 3,000 random slots of samples, empty slots,
+       CLEARs and STATUS reads. Then rst_dsp_n alone with clipped samples in
+       flight and the ORx stream running, and STATUS 0 in the first slot
+       after the release
 
 Known limits
 ------------
@@ -216,7 +236,10 @@ Known limits
   simulator both accept, so the reset runs can be repeated there from a
   random start state of the design.
 - FIFO_RESTART after a release of rst_dsp_n is left open by the
-  specification and is not checked. STATUS is cleared after every reset.
+  specification and is not checked, except in the first slot after the
+  release, where every STATUS bit must read 0. STATUS is cleared after
+  every reset.
+- Sign-off takes twelve runs at most, so tx_swap and tx_symbols share one.
 - The specification gives no latency for the solver, so the bench measures
   the solve time before it places a swap against a result.
 - Two details cannot be seen at the ports at all, and the sign-off
diff --git a/tb/crestone_dpd_tb.sv b/tb/crestone_dpd_tb.sv
index 8f10aa3..e261101 100644
--- a/tb/crestone_dpd_tb.sv
+++ b/tb/crestone_dpd_tb.sv
@@ -55,6 +55,8 @@ module crestone_dpd_tb;
     logic [31:0] command;
     logic [31:0] data;
     logic [31:0] model [2];
+    bit          clip [2];
+    bit          command_slot;
     bit          boundary;
     bit          check_value;
     logic [15:0] exp_mask;
@@ -150,10 +152,21 @@ module crestone_dpd_tb;
   int  sym_long = 53376;
   int  sym_period = 14;
 
-  // Answers and input slots by command id
+  // Answers, input slots and output cycles by id
   logic [15:0] answer_value [int];
   string       answer_name [int];
   int          id_slot [int];
+  int          id_out [int];
+
+  // TX_CLIPPED copy, updated from the output words in input order
+  localparam int CLIP_UNKNOWN = 2;
+  int  clip_bit = 0;
+  int  clip_edges [$];               // setting edges not yet reached
+  int  clip_kinds [$];               // 1, or CLIP_UNKNOWN for a sample whose result the bench does not know
+  int  clip_match = -1;              // set that the last checked sample matched
+  int  clip_reads = 0;
+  int  clip_reads_set = 0;
+  int  clip_reads_open = 0;
 
   // Latency and throughput
   int  latency_first = -1;
@@ -189,6 +202,8 @@ module crestone_dpd_tb;
     if (measure_window) begin
       $display("FIGURE tx_samples_per_cycle %0.4f", real'(window_samples) / real'(window_last - window_first + 1));
     end
+    $display("TX_CLIPPED checked in %0d STATUS reads, %0d of them set, %0d reads with the bit unknown", clip_reads,
+             clip_reads_set, clip_reads_open);
     $display("test %s ended at cycle %0d, %0d set swaps seen at tx_out", test_name, cycle, swaps_seen);
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -326,7 +341,12 @@ module crestone_dpd_tb;
       if (measure_window && entry.cycle >= window_first && entry.cycle <= window_last && tx_out_flag === 1'b0) begin
         window_samples++;
       end
+      if (entry.id != 0) begin
+        id_out[entry.id] = out_cycle;
+      end
+      clip_match = -1;
       check_word(entry);
+      clip_step(entry);
     end else if (tx_out_valid === 1'b0) begin
       if ((rst_dsp_n === 1'b1 || scan_mode) && (tx_out_flag !== 1'b0 || tx_out_data !== 32'h0)) begin
         fail("empty slot", $sformatf("tx_out_valid low with flag %b data %08h", tx_out_flag, tx_out_data));
@@ -383,11 +403,17 @@ module crestone_dpd_tb;
       boundary_seen = 1'b1;
     end
     if (tx_out_flag === 1'b0 && tx_out_data === entry.model[model_live]) begin
+      // Both sets can give the same word with only one of them clipped, and the bit is then unknown.
+      if (!(candidate_valid && boundary_seen && entry.model[1 - model_live] === entry.model[model_live]
+            && entry.clip[1 - model_live] != entry.clip[model_live])) begin
+        clip_match = model_live;
+      end
       boundary_seen = 1'b0;
       return;
     end
     if (candidate_valid && boundary_seen && tx_out_flag === 1'b0 && tx_out_data === entry.model[1 - model_live]) begin
       model_live = 1 - model_live;
+      clip_match = model_live;
       candidate_valid = 1'b0;
       boundary_seen = 1'b0;
       swaps_seen++;
@@ -407,6 +433,65 @@ module crestone_dpd_tb;
     end
   endfunction
 
+  // TX_CLIPPED COPY
+  function automatic void clip_reset();
+    clip_bit = 0;
+    clip_edges.delete();
+    clip_kinds.delete();
+  endfunction
+
+  // Value of the bit after the given edge
+  function automatic int clip_after(int edge_number);
+    while (clip_edges.size() != 0 && clip_edges[0] <= edge_number) begin
+      void'(clip_edges.pop_front());
+      if (clip_kinds.pop_front() == 1) begin
+        clip_bit = 1;
+      end else if (clip_bit == 0) begin
+        clip_bit = CLIP_UNKNOWN;
+      end
+    end
+    return clip_bit;
+  endfunction
+
+  // A clipped sample of input edge m sets the bit at edge m+15, with the edge that puts it on tx_out. A CLEAR
+  // of input edge n acts at edge n+1, ahead of a clip that sets the bit at the same edge. A read of input edge
+  // n returns the value after edge n.
+  function automatic void clip_step(expect_t entry);
+    logic [31:0] word = entry.command;
+    if (!entry.command_slot) begin
+      if (entry.mode != M_MODEL || clip_match < 0) begin
+        clip_edges.push_back(entry.cycle + LATENCY - 1);
+        clip_kinds.push_back(CLIP_UNKNOWN);
+      end else if (entry.clip[clip_match]) begin
+        clip_edges.push_back(entry.cycle + LATENCY - 1);
+        clip_kinds.push_back(1);
+      end
+    end else if (word[31:30] == 2'b01 && word[29:16] == REG_COMMAND && word[2]) begin
+      void'(clip_after(entry.cycle));
+      clip_bit = 0;
+    end else if (word[31:30] == 2'b10 && word[29:16] == REG_STATUS && tx_out_flag === 1'b1) begin
+      int expected = clip_after(entry.cycle);
+      if (expected == CLIP_UNKNOWN) begin
+        clip_reads_open++;
+      end else begin
+        clip_reads++;
+        clip_reads_set += expected;
+        // A read with its own expectation for the bit is reported by its own name.
+        if (entry.check_value && entry.exp_mask[TX_CLIPPED]) begin
+          if (entry.data[TX_CLIPPED] != expected[0]) begin
+            fail("TX_CLIPPED copy", $sformatf("%s expects TX_CLIPPED %0d, the samples and CLEARs before it give %0d",
+                                              answer_name.exists(entry.id) ? answer_name[entry.id] : "a STATUS read",
+                                              entry.data[TX_CLIPPED], expected));
+          end
+        end else if (tx_out_data[TX_CLIPPED] !== expected[0]) begin
+          fail("TX_CLIPPED", $sformatf("%sSTATUS read of input edge %0d returned %04h, the samples and CLEARs before it give TX_CLIPPED %0d",
+                                       answer_name.exists(entry.id) ? {answer_name[entry.id], ": "} : "", entry.cycle,
+                                       tx_out_data[15:0], expected));
+        end
+      end
+    end
+  endfunction
+
   // DRIVER
   function automatic void drive_garbage(int n);
     int pick = $urandom_range(3);
@@ -490,12 +575,15 @@ module crestone_dpd_tb;
     entry.flag = s.exp_flag;
     entry.data = s.exp_data;
     entry.mode = s.mode;
+    entry.command_slot = s.flag;
     if (is_sample && s.mode == M_MODEL) begin
-      entry.model[0] = apply_set(taps, model_set[0]);
-      entry.model[1] = apply_set(taps, model_set[1]);
+      for (int b = 0; b < 2; b++) begin
+        entry.model[b] = apply_set(taps, model_set[b]);
+        entry.clip[b] = apply_clips(taps, model_set[b]);
+      end
     end else begin
-      entry.model[0] = 32'h0;
-      entry.model[1] = 32'h0;
+      entry.model = '{32'h0, 32'h0};
+      entry.clip = '{1'b0, 1'b0};
     end
     if (s.flag && s.mode == M_MODEL) begin
       entry.mode = M_EXACT;
@@ -574,6 +662,20 @@ module crestone_dpd_tb;
     return s;
   endfunction
 
+  // Marked sample, checked against the bench sets
+  function automatic int push_sample(logic [31:0] data);
+    slot_t s = make_slot(1'b1, 1'b0, data);
+    s.mode = M_MODEL;
+    s.id = next_id;
+    next_id++;
+    slot_q.push_back(s);
+    return s.id;
+  endfunction
+
+  function automatic void push_empty(bit flag, logic [31:0] data);
+    slot_q.push_back(make_slot(1'b0, flag, data));
+  endfunction
+
   function automatic void push_command(logic [31:0] word);
     slot_q.push_back(make_slot(1'b1, 1'b1, word));
   endfunction
@@ -770,6 +872,7 @@ module crestone_dpd_tb;
     dsp_take_cycle = 1 << 30;
     model_reset();
     timer_reset();
+    clip_reset();
   endtask
 
   // Called right after a rising edge of clk_dsp, so the release lies more than 100 ps before the next one.
@@ -1036,7 +1139,7 @@ module crestone_dpd_tb;
     assert_dsp_reset();
     expect_reg("first access after reset", REG_TARGET_DELAY, 16'h0000);
     expect_reg("ID after reset", REG_ID, 16'hD7C1);
-    expect_reg("PARAM after reset", REG_PARAM, 16'h0108);
+    expect_reg("PARAM after reset", REG_PARAM, 16'h0208);
     expect_reg("CTRL after reset", REG_CTRL, 16'h0000);
     expect_reg("HOST_SEL[0] after reset", REG_HOST_SEL, 16'h0000);
     expect_reg("SYM_LEN after reset", REG_SYM_LEN_LO, 16'(52608));
@@ -1127,9 +1230,6 @@ module crestone_dpd_tb;
 
   task automatic test_swap();
     run_tx_case("swap", 1'b0);
-  endtask
-
-  task automatic test_symbols();
     run_tx_case("symbols", 1'b0);
   endtask
 
@@ -1950,7 +2050,7 @@ module crestone_dpd_tb;
     wait_capture_busy("rst_dsp_n mid-capture", found);
     assert_dsp_reset();
     expect_reg("first access after rst_dsp_n", REG_CTRL, 16'h0000);
-    expect_reg("STATUS after rst_dsp_n", REG_STATUS, 16'h0000, 16'h00DF);
+    expect_reg("STATUS after rst_dsp_n", REG_STATUS, 16'h0000, 16'h01DF);
     expect_reg("CAPTURES after rst_dsp_n", REG_CAPTURES, 16'h0000);
     expect_reg("HOST_SEL[1] after rst_dsp_n", REG_HOST_SEL + 14'd1, 16'd24);
     expect_reg("ACTIVE_COEF_I[0] after rst_dsp_n", REG_ACTIVE_COEF_I, 16'd4096);
@@ -2183,7 +2283,7 @@ module crestone_dpd_tb;
     wait_taken();
     wait_cycles(200);
     expect_reg("engine and solver stay idle", REG_STATE, 16'h0000, 16'h0038);
-    expect_reg("no result after reset", REG_STATUS, 16'h0000, 16'h009F);
+    expect_reg("no result after reset", REG_STATUS, 16'h0000, 16'h019F);
     expect_reg("GRAM_CYCLES cleared by reset", REG_GRAM_CYCLES, 16'h0000);
     handover_pair("minimum reset", host);
 
@@ -2328,6 +2428,246 @@ module crestone_dpd_tb;
     $display("%s: GRAM_BUSY for %0d cycles", name, length);
   endtask
 
+  // TX_CLIPPED
+  // Lane 0 doubles tap 0 (8191/4096) and lane 1 adds tap 1 once, so the sample before the one under test trims
+  // each sum by single units.
+  function automatic coef_set_t trim_set();
+    coef_set_t result = identity_set();
+    result.coef_i[0] = 14'd8191;
+    result.sel[1] = 5'd6;
+    result.coef_i[1] = 14'd1;
+    return result;
+  endfunction
+
+  // Lane 0 doubles tap 1, so a slot after a large sample would clip as a sample whatever it carries
+  function automatic coef_set_t echo_set();
+    coef_set_t result = identity_set();
+    result.sel[0] = 5'd6;
+    result.coef_i[0] = 14'd8191;
+    result.sel[1] = 5'd0;
+    result.coef_i[1] = 14'd4096;
+    return result;
+  endfunction
+
+  task automatic commit_set(coef_set_t set);
+    coef_set_t active;
+    write_set(REG_HOST_SEL, set);
+    push_write(REG_COMMAND, CMD_COMMIT | CMD_SYNC);
+    arm_model(set);
+    read_set(REG_ACTIVE_SEL, active);
+    check_set("clip set active", active, set);
+  endtask
+
+  function automatic void push_zeros(int count);
+    repeat (count) void'(push_sample(32'h0));
+  endfunction
+
+  // Slot spacing of a marked sequence
+  function automatic void check_place(string name, int id, int reference, int offset);
+    if (id_slot[id] != id_slot[reference] + offset) begin
+      fail(name, $sformatf("a word went in slot %0d, not in slot %0d of the sequence", id_slot[id], id_slot[reference] + offset));
+    end
+  endfunction
+
+  // One clip vector after a CLEAR
+  task automatic clip_vector(string name, logic [31:0] lead, logic [31:0] sample, longint want_i, longint want_q,
+                             bit clipped);
+    logic [3:0][31:0] window = {64'h0, lead, sample};
+    longint part_si;
+    longint part_sq;
+    apply_sums(window, trim_set(), part_si, part_sq);
+    if (part_si != want_i || part_sq != want_q || apply_clips(window, trim_set()) != clipped
+        || apply_clips({96'h0, lead}, trim_set())) begin
+      fail("clip vector", $sformatf("%s: the sums are (%0d, %0d), not (%0d, %0d), or the lead sample clips", name, part_si,
+                                    part_sq, want_i, want_q));
+    end
+    push_write(REG_COMMAND, CMD_CLEAR);
+    void'(push_sample(lead));
+    void'(push_sample(sample));
+    push_zeros(19);
+    expect_reg(name, REG_STATUS, clipped ? 16'h0001 << TX_CLIPPED : 16'h0000);
+  endtask
+
+  task automatic clip_limits();
+    clip_vector("real part alone clipped", 32'h0, sample_word(30000, -1000), 59993, -2000, 1'b1);
+    clip_vector("imaginary part alone clipped", 32'h0, sample_word(-1000, -30000), -2000, -59993, 1'b1);
+    clip_vector("both parts clipped", 32'h0, sample_word(-30000, 30000), -59993, 59993, 1'b1);
+    clip_vector("real part at 32767", sample_word(6144, 0), sample_word(16385, 0), 32767, 0, 1'b0);
+    clip_vector("real part at 32768", sample_word(6145, 0), sample_word(16385, 0), 32768, 0, 1'b1);
+    clip_vector("real part at -32768", sample_word(-2050, 0), sample_word(-16386, 0), -32768, 0, 1'b0);
+    clip_vector("real part at -32769", sample_word(-2051, 0), sample_word(-16386, 0), -32769, 0, 1'b1);
+    clip_vector("imaginary part at 32767", sample_word(0, 6144), sample_word(0, 16385), 0, 32767, 1'b0);
+    clip_vector("imaginary part at 32768", sample_word(0, 6145), sample_word(0, 16385), 0, 32768, 1'b1);
+    clip_vector("imaginary part at -32768", sample_word(0, -2050), sample_word(0, -16386), 0, -32768, 1'b0);
+    clip_vector("imaginary part at -32769", sample_word(0, -2051), sample_word(0, -16386), 0, -32769, 1'b1);
+    clip_vector("both parts at their limits", sample_word(6144, -2050), sample_word(16385, -16386), 32767, -32768, 1'b0);
+    clip_vector("real part at 32768, imaginary at -32768", sample_word(6145, -2050), sample_word(16385, -16386), 32768,
+                -32768, 1'b1);
+    clip_vector("real part at 32767, imaginary at -32769", sample_word(6144, -2051), sample_word(16385, -16386), 32767,
+                -32769, 1'b1);
+    settle();
+  endtask
+
+  // Setting edge against STATUS reads
+  task automatic clip_timing();
+    int sample_id;
+    int early_id;
+    int first_id;
+    logic [15:0] value;
+    push_write(REG_COMMAND, CMD_CLEAR);
+    push_zeros(16);
+    void'(push_sample(sample_word(6145, 0)));
+    sample_id = push_sample(sample_word(16385, 0));
+    push_zeros(13);
+    early_id = push_read(REG_STATUS, 1'b1, 16'h0000, 16'hFFFF, "STATUS read in the cycle that sets TX_CLIPPED");
+    first_id = push_read(REG_STATUS, 1'b1, 16'h0001 << TX_CLIPPED, 16'hFFFF, "first STATUS read with TX_CLIPPED");
+    wait_answer(first_id, value);
+    check_place("clip timing", early_id, sample_id, 14);
+    check_place("clip timing", first_id, sample_id, 15);
+    if (id_out[first_id] - id_out[sample_id] != 15) begin
+      fail("TX_CLIPPED answer time", $sformatf("the first answer with TX_CLIPPED left tx_out %0d cycles after the clipped sample, expected 15",
+                                               id_out[first_id] - id_out[sample_id]));
+    end
+    settle();
+  endtask
+
+  // CLEAR around the setting edge
+  task automatic clip_clear(string name, int clear_offset, logic [15:0] first_read, logic [15:0] late_read);
+    int sample_id;
+    int clear_id;
+    int read_id;
+    logic [15:0] value;
+    push_zeros(16);
+    void'(push_sample(sample_word(16385, -16386)));
+    sample_id = push_sample(sample_word(16385, -16386));
+    push_zeros(clear_offset - 1);
+    clear_id = push_marked_write(REG_COMMAND, CMD_CLEAR);
+    read_id = push_read(REG_STATUS, 1'b1, first_read, 16'hFFFF, name);
+    push_zeros(20);
+    expect_reg({name, ", later read"}, REG_STATUS, late_read);
+    wait_answer(read_id, value);
+    check_place(name, clear_id, sample_id, clear_offset);
+    check_place(name, read_id, sample_id, clear_offset + 1);
+    push_write(REG_COMMAND, CMD_CLEAR);
+    settle();
+  endtask
+
+  // Command and empty slots after a large sample
+  task automatic clip_other_slots();
+    logic [31:0] peak = sample_word(20000, -20000);
+    if (apply_clips({64'h0, peak, 32'h0}, echo_set()) != 1'b1 || apply_clips({96'h0, peak}, echo_set())) begin
+      fail("clip vector", "the slot after the large sample would not clip as a sample");
+    end
+    push_write(REG_COMMAND, CMD_CLEAR);
+    push_zeros(4);
+    void'(push_sample(peak));
+    expect_reg("read after a large sample", REG_ID, 16'hD7C1);
+    void'(push_sample(32'h0));
+    push_zeros(19);
+    expect_reg("command slot does not set TX_CLIPPED", REG_STATUS, 16'h0000);
+
+    push_write(REG_COMMAND, CMD_CLEAR);
+    push_zeros(4);
+    void'(push_sample(peak));
+    push_write(REG_TARGET_DELAY, 16'h0011);
+    void'(push_sample(32'h0));
+    void'(push_sample(peak));
+    push_command({2'b11, 14'h0004, 16'h0100});
+    void'(push_sample(32'h0));
+    push_zeros(19);
+    expect_reg("write and no operation do not set TX_CLIPPED", REG_STATUS, 16'h0000);
+
+    push_write(REG_COMMAND, CMD_CLEAR);
+    push_zeros(4);
+    void'(push_sample(peak));
+    push_empty(1'b0, peak);
+    void'(push_sample(32'h0));
+    void'(push_sample(peak));
+    push_empty(1'b1, peak);
+    void'(push_sample(32'h0));
+    push_zeros(19);
+    expect_reg("empty slot does not set TX_CLIPPED", REG_STATUS, 16'h0000);
+
+    push_write(REG_COMMAND, CMD_CLEAR);
+    push_zeros(4);
+    void'(push_sample(peak));
+    void'(push_sample(32'h0));
+    push_zeros(19);
+    expect_reg("sample slot after a large sample sets TX_CLIPPED", REG_STATUS, 16'h0001 << TX_CLIPPED);
+    settle();
+  endtask
+
+  // Random traffic against the bench copy
+  task automatic clip_random(int count);
+    for (int i = 0; i < count; i++) begin
+      int pick = $urandom_range(99);
+      if (pick < 8) begin
+        push_write(REG_COMMAND, CMD_CLEAR);
+      end else if (pick < 28) begin
+        void'(push_read(REG_STATUS, 1'b1, 16'h0000, 16'hFEFF, "STATUS in random traffic"));
+      end else if (pick < 33) begin
+        push_empty($urandom_range(1), $urandom);
+      end else if (pick < 40) begin
+        void'(push_sample($urandom));
+      end else begin
+        void'(push_sample(sample_word(int'($urandom_range(16000)) - 8000, int'($urandom_range(16000)) - 8000)));
+      end
+    end
+    settle();
+  endtask
+
+  // rst_dsp_n alone with clips in flight
+  task automatic clip_dsp_reset();
+    logic [31:0] peak = sample_word(-20000, 20000);
+    logic [15:0] value;
+    int taken;
+    orx_mode = ORX_ON;
+    poll_state(16'h0001 << FIFO_RUN, 16'h0001 << FIFO_RUN, 400, 8, taken, value);
+    if (taken < 0) begin
+      fail("clip reset FIFO_RUN", $sformatf("the FIFO did not run (STATE %04h)", value));
+    end
+    push_write(REG_COMMAND, CMD_CLEAR);
+    push_write(REG_COMMAND, CMD_COMMIT);
+    push_write(REG_COMMAND, CMD_COMMIT);
+    for (int i = 0; i < 80; i++) begin
+      void'(push_sample((i % 2 == 0) ? peak : 32'h0));
+      if (i == 30) begin
+        expect_reg("STATUS before rst_dsp_n", REG_STATUS, 16'h0001 << TX_CLIPPED | 16'h0001 << COMMIT_REFUSED);
+      end
+    end
+    while (slot_q.size() > 16) begin
+      @(posedge clk_dsp);
+    end
+    assert_dsp_reset();
+    expect_reg("STATUS in the first slot after rst_dsp_n", REG_STATUS, 16'h0000);
+    push_zeros(20);
+    expect_reg("STATUS after the samples in flight at rst_dsp_n", REG_STATUS, 16'h0000, 16'hFFFF & ~(16'h0001 << FIFO_RESTART));
+    wait_cycles(24);
+    release_dsp_reset();
+    wait_taken();
+    settle();
+    orx_mode = ORX_OFF;
+  endtask
+
+  task automatic test_clip();
+    watchdog_cycles = 20000;
+    start_block();
+    expect_reg("PARAM version 2", REG_PARAM, 16'h0208);
+    expect_reg("STATUS after reset", REG_STATUS, 16'h0000);
+
+    commit_set(trim_set());
+    clip_limits();
+    clip_timing();
+    clip_clear("CLEAR ahead of the setting edge", 13, 16'h0000, 16'h0001 << TX_CLIPPED);
+    clip_clear("CLEAR in the cycle that sets TX_CLIPPED", 14, 16'h0001 << TX_CLIPPED, 16'h0001 << TX_CLIPPED);
+    clip_clear("CLEAR one slot after the setting edge", 15, 16'h0000, 16'h0000);
+
+    commit_set(echo_set());
+    clip_other_slots();
+    clip_random(3000);
+    clip_dsp_reset();
+  endtask
+
   // MAIN
   initial begin
     model_reset();
@@ -2337,7 +2677,6 @@ module crestone_dpd_tb;
       "identity": test_identity();
       "config": test_config();
       "swap": test_swap();
-      "symbols": test_symbols();
       "workload": test_workload();
       "learn_basic": test_learn_basic();
       "learn_host": test_learn_host();
@@ -2346,6 +2685,7 @@ module crestone_dpd_tb;
       "orx_faults": test_orx_faults();
       "reset_min": test_reset_min();
       "reset_solve": test_reset_solve();
+      "clip": test_clip();
       default: fail("plusargs", {"unknown test ", test_name});
     endcase
     finish_bench();
diff --git a/tb/dpd_tb_pkg.sv b/tb/dpd_tb_pkg.sv
index 5fc6f3b..f865c4b 100644
--- a/tb/dpd_tb_pkg.sv
+++ b/tb/dpd_tb_pkg.sv
@@ -50,6 +50,7 @@ package dpd_tb_pkg;
   localparam int FIFO_RESTART      = 5;
   localparam int CAPTURE_ABORTED   = 6;
   localparam int RESULT_COMMITTED  = 7;
+  localparam int TX_CLIPPED        = 8;
 
   // STATE BITS
   localparam int PENDING      = 0;
@@ -144,8 +145,9 @@ package dpd_tb_pkg;
     return {sat16(ki), sat16(kq)};
   endfunction
 
-  // taps[0] is the sample of the slot, taps[t] the one t slots earlier
-  function automatic logic [31:0] apply_set(logic [3:0][31:0] taps, coef_set_t set);
+  // taps[0] is the sample of the slot, taps[t] the one t slots earlier. Both parts come after rounding and
+  // shift, before stage 15 saturates them.
+  function automatic void apply_sums(logic [3:0][31:0] taps, coef_set_t set, output longint part_si, output longint part_sq);
     longint sum_i = 0;
     longint sum_q = 0;
     for (int k = 0; k < LANES; k++) begin
@@ -160,7 +162,30 @@ package dpd_tb_pkg;
         sum_q += p * b + q * a;
       end
     end
-    return {sat16((sum_i + 2048) >>> 12), sat16((sum_q + 2048) >>> 12)};
+    part_si = (sum_i + 2048) >>> 12;
+    part_sq = (sum_q + 2048) >>> 12;
+  endfunction
+
+  function automatic logic [31:0] apply_set(logic [3:0][31:0] taps, coef_set_t set);
+    longint part_si;
+    longint part_sq;
+    apply_sums(taps, set, part_si, part_sq);
+    return {sat16(part_si), sat16(part_sq)};
+  endfunction
+
+  function automatic bit clips16(longint value);
+    return value > 32767 || value < -32768;
+  endfunction
+
+  function automatic bit apply_clips(logic [3:0][31:0] taps, coef_set_t set);
+    longint part_si;
+    longint part_sq;
+    apply_sums(taps, set, part_si, part_sq);
+    return clips16(part_si) || clips16(part_sq);
+  endfunction
+
+  function automatic logic [31:0] sample_word(longint i, longint q);
+    return {16'(i), 16'(q)};
   endfunction
 
   function automatic longint magnitude2(logic [31:0] sample);
diff --git a/tests/cases/tx_config.hex b/tests/cases/tx_config.hex
index 0242714..f6c5add 100644
--- a/tests/cases/tx_config.hex
+++ b/tests/cases/tx_config.hex
@@ -1,6 +1,6 @@
 // generated by python3 tests/cases/gen_cases.py, do not edit
 38000F4BE38000D7C1
-38001DCF4380010108
+38001DCF4380010208
 22C6D1A3A22C6D1A3A
 2ECA7924B2ECA7924B
 2E7610B752E7610B75
@@ -203,7 +203,7 @@
 2EF3D31352EF3D3135
 340030004340030004
 38000F90338000D7C1
-380017A2E380010108
+380017A2E380010208
 38002AFB6380020000
 2E03508CC2E03508CC
 380039E60380030000
@@ -504,7 +504,7 @@
 3400077AB3400077AB
 3800055DC38000D7C1
 340012F2B340012F2B
-380017267380010108
+380017267380010208
 340040C33340040C33
 38004352D380040000
 340055E0E340055E0E
@@ -681,7 +681,7 @@
 3BFFFF2223BFFF0000
 340030000340030000
 38000F60438000D7C1
-380014FF8380010108
+380014FF8380010208
 38004FFE6380040000
 38005A9A0380050000
 380080ADF380080000
@@ -2491,7 +2491,7 @@
 3251C549C3251C549C
 340200001340200001
 34020A36434020A364
-38001BEE1380010108
+38001BEE1380010208
 3402380E43402380E4
 34207ABD034207ABD0
 38004CF15380040001
@@ -2519,7 +2519,7 @@
 3181E715F3181E715F
 34021069E34021069E
 3800009B338000D7C1
-38001CCC7380010108
+38001CCC7380010208
 380028AC2380020001
 380030376380030000
 38004DFA3380040001
@@ -3758,7 +3758,7 @@
 2BF2CFAE32A7D1F7CC
 224FB439927FFF483B
 3E10BFCFB3E10BFCFB
-3800164F8380010108
+3800164F8380010208
 26B74635A27FFF7FFF
 2273919C223D1B6BEB
 24336BDBF2361BF30E
@@ -3785,7 +3785,7 @@
 2F527DCE72E20FD17E
 38804F8E5388040000
 22DF807CD229C90C71
-3800498AC380040001
+3800498AC380040101
 21239E52920D56EEF3
 2216EC2F8218A0C799
 384025A96384020007
@@ -4708,7 +4708,7 @@
 2D00E1D252C1C1FCFD
 27FFF7FFF27FFF7FFF
 215BAF2B2234D85BA3
-38001B91E380010108
+38001B91E380010208
 288A5D8642D672D928
 247F1E59926726B869
 2E28BC28C2A974D435
@@ -5241,10 +5241,10 @@
 388004D81388001000
 340020000340020000
 38000849338000D7C1
-38001DB76380010108
+38001DB76380010208
 380023675380020000
 380032A37380030000
-380049ADF380040001
+380049ADF380040101
 38005AD27380050002
 38006E82D380060000
 3800755ED380070000
diff --git a/tests/cases/tx_swap.hex b/tests/cases/tx_swap.hex
index 04e6828..87ee418 100644
--- a/tests/cases/tx_swap.hex
+++ b/tests/cases/tx_swap.hex
@@ -1756,7 +1756,7 @@
 340030001340030001
 340030001340030001
 38005E0B4380050001
-380049A76380040001
+380049A76380040101
 340030004340030004
 340030001340030001
 3800411FC380040001
@@ -3792,7 +3792,7 @@
 2DB5FD5C8204DBE897
 340030001340030001
 38005E362380050002
-38004A236380040001
+38004A236380040101
 2F0BECB2D2ED2A0034
 2C44D9F722DB770226
 2424C5BC823C722087
@@ -4314,7 +4314,7 @@
 2F6BDC30B2CC750E78
 340030001340030001
 38005569F380050002
-38004EB77380040001
+38004EB77380040101
 340030004340030004
 2119DE2E82000BFFE9
 2F46DFD0120EDF0D55
@@ -4827,7 +4827,7 @@
 20A3018DC2F659F3B2
 340030001340030001
 38005303E380050000
-380047226380040001
+380047226380040101
 340030004340030004
 27FFF33F7200000000
 202320F7320B3A05EF
