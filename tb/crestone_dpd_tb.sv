module crestone_dpd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dpd_tb_pkg::*;

  localparam int LATENCY = 16;
  localparam int CASE_WORDS = 70000;
  localparam int REG_LINES = 64;
  localparam int PERIOD = 128;
  localparam int ERROR_LIMIT = 40;

  // PART
`ifdef CRESTONE_DPD_K4
  localparam string CASE_DIR = "tests/cases/k4/";
`else
  localparam string CASE_DIR = "tests/cases/";
`endif
  localparam logic [15:0] PARAM_VALUE = 16'h0200 | 16'(LANES);
  localparam int TABLE_BITS = 16 + 28 * LANES;        // verdict and K coefficients of a learning table line

  // History reads of a capture, 128(K+3) clk_slv cycles: 1,408 at K = 8, 896 at K = 4
  localparam int GRAM_CYCLES = 128 * (LANES + 3);

  // GRAM_BUSY time of a capture that finds a free bank: the history reads, and 18 clk_dsp cycles of
  // hand-over, drain and bank write in the present design (2,834 at K = 8, 1,810 at K = 4)
  localparam int GRAM_BUSY_CYCLES = 2 * GRAM_CYCLES + 18;

  // Slots from a capture hand-over to the first STATE read with GRAM_BUSY, by the parity of the hand-over slot
  // counted from the first slot after reset
  localparam int GRAM_RISE_EVEN = 3;
  localparam int GRAM_RISE_ODD = 4;

  // Check modes of an output slot
  localparam int M_EXACT = 0;
  localparam int M_MODEL = 1;
  localparam int M_ANY = 2;
  localparam int M_ANSWER = 3;

  // Background stimulus
  localparam int BG_EMPTY = 0;
  localparam int BG_PERIODIC = 1;
  localparam int BG_RANDOM = 2;
  localparam int BG_SMALL = 3;                       // a sample of up to 2,000 per part in every slot

  // ORx generator
  localparam int ORX_OFF = 0;
  localparam int ORX_ON = 1;
  localparam int ORX_BURST = 2;
  localparam int ORX_RANDOM = 3;                     // a valid word of small random samples, not the PA model

  // LEARNING ON UNCORRELATED STREAMS
  localparam logic [13:0] REG_FLOOR_TARGET = 14'h0023;
  localparam logic [13:0] REG_FLOOR_ORX = 14'h0024;
  localparam int DECISION_LIMIT = 40000;

  // Only linear candidates (taps 0 to K/2 - 1, plain and conjugate), so that random TX and ORx streams give a
  // well-conditioned Gram matrix and small coefficients
  function automatic logic [LANES-1:0][4:0] linear_sel();
    logic [LANES-1:0][4:0] sel;
    for (int k = 0; k < LANES; k++) begin
      sel[k] = 5'(6 * (k % (LANES / 2)) + k / (LANES / 2));
    end
    return sel;
  endfunction

  localparam logic [LANES-1:0][4:0] LINEAR_SEL = linear_sel();

  // LIN_MIN in the hold phase. LIN_OPEN with LIN_MAX at 8191 accepts the whole range, and LIN_SHUT rejects
  // every tap-0 coefficient below 8191.
  localparam logic [15:0] LIN_OPEN = 16'h2000;
  localparam logic [15:0] LIN_SHUT = 16'h1FFF;

  // The clk_slv hold registers load in the cycle that ends with a falling clk_slv edge. In the present design a
  // write in an odd slot takes effect at a rising clk_slv edge and is loaded in the next cycle, and one in an
  // even slot takes effect at the load itself and is overwritten before the next one.
  localparam int OPEN_PARITY = 1;

  typedef struct {
    bit          valid;
    bit          flag;
    logic [31:0] data;
    int          mode;
    bit          exp_flag;
    logic [31:0] exp_data;
    bit          check_value;
    logic [15:0] exp_mask;
    int          id;
  } slot_t;

  typedef struct {
    int          cycle;
    int          mode;
    bit          flag;
    logic [31:0] command;
    logic [31:0] data;
    logic [31:0] model [2];
    bit          clip [2];
    bit          command_slot;
    bit          boundary;
    bit          check_value;
    logic [15:0] exp_mask;
    int          id;
  } expect_t;

  // PLUSARGS AND CLOCKS
  string test_name = "identity";
  real   period_ns = 0.678168;
  int    orx_phase_ps = 250;
  int    watchdog_cycles = 400000;
  real   half_dsp_ns;
  real   half_orx_ns;

  logic clk_dsp = 1'b0;
  logic clk_orx = 1'b0;
  logic scan_own = 1'b0;
  bit   dsp_clock_on = 1'b1;                         // low stops clk_dsp at its next low phase
  bit   orx_clock_on = 1'b1;
  bit   scan_clock_on = 1'b1;                        // low stops scan_clk at its next low phase
  logic scan_follow = 1'b0;
  wire  scan_clk = scan_follow ? clk_dsp : scan_own;

  // DUT PORTS
  logic [31:0] tx_in_data = '0;
  logic        tx_in_valid = 1'b0;
  logic        tx_in_flag = 1'b0;
  wire  [31:0] tx_out_data;
  wire         tx_out_valid;
  wire         tx_out_flag;
  logic [95:0] orx_data = '0;
  logic        orx_valid = 1'b0;
  logic        rst_dsp_n = 1'b0;
  logic        rst_orx_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

`ifdef CRESTONE_DPD_K4
  crestone_dpd_k4 dut (
`elsif CRESTONE_DPD_HS
  crestone_dpd_hs dut (
`else
  crestone_dpd dut (
`endif
    .tx_in_data   (tx_in_data),
    .tx_in_valid  (tx_in_valid),
    .tx_in_flag   (tx_in_flag),
    .tx_out_data  (tx_out_data),
    .tx_out_valid (tx_out_valid),
    .tx_out_flag  (tx_out_flag),
    .orx_data     (orx_data),
    .orx_valid    (orx_valid),
    .clk_dsp      (clk_dsp),
    .clk_orx      (clk_orx),
    .scan_clk     (scan_clk),
    .rst_dsp_n    (rst_dsp_n),
    .rst_orx_n    (rst_orx_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // BENCH STATE
  int cycle = 0;
  int orx_cycle = 0;
  int errors = 0;
  int reset_assert_cycle = 0;
  int dsp_take_cycle = 1 << 30;
  int next_id = 1;

  slot_t   slot_q [$];
  expect_t exp_q [$];
  logic [31:0] orx_src_q [$];

  int  background = BG_EMPTY;
  int  period_index = 0;
  int  orx_mode = ORX_OFF;
  bit  scan_orx = 1'b0;
  bit  scan_orx_edge = 1'b0;         // scan mode words held only around the rising scan_clk edge
  bit  lin_toggle = 1'b0;            // LIN_MIN written in every slot of the hold phase
  int  scan_orx_phase = 0;
  logic [3:0][31:0] taps = '0;

  // Sample check against the bench copy of the sets
  coef_set_t model_set [2];
  int  model_live = 0;
  bit  model_armed = 1'b0;
  bit  candidate_valid = 1'b0;
  bit  boundary_seen = 1'b0;
  bit  boundary_carry = 1'b0;
  int  swaps_seen = 0;
  int  model_failures = 0;
  int  last_swap_cycle = 0;

  // Symbol timer copy
  bit  sync_next = 1'b1;
  int  sym_pos = 0;
  int  sym_length = 0;
  int  sym_index = 0;
  int  sym_len = 52608;
  int  sym_long = 53376;
  int  sym_period = 14;

  // Answers, input slots and output cycles by id
  logic [15:0] answer_value [int];
  string       answer_name [int];
  int          id_slot [int];
  int          id_out [int];

  // TX_CLIPPED copy, updated from the output words in input order
  localparam int CLIP_UNKNOWN = 2;
  int  clip_bit = 0;
  int  clip_edges [$];               // setting edges not yet reached
  int  clip_kinds [$];               // 1, or CLIP_UNKNOWN for a sample whose result the bench does not know
  int  clip_match = -1;              // set that the last checked sample matched
  int  clip_reads = 0;
  int  clip_reads_set = 0;
  int  clip_reads_open = 0;

  // Latency and throughput
  int  latency_first = -1;
  int  latency_max = -1;
  int  window_first = 0;
  int  window_last = -1;
  int  window_samples = 0;
  bit  measure_window = 1'b0;

  // Case data
  logic [71:0]  tx_case [CASE_WORDS];
  logic [TABLE_BITS-1:0] learn_table [PERIOD];
  logic [31:0]  learn_tx [PERIOD];
  logic [31:0]  learn_regs [REG_LINES];
  int           learn_reg_count = 0;
  int           pass_gram_cycles = 0;
  int           pass_idle_cycles = 0;

  // REPORTING
  function automatic void fail(string check, string detail);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR %s: %s (cycle %0d)", check, detail, cycle);
    end
  endfunction

  task automatic finish_bench();
    if (latency_max < 0) begin
      fail("latency", "no word came through tx_out");
    end else begin
      $display("FIGURE tx_latency_cycles %0d", latency_max);
    end
    if (measure_window) begin
      $display("FIGURE tx_samples_per_cycle %0.4f", real'(window_samples) / real'(window_last - window_first + 1));
    end
    $display("TX_CLIPPED checked in %0d STATUS reads, %0d of them set, %0d reads with the bit unknown", clip_reads,
             clip_reads_set, clip_reads_open);
    $display("test %s ended at cycle %0d, %0d set swaps seen at tx_out", test_name, cycle, swaps_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("testbench found %0d errors", errors);
    end
    $finish;
  endtask

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("orx_phase_ps=%d", orx_phase_ps));
    void'($value$plusargs("period_ns=%f", period_ns));
    half_dsp_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    half_orx_ns = 3.0 * half_dsp_ns;
    fork
      forever begin
        #(half_dsp_ns);
        if (dsp_clock_on || clk_dsp) begin
          clk_dsp = ~clk_dsp;
        end
      end
      begin
        #(real'(orx_phase_ps) / 1000.0);
        forever begin
          #(half_orx_ns);
          if (orx_clock_on || clk_orx) begin
            clk_orx = ~clk_orx;
          end
        end
      end
      forever begin
        #2.5;
        if (scan_clock_on || scan_own) begin
          scan_own = ~scan_own;
        end
      end
    join_none
  end

  always @(posedge clk_dsp) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail("watchdog", $sformatf("test %s did not finish within %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end
  end

  always @(posedge clk_orx) begin
    orx_cycle <= orx_cycle + 1;
  end

  // SYMBOL TIMER COPY
  function automatic bit timer_step();
    bit boundary = sync_next || sym_pos >= sym_length;
    if (boundary) begin
      if (sync_next) begin
        sym_index = 0;
      end else begin
        sym_index++;
        if (sym_period == 0 || sym_index >= sym_period) begin
          sym_index = 0;
        end
      end
      sym_length = (sym_index == 0 && sym_period != 0) ? sym_long : sym_len;
      sym_pos = 0;
      sync_next = 1'b0;
    end
    sym_pos++;
    return boundary;
  endfunction

  function automatic void timer_command(logic [31:0] word);
    logic [13:0] address = word[29:16];
    logic [15:0] data = word[15:0];
    if (word[31:30] != 2'b01) begin
      return;
    end
    case (address)
      REG_SYM_LEN_LO:  sym_len = (sym_len & 32'hF0000) | int'(data);
      REG_SYM_LEN_HI:  sym_len = (sym_len & 32'h0FFFF) | (int'(data[3:0]) << 16);
      REG_SYM_LONG_LO: sym_long = (sym_long & 32'hF0000) | int'(data);
      REG_SYM_LONG_HI: sym_long = (sym_long & 32'h0FFFF) | (int'(data[3:0]) << 16);
      REG_SYM_PERIOD:  sym_period = int'(data[7:0]);
      REG_COMMAND: begin
        if (data[1]) begin
          sync_next = 1'b1;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void timer_reset();
    sync_next = 1'b1;
    sym_pos = 0;
    sym_length = 0;
    sym_index = 0;
    sym_len = 52608;
    sym_long = 53376;
    sym_period = 14;
  endfunction

  // MONITOR
  function automatic void monitor_step();
    int out_cycle = cycle + 1;
    logic [31:0] dac;
    dac = (tx_out_valid === 1'b1 && tx_out_flag === 1'b0) ? tx_out_data : 32'h0;
    orx_src_q.push_back(pa_model(dac));
    if (orx_src_q.size() > 64) begin
      void'(orx_src_q.pop_front());
    end
    if (cycle <= reset_assert_cycle + 1) begin
      return;
    end
    if (rst_dsp_n === 1'b0 && !scan_mode && tx_out_valid !== 1'b0) begin
      fail("reset output", "tx_out_valid is not low while rst_dsp_n is low");
      return;
    end
    if (tx_out_valid === 1'b1) begin
      expect_t entry;
      int latency;
      if (exp_q.size() == 0) begin
        fail("tx_out word", $sformatf("valid word %08h flag %b with no input word in flight", tx_out_data, tx_out_flag));
        return;
      end
      entry = exp_q.pop_front();
      latency = out_cycle - entry.cycle;
      if (latency_first < 0) begin
        latency_first = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency != latency_first || latency != LATENCY) begin
        fail("tx latency", $sformatf("word of input edge %0d came after %0d cycles, first word after %0d, specified %0d",
                                     entry.cycle, latency, latency_first, LATENCY));
      end
      if (measure_window && entry.cycle >= window_first && entry.cycle <= window_last && tx_out_flag === 1'b0) begin
        window_samples++;
      end
      if (entry.id != 0) begin
        id_out[entry.id] = out_cycle;
      end
      clip_match = -1;
      check_word(entry);
      clip_step(entry);
    end else if (tx_out_valid === 1'b0) begin
      if ((rst_dsp_n === 1'b1 || scan_mode) && (tx_out_flag !== 1'b0 || tx_out_data !== 32'h0)) begin
        fail("empty slot", $sformatf("tx_out_valid low with flag %b data %08h", tx_out_flag, tx_out_data));
      end
      while (exp_q.size() != 0 && out_cycle - exp_q[0].cycle > LATENCY) begin
        fail("tx_out word", $sformatf("no output for the word of input edge %0d (data %08h)", exp_q[0].cycle, exp_q[0].command));
        void'(exp_q.pop_front());
      end
    end else begin
      fail("tx_out_valid", "unknown value");
    end
  endfunction

  function automatic void check_word(expect_t entry);
    case (entry.mode)
      M_EXACT: begin
        if (tx_out_flag !== entry.flag || tx_out_data !== entry.data) begin
          fail("tx_out data", $sformatf("input edge %0d word %08h: expected flag %b data %08h, seen flag %b data %08h",
                                        entry.cycle, entry.command, entry.flag, entry.data, tx_out_flag, tx_out_data));
        end
      end
      M_ANY: begin
        if (tx_out_flag !== 1'b0) begin
          fail("tx_out flag", $sformatf("sample of input edge %0d answered as a command", entry.cycle));
        end
      end
      M_MODEL: begin
        if (model_failures < 8) begin
          check_model_sample(entry);
        end
      end
      default: begin
        if (tx_out_flag !== 1'b1 || tx_out_data[31:16] !== entry.command[31:16]) begin
          fail("answer", $sformatf("command %08h of input edge %0d: seen flag %b data %08h",
                                   entry.command, entry.cycle, tx_out_flag, tx_out_data));
        end else begin
          answer_value[entry.id] = tx_out_data[15:0];
          if (entry.check_value && ((tx_out_data[15:0] ^ entry.data[15:0]) & entry.exp_mask) != 16'h0) begin
            fail(answer_name.exists(entry.id) ? answer_name[entry.id] : "register read",
                 $sformatf("address %04h: expected %04h (mask %04h), seen %04h",
                           entry.command[29:16], entry.data[15:0], entry.exp_mask, tx_out_data[15:0]));
          end
        end
      end
    endcase
    if (entry.boundary) begin
      boundary_seen = 1'b1;
    end
  endfunction

  // A swap is accepted only in the first sample at or after a boundary, and only to the whole candidate set.
  function automatic void check_model_sample(expect_t entry);
    if (entry.boundary) begin
      boundary_seen = 1'b1;
    end
    if (tx_out_flag === 1'b0 && tx_out_data === entry.model[model_live]) begin
      // Both sets can give the same word with only one of them clipped, and the bit is then unknown.
      if (!(candidate_valid && boundary_seen && entry.model[1 - model_live] === entry.model[model_live]
            && entry.clip[1 - model_live] != entry.clip[model_live])) begin
        clip_match = model_live;
      end
      boundary_seen = 1'b0;
      return;
    end
    if (candidate_valid && boundary_seen && tx_out_flag === 1'b0 && tx_out_data === entry.model[1 - model_live]) begin
      model_live = 1 - model_live;
      clip_match = model_live;
      candidate_valid = 1'b0;
      boundary_seen = 1'b0;
      swaps_seen++;
      last_swap_cycle = entry.cycle;
      return;
    end
    fail("tx_out sample", $sformatf("input edge %0d sample: expected %08h (active set)%s, seen flag %b data %08h",
                                    entry.cycle, entry.model[model_live],
                                    candidate_valid ? $sformatf(" or %08h (candidate)", entry.model[1 - model_live]) : "",
                                    tx_out_flag, tx_out_data));
    boundary_seen = 1'b0;
    model_failures++;
    // Later samples would only repeat the same fault, so the sample check stops here.
    if (model_failures == 8) begin
      model_armed = 1'b0;
      $display("sample check stopped after 8 mismatches");
    end
  endfunction

  // TX_CLIPPED COPY
  function automatic void clip_reset();
    clip_bit = 0;
    clip_edges.delete();
    clip_kinds.delete();
  endfunction

  // Value of the bit after the given edge
  function automatic int clip_after(int edge_number);
    while (clip_edges.size() != 0 && clip_edges[0] <= edge_number) begin
      void'(clip_edges.pop_front());
      if (clip_kinds.pop_front() == 1) begin
        clip_bit = 1;
      end else if (clip_bit == 0) begin
        clip_bit = CLIP_UNKNOWN;
      end
    end
    return clip_bit;
  endfunction

  // A clipped sample of input edge m sets the bit at edge m+15, with the edge that puts it on tx_out. A CLEAR
  // of input edge n acts at edge n+1, ahead of a clip that sets the bit at the same edge. A read of input edge
  // n returns the value after edge n.
  function automatic void clip_step(expect_t entry);
    logic [31:0] word = entry.command;
    if (!entry.command_slot) begin
      if (entry.mode != M_MODEL || clip_match < 0) begin
        clip_edges.push_back(entry.cycle + LATENCY - 1);
        clip_kinds.push_back(CLIP_UNKNOWN);
      end else if (entry.clip[clip_match]) begin
        clip_edges.push_back(entry.cycle + LATENCY - 1);
        clip_kinds.push_back(1);
      end
    end else if (word[31:30] == 2'b01 && word[29:16] == REG_COMMAND && word[2]) begin
      void'(clip_after(entry.cycle));
      clip_bit = 0;
    end else if (word[31:30] == 2'b10 && word[29:16] == REG_STATUS && tx_out_flag === 1'b1) begin
      int expected = clip_after(entry.cycle);
      if (expected == CLIP_UNKNOWN) begin
        clip_reads_open++;
      end else begin
        clip_reads++;
        clip_reads_set += expected;
        // A read with its own expectation for the bit is reported by its own name.
        if (entry.check_value && entry.exp_mask[TX_CLIPPED]) begin
          if (entry.data[TX_CLIPPED] != expected[0]) begin
            fail("TX_CLIPPED copy", $sformatf("%s expects TX_CLIPPED %0d, the samples and CLEARs before it give %0d",
                                              answer_name.exists(entry.id) ? answer_name[entry.id] : "a STATUS read",
                                              entry.data[TX_CLIPPED], expected));
          end
        end else if (tx_out_data[TX_CLIPPED] !== expected[0]) begin
          fail("TX_CLIPPED", $sformatf("%sSTATUS read of input edge %0d returned %04h, the samples and CLEARs before it give TX_CLIPPED %0d",
                                       answer_name.exists(entry.id) ? {answer_name[entry.id], ": "} : "", entry.cycle,
                                       tx_out_data[15:0], expected));
        end
      end
    end
  endfunction

  // DRIVER
  function automatic void drive_garbage(int n);
    int pick = $urandom_range(3);
    // Words ignored by the design: writes that would show in a later read.
    if (n == dsp_take_cycle - 2) begin
      pick = 4;
    end else if (n == dsp_take_cycle - 1) begin
      pick = 5;
    end
    tx_in_valid = (pick != 0);
    tx_in_flag = (pick >= 2);
    case (pick)
      1: tx_in_data = $urandom;
      2: tx_in_data = cmd_write(REG_TARGET_DELAY, 16'h00A5);
      3: tx_in_data = cmd_write(REG_CTRL, 16'h0001);
      4: tx_in_data = cmd_write(REG_TARGET_DELAY, 16'h005A);
      5: tx_in_data = cmd_write(REG_HOST_SEL, 16'h0011);
      default: tx_in_data = $urandom;
    endcase
  endfunction

  function automatic void driver_step();
    int n = cycle + 1;
    slot_t s;
    expect_t entry;
    bit is_sample;
    if ((rst_dsp_n !== 1'b1 && !scan_mode) || n < dsp_take_cycle) begin
      drive_garbage(n);
      taps = '0;
      return;
    end
    if (lin_toggle && slot_parity(n) == OPEN_PARITY) begin
      s = make_slot(1'b1, 1'b1, cmd_write(REG_LIN_MIN, LIN_OPEN));
    end else if (slot_q.size() != 0) begin
      s = slot_q.pop_front();
    end else if (lin_toggle) begin
      s = make_slot(1'b1, 1'b1, cmd_write(REG_LIN_MIN, LIN_SHUT));
    end else begin
      s.valid = 1'b0;
      s.flag = 1'b0;
      s.data = 32'h0;
      s.mode = M_ANY;
      s.check_value = 1'b0;
      s.exp_mask = 16'h0;
      s.id = 0;
      s.exp_flag = 1'b0;
      s.exp_data = 32'h0;
      case (background)
        BG_PERIODIC: begin
          s.valid = 1'b1;
          s.data = learn_tx[period_index];
          period_index = (period_index + 1) % PERIOD;
        end
        BG_RANDOM: begin
          s.valid = ($urandom_range(7) != 0);
          s.data = $urandom;
        end
        BG_SMALL: begin
          s.valid = 1'b1;
          s.data = random_sample();
        end
        default: ;
      endcase
      s.mode = model_armed ? M_MODEL : M_ANY;
    end
    tx_in_valid = s.valid;
    tx_in_flag = s.flag;
    tx_in_data = s.data;
    if (s.id != 0) begin
      id_slot[s.id] = n;
    end
    is_sample = s.valid && !s.flag;
    taps = {taps[2:0], is_sample ? s.data : 32'h0};
    // An empty slot is not queued, so its boundary goes with the next word.
    boundary_carry |= timer_step();
    if (s.valid && s.flag) begin
      timer_command(s.data);
    end
    if (!s.valid) begin
      return;
    end
    entry.boundary = boundary_carry;
    boundary_carry = 1'b0;
    entry.cycle = n;
    entry.command = s.data;
    entry.id = s.id;
    entry.check_value = s.check_value;
    entry.exp_mask = s.exp_mask;
    entry.flag = s.exp_flag;
    entry.data = s.exp_data;
    entry.mode = s.mode;
    entry.command_slot = s.flag;
    if (is_sample && s.mode == M_MODEL) begin
      for (int b = 0; b < 2; b++) begin
        entry.model[b] = apply_set(taps, model_set[b]);
        entry.clip[b] = apply_clips(taps, model_set[b]);
      end
    end else begin
      entry.model = '{32'h0, 32'h0};
      entry.clip = '{1'b0, 1'b0};
    end
    if (s.flag && s.mode == M_MODEL) begin
      entry.mode = M_EXACT;
      entry.flag = 1'b1;
      entry.data = s.data;
    end
    exp_q.push_back(entry);
  endfunction

  always @(negedge clk_dsp) begin
    monitor_step();
    driver_step();
  end

  // ORX GENERATOR
  function automatic logic [31:0] random_sample();
    return sample_word(longint'($urandom_range(4000)) - 2000, longint'($urandom_range(4000)) - 2000);
  endfunction

  function automatic void orx_drive();
    logic [95:0] word;
    bit have;
    have = (orx_src_q.size() >= 3);
    word = '0;
    if (have) begin
      word[31:0] = orx_src_q.pop_front();
      word[63:32] = orx_src_q.pop_front();
      word[95:64] = orx_src_q.pop_front();
    end
    if ((orx_mode == ORX_ON && have) || orx_mode == ORX_BURST) begin
      orx_valid = 1'b1;
      orx_data = word;
    end else if (orx_mode == ORX_RANDOM) begin
      orx_valid = 1'b1;
      orx_data = {random_sample(), random_sample(), random_sample()};
    end else begin
      orx_valid = 1'b0;
      orx_data = {$urandom, $urandom, $urandom};
    end
  endfunction

  always @(negedge clk_orx) begin
    if (!scan_orx) begin
      orx_drive();
    end
  end

  // In scan mode every root runs on scan_clk, so a word goes in one scan_clk cycle of three.
  always @(negedge clk_dsp) begin
    if (scan_orx && !scan_orx_edge) begin
      if (scan_orx_phase == 0) begin
        orx_drive();
      end else begin
        orx_valid = 1'b0;
        orx_data = {$urandom, $urandom, $urandom};
      end
      scan_orx_phase = (scan_orx_phase + 1) % 3;
    end
  end

  // The same words held only from a quarter period before the rising scan_clk edge to a quarter period after
  // it, so that a root on the falling edge would take none.
  initial begin
    forever begin
      @(negedge clk_dsp);
      if (scan_orx && scan_orx_edge) begin
        #(half_dsp_ns / 2.0);
        if (scan_orx_phase == 0) begin
          orx_drive();
        end
        @(posedge clk_dsp);
        #(half_dsp_ns / 2.0);
        orx_valid = 1'b0;
        orx_data = {$urandom, $urandom, $urandom};
        scan_orx_phase = (scan_orx_phase + 1) % 3;
      end
    end
  end

  // SLOT TASKS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_dsp);
  endtask

  task automatic wait_drained();
    while (slot_q.size() != 0) begin
      @(posedge clk_dsp);
    end
  endtask

  function automatic slot_t make_slot(bit valid, bit flag, logic [31:0] data);
    slot_t s;
    s.valid = valid;
    s.flag = flag;
    s.data = data;
    s.mode = M_EXACT;
    s.exp_flag = flag;
    s.exp_data = data;
    s.check_value = 1'b0;
    s.exp_mask = 16'h0;
    s.id = 0;
    return s;
  endfunction

  // Marked sample, checked against the bench sets
  function automatic int push_sample(logic [31:0] data);
    slot_t s = make_slot(1'b1, 1'b0, data);
    s.mode = M_MODEL;
    s.id = next_id;
    next_id++;
    slot_q.push_back(s);
    return s.id;
  endfunction

  function automatic void push_empty(bit flag, logic [31:0] data);
    slot_q.push_back(make_slot(1'b0, flag, data));
  endfunction

  function automatic void push_command(logic [31:0] word);
    slot_q.push_back(make_slot(1'b1, 1'b1, word));
  endfunction

  function automatic void push_write(logic [13:0] address, logic [15:0] data);
    push_command(cmd_write(address, data));
  endfunction

  // A write whose input slot is recorded in id_slot
  function automatic int push_marked_write(logic [13:0] address, logic [15:0] data);
    slot_t s = make_slot(1'b1, 1'b1, cmd_write(address, data));
    s.id = next_id;
    next_id++;
    slot_q.push_back(s);
    return s.id;
  endfunction

  function automatic int push_read(logic [13:0] address, bit check_value, logic [15:0] value, logic [15:0] mask, string name);
    slot_t s = make_slot(1'b1, 1'b1, cmd_read(address));
    s.mode = M_ANSWER;
    s.check_value = check_value;
    s.exp_data = {16'h0, value};
    s.exp_mask = mask;
    s.id = next_id;
    next_id++;
    if (name != "") begin
      answer_name[s.id] = name;
    end
    slot_q.push_back(s);
    return s.id;
  endfunction

  function automatic void expect_reg(string name, logic [13:0] address, logic [15:0] value, logic [15:0] mask = 16'hFFFF);
    void'(push_read(address, 1'b1, value, mask, name));
  endfunction

  task automatic wait_answer(int id, output logic [15:0] value);
    int limit = 0;
    while (!answer_value.exists(id)) begin
      @(posedge clk_dsp);
      limit++;
      if (limit > slot_q.size() + 200) begin
        fail("answer", $sformatf("no answer to read %0d", id));
        value = 16'hDEAD;
        return;
      end
    end
    value = answer_value[id];
  endtask

  task automatic read_reg(logic [13:0] address, output logic [15:0] value);
    int id = push_read(address, 1'b0, 16'h0, 16'h0, "");
    wait_answer(id, value);
  endtask

  task automatic settle();
    wait_drained();
    wait_cycles(LATENCY + 4);
  endtask

  task automatic read_set(logic [13:0] base_sel, output coef_set_t set);
    int ids [3][LANES];
    logic [15:0] value;
    for (int k = 0; k < LANES; k++) begin
      ids[0][k] = push_read(base_sel + 14'(k), 1'b0, 16'h0, 16'h0, "");
      ids[1][k] = push_read(base_sel + 14'h0100 + 14'(k), 1'b0, 16'h0, 16'h0, "");
      ids[2][k] = push_read(base_sel + 14'h0200 + 14'(k), 1'b0, 16'h0, 16'h0, "");
    end
    for (int k = 0; k < LANES; k++) begin
      wait_answer(ids[0][k], value);
      if (value[15:5] != 11'h0) begin
        fail("selection field", $sformatf("address %04h reads %04h, bits above [4:0] set", base_sel + 14'(k), value));
      end
      set.sel[k] = value[4:0];
      wait_answer(ids[1][k], value);
      if (value[15:14] != {2{value[13]}}) begin
        fail("coefficient sign", $sformatf("address %04h reads %04h, not sign-extended", base_sel + 14'h0100 + 14'(k), value));
      end
      set.coef_i[k] = value[13:0];
      wait_answer(ids[2][k], value);
      if (value[15:14] != {2{value[13]}}) begin
        fail("coefficient sign", $sformatf("address %04h reads %04h, not sign-extended", base_sel + 14'h0200 + 14'(k), value));
      end
      set.coef_q[k] = value[13:0];
    end
  endtask

  function automatic void write_set(logic [13:0] base_sel, coef_set_t set);
    for (int k = 0; k < LANES; k++) begin
      push_write(base_sel + 14'(k), {11'h0, set.sel[k]});
      push_write(base_sel + 14'h0100 + 14'(k), {{2{set.coef_i[k][13]}}, set.coef_i[k]});
      push_write(base_sel + 14'h0200 + 14'(k), {{2{set.coef_q[k][13]}}, set.coef_q[k]});
    end
  endfunction

  function automatic string set_text(coef_set_t set);
    string text = "";
    for (int k = 0; k < LANES; k++) begin
      text = {text, $sformatf(" %0d:(%0d,%0d)", set.sel[k], signed'(set.coef_i[k]), signed'(set.coef_q[k]))};
    end
    return text;
  endfunction

  function automatic void check_set(string name, coef_set_t seen, coef_set_t expected);
    if (seen != expected) begin
      fail(name, $sformatf("expected%s, seen%s", set_text(expected), set_text(seen)));
    end
  endfunction

  // Poll STATE until (STATE & mask) == value; returns the cycles taken, or -1
  task automatic poll_state(logic [15:0] mask, logic [15:0] value, int limit, int interval, output int taken,
                            output logic [15:0] state);
    int start = cycle;
    taken = -1;
    while (cycle - start < limit) begin
      read_reg(REG_STATE, state);
      if ((state & mask) == value) begin
        taken = cycle - start;
        return;
      end
      wait_cycles(interval);
    end
  endtask

  // Read one register in every slot until (value & mask) == want; gives the input slot of the first such read, or -1
  task automatic watch_register(logic [13:0] address, logic [15:0] mask, logic [15:0] want, int limit, output int slot,
                                output logic [15:0] value);
    int ids [$];
    slot = -1;
    value = 16'h0;
    for (int i = 0; i < limit && slot < 0; i++) begin
      ids.push_back(push_read(address, 1'b0, 16'h0, 16'h0, ""));
      @(posedge clk_dsp);
      while (ids.size() != 0 && answer_value.exists(ids[0])) begin
        int id = ids.pop_front();
        if (slot < 0 && (answer_value[id] & mask) == want) begin
          slot = id_slot[id];
          value = answer_value[id];
        end
      end
    end
    slot_q.delete();
  endtask

  task automatic poll_status(logic [15:0] mask, int limit, int interval, output int taken, output logic [15:0] status);
    int start = cycle;
    taken = -1;
    while (cycle - start < limit) begin
      read_reg(REG_STATUS, status);
      if ((status & mask) != 16'h0) begin
        taken = cycle - start;
        return;
      end
      wait_cycles(interval);
    end
  endtask

  // MODEL CONTROL
  function automatic void model_reset();
    model_set[0] = identity_set();
    model_set[1] = identity_set();
    model_live = 0;
    candidate_valid = 1'b0;
    boundary_seen = 1'b0;
    boundary_carry = 1'b0;
  endfunction

  function automatic void set_candidate(coef_set_t set);
    model_set[1 - model_live] = set;
    candidate_valid = 1'b1;
  endfunction

  // Only while no sample is in flight with the old expectation
  task automatic arm_model(coef_set_t set);
    model_armed = 1'b0;
    settle();
    if (model_failures >= 8) begin
      return;
    end
    model_set[model_live] = set;
    candidate_valid = 1'b0;
    model_armed = 1'b1;
  endtask

  // RESETS
  // Asserted 100 ps after a rising edge, so 24 waited edges give exactly the minimum low time.
  task automatic assert_dsp_reset();
    @(posedge clk_dsp);
    #(0.1);
    rst_dsp_n = 1'b0;
    reset_assert_cycle = cycle;
    exp_q.delete();
    slot_q.delete();
    dsp_take_cycle = 1 << 30;
    model_reset();
    timer_reset();
    clip_reset();
  endtask

  // Called right after a rising edge of clk_dsp, so the release lies more than 100 ps before the next one.
  task automatic release_dsp_reset();
    #(0.1);
    rst_dsp_n = 1'b1;
    dsp_take_cycle = cycle + 3;
  endtask

  task automatic reset_both(int dsp_cycles);
    assert_dsp_reset();
    rst_orx_n = 1'b0;
    wait_cycles(dsp_cycles);
    rst_orx_n = 1'b1;
    release_dsp_reset();
  endtask

  task automatic reset_orx(int orx_cycles, bit stop_stream);
    @(posedge clk_orx);
    #(0.2);
    rst_orx_n = 1'b0;
    repeat (orx_cycles) @(posedge clk_orx);
    if (stop_stream) begin
      orx_mode = ORX_OFF;
    end
    #(0.2);
    rst_orx_n = 1'b1;
  endtask

  // Wait until the first slot after a dsp reset is taken
  task automatic wait_taken();
    while (cycle < dsp_take_cycle) begin
      @(posedge clk_dsp);
    end
  endtask

  // CASE FILES
  task automatic load_tx_case(string name, output int count);
    for (int i = 0; i < CASE_WORDS; i++) begin
      tx_case[i] = {4'hF, 68'h0};
    end
    $readmemh({CASE_DIR, "tx_", name, ".hex"}, tx_case);
    count = 0;
    while (count < CASE_WORDS && tx_case[count][71:68] != 4'hF) begin
      count++;
    end
    if (count == 0 || count == CASE_WORDS) begin
      fail("case file", $sformatf("tx_%s.hex holds %0d slots", name, count));
    end
  endtask

  task automatic load_learn(string name);
    for (int i = 0; i < REG_LINES; i++) begin
      learn_regs[i] = 32'hFFFFFFFF;
    end
    for (int i = 0; i < PERIOD; i++) begin
      learn_table[i] = {TABLE_BITS{1'b1}};
      learn_tx[i] = 32'h0;
    end
    $readmemh({CASE_DIR, "learn_", name, ".hex"}, learn_table);
    $readmemh({CASE_DIR, "learn_", name, "_tx.hex"}, learn_tx);
    $readmemh({CASE_DIR, "learn_", name, "_regs.hex"}, learn_regs);
    learn_reg_count = 0;
    while (learn_reg_count < REG_LINES && learn_regs[learn_reg_count] != 32'hFFFFFFFF) begin
      learn_reg_count++;
    end
    if (learn_reg_count == 0 || learn_table[PERIOD - 1][TABLE_BITS-1 -: 16] > 16'd4) begin
      fail("case file", $sformatf("learn_%s files incomplete", name));
    end
  endtask

  // Last value that the regs file writes to an address
  function automatic logic [15:0] learn_reg(logic [13:0] address);
    logic [15:0] value = 16'h0;
    for (int i = 0; i < learn_reg_count; i++) begin
      if (learn_regs[i][29:16] == address) begin
        value = learn_regs[i][15:0];
      end
    end
    return value;
  endfunction

  function automatic int table_verdict(int delta);
    return int'(learn_table[delta][TABLE_BITS-1 -: 16]);
  endfunction

  function automatic coef_set_t table_set(int delta, coef_set_t selection);
    coef_set_t result = selection;
    for (int k = 0; k < LANES; k++) begin
      result.coef_i[k] = learn_table[delta][TABLE_BITS - 17 - 28 * k -: 14];
      result.coef_q[k] = learn_table[delta][TABLE_BITS - 31 - 28 * k -: 14];
    end
    return result;
  endfunction

  // Host set as the regs file writes it
  function automatic coef_set_t regs_host_set();
    coef_set_t result = identity_set();
    for (int i = 0; i < learn_reg_count; i++) begin
      logic [15:0] address = learn_regs[i][31:16];
      logic [15:0] data = learn_regs[i][15:0];
      int lane = int'(address[7:0]);
      if (lane < LANES) begin
        case (address[15:8])
          8'h01: result.sel[lane] = data[4:0];
          8'h02: result.coef_i[lane] = data[13:0];
          8'h03: result.coef_q[lane] = data[13:0];
          default: ;
        endcase
      end
    end
    return result;
  endfunction

  // Deltas whose table entry equals the set; accepted entries, and range rejects when the range is opened
  function automatic int match_table(coef_set_t seen, bit range_open, output int delta);
    int count = 0;
    delta = -1;
    for (int d = 0; d < PERIOD; d++) begin
      int verdict = table_verdict(d);
      if (verdict == VERDICT_ACCEPTED || (range_open && verdict == VERDICT_RANGE)) begin
        if (table_set(d, seen) == seen) begin
          count++;
          delta = d;
        end
      end
    end
    return count;
  endfunction

  task automatic run_tx_case(string name, bit workload);
    int count;
    int run_start = 0;
    int run_best = 0;
    int best_first = 0;
    load_tx_case(name, count);
    orx_mode = ORX_OFF;
    background = BG_EMPTY;
    model_armed = 1'b0;
    assert_dsp_reset();
    rst_orx_n = 1'b0;
    for (int i = 0; i < count; i++) begin
      slot_t s;
      logic [71:0] word = tx_case[i];
      s = make_slot(word[69], word[68], word[67:36]);
      s.exp_flag = word[32];
      s.exp_data = word[31:0];
      if (word[33] != word[69] || (word[69] == 1'b0 && word[31:0] != 32'h0)) begin
        fail("case file", $sformatf("tx_%s.hex slot %0d: output valid %b for input valid %b", name, i, word[33], word[69]));
      end
      slot_q.push_back(s);
      if (word[69] && !word[68]) begin
        if (i - run_start + 1 > run_best) begin
          run_best = i - run_start + 1;
          best_first = run_start;
        end
      end else begin
        run_start = i + 1;
      end
    end
    watchdog_cycles = cycle + count + 2000;
    wait_cycles(30);
    rst_orx_n = 1'b1;
    release_dsp_reset();
    if (workload) begin
      window_first = dsp_take_cycle + best_first;
      window_last = window_first + run_best - 1;
      measure_window = 1'b1;
      $display("workload window: %0d slots with tx_in_valid high", run_best);
    end
    settle();
    $display("tx_%s: %0d slots driven", name, count);
  endtask

  // COMMON START
  task automatic start_block();
    orx_mode = ORX_OFF;
    background = BG_EMPTY;
    model_armed = 1'b0;
    assert_dsp_reset();
    rst_orx_n = 1'b0;
    wait_cycles(30);
    rst_orx_n = 1'b1;
    release_dsp_reset();
    wait_taken();
    clear_status();
    settle();
  endtask

  task automatic write_learn_regs();
    for (int i = 0; i < learn_reg_count; i++) begin
      push_write(learn_regs[i][29:16], learn_regs[i][15:0]);
    end
  endtask

  task automatic clear_status();
    push_write(REG_COMMAND, CMD_CLEAR);
  endtask

  // Stop the ORx stream long enough for an underflow, then check the restart
  task automatic orx_gap_restart(string context_name);
    logic [15:0] value;
    logic [15:0] restarts_before;
    int taken;
    read_reg(REG_FIFO_RESTARTS, restarts_before);
    orx_mode = ORX_OFF;
    poll_state(16'h0004, 16'h0000, 400, 4, taken, value);
    if (taken < 0) begin
      fail({context_name, " gap"}, "STATE.FIFO_RUN stayed high after orx_valid went low");
    end
    read_reg(REG_STATUS, value);
    if (!value[FIFO_RESTART]) begin
      fail({context_name, " gap"}, $sformatf("STATUS %04h without FIFO_RESTART after an orx_valid gap", value));
    end
    expect_reg({context_name, " gap FIFO_RESTARTS"}, REG_FIFO_RESTARTS, restarts_before + 16'd1);
    expect_reg({context_name, " gap LEARN_EN cleared"}, REG_CTRL, 16'h0000);
    settle();
  endtask

  // LEARNING PASS
  // Learning is enabled while the FIFO stands, so no command lies inside the captured window.
  task automatic learn_pass(string name, int target_delay, bit range_open, bit stop_after_first, output logic [15:0] status,
                            output coef_set_t solver);
    logic [15:0] value;
    int taken;
    push_write(REG_TARGET_DELAY, 16'(target_delay));
    if (range_open) begin
      push_write(REG_LIN_MIN, 16'h2000);
      push_write(REG_LIN_MAX, 16'h1FFF);
    end
    push_write(REG_CTRL, 16'h0001);
    wait_drained();
    background = BG_PERIODIC;
    wait_cycles(target_delay + 400);
    orx_mode = ORX_ON;
    if (stop_after_first) begin
      int start = cycle;
      wait_cycles(1000);
      push_write(REG_CTRL, 16'h0000);
      poll_state(16'h0018, 16'h0000, 20000, 10, taken, value);
      pass_gram_cycles = cycle - start;
      poll_state(16'h0038, 16'h0000, 60000, 20, taken, value);
      pass_idle_cycles = cycle - start;
      if (taken < 0) begin
        fail({name, " idle"}, $sformatf("capture, engine or solver still busy (STATE %04h)", value));
      end
    end
    read_reg(REG_STATUS, status);
    read_set(REG_SOLVER_SEL, solver);
    $display("%s: D %0d, STATUS %04h, solver set%s", name, target_delay, status, set_text(solver));
  endtask

  // TESTS
  task automatic test_identity();
    run_tx_case("identity", 1'b0);
    run_tx_case("crossbar", 1'b0);
    shift_entry();
  endtask

  // Shift as the interface enters it: both clocks stop low in the middle of a capture, with LIN_MIN written in
  // every slot so that the sources of the clk_slv hold registers differ from the registers, and both resets go
  // low. With scan_clk stopped too, scan_mode rises, then scan_en, and scan_clk runs 400 shift edges at 200 MHz
  // with random chain inputs.
  // Shift opens every clock gate, so the hold registers load at every edge. scan_en and then scan_mode fall with
  // the resets still low, the clocks run again through a reset of the minimum length, and the registers, STATUS,
  // the counters and a whole learning round must be as after any reset.
  task automatic shift_entry();
    logic [15:0] value;
    logic [15:0] status;
    coef_set_t solver;
    coef_set_t host;
    int offset;
    int calibration_delay;
    int taken;
    watchdog_cycles = cycle + 90000;
    start_block();
    learn_settings(LINEAR_SEL);
    background = BG_RANDOM;
    orx_mode = ORX_RANDOM;
    wait_cycles(400);
    lin_toggle = 1'b1;
    push_write(REG_CTRL, 16'h0001);
    poll_state(16'h0001 << CAPTURE_BUSY, 16'h0001 << CAPTURE_BUSY, 2000, 8, taken, value);
    if (taken < 0) begin
      fail("shift entry", $sformatf("no capture started (STATE %04h)", value));
    end
    wait_cycles(20);

    // clocks stopped low, then both resets low
    dsp_clock_on = 1'b0;
    orx_clock_on = 1'b0;
    #(8.0 * half_dsp_ns);
    lin_toggle = 1'b0;
    tx_in_valid = 1'b0;
    tx_in_flag = 1'b0;
    background = BG_EMPTY;
    orx_mode = ORX_OFF;
    orx_valid = 1'b0;
    rst_dsp_n = 1'b0;
    rst_orx_n = 1'b0;
    exp_q.delete();
    slot_q.delete();
    dsp_take_cycle = 1 << 30;
    model_armed = 1'b0;
    model_reset();
    timer_reset();
    clip_reset();

    // shift, with scan_mode and scan_en changed while scan_clk is stopped too
    @(negedge scan_own);
    scan_clock_on = 1'b0;
    #2.0;
    scan_mode = 1'b1;
    #2.0;
    scan_en = 1'b1;
    #2.0;
    scan_clock_on = 1'b1;
    repeat (400) begin
      @(negedge scan_own);
      scan_in = 16'($urandom);
    end
    scan_clock_on = 1'b0;
    #5.0;
    scan_en = 1'b0;
    scan_in = '0;
    #2.0;
    scan_mode = 1'b0;
    scan_clock_on = 1'b1;

    // the clocks run again in reset
    #2.0;
    reset_assert_cycle = cycle;
    dsp_clock_on = 1'b1;
    orx_clock_on = 1'b1;
    wait_cycles(24);
    rst_orx_n = 1'b1;
    release_dsp_reset();
    wait_taken();
    expect_reg("STATUS after shift", REG_STATUS, 16'h0000);
    expect_reg("ID after shift", REG_ID, 16'hD7C1);
    expect_reg("CTRL after shift", REG_CTRL, 16'h0000);
    expect_reg("STATE after shift", REG_STATE, 16'h0000, 16'h003B);
    expect_reg("CAPTURES after shift", REG_CAPTURES, 16'h0000);
    expect_reg("COMMITS after shift", REG_COMMITS, 16'h0000);
    expect_reg("GRAM_CYCLES after shift", REG_GRAM_CYCLES, 16'h0000);
    expect_reg("LIN_MIN after shift", REG_LIN_MIN, 16'd2048);
    expect_reg("LIN_MAX after shift", REG_LIN_MAX, 16'd8191);
    expect_reg("DIAG_LOAD low after shift", 14'h0025, 16'h0000);
    expect_reg("DIAG_LOAD high after shift", 14'h0026, 16'h3A80);
    expect_reg("HOST_SEL[0] after shift", REG_HOST_SEL, 16'h0000);
    expect_reg("SYM_PERIOD after shift", REG_SYM_PERIOD, 16'd14);
    settle();

    // a whole learning round: alignment, then the learn_basic capture at delta 0, whose result the case gives
    calibrate(offset, calibration_delay);
    if (offset < 0) begin
      return;
    end
    orx_gap_restart("calibration after shift");
    load_learn("basic");
    background = BG_EMPTY;
    clear_status();
    write_learn_regs();
    host = regs_host_set();
    arm_model(host);
    learn_pass("learning after shift", (PERIOD - offset) % PERIOD, 1'b0, 1'b1, status, solver);
    check_set("learning after shift", solver, table_set(0, host));
    if (status != (16'h0001 << RESULT_DROPPED)) begin
      fail("learning after shift", $sformatf("expected RESULT_DROPPED alone (learning off at the decision), seen %04h",
                                              status));
    end
    expect_reg("CAPTURES after the learning round", REG_CAPTURES, 16'd1);
    expect_reg("GRAM_CYCLES after the learning round", REG_GRAM_CYCLES, 16'(GRAM_CYCLES));
    expect_reg("COMMITS after the learning round", REG_COMMITS, 16'd0);
    orx_mode = ORX_OFF;
    background = BG_EMPTY;
    settle();
  endtask

  task automatic test_config();
    logic [15:0] value;
    run_tx_case("config", 1'b0);

    // reset values and first access after a reset alone
    assert_dsp_reset();
    expect_reg("first access after reset", REG_TARGET_DELAY, 16'h0000);
    expect_reg("ID after reset", REG_ID, 16'hD7C1);
    expect_reg("PARAM after reset", REG_PARAM, PARAM_VALUE);
    expect_reg("CTRL after reset", REG_CTRL, 16'h0000);
    expect_reg("HOST_SEL[0] after reset", REG_HOST_SEL, 16'h0000);
    expect_reg("SYM_LEN after reset", REG_SYM_LEN_LO, 16'(52608));
    expect_reg("SYM_LONG after reset", REG_SYM_LONG_LO, 16'(53376 & 16'hFFFF));
    expect_reg("SYM_LONG high after reset", REG_SYM_LONG_HI, 16'h0000);
    expect_reg("SYM_PERIOD after reset", REG_SYM_PERIOD, 16'd14);
    expect_reg("GAIN_I after reset", REG_GAIN_I, 16'h4000);
    expect_reg("LIN_MIN after reset", REG_LIN_MIN, 16'd2048);
    expect_reg("LIN_MAX after reset", REG_LIN_MAX, 16'd8191);
    expect_reg("DIAG_LOAD low after reset", 14'h0025, 16'h0000);
    expect_reg("DIAG_LOAD high after reset", 14'h0026, 16'h3A80);
    expect_reg("FLOOR_TARGET after reset", 14'h0023, 16'd64);
    expect_reg("COMMITS after reset", REG_COMMITS, 16'h0000);
    expect_reg("GRAM_CYCLES after reset", REG_GRAM_CYCLES, 16'h0000);
    expect_reg("STATE after reset", REG_STATE, 16'h0000, 16'h003B);
    wait_cycles(24);
    release_dsp_reset();
    wait_taken();
    settle();

    // back-to-back write and read of one register in every slot
    for (int i = 0; i < 64; i++) begin
      push_write(REG_TARGET_DELAY, 16'(i * 3 + 1));
      expect_reg("write then read", REG_TARGET_DELAY, 16'((i * 3 + 1) & 8'hFF));
    end
    settle();

    // Scan mode with scan_clk on the clk_dsp waveform: traffic goes on and both resets are held inactive.
    background = BG_RANDOM;
    arm_model(identity_set());
    scan_follow = 1'b1;
    wait_cycles(8);
    scan_mode = 1'b1;
    wait_cycles(40);
    rst_dsp_n = 1'b0;
    rst_orx_n = 1'b0;
    wait_cycles(60);
    expect_reg("scan mode holds rst_dsp_n inactive", REG_TARGET_DELAY, 16'((63 * 3 + 1) & 8'hFF));
    expect_reg("scan mode ID", REG_ID, 16'hD7C1);
    settle();
    rst_dsp_n = 1'b1;
    rst_orx_n = 1'b1;
    wait_cycles(8);
    scan_capture();
    scan_orx_window();
    // Leave scan mode 100 ps after the clk_dsp edge. At the edge itself the RTL assertion on the clk_slv load
    // phase can see the new scan_mode with the scan clock still on the clk_slv root, and fails by that race.
    #(0.1);
    scan_mode = 1'b0;
    wait_cycles(8);
    scan_follow = 1'b0;
    settle();
    // scan_out is tied low in the RTL but follows the chain ends in the netlist
    if ($isunknown(scan_out)) begin
      fail("scan_out", $sformatf("scan_out %04h is unknown", scan_out));
    end

    scan_takeover();
  endtask

  // A capture and its Gram pass in scan mode, where clk_slv is scan_clk too
  task automatic scan_capture();
    logic [15:0] value;
    logic [15:0] status;
    int taken;
    watchdog_cycles = cycle + 40000;
    scan_orx_phase = 0;
    scan_orx = 1'b1;
    orx_mode = ORX_ON;
    poll_state(16'h0004, 16'h0004, 2000, 8, taken, value);
    if (taken < 0) begin
      fail("scan mode FIFO_RUN", $sformatf("the FIFO did not run in scan mode (STATE %04h)", value));
    end
    wait_cycles(200);
    clear_status();
    push_write(REG_CTRL, 16'h0001);
    wait_cycles(600);
    push_write(REG_CTRL, 16'h0000);
    poll_state(16'h0038, 16'h0000, 20000, 50, taken, value);
    if (taken < 0) begin
      fail("scan mode capture", $sformatf("capture, engine or solver still busy in scan mode (STATE %04h)", value));
    end
    read_reg(REG_STATUS, status);
    expect_reg("scan mode CAPTURES", REG_CAPTURES, 16'd1);
    expect_reg("scan mode GRAM_CYCLES", REG_GRAM_CYCLES, 16'(GRAM_CYCLES));
    if ((status & 16'h001E) == 16'h0 || status[FIFO_RESTART]) begin
      fail("scan mode capture", $sformatf("STATUS %04h shows no decision or a restart", status));
    end
    $display("scan mode: capture decided with STATUS %04h after %0d cycles", status, taken);
    orx_mode = ORX_OFF;
    settle();
    scan_orx = 1'b0;
  endtask

  // In scan mode the FIFO writer runs on the rising scan_clk edge. It must take words that are held only around
  // that edge, fill and run without a restart.
  task automatic scan_orx_window();
    logic [15:0] value;
    int taken;
    scan_orx_phase = 0;
    scan_orx_edge = 1'b1;
    scan_orx = 1'b1;
    orx_mode = ORX_ON;
    poll_state(16'h0001 << FIFO_RUN, 16'h0001 << FIFO_RUN, 600, 8, taken, value);
    if (taken < 0) begin
      fail("scan mode words at the rising edge", $sformatf("the FIFO did not run (STATE %04h)", value));
    end
    clear_status();
    wait_cycles(300);
    expect_reg("STATUS after words at the rising scan_clk edge", REG_STATUS, 16'h0000, 16'h0001 << FIFO_RESTART);
    expect_reg("FIFO_RESTARTS after words at the rising scan_clk edge", REG_FIFO_RESTARTS, 16'h0000);
    expect_reg("FIFO_RUN after words at the rising scan_clk edge", REG_STATE, 16'h0001 << FIFO_RUN, 16'h0001 << FIFO_RUN);
    orx_mode = ORX_OFF;
    settle();
    scan_orx = 1'b0;
    scan_orx_edge = 1'b0;
  endtask

  // Learning registers of the phases on uncorrelated streams: both floors at 0, the LIN range open, D = 2
  function automatic void learn_registers();
    push_write(REG_FLOOR_TARGET, 16'h0000);
    push_write(REG_FLOOR_ORX, 16'h0000);
    push_write(REG_LIN_MIN, LIN_OPEN);
    push_write(REG_LIN_MAX, 16'h1FFF);
    push_write(REG_TARGET_DELAY, 16'd2);
  endfunction

  // Host set of the given selection with identity coefficients, committed and checked in the active set
  task automatic learn_settings(logic [LANES-1:0][4:0] sel);
    coef_set_t set = identity_set();
    coef_set_t active;
    set.sel = sel;
    write_set(REG_HOST_SEL, set);
    push_write(REG_COMMAND, CMD_COMMIT | CMD_SYNC);
    arm_model(set);
    read_set(REG_ACTIVE_SEL, active);
    check_set("learning set active", active, set);
    learn_registers();
  endtask

  // An accepted result in the solver staging set, with the given selection
  task automatic expect_staged(string name, logic [LANES-1:0][4:0] sel);
    logic [15:0] status;
    coef_set_t staged;
    read_reg(REG_STATUS, status);
    read_set(REG_SOLVER_SEL, staged);
    $display("%s: STATUS %04h, solver set%s", name, status, set_text(staged));
    if (status[SOLVE_ABORTED] || status[RESULT_REJECTED]) begin
      fail(name, $sformatf("STATUS %04h: the result was aborted or rejected", status));
    end else if (!status[RESULT_DROPPED] && !status[RESULT_COMMITTED]) begin
      fail(name, $sformatf("STATUS %04h: no result was staged", status));
    end
    if (staged.sel != sel) begin
      fail(name, $sformatf("solver staging set%s does not carry the selection of the solved capture", set_text(staged)));
    end
  endtask

  // Both clocks stop low before scan_mode rises, since a root mux may pass a short pulse while it switches, and
  // the resets are released while they are stopped. clk_orx stays stopped. The bypass takes the design out of
  // reset at once, so the slot already driven for the next edge is made empty.
  task automatic stopped_scan_entry();
    dsp_clock_on = 1'b0;
    orx_clock_on = 1'b0;
    #(8.0 * half_dsp_ns);
    scan_follow = 1'b1;
    scan_mode = 1'b1;
    rst_dsp_n = 1'b1;
    rst_orx_n = 1'b1;
    tx_in_valid = 1'b0;
    tx_in_flag = 1'b0;
    boundary_carry |= timer_step();
    dsp_take_cycle = cycle + 2;
    #(4.0 * half_dsp_ns);
    dsp_clock_on = 1'b1;
    wait_cycles(2);
  endtask

  // rst_dsp_n falls while the Gram engine is in the first pass of capture A. clk_slv is stopped in reset, and
  // scan mode then holds every reset inactive, so in the present design the engine goes on from where it
  // stopped. The capture, which was reset, fills the history again with capture B and hands it over before the
  // engine has finished. The result must carry the selection latched at the start of A. A and B differ only in
  // the last lane, whose codes 24 and 25 both select zero, so the rows of both captures are alike and the solve
  // still passes.
  task automatic scan_takeover();
    logic [LANES-1:0][4:0] sel_a = LINEAR_SEL;
    logic [LANES-1:0][4:0] sel_b;
    logic [15:0] value;
    int taken;
    watchdog_cycles = cycle + 40000;
    sel_a[LANES-1] = 5'd24;
    sel_b = sel_a;
    sel_b[LANES-1] = 5'd25;

    // capture A up to its first pass
    background = BG_EMPTY;
    learn_settings(sel_a);
    background = BG_SMALL;
    orx_mode = ORX_RANDOM;
    wait_cycles(400);
    clear_status();
    push_write(REG_CTRL, 16'h0001);
    poll_state(16'h0001 << GRAM_BUSY, 16'h0001 << GRAM_BUSY, 3000, 4, taken, value);
    if (taken < 0) begin
      fail("scan takeover", $sformatf("the engine did not start on capture A (STATE %04h)", value));
      return;
    end

    // reset, then scan mode with the clocks stopped
    background = BG_EMPTY;
    assert_dsp_reset();
    wait_cycles(24);
    stopped_scan_entry();
    scan_orx_phase = 0;
    scan_orx_edge = 1'b1;
    scan_orx = 1'b1;

    // Capture B, handed over while the engine still reads A. The engine needs only 128(K+3) clk_dsp cycles in
    // scan mode, so B takes the shortest way: the host coefficients are back at identity after the reset, only
    // the selection is written, and the samples keep the output of the identity set that the model expects.
    for (int k = 0; k < LANES; k++) begin
      push_write(REG_HOST_SEL + 14'(k), {11'h0, sel_b[k]});
    end
    push_write(REG_COMMAND, CMD_COMMIT | CMD_SYNC);
    learn_registers();
    background = BG_SMALL;
    poll_state(16'h0001 << FIFO_RUN, 16'h0001 << FIFO_RUN, 600, 8, taken, value);
    if (taken < 0) begin
      fail("scan takeover", $sformatf("the FIFO did not run in scan mode (STATE %04h)", value));
    end
    // The solver's event toggles were not reset either, and the rejected scan mode capture left one set. The
    // clk_dsp side, which was reset, takes it for a new RESULT_REJECTED once it runs, so STATUS is cleared here.
    clear_status();
    push_write(REG_CTRL, 16'h0001);
    poll_state(16'h0001 << CAPTURE_BUSY, 16'h0001 << CAPTURE_BUSY, 1000, 4, taken, value);
    if (taken < 0) begin
      fail("scan takeover", $sformatf("capture B did not start (STATE %04h)", value));
    end
    push_write(REG_CTRL, 16'h0000);
    poll_state(16'h0001 << CAPTURE_BUSY, 16'h0000, 1000, 4, taken, value);
    if (taken < 0 || !value[GRAM_BUSY]) begin
      fail("scan takeover", $sformatf("STATE %04h: capture B was not handed over while the engine read A", value));
    end
    poll_state(16'h0038, 16'h0000, DECISION_LIMIT, 100, taken, value);
    if (taken < 0) begin
      fail("scan takeover", $sformatf("capture, engine or solver still busy (STATE %04h)", value));
    end
    expect_staged("scan takeover", sel_a);
    orx_mode = ORX_OFF;
    background = BG_EMPTY;
    settle();
  endtask

  task automatic test_swap();
    run_tx_case("swap", 1'b0);
    run_tx_case("symbols", 1'b0);
  endtask

  task automatic test_workload();
    run_tx_case("workload", 1'b1);
  endtask

  // Alignment is found with the saturate stream and an open LIN range, where most deltas give a result.
  task automatic calibrate(output int offset, output int accepted_delay);
    logic [15:0] status;
    coef_set_t solver;
    int delta;
    int count;
    int attempt_delay;
    offset = -1;
    load_learn("saturate");
    write_learn_regs();
    arm_model(regs_host_set());
    for (int attempt = 0; attempt < 4 && offset < 0; attempt++) begin
      attempt_delay = (attempt * 37) % PERIOD;
      if (attempt > 0) begin
        orx_gap_restart("calibration");
        background = BG_EMPTY;
      end
      learn_pass("calibration", attempt_delay, 1'b1, 1'b1, status, solver);
      if (status[RESULT_REJECTED]) begin
        continue;
      end
      count = match_table(solver, 1'b1, delta);
      if (count != 1) begin
        fail("calibration", $sformatf("solver set matches %0d table entries at D %0d", count, attempt_delay));
        return;
      end
      offset = (delta - attempt_delay + PERIOD) % PERIOD;
      accepted_delay = attempt_delay;
      $display("calibration: delta %0d at D %0d, alignment offset %0d", delta, attempt_delay, offset);
    end
    if (offset < 0) begin
      fail("calibration", "no accepted result in four target delays");
    end
  endtask

  task automatic test_learn_basic();
    int offset;
    int calibration_delay;
    int target_delay;
    int delta;
    int count;
    int taken;
    logic [15:0] status;
    logic [15:0] value;
    coef_set_t solver;
    coef_set_t host;
    coef_set_t active;
    coef_set_t result;
    watchdog_cycles = 200000;
    start_block();
    calibrate(offset, calibration_delay);
    if (offset < 0) begin
      return;
    end
    orx_gap_restart("calibration end");

    // pass A: single capture at delta 0, dropped because learning is off at the decision
    load_learn("basic");
    background = BG_EMPTY;
    clear_status();
    write_learn_regs();
    host = regs_host_set();
    arm_model(host);
    read_set(REG_ACTIVE_SEL, active);
    check_set("host set active", active, host);
    target_delay = (PERIOD - offset) % PERIOD;
    learn_pass("learn_basic", target_delay, 1'b0, 1'b1, status, solver);
    result = table_set(0, host);
    if (table_verdict(0) != VERDICT_ACCEPTED) begin
      fail("case file", "learn_basic has no accepted result at delta 0");
    end
    check_set("learn_basic result at delta 0", solver, result);
    count = match_table(solver, 1'b0, delta);
    if (count != 1 || delta != 0) begin
      fail("target delay step", $sformatf("after a step of D to %0d the result matches %0d entries (delta %0d), expected delta 0",
                                          target_delay, count, delta));
    end
    if (status != (16'h0001 << RESULT_DROPPED)) begin
      fail("learn_basic STATUS", $sformatf("expected RESULT_DROPPED alone (learning off at the decision), seen %04h", status));
    end
    expect_reg("learn_basic CAPTURES", REG_CAPTURES, 16'd1);
    expect_reg("learn_basic GRAM_CYCLES", REG_GRAM_CYCLES, 16'(GRAM_CYCLES));
    expect_reg("learn_basic COMMITS", REG_COMMITS, 16'd0);
    settle();

    // pass B: rst_orx_n alone in mid-traffic, then back-to-back captures; Gram 2 overlaps solve 1
    // Words written before the reset stay in the FIFO memory, so a stale read would show in the result.
    reset_orx(4, 1'b1);
    wait_cycles(200);
    expect_reg("rst_orx_n alone FIFO_RESTARTS", REG_FIFO_RESTARTS, 16'd1);
    expect_reg("rst_orx_n alone STATUS", REG_STATUS, 16'h0001 << FIFO_RESTART, 16'h0001 << FIFO_RESTART);
    expect_reg("rst_orx_n alone FIFO_RUN", REG_STATE, 16'h0000, 16'h0004);
    background = BG_EMPTY;
    clear_status();
    push_write(REG_COMMAND, CMD_SYNC);
    push_write(REG_CTRL, 16'h0001);
    wait_drained();
    background = BG_PERIODIC;
    wait_cycles(target_delay + 400);
    // One STATE read while capture 2 is over and capture 3 waits, then three results without a command.
    // Gram 3 waits for a bank while the solver is the slower unit.
    orx_mode = ORX_ON;
    begin
      int start = cycle;
      $display("pass A: Gram done after %0d cycles, idle after %0d", pass_gram_cycles, pass_idle_cycles);
      wait_cycles(pass_gram_cycles + 600);
      read_reg(REG_STATE, value);
      if (!value[GRAM_BUSY] || !value[SOLVER_BUSY]) begin
        fail("Gram overlaps solve", $sformatf("STATE %04h after the second capture, expected GRAM_BUSY and SOLVER_BUSY", value));
      end
      while (cycle - start < 3 * pass_idle_cycles + 2000) begin
        @(posedge clk_dsp);
      end
    end
    read_reg(REG_STATUS, status);
    read_set(REG_SOLVER_SEL, solver);
    push_write(REG_CTRL, 16'h0000);
    check_set("pass B third result", solver, result);
    if (status[RESULT_COMMITTED] != 1'b1 || status[RESULT_DROPPED] != 1'b1 || status[RESULT_REJECTED] || status[SOLVE_ABORTED]) begin
      fail("pass B STATUS", $sformatf("expected RESULT_COMMITTED and RESULT_DROPPED, seen %04h", status));
    end
    expect_reg("pass B COMMITS", REG_COMMITS, 16'd1);
    expect_reg("pass B PENDING", REG_STATE, 16'h0001, 16'h0001);
    read_reg(REG_CAPTURES, value);
    if (value < 16'd3) begin
      fail("pass B CAPTURES", $sformatf("expected 3 or more, seen %0d", value));
    end
    poll_state(16'h0038, 16'h0000, 60000, 100, taken, value);
    orx_mode = ORX_OFF;
    background = BG_RANDOM;

    // the committed first result goes live at a SYNC boundary
    set_candidate(result);
    push_write(REG_COMMAND, CMD_SYNC);
    wait_cycles(100);
    settle();
    if (swaps_seen != 1) begin
      fail("solver set swap", $sformatf("%0d swaps seen at tx_out after SYNC, expected 1", swaps_seen));
    end
    read_set(REG_ACTIVE_SEL, active);
    check_set("first result active", active, result);
    expect_reg("PENDING after swap", REG_STATE, 16'h0000, 16'h0001);
    // third swap since reset: saturate host set, basic host set, first result
    expect_reg("ACTIVE_BANK after three swaps", REG_STATE, 16'h0002, 16'h0002);
    expect_reg("GRAM_CYCLES", REG_GRAM_CYCLES, 16'(GRAM_CYCLES));
    settle();

    gain_settle(offset);
    solve_overlap();
    held_write(offset);
  endtask

  // SOLVE BESIDE THE ENGINE
  // A solver write that meets an engine write to the same RAM is held for one clk_slv cycle. A solve writes
  // K(K+3)/2 values, so in the present design a Gram pass beside it may lengthen it by at most that many
  // clk_slv cycles. Two slots each way cover the clk_slv phase of its start and end.
  localparam int OVERLAP_ALLOWANCE = LANES * (LANES + 3) + 4;

  // STATE is read in every slot from the LEARN_EN write on, and LEARN_EN is cleared as soon as the given
  // capture has started. Without samples in the stream the result is small, and LIN_MIN at its reset value
  // rejects it, so no commit adds to the solve. Gives the slots from the first read with SOLVER_BUSY to the
  // first without, and how many of those reads also show GRAM_BUSY.
  task automatic time_solve(string name, int captures, output int solve_slots, output int overlap_reads);
    int ids [$];
    int started = 0;
    bit capture_seen = 1'b0;
    int rise = -1;
    int fall = -1;
    int start;
    int taken;
    logic [15:0] value;
    overlap_reads = 0;
    clear_status();
    push_write(REG_CTRL, 16'h0001);
    start = cycle;
    while (fall < 0 && cycle - start < DECISION_LIMIT) begin
      @(posedge clk_dsp);
      ids.push_back(push_read(REG_STATE, 1'b0, 16'h0, 16'h0, ""));
      while (ids.size() != 0 && answer_value.exists(ids[0])) begin
        int id = ids.pop_front();
        value = answer_value[id];
        if (value[CAPTURE_BUSY] && !capture_seen) begin
          started++;
          if (started == captures) begin
            push_write(REG_CTRL, 16'h0000);
          end
        end
        capture_seen = value[CAPTURE_BUSY];
        if (rise < 0) begin
          if (value[SOLVER_BUSY]) begin
            rise = id_slot[id];
          end
        end else if (!value[SOLVER_BUSY]) begin
          fall = id_slot[id];
        end else if (value[GRAM_BUSY]) begin
          overlap_reads++;
        end
      end
    end
    slot_q.delete();
    settle();
    solve_slots = fall - rise;
    if (fall < 0) begin
      fail(name, $sformatf("no solve started and ended within %0d cycles (STATE %04h)", DECISION_LIMIT, value));
    end
    poll_state(16'h0038, 16'h0000, DECISION_LIMIT, 200, taken, value);
    if (taken < 0) begin
      fail({name, " end"}, $sformatf("capture, engine or solver still busy (STATE %04h)", value));
    end
    read_reg(REG_STATUS, value);
    $display("%s: SOLVER_BUSY high for %0d slots, GRAM_BUSY in %0d of them, STATUS %04h", name, solve_slots,
             overlap_reads, value);
    if (value[SOLVE_ABORTED] || !value[RESULT_REJECTED]) begin
      fail(name, $sformatf("STATUS %04h, expected RESULT_REJECTED without SOLVE_ABORTED", value));
    end
  endtask

  // The second capture of a pair is handed to the engine while the solver works on the first, so the engine
  // writes its bank in the middle of the solve. That solve may take longer than one alone only by the held
  // writes.
  task automatic solve_overlap();
    int alone_slots;
    int beside_slots;
    int overlap_reads;
    watchdog_cycles = cycle + 60000;
    orx_mode = ORX_OFF;
    background = BG_EMPTY;
    learn_settings(LINEAR_SEL);
    push_write(REG_GAIN_I, 16'h4000);
    push_write(REG_GAIN_Q, 16'h0000);
    push_write(REG_LIN_MIN, 16'd2048);
    push_write(REG_LIN_MAX, 16'd8191);
    background = BG_SMALL;
    orx_mode = ORX_RANDOM;
    wait_cycles(400);
    background = BG_EMPTY;

    time_solve("solve alone", 1, alone_slots, overlap_reads);
    time_solve("solve beside the engine", 2, beside_slots, overlap_reads);
    if (overlap_reads < 256) begin
      fail("solve beside the engine", $sformatf("GRAM_BUSY high in only %0d slots of the solve, less than a pass",
                                                overlap_reads));
    end
    if (beside_slots > alone_slots + OVERLAP_ALLOWANCE) begin
      fail("solve beside the engine", $sformatf("took %0d slots against %0d alone, more than %0d longer", beside_slots,
                                                alone_slots, OVERLAP_ALLOWANCE));
    end
    orx_mode = ORX_OFF;
    background = BG_RANDOM;
    settle();
  endtask

  // HELD SOLVER WRITE
  // The engine writes every lane of its bank in the last cycle of each pass, and a solver write that falls in
  // that cycle is held for one clk_slv cycle. Capture 2 is started by the ORx stream alone, HELD_GAP slots after
  // capture 1, so that one end of pass meets a solver write of solve 1. The reference pair starts capture 2 three
  // clk_slv cycles earlier, where no write meets a pass end. Both solves of both pairs must give the table
  // result, and solve 1 of the held pair must end later than that of the reference by held cycles alone.

  // Gaps found by simulation of the present design. A gap meets its write over three slots, one clk_orx period,
  // and each value is the middle one. At K = 8 the end of pass 7 meets the write of U[3][6], and at K = 4 the
  // end of pass 0 meets that of U[2][3].
`ifdef CRESTONE_DPD_K4
  localparam int HELD_GAP = 2447;
`else
  localparam int HELD_GAP = 3212;
`endif
  localparam int REFERENCE_GAP = HELD_GAP - 6;

  // Slots from the ORx start of capture 1 to the end of solve 1, or -1
  task automatic held_pair(string name, int target_delay, int gap, coef_set_t result, output int finish);
    int start;
    int quiet;
    int slot;
    int taken;
    logic [15:0] value;
    logic [15:0] status;
    coef_set_t solver;
    finish = -1;
    clear_status();
    push_write(REG_TARGET_DELAY, 16'(target_delay));
    push_write(REG_CTRL, 16'h0001);
    wait_drained();
    background = BG_PERIODIC;
    wait_cycles(target_delay + 400);

    // capture 1 at a fixed clk_orx and clk_slv phase
    do begin
      @(posedge clk_orx);
    end while (slot_parity(cycle + 1) != 0);
    @(posedge clk_dsp);
    orx_mode = ORX_ON;
    start = cycle;

    // An ORx gap clears LEARN_EN once capture 1 is in the history, and LEARN_EN is set again while the FIFO
    // stands, so capture 2 waits for the stream and not for the history.
    wait_cycles(400);
    orx_mode = ORX_OFF;
    poll_state(16'h0004, 16'h0000, 400, 4, taken, value);
    if (taken < 0) begin
      fail({name, " gap"}, "STATE.FIFO_RUN stayed high after orx_valid went low");
    end
    push_write(REG_CTRL, 16'h0001);
    wait_drained();
    quiet = cycle;
    while (cycle - start < gap) begin
      @(posedge clk_dsp);
    end
    if (cycle - quiet < target_delay + 400) begin
      fail({name, " timing"}, $sformatf("only %0d periodic slots before capture 2", cycle - quiet));
    end
    orx_mode = ORX_ON;

    // capture 2 handed over; its result is dropped too, so no set swaps
    wait_cycles(200);
    push_write(REG_CTRL, 16'h0000);
    expect_reg({name, " capture 2 handed"}, REG_STATE, 16'h0030, 16'h0038);
    watch_register(REG_STATE, 16'h0001 << SOLVER_BUSY, 16'h0000, DECISION_LIMIT, slot, value);
    if (slot < 0) begin
      fail({name, " solve 1"}, "STATE.SOLVER_BUSY never fell");
      return;
    end
    finish = slot - start;
    read_reg(REG_STATUS, status);
    read_set(REG_SOLVER_SEL, solver);
    $display("%s: solve 1 ended %0d slots after the ORx start, STATUS %04h, solver set%s", name, finish, status,
             set_text(solver));
    check_set({name, " solve 1"}, solver, result);
    if (status[SOLVE_ABORTED] || status[RESULT_REJECTED] || status[RESULT_COMMITTED] || !status[RESULT_DROPPED]) begin
      fail({name, " solve 1 STATUS"}, $sformatf("expected RESULT_DROPPED alone of the result bits, seen %04h", status));
    end
    expect_reg({name, " CAPTURES"}, REG_CAPTURES, 16'd2);
    clear_status();

    // solve 2 on the bank that the engine wrote beside solve 1
    poll_state(16'h0038, 16'h0000, DECISION_LIMIT, 100, taken, value);
    if (taken < 0) begin
      fail({name, " idle"}, $sformatf("capture, engine or solver still busy (STATE %04h)", value));
    end
    read_reg(REG_STATUS, status);
    read_set(REG_SOLVER_SEL, solver);
    $display("%s: solve 2 STATUS %04h, solver set%s", name, status, set_text(solver));
    check_set({name, " solve 2"}, solver, result);
    if (status != (16'h0001 << RESULT_DROPPED)) begin
      fail({name, " solve 2 STATUS"}, $sformatf("expected RESULT_DROPPED alone, seen %04h", status));
    end
    expect_reg({name, " GRAM_CYCLES"}, REG_GRAM_CYCLES, 16'(GRAM_CYCLES));
    orx_mode = ORX_OFF;
    background = BG_EMPTY;
    poll_state(16'h0004, 16'h0000, 400, 4, taken, value);
    settle();
  endtask

  task automatic held_write(int offset);
    int target_delay;
    int held_gap = HELD_GAP;
    int reference_gap = REFERENCE_GAP;
    int held_finish;
    int reference_finish;
    coef_set_t host;
    coef_set_t result;
    void'($value$plusargs("held_gap=%d", held_gap));
    void'($value$plusargs("reference_gap=%d", reference_gap));
    watchdog_cycles = cycle + 100000;
    orx_mode = ORX_OFF;
    background = BG_EMPTY;
    settle();
    load_learn("basic");
    write_learn_regs();
    host = regs_host_set();
    arm_model(host);
    result = table_set(0, host);
    target_delay = (PERIOD - offset) % PERIOD;

    held_pair("held write reference", target_delay, reference_gap, result, reference_finish);
    held_pair("held write", target_delay, held_gap, result, held_finish);
    $display("held write: solve 1 ends %0d slots later than in the reference pair, held writes %0d",
             held_finish - reference_finish, (held_finish - reference_finish + 1) / 2);
    if (held_finish - reference_finish < 1) begin
      fail("held write", $sformatf("solve 1 ended %0d slots after the ORx start, as in the reference pair (%0d): %s",
                                   held_finish, reference_finish, "no solver write was held"));
    end else if (held_finish - reference_finish > OVERLAP_ALLOWANCE) begin
      fail("held write", $sformatf("solve 1 ended %0d slots after the ORx start against %0d in the reference pair, %s %0d",
                                   held_finish, reference_finish, "more than", OVERLAP_ALLOWANCE));
    end
    background = BG_RANDOM;
    settle();
  endtask

  // C5: GAIN is written while the engine owns the history, so the next capture starts with every ORx tap
  // aligned with the old gain. Its result must match the table of the new gain, which no capture with an
  // old-gain tap in its first row gives.
  task automatic gain_settle(int offset);
    int delta;
    int start;
    int taken;
    logic [15:0] status;
    logic [15:0] value;
    logic [15:0] gain_i;
    logic [15:0] gain_q;
    coef_set_t host;
    coef_set_t solver;
    background = BG_EMPTY;
    settle();
    clear_status();
    load_learn("gain");
    delta = int'(learn_reg(REG_TARGET_DELAY));
    gain_i = learn_reg(REG_GAIN_I);
    gain_q = learn_reg(REG_GAIN_Q);
    write_learn_regs();
    host = regs_host_set();
    arm_model(host);

    // first capture with the reset gain
    push_write(REG_GAIN_I, 16'h4000);
    push_write(REG_GAIN_Q, 16'h0000);
    push_write(REG_TARGET_DELAY, 16'((delta - offset + PERIOD) % PERIOD));
    push_write(REG_CTRL, 16'h0001);
    wait_drained();
    background = BG_PERIODIC;
    wait_cycles((delta - offset + PERIOD) % PERIOD + 400);
    orx_mode = ORX_ON;
    start = cycle;

    // new gain while the engine still reads the first capture, well before the second one starts
    wait_cycles(pass_gram_cycles - 600);
    push_write(REG_GAIN_I, gain_i);
    push_write(REG_GAIN_Q, gain_q);
    expect_reg("gain write while the engine owns the history", REG_STATE, 16'h0010, 16'h0018);
    while (cycle - start < pass_gram_cycles + 600) begin
      @(posedge clk_dsp);
    end
    push_write(REG_CTRL, 16'h0000);
    poll_state(16'h0038, 16'h0000, 60000, 100, taken, value);
    if (taken < 0) begin
      fail("gain change idle", $sformatf("capture, engine or solver still busy (STATE %04h)", value));
    end
    read_reg(REG_STATUS, status);
    read_set(REG_SOLVER_SEL, solver);
    $display("gain change: delta %0d, STATUS %04h, solver set%s", delta, status, set_text(solver));
    expect_reg("gain change CAPTURES", REG_CAPTURES, 16'd2);
    check_set("capture after a gain change", solver, table_set(delta, host));
    if (status != (16'h0001 << RESULT_DROPPED)) begin
      fail("gain change STATUS", $sformatf("expected RESULT_DROPPED alone (learning off at both decisions), seen %04h", status));
    end
    orx_mode = ORX_OFF;
    background = BG_RANDOM;
    settle();
  endtask

  // Exact solver results at many deltas of the saturate stream
  task automatic test_learn_sweep();
    int offset;
    int calibration_delay;
    int delta;
    int target_delay;
    int verdict;
    logic [15:0] status;
    coef_set_t host;
    coef_set_t solver;
    coef_set_t previous;
    watchdog_cycles = 400000;
    start_block();
    calibrate(offset, calibration_delay);
    if (offset < 0) begin
      return;
    end
    host = regs_host_set();
    read_set(REG_SOLVER_SEL, previous);
    for (int step = 0; step < 16; step++) begin
      delta = (step * 41 + 9) % PERIOD;
      target_delay = (delta - offset + PERIOD) % PERIOD;
      verdict = table_verdict(delta);
      orx_gap_restart("sweep");
      background = BG_EMPTY;
      clear_status();
      learn_pass($sformatf("sweep delta %0d", delta), target_delay, 1'b1, 1'b1, status, solver);
      if (verdict == VERDICT_ACCEPTED || verdict == VERDICT_RANGE) begin
        check_set($sformatf("sweep delta %0d result", delta), solver, table_set(delta, host));
        if (status != (16'h0001 << RESULT_DROPPED)) begin
          fail("sweep STATUS", $sformatf("delta %0d: expected RESULT_DROPPED alone, seen %04h", delta, status));
        end
        previous = solver;
      end else begin
        check_set($sformatf("sweep delta %0d staging kept", delta), solver, previous);
        if (status != (16'h0001 << RESULT_REJECTED)) begin
          fail("sweep STATUS", $sformatf("delta %0d (verdict %0d): expected RESULT_REJECTED alone, seen %04h", delta, verdict, status));
        end
      end
    end

    // An imaginary part exactly halfway between two integers, which must round to the even one.
    // The regs file gives the delta of the tie as TARGET_DELAY.
    load_learn("tie");
    delta = int'(learn_reg(REG_TARGET_DELAY));
    orx_gap_restart("tie");
    background = BG_EMPTY;
    clear_status();
    write_learn_regs();
    host = regs_host_set();
    arm_model(host);
    learn_pass("learn_tie", (delta - offset + PERIOD) % PERIOD, 1'b1, 1'b1, status, solver);
    check_set("learn_tie result", solver, table_set(delta, host));
    if (status != (16'h0001 << RESULT_DROPPED)) begin
      fail("learn_tie STATUS", $sformatf("expected RESULT_DROPPED alone, seen %04h", status));
    end
    settle();
  endtask

  // R3: host commands and a solver commit in one symbol
  task automatic test_learn_host();
    int offset;
    int calibration_delay;
    int taken;
    logic [15:0] status;
    logic [15:0] value;
    coef_set_t solver;
    coef_set_t host;
    coef_set_t staged;
    coef_set_t seen;
    watchdog_cycles = 200000;
    start_block();
    calibrate(offset, calibration_delay);
    if (offset < 0) begin
      return;
    end
    orx_gap_restart("learn_host");
    host = regs_host_set();
    staged = host;
    staged.sel[LANES - 1] = 5'd27;
    staged.coef_i[LANES - 1] = 14'd1234;
    staged.coef_q[LANES - 2] = staged.coef_q[LANES - 2] - 14'd150;

    // host first: its commit is pending, so the solver decision in the same symbol is dropped
    background = BG_EMPTY;
    clear_status();
    write_set(REG_HOST_SEL, staged);
    push_write(REG_COMMAND, CMD_SYNC);
    push_write(REG_COMMAND, CMD_COMMIT);
    expect_reg("host commit accepted", REG_STATUS, 16'h0000, 16'h0001);
    expect_reg("host commit pending", REG_STATE, 16'h0001, 16'h0001);
    push_write(REG_TARGET_DELAY, 16'(calibration_delay));
    push_write(REG_CTRL, 16'h0001);
    wait_drained();
    background = BG_PERIODIC;
    wait_cycles(400);
    orx_mode = ORX_ON;
    wait_cycles(3000);
    poll_status(16'h0001 << RESULT_DROPPED, 60000, 200, taken, status);
    if (taken < 0 || status[RESULT_COMMITTED]) begin
      fail("solver decision while pending", $sformatf("expected RESULT_DROPPED without a commit, STATUS %04h", status));
    end
    expect_reg("COMMITS while host pending", REG_COMMITS, 16'd0);
    read_set(REG_SOLVER_SEL, seen);
    if (seen.sel != host.sel || seen == identity_set()) begin
      fail("dropped result staged", $sformatf("solver staging set%s, expected a result with the latched selection", set_text(seen)));
    end
    push_write(REG_CTRL, 16'h0000);
    poll_state(16'h0038, 16'h0000, 60000, 100, taken, value);
    orx_gap_restart("host first");
    background = BG_RANDOM;
    set_candidate(staged);
    push_write(REG_COMMAND, CMD_SYNC);
    wait_cycles(60);
    settle();
    read_set(REG_ACTIVE_SEL, seen);
    check_set("host set active after SYNC", seen, staged);
    if (swaps_seen != 1) begin
      fail("host set swap", $sformatf("%0d swaps seen at tx_out, expected 1", swaps_seen));
    end

    // solver first: its commit is pending, the host commit in the same symbol is refused
    background = BG_EMPTY;
    clear_status();
    push_write(REG_COMMAND, CMD_SYNC);
    push_write(REG_CTRL, 16'h0001);
    wait_drained();
    background = BG_PERIODIC;
    wait_cycles(400);
    orx_mode = ORX_ON;
    wait_cycles(3000);
    poll_status(16'h0001 << RESULT_COMMITTED, 60000, 200, taken, status);
    if (taken < 0) begin
      fail("solver commit", $sformatf("no RESULT_COMMITTED, STATUS %04h", status));
      return;
    end
    read_set(REG_SOLVER_SEL, solver);
    if (solver.sel != staged.sel) begin
      fail("solver selection", $sformatf("solver set%s does not carry the latched selection", set_text(solver)));
    end
    write_set(REG_HOST_SEL, host);
    push_write(REG_COMMAND, CMD_COMMIT);
    read_reg(REG_STATUS, status);
    if (!status[COMMIT_REFUSED]) begin
      fail("host commit while pending", $sformatf("STATUS %04h without COMMIT_REFUSED", status));
    end
    read_set(REG_HOST_SEL, seen);
    check_set("host staging set kept", seen, host);
    push_write(REG_CTRL, 16'h0000);
    poll_state(16'h0038, 16'h0000, 60000, 100, taken, value);
    read_set(REG_SOLVER_SEL, seen);
    if (seen.sel != staged.sel) begin
      fail("solver staging set", $sformatf("solver set%s changed its selection", set_text(seen)));
    end
    orx_gap_restart("solver first");
    background = BG_RANDOM;
    set_candidate(solver);
    push_write(REG_COMMAND, CMD_SYNC);
    wait_cycles(60);
    settle();
    read_set(REG_ACTIVE_SEL, seen);
    check_set("committed solver set active after SYNC", seen, solver);
    if (swaps_seen != 2) begin
      fail("solver set swap", $sformatf("%0d swaps seen at tx_out, expected 2", swaps_seen));
    end
    expect_reg("COMMITS after solver commit", REG_COMMITS, 16'd1);
    expect_reg("ACTIVE_BANK after three swaps", REG_STATE, 16'h0002, 16'h0003);
    settle();

    solver_guard(offset);
  endtask

  // One capture, with learning switched off once it is taken; gives the input slot of the first STATE read
  // with SOLVER_BUSY
  task automatic timed_capture(string name, int delta, int offset, output int rise);
    logic [15:0] value;
    push_write(REG_TARGET_DELAY, 16'((delta - offset + PERIOD) % PERIOD));
    push_write(REG_CTRL, 16'h0001);
    wait_drained();
    background = BG_PERIODIC;
    wait_cycles((delta - offset + PERIOD) % PERIOD + 400);
    orx_mode = ORX_ON;
    wait_cycles(1000);
    push_write(REG_CTRL, 16'h0000);
    watch_register(REG_STATE, 16'h0001 << SOLVER_BUSY, 16'h0001 << SOLVER_BUSY, 20000, rise, value);
    if (rise < 0) begin
      fail(name, "STATE.SOLVER_BUSY never seen");
    end
  endtask

  // C1: a solver result that is ready inside the guard window after a swap in slot b is committed in slot
  // b+12 and goes live at the next boundary. The solve time is measured first on a result that is dropped.
  task automatic solver_guard(int offset);
    int rise;
    int decided;
    int solve_slots;
    int first;
    int sync_id;
    int swap_slot;
    int staged;
    int swaps_before;
    int taken;
    int ids [16];
    logic [15:0] value;
    logic [15:0] status;
    coef_set_t host;
    coef_set_t host_swap;
    coef_set_t solver;
    coef_set_t previous;
    coef_set_t result;

    // solve time, from SOLVER_BUSY to the decision, with the gain case
    orx_mode = ORX_OFF;
    background = BG_EMPTY;
    settle();
    clear_status();
    load_learn("gain");
    write_learn_regs();
    arm_model(regs_host_set());
    timed_capture("solve time", int'(learn_reg(REG_TARGET_DELAY)), offset, rise);
    watch_register(REG_STATUS, 16'h0001 << RESULT_DROPPED, 16'h0001 << RESULT_DROPPED, 20000, decided, value);
    if (rise < 0 || decided < 0) begin
      fail("solve time", $sformatf("no decision seen (SOLVER_BUSY in slot %0d, decision in slot %0d)", rise, decided));
      return;
    end
    solve_slots = decided - rise;
    $display("solver guard: decision seen %0d slots after SOLVER_BUSY", solve_slots);
    poll_state(16'h0038, 16'h0000, 60000, 100, taken, value);
    read_set(REG_SOLVER_SEL, previous);
    check_set("solve time result", previous, table_set(int'(learn_reg(REG_TARGET_DELAY)), regs_host_set()));
    orx_gap_restart("solve time");

    // short symbols, so that the next boundary after the swap is 64 slots later
    load_learn("basic");
    background = BG_EMPTY;
    clear_status();
    write_learn_regs();
    push_write(REG_SYM_LEN_LO, 16'd64);
    push_write(REG_SYM_LEN_HI, 16'd0);
    push_write(REG_SYM_PERIOD, 16'd0);
    push_write(REG_COMMAND, CMD_SYNC);
    host = regs_host_set();
    arm_model(host);
    result = table_set(0, host);
    host_swap = host;
    host_swap.coef_i[0] = 14'd3900;
    host_swap.coef_q[0] = 14'd120;
    timed_capture("solver guard", 0, offset, rise);
    if (rise < 0) begin
      return;
    end

    // The host set is committed with SYNC in slot b-1, so that it swaps in slot b, about five slots before
    // the decision would fall without the window. Then one read in every slot up to b+15. The 3K writes of
    // the host set and the CTRL write come first, so the sequence starts 3K + 9 slots before the decision.
    first = rise + solve_slots - (3 * LANES + 9);
    while (cycle < first) begin
      @(posedge clk_dsp);
    end
    set_candidate(host_swap);
    write_set(REG_HOST_SEL, host_swap);
    push_write(REG_CTRL, 16'h0001);
    sync_id = push_marked_write(REG_COMMAND, CMD_COMMIT | CMD_SYNC);
    for (int i = 0; i < 12; i++) begin
      ids[i] = push_read(REG_SOLVER_COEF_I, 1'b0, 16'h0, 16'h0, "");
    end
    ids[12] = push_read(REG_STATE, 1'b0, 16'h0, 16'h0, "");
    ids[13] = push_read(REG_STATE, 1'b0, 16'h0, 16'h0, "");
    ids[14] = push_read(REG_COMMITS, 1'b0, 16'h0, 16'h0, "");
    ids[15] = push_read(REG_STATUS, 1'b0, 16'h0, 16'h0, "");
    swaps_before = swaps_seen;
    wait_answer(ids[15], status);
    swap_slot = id_slot[sync_id] + 1;
    for (int i = 0; i < 16; i++) begin
      if (id_slot[ids[i]] != swap_slot + i) begin
        fail("solver guard", $sformatf("read %0d went in slot %0d, not b+%0d = %0d", i, id_slot[ids[i]], i, swap_slot + i));
      end
    end

    // staged inside the window, committed exactly in b+12
    staged = -1;
    for (int i = 11; i >= 0; i--) begin
      if (answer_value[ids[i]][13:0] == result.coef_i[0]) begin
        staged = i;
      end
    end
    $display("solver guard: swap in slot %0d, result seen in the staging set from b+%0d, STATE %04h in b+12 and %04h in b+13",
             swap_slot, staged, answer_value[ids[12]], answer_value[ids[13]]);
    if (staged < 2 || staged > 10 || answer_value[ids[0]][13:0] != previous.coef_i[0]) begin
      fail("solver guard", $sformatf("result staged from b+%0d, expected inside the window (b+2 to b+10)", staged));
    end
    if (answer_value[ids[12]][PENDING] || !answer_value[ids[13]][PENDING]) begin
      fail("solver guard commit slot", $sformatf("STATE.PENDING reads %b in b+12 and %b in b+13, expected 0 then 1",
                                                 answer_value[ids[12]][PENDING], answer_value[ids[13]][PENDING]));
    end
    if (answer_value[ids[14]] != 16'd1) begin
      fail("solver guard COMMITS", $sformatf("COMMITS reads %0d in b+14, expected 1", answer_value[ids[14]]));
    end
    if ((status & 16'h0083) != (16'h0001 << RESULT_COMMITTED)) begin
      fail("solver guard STATUS", $sformatf("STATUS %04h in b+15, expected RESULT_COMMITTED without a drop or refusal", status));
    end

    // The host set from the first sample after the reads, the solver result from the next boundary, b+64.
    while (cycle < swap_slot + 16 + LATENCY + 4) begin
      @(posedge clk_dsp);
    end
    if (swaps_seen != swaps_before + 1 || last_swap_cycle != swap_slot + 16) begin
      fail("solver guard host swap", $sformatf("last swap at tx_out from input slot %0d, expected %0d", last_swap_cycle, swap_slot + 16));
    end
    set_candidate(result);
    while (cycle < swap_slot + 64 + LATENCY + 4) begin
      @(posedge clk_dsp);
    end
    if (swaps_seen != swaps_before + 2 || last_swap_cycle != swap_slot + 64) begin
      fail("solver guard result swap", $sformatf("%0d swaps, the last at tx_out from input slot %0d, expected one more from slot %0d",
                                                 swaps_seen - swaps_before, last_swap_cycle, swap_slot + 64));
    end
    push_write(REG_CTRL, 16'h0000);
    read_set(REG_ACTIVE_SEL, solver);
    check_set("solver guard result active", solver, result);
    poll_state(16'h0038, 16'h0000, 60000, 100, taken, value);
    orx_mode = ORX_OFF;
    background = BG_RANDOM;
    settle();
  endtask

  // R4 and the singular case
  task automatic test_learn_reject();
    logic [15:0] status;
    coef_set_t solver;
    coef_set_t previous;
    coef_set_t host;
    coef_set_t active;
    int delta;
    watchdog_cycles = 200000;
    start_block();

    // all-zero stream: discarded, nothing changes
    load_learn("zero");
    write_learn_regs();
    host = regs_host_set();
    arm_model(host);
    learn_pass("learn_zero", 0, 1'b0, 1'b1, status, solver);
    if (status != (16'h0001 << CAPTURE_DISCARDED)) begin
      fail("learn_zero STATUS", $sformatf("expected CAPTURE_DISCARDED alone, seen %04h", status));
    end
    check_set("learn_zero solver set unchanged", solver, identity_set());
    read_set(REG_ACTIVE_SEL, active);
    check_set("learn_zero active set unchanged", active, host);
    expect_reg("learn_zero CAPTURES", REG_CAPTURES, 16'd0);
    orx_gap_restart("learn_zero");

    // full-scale stream through a non-identity set: rejected at every delta but one
    load_learn("saturate");
    background = BG_EMPTY;
    clear_status();
    write_learn_regs();
    host = regs_host_set();
    arm_model(host);
    learn_pass("learn_saturate", 0, 1'b0, 1'b1, status, solver);
    if (status[RESULT_REJECTED]) begin
      check_set("learn_saturate solver set unchanged", solver, identity_set());
      if (status != (16'h0001 << RESULT_REJECTED)) begin
        fail("learn_saturate STATUS", $sformatf("expected RESULT_REJECTED alone, seen %04h", status));
      end
    end else if (match_table(solver, 1'b0, delta) != 1) begin
      fail("learn_saturate", $sformatf("STATUS %04h and a solver set that matches no accepted entry", status));
    end
    read_set(REG_ACTIVE_SEL, active);
    check_set("learn_saturate active set unchanged", active, host);
    expect_reg("learn_saturate CAPTURES", REG_CAPTURES, 16'd1);
    orx_gap_restart("learn_saturate");

    // duplicate candidate without diagonal load: a pivot is not positive
    load_learn("singular");
    background = BG_EMPTY;
    clear_status();
    write_learn_regs();
    host = regs_host_set();
    arm_model(host);
    learn_pass("learn_singular", 0, 1'b0, 1'b1, status, solver);
    if (status != (16'h0001 << SOLVE_ABORTED)) begin
      fail("learn_singular STATUS", $sformatf("expected SOLVE_ABORTED alone, seen %04h", status));
    end
    check_set("learn_singular solver set unchanged", solver, identity_set());
    read_set(REG_ACTIVE_SEL, active);
    check_set("learn_singular active set unchanged", active, host);
    orx_gap_restart("learn_singular");

    // Lanes 0 and 1 share a kernel and DIAG_LOAD lies below the last place of G[0][0], so pivot 1 keeps only
    // the last bits of its product. Every delta but 0 saturates.
    load_learn("cancel");
    background = BG_EMPTY;
    clear_status();
    write_learn_regs();
    host = regs_host_set();
    arm_model(host);
    read_set(REG_SOLVER_SEL, previous);
    learn_pass("learn_cancel", 0, 1'b0, 1'b1, status, solver);
    if (status == (16'h0001 << RESULT_REJECTED)) begin
      check_set("learn_cancel solver set unchanged", solver, previous);
    end else if (status != (16'h0001 << RESULT_DROPPED) || match_table(solver, 1'b0, delta) != 1) begin
      fail("learn_cancel", $sformatf("STATUS %04h and a solver set that matches no accepted entry", status));
    end
    read_set(REG_ACTIVE_SEL, active);
    check_set("learn_cancel active set unchanged", active, host);
    orx_gap_restart("learn_cancel");

    // DIAG_LOAD of infinity and NaN abort the solve
    load_learn("basic");
    background = BG_EMPTY;
    clear_status();
    write_learn_regs();
    host = regs_host_set();
    arm_model(host);
    push_write(14'h0025, 16'h0000);
    push_write(14'h0026, 16'h7F80);
    learn_pass("DIAG_LOAD infinity", 0, 1'b0, 1'b1, status, solver);
    if (status != (16'h0001 << SOLVE_ABORTED)) begin
      fail("DIAG_LOAD infinity STATUS", $sformatf("expected SOLVE_ABORTED alone, seen %04h", status));
    end
    orx_gap_restart("DIAG_LOAD infinity");
    background = BG_EMPTY;
    clear_status();
    push_write(14'h0025, 16'h0001);
    push_write(14'h0026, 16'h7FC0);
    learn_pass("DIAG_LOAD NaN", 0, 1'b0, 1'b1, status, solver);
    if (status != (16'h0001 << SOLVE_ABORTED)) begin
      fail("DIAG_LOAD NaN STATUS", $sformatf("expected SOLVE_ABORTED alone, seen %04h", status));
    end
    orx_gap_restart("DIAG_LOAD NaN");
    push_write(14'h0026, 16'h3A80);
    push_write(14'h0025, 16'h0000);

    // energy floors at their exact thresholds, with a gain that saturates the aligned samples
    energy_floors();
    settle();
  endtask

  // A periodic capture holds every sample of the period once, so both energies follow from the period alone.
  task automatic energy_floors();
    logic [15:0] status;
    logic [15:0] floor_orx;
    logic [15:0] floor_target;
    logic [15:0] gain_i = 16'h7000;
    logic [15:0] gain_q = 16'h2000;
    logic [3:0][31:0] window = '0;
    longint energy_orx = 0;
    longint energy_target = 0;
    coef_set_t host = regs_host_set();
    coef_set_t solver;
    for (int n = 0; n < 4 + PERIOD; n++) begin
      logic [31:0] dac;
      window = {window[2:0], learn_tx[n % PERIOD]};
      dac = apply_set(window, host);
      if (n >= 4) begin
        energy_target += magnitude2(dac);
        energy_orx += magnitude2(align_sample(pa_model(dac), gain_i, gain_q));
      end
    end
    floor_orx = 16'(energy_orx >>> 7);
    floor_target = 16'(energy_target >>> 7);
    $display("energy floors: E_orx >> 7 = %0d, E_target >> 7 = %0d", floor_orx, floor_target);
    for (int step = 0; step < 3; step++) begin
      background = BG_EMPTY;
      clear_status();
      push_write(REG_GAIN_I, gain_i);
      push_write(REG_GAIN_Q, gain_q);
      push_write(14'h0023, floor_target + ((step == 2) ? 16'd1 : 16'd0));
      push_write(14'h0024, floor_orx + ((step == 1) ? 16'd1 : 16'd0));
      learn_pass($sformatf("energy floor step %0d", step), 0, 1'b0, 1'b1, status, solver);
      if (status[CAPTURE_DISCARDED] != (step != 0)) begin
        fail("energy floor", $sformatf("step %0d (FLOOR_ORX %0d, FLOOR_TARGET %0d): STATUS %04h", step,
                                       floor_orx + ((step == 1) ? 16'd1 : 16'd0), floor_target + ((step == 2) ? 16'd1 : 16'd0),
                                       status));
      end
      expect_reg($sformatf("energy floor step %0d CAPTURES", step), REG_CAPTURES, (step == 0) ? 16'd1 : 16'd0);
      orx_gap_restart("energy floor");
    end
  endtask

  // Wait for a capture in progress by reading STATE in every slot
  task automatic wait_capture_busy(string name, output bit found);
    int ids [$];
    logic [15:0] value;
    found = 1'b0;
    for (int i = 0; i < 400 && !found; i++) begin
      ids.push_back(push_read(REG_STATE, 1'b0, 16'h0, 16'h0, ""));
      @(posedge clk_dsp);
      while (ids.size() != 0 && answer_value.exists(ids[0])) begin
        value = answer_value[ids.pop_front()];
        if (value[CAPTURE_BUSY]) begin
          found = 1'b1;
        end
      end
    end
    slot_q.delete();
    if (!found) begin
      fail(name, "STATE.CAPTURE_BUSY never seen");
    end
  endtask

  // R5: resets of one side and orx_valid faults in mid-traffic and mid-capture
  task automatic test_orx_faults();
    logic [15:0] status;
    logic [15:0] value;
    coef_set_t solver;
    coef_set_t host;
    int taken;
    bit found;
    watchdog_cycles = 250000;
    start_block();
    load_learn("basic");
    write_learn_regs();
    host = regs_host_set();
    arm_model(host);

    // rst_orx_n alone in mid-capture
    push_write(REG_CTRL, 16'h0001);
    background = BG_PERIODIC;
    wait_drained();
    orx_mode = ORX_ON;
    wait_capture_busy("rst_orx_n mid-capture", found);
    reset_orx(4, 1'b0);
    wait_cycles(60);
    read_reg(REG_STATUS, status);
    if (!status[FIFO_RESTART] || !status[CAPTURE_ABORTED]) begin
      fail("rst_orx_n mid-capture", $sformatf("STATUS %04h, expected FIFO_RESTART and CAPTURE_ABORTED", status));
    end
    expect_reg("rst_orx_n FIFO_RESTARTS", REG_FIFO_RESTARTS, 16'd1);
    expect_reg("rst_orx_n LEARN_EN cleared", REG_CTRL, 16'h0000);
    expect_reg("rst_orx_n CAPTURES", REG_CAPTURES, 16'd0);
    poll_state(16'h0004, 16'h0004, 400, 8, taken, value);
    if (taken < 0) begin
      fail("rst_orx_n FIFO_RUN", "the FIFO did not run again after rst_orx_n");
    end
    wait_cycles(2000);
    expect_reg("no restart after rst_orx_n", REG_FIFO_RESTARTS, 16'd1);

    // learning works again after re-enable
    clear_status();
    push_write(REG_CTRL, 16'h0001);
    wait_cycles(1000);
    push_write(REG_CTRL, 16'h0000);
    poll_state(16'h0038, 16'h0000, 60000, 100, taken, value);
    read_reg(REG_STATUS, status);
    expect_reg("capture after rst_orx_n", REG_CAPTURES, 16'd1);
    expect_reg("GRAM_CYCLES after rst_orx_n", REG_GRAM_CYCLES, 16'(GRAM_CYCLES));
    if ((status & 16'h001E) == 16'h0) begin
      fail("result after rst_orx_n", $sformatf("STATUS %04h shows no decision", status));
    end

    // orx_valid gap in mid-capture
    clear_status();
    push_write(REG_CTRL, 16'h0001);
    wait_capture_busy("gap mid-capture", found);
    orx_mode = ORX_OFF;
    repeat (6) @(posedge clk_orx);
    orx_mode = ORX_ON;
    wait_cycles(60);
    read_reg(REG_STATUS, status);
    if (!status[FIFO_RESTART] || !status[CAPTURE_ABORTED]) begin
      fail("orx_valid gap mid-capture", $sformatf("STATUS %04h, expected FIFO_RESTART and CAPTURE_ABORTED", status));
    end
    expect_reg("gap FIFO_RESTARTS", REG_FIFO_RESTARTS, 16'd1);
    expect_reg("gap LEARN_EN cleared", REG_CTRL, 16'h0000);
    poll_state(16'h0004, 16'h0004, 400, 8, taken, value);
    if (taken < 0) begin
      fail("gap FIFO_RUN", "the FIFO did not run again after a gap");
    end

    // overflow: clk_orx runs at twice the clk_dsp period for a while
    clear_status();
    wait_cycles(200);
    orx_mode = ORX_BURST;
    @(posedge clk_orx);
    half_orx_ns = 2.0 * half_dsp_ns;
    repeat (40) @(posedge clk_orx);
    half_orx_ns = 3.0 * half_dsp_ns;
    orx_mode = ORX_ON;
    wait_cycles(100);
    read_reg(REG_STATUS, status);
    if (!status[FIFO_RESTART]) begin
      fail("FIFO overflow", $sformatf("STATUS %04h without FIFO_RESTART", status));
    end
    read_reg(REG_FIFO_RESTARTS, value);
    if (value == 16'd0) begin
      fail("FIFO overflow", "FIFO_RESTARTS did not count");
    end
    poll_state(16'h0004, 16'h0004, 400, 8, taken, value);
    if (taken < 0) begin
      fail("overflow FIFO_RUN", "the FIFO did not run again after an overflow");
    end
    read_reg(REG_FIFO_RESTARTS, status);
    wait_cycles(2000);
    expect_reg("no restart after overflow", REG_FIFO_RESTARTS, status);

    // rst_dsp_n alone in mid-capture, with traffic on both sides
    clear_status();
    push_write(REG_CTRL, 16'h0001);
    wait_capture_busy("rst_dsp_n mid-capture", found);
    assert_dsp_reset();
    expect_reg("first access after rst_dsp_n", REG_CTRL, 16'h0000);
    expect_reg("STATUS after rst_dsp_n", REG_STATUS, 16'h0000, 16'h01DF);
    expect_reg("CAPTURES after rst_dsp_n", REG_CAPTURES, 16'h0000);
    expect_reg("HOST_SEL[1] after rst_dsp_n", REG_HOST_SEL + 14'd1, 16'd24);
    expect_reg("ACTIVE_COEF_I[0] after rst_dsp_n", REG_ACTIVE_COEF_I, 16'd4096);
    wait_cycles(24);
    release_dsp_reset();
    wait_taken();
    settle();
    poll_state(16'h0004, 16'h0004, 400, 8, taken, value);
    if (taken < 0) begin
      fail("rst_dsp_n FIFO_RUN", "the FIFO did not run again after rst_dsp_n");
    end
    expect_reg("GRAM_CYCLES cleared by rst_dsp_n", REG_GRAM_CYCLES, 16'h0000);
    clear_status();
    write_learn_regs();
    arm_model(host);
    push_write(REG_CTRL, 16'h0001);
    wait_cycles(1000);
    push_write(REG_CTRL, 16'h0000);
    poll_state(16'h0038, 16'h0000, 60000, 100, taken, value);
    expect_reg("capture after rst_dsp_n", REG_CAPTURES, 16'd1);
    expect_reg("GRAM_CYCLES after rst_dsp_n", REG_GRAM_CYCLES, 16'(GRAM_CYCLES));
    settle();

    stale_result();
  endtask

  // C2: a FIFO restart while the engine reads a capture, and LEARN_EN set again before that capture's result
  // arrives. The result must be dropped by its epoch alone, and the next capture must be committed.
  task automatic stale_result();
    int offset;
    int calibration_delay;
    int start;
    int taken;
    logic [15:0] status;
    logic [15:0] value;
    logic [15:0] restarts;
    coef_set_t host;
    coef_set_t result;
    coef_set_t seen;
    push_write(REG_CTRL, 16'h0000);
    orx_gap_restart("stale result");
    background = BG_EMPTY;
    clear_status();
    calibrate(offset, calibration_delay);
    if (offset < 0) begin
      return;
    end
    orx_gap_restart("stale result calibration");

    load_learn("basic");
    background = BG_EMPTY;
    clear_status();
    write_learn_regs();
    host = regs_host_set();
    arm_model(host);
    result = table_set(0, host);
    push_write(REG_TARGET_DELAY, 16'((PERIOD - offset) % PERIOD));
    push_write(REG_CTRL, 16'h0001);
    wait_drained();
    background = BG_PERIODIC;
    wait_cycles((PERIOD - offset) % PERIOD + 400);
    orx_mode = ORX_ON;
    start = cycle;

    // restart by an orx_valid gap once the first capture is handed over
    wait_cycles(1000);
    read_reg(REG_FIFO_RESTARTS, restarts);
    orx_mode = ORX_OFF;
    poll_state(16'h0004, 16'h0000, 400, 4, taken, value);
    orx_mode = ORX_ON;
    poll_state(16'h0004, 16'h0004, 400, 8, taken, value);
    if (taken < 0) begin
      fail("stale result restart", "the FIFO did not run again after the gap");
    end
    expect_reg("stale result restart counted", REG_FIFO_RESTARTS, restarts + 16'd1);
    expect_reg("LEARN_EN cleared by the restart", REG_CTRL, 16'h0000);
    clear_status();

    // learning on again while the engine still reads the first capture, so its result comes later
    push_write(REG_CTRL, 16'h0001);
    expect_reg("LEARN_EN set again", REG_CTRL, 16'h0001);
    expect_reg("first capture still in the engine", REG_STATE, 16'h0010, 16'h0030);
    expect_reg("no result before the re-enable", REG_STATUS, 16'h0000, 16'h00DE);

    // Reads wait until the second capture is taken, so that it holds the periodic stream only.
    while (cycle - start < pass_gram_cycles + 600) begin
      @(posedge clk_dsp);
    end
    poll_status(16'h0001 << RESULT_DROPPED | 16'h0001 << RESULT_COMMITTED, 30000, 500, taken, status);
    $display("stale result: decided %0d cycles after the ORx stream started, STATUS %04h", cycle - start, status);
    expect_reg("LEARN_EN on at the stale decision", REG_CTRL, 16'h0001);
    if (taken < 0 || status[RESULT_COMMITTED] || status[FIFO_RESTART]) begin
      fail("stale result", $sformatf("expected RESULT_DROPPED without a commit or a further restart, STATUS %04h", status));
    end
    expect_reg("stale result COMMITS", REG_COMMITS, 16'd0);
    expect_reg("stale result PENDING", REG_STATE, 16'h0000, 16'h0001);
    read_set(REG_SOLVER_SEL, seen);
    check_set("stale result staged", seen, result);

    // a boundary with nothing pending leaves tx_out on the host set
    push_write(REG_COMMAND, CMD_SYNC);
    read_set(REG_ACTIVE_SEL, seen);
    check_set("active set after the stale result", seen, host);

    // the capture after the restart is committed
    clear_status();
    poll_status(16'h0001 << RESULT_DROPPED | 16'h0001 << RESULT_COMMITTED, 30000, 500, taken, status);
    push_write(REG_CTRL, 16'h0000);
    if (taken < 0 || status[RESULT_DROPPED] || !status[RESULT_COMMITTED]) begin
      fail("learning after the restart", $sformatf("expected RESULT_COMMITTED alone, STATUS %04h", status));
    end
    expect_reg("learning after the restart COMMITS", REG_COMMITS, 16'd1);
    read_set(REG_SOLVER_SEL, seen);
    check_set("learning after the restart result", seen, result);
    settle();
    set_candidate(result);
    push_write(REG_COMMAND, CMD_SYNC);
    wait_cycles(40);
    settle();
    read_set(REG_ACTIVE_SEL, seen);
    check_set("result active after SYNC", seen, result);
    poll_state(16'h0038, 16'h0000, 60000, 100, taken, value);
    orx_mode = ORX_OFF;
    settle();
  endtask

  // Both resets at their minimum lengths, alone and together, released in each clk_dsp cycle of a clk_orx period
  task automatic test_reset_min();
    logic [15:0] value;
    logic [15:0] restarts;
    int taken;
    watchdog_cycles = 60000;
    start_block();
    background = BG_RANDOM;
    orx_mode = ORX_ON;
    arm_model(identity_set());
    for (int phase = 0; phase < 3; phase++) begin
      // together
      @(posedge clk_orx);
      repeat (phase) @(posedge clk_dsp);
      assert_dsp_reset();
      rst_orx_n = 1'b0;
      expect_reg("first access after both resets", REG_TARGET_DELAY, 16'h0000);
      expect_reg("ID after both resets", REG_ID, 16'hD7C1);
      push_write(REG_TARGET_DELAY, 16'h0033);
      expect_reg("write after both resets", REG_TARGET_DELAY, 16'h0033);
      wait_cycles(24);
      rst_orx_n = 1'b1;
      release_dsp_reset();
      wait_taken();
      model_armed = 1'b1;
      settle();
      poll_state(16'h0004, 16'h0004, 400, 8, taken, value);
      if (taken < 0) begin
        fail("both resets FIFO_RUN", $sformatf("the FIFO did not start after both resets (phase %0d)", phase));
      end

      // rst_orx_n alone
      push_write(REG_CTRL, 16'h0001);
      read_reg(REG_FIFO_RESTARTS, restarts);
      @(posedge clk_orx);
      #(0.2 + phase * 2.0 * half_dsp_ns);
      rst_orx_n = 1'b0;
      repeat (4) @(posedge clk_orx);
      #(0.2 + phase * 2.0 * half_dsp_ns);
      rst_orx_n = 1'b1;
      wait_cycles(40);
      read_reg(REG_FIFO_RESTARTS, value);
      if (value != restarts + 16'd1) begin
        fail("rst_orx_n minimum length", $sformatf("FIFO_RESTARTS went from %0d to %0d (phase %0d)", restarts, value, phase));
      end
      expect_reg("rst_orx_n minimum length LEARN_EN", REG_CTRL, 16'h0000);
      poll_state(16'h0004, 16'h0004, 400, 8, taken, value);
      if (taken < 0) begin
        fail("rst_orx_n FIFO_RUN", $sformatf("the FIFO did not start after rst_orx_n (phase %0d)", phase));
      end

      // rst_dsp_n alone
      @(posedge clk_orx);
      repeat (phase) @(posedge clk_dsp);
      assert_dsp_reset();
      expect_reg("first access after rst_dsp_n", REG_ID, 16'hD7C1);
      expect_reg("FIFO_RESTARTS after rst_dsp_n", REG_FIFO_RESTARTS, 16'h0000);
      wait_cycles(24);
      release_dsp_reset();
      wait_taken();
      model_armed = 1'b1;
      settle();
      poll_state(16'h0004, 16'h0004, 400, 8, taken, value);
      if (taken < 0) begin
        fail("rst_dsp_n FIFO_RUN", $sformatf("the FIFO did not start after rst_dsp_n (phase %0d)", phase));
      end
      read_reg(REG_FIFO_RESTARTS, restarts);
      wait_cycles(300);
      expect_reg("FIFO stable after rst_dsp_n", REG_FIFO_RESTARTS, restarts);
      settle();
    end
  endtask

  // R7: rst_dsp_n at minimum length in mid-solve
  task automatic test_reset_solve();
    logic [15:0] value;
    coef_set_t host;
    int taken;
    watchdog_cycles = 120000;
    start_block();
    load_learn("basic");
    write_learn_regs();
    host = regs_host_set();
    arm_model(host);
    push_write(REG_CTRL, 16'h0001);
    wait_drained();
    background = BG_PERIODIC;
    wait_cycles(300);
    orx_mode = ORX_ON;
    wait_cycles(1000);
    push_write(REG_CTRL, 16'h0000);
    poll_state(16'h0020, 16'h0020, 20000, 16, taken, value);
    if (taken < 0) begin
      fail("mid-solve reset", $sformatf("STATE.SOLVER_BUSY never seen (STATE %04h)", value));
    end

    // A phase flop that ran on through these two resets would leave step with clk_slv after one of them at
    // least: 26 clk_dsp edges in reset from a cycle with clk_slv high, then 27 from one with clk_slv low.
    assert_dsp_reset_at(0);
    expect_reg("engine and solver idle after reset", REG_STATE, 16'h0000, 16'h0038);
    expect_reg("GRAM_CYCLES after reset", REG_GRAM_CYCLES, 16'h0000);
    wait_cycles(24);
    release_dsp_reset();
    wait_taken();
    wait_cycles(200);
    expect_reg("engine and solver stay idle", REG_STATE, 16'h0000, 16'h0038);
    expect_reg("no result after reset", REG_STATUS, 16'h0000, 16'h019F);
    expect_reg("GRAM_CYCLES cleared by reset", REG_GRAM_CYCLES, 16'h0000);
    handover_pair("minimum reset", host);

    assert_dsp_reset_at(1);
    wait_cycles(25);
    release_dsp_reset();
    wait_taken();
    wait_cycles(200);
    handover_pair("reset of 25 cycles", host);
    settle();

    hold_phase();
  endtask

  // The solver takes LIN_MIN through a clk_slv hold register. For a whole learning run LIN_MIN is written in
  // every slot, open in the slots whose value the hold registers load (OPEN_PARITY) and shut in the others,
  // where the reads also go. The solver must see only the open value and accept the result. A hold register
  // that loaded in every clk_dsp cycle would pass the shut value on at the next rising clk_slv edge. With a
  // command in every slot the target and the coefficients are zero.
  task automatic hold_phase();
    logic [15:0] value;
    int taken;
    watchdog_cycles = cycle + 60000;
    background = BG_EMPTY;
    learn_settings(LINEAR_SEL);
    clear_status();
    orx_mode = ORX_RANDOM;
    wait_cycles(400);

    lin_toggle = 1'b1;
    push_write(REG_CTRL, 16'h0001);
    poll_state(16'h0001 << CAPTURE_BUSY, 16'h0001 << CAPTURE_BUSY, 2000, 8, taken, value);
    if (taken < 0) begin
      fail("hold phase", $sformatf("no capture started (STATE %04h)", value));
    end
    push_write(REG_CTRL, 16'h0000);
    poll_state(16'h0038, 16'h0000, DECISION_LIMIT, 200, taken, value);
    lin_toggle = 1'b0;
    if (taken < 0) begin
      fail("hold phase", $sformatf("capture, engine or solver still busy (STATE %04h)", value));
    end
    expect_staged("hold phase", LINEAR_SEL);
    orx_mode = ORX_OFF;
    settle();
  endtask

  function automatic int slot_parity(int slot);
    return (slot - dsp_take_cycle) & 1;
  endfunction

  // Asserts rst_dsp_n after the edge of a slot of the given parity, counted from the first slot after the last
  // reset. clk_slv is high in the cycle after an even slot.
  task automatic assert_dsp_reset_at(int parity);
    @(posedge clk_dsp);
    #(0.05);
    if (slot_parity(cycle + 1) != parity) begin
      @(posedge clk_dsp);
      #(0.05);
    end
    assert_dsp_reset();
  endtask

  // Two captures after a reset, each the first since CLEAR. Their CTRL writes lie one slot apart, so the
  // hand-overs fall in both clk_slv phases.
  task automatic handover_pair(string name, coef_set_t host);
    logic [15:0] value;
    logic [15:0] status;
    int taken;
    int busy_first = 0;
    int seen [2] = '{0, 0};
    write_learn_regs();
    arm_model(host);
    push_write(14'h0023, 16'h0000);
    push_write(14'h0024, 16'h0000);
    for (int pass = 0; pass < 2; pass++) begin
      string pass_name = $sformatf("capture %0d after %s", pass + 1, name);
      int busy;
      int handover;
      int rise;
      int parity;
      int expected;
      string side;
      clear_status();
      gram_busy_window(pass_name, pass, busy, handover, rise);
      poll_state(16'h0038, 16'h0000, 60000, 100, taken, value);
      if (taken < 0) begin
        fail(pass_name, $sformatf("engine or solver still busy, STATE %04h", value));
      end
      read_reg(REG_STATUS, status);
      expect_reg({pass_name, " CAPTURES"}, REG_CAPTURES, 16'd1);
      expect_reg({pass_name, " GRAM_CYCLES"}, REG_GRAM_CYCLES, 16'(GRAM_CYCLES));
      if ((status & 16'h001E) == 16'h0) begin
        fail(pass_name, $sformatf("STATUS %04h shows no decision", status));
      end
      if (busy != GRAM_BUSY_CYCLES) begin
        fail("Gram engine time", $sformatf("%s: GRAM_BUSY held for %0d cycles, expected %0d", pass_name, busy,
                                           GRAM_BUSY_CYCLES));
      end
      if (pass == 0) begin
        busy_first = busy;
      end else if (busy != busy_first) begin
        fail("Gram engine time", $sformatf("GRAM_BUSY held for %0d cycles in the first capture after %s, %0d in the second",
                                           busy_first, name, busy));
      end
      if (handover < 0 || rise < 0) begin
        continue;
      end
      parity = slot_parity(handover);
      expected = parity ? GRAM_RISE_ODD : GRAM_RISE_EVEN;
      side = parity ? "odd" : "even";
      $display("%s: hand-over in slot %0d (%s), GRAM_BUSY %0d slots later", pass_name, handover - dsp_take_cycle,
               side, rise - handover);
      if (rise - handover != expected) begin
        fail("Gram engine start", $sformatf("%s: GRAM_BUSY first read 1 %0d slots after the hand-over in %s slot %0d, expected %0d",
                                            pass_name, rise - handover, side, handover - dsp_take_cycle, expected));
      end
      seen[parity]++;
    end
    if (seen[0] == 0 || seen[1] == 0) begin
      fail("Gram engine start", $sformatf("hand-overs after %s came in %0d even and %0d odd slots, both are needed",
                                          name, seen[0], seen[1]));
    end
  endtask

  // Reads STATE in every slot, so the capture holds no sample and both floors must be 0.
  // LEARN_EN is cleared as soon as the capture is seen, so no second capture follows. The LEARN_EN write goes
  // in a slot of the given parity. The hand-over is the first slot whose read shows CAPTURE_BUSY low again.
  task automatic gram_busy_window(string name, int parity, output int length, output int handover, output int rise);
    int ids [$];
    int fall = -1;
    bit capture_seen = 1'b0;
    bit stop_sent = 1'b0;
    logic [15:0] value;
    length = -1;
    handover = -1;
    rise = -1;
    wait_drained();
    @(posedge clk_dsp);
    #(0.05);
    if (slot_parity(cycle + 1) != parity) begin
      @(posedge clk_dsp);
      #(0.05);
    end
    push_write(REG_CTRL, 16'h0001);
    wait_drained();
    for (int i = 0; i < 12000 && fall < 0; i++) begin
      if (capture_seen && !stop_sent) begin
        push_write(REG_CTRL, 16'h0000);
        stop_sent = 1'b1;
      end else begin
        ids.push_back(push_read(REG_STATE, 1'b0, 16'h0, 16'h0, ""));
      end
      @(posedge clk_dsp);
      while (ids.size() != 0 && answer_value.exists(ids[0])) begin
        int slot = id_slot[ids[0]];
        value = answer_value[ids.pop_front()];
        if (value[CAPTURE_BUSY]) begin
          capture_seen = 1'b1;
        end else if (capture_seen && handover < 0) begin
          handover = slot;
        end
        if (rise < 0 && value[GRAM_BUSY]) begin
          rise = slot;
        end else if (rise >= 0 && fall < 0 && !value[GRAM_BUSY]) begin
          fall = slot;
        end
      end
    end
    slot_q.delete();
    settle();
    if (!stop_sent || fall < 0) begin
      fail(name, $sformatf("no capture with a Gram pass seen (rise %0d, fall %0d)", rise, fall));
      return;
    end
    length = fall - rise;
    $display("%s: GRAM_BUSY for %0d cycles", name, length);
  endtask

  // TX_CLIPPED
  // Lane 0 doubles tap 0 (8191/4096) and lane 1 adds tap 1 once, so the sample before the one under test trims
  // each sum by single units.
  function automatic coef_set_t trim_set();
    coef_set_t result = identity_set();
    result.coef_i[0] = 14'd8191;
    result.sel[1] = 5'd6;
    result.coef_i[1] = 14'd1;
    return result;
  endfunction

  // Lane 0 doubles tap 1, so a slot after a large sample would clip as a sample whatever it carries
  function automatic coef_set_t echo_set();
    coef_set_t result = identity_set();
    result.sel[0] = 5'd6;
    result.coef_i[0] = 14'd8191;
    result.sel[1] = 5'd0;
    result.coef_i[1] = 14'd4096;
    return result;
  endfunction

  task automatic commit_set(coef_set_t set);
    coef_set_t active;
    write_set(REG_HOST_SEL, set);
    push_write(REG_COMMAND, CMD_COMMIT | CMD_SYNC);
    arm_model(set);
    read_set(REG_ACTIVE_SEL, active);
    check_set("clip set active", active, set);
  endtask

  function automatic void push_zeros(int count);
    repeat (count) void'(push_sample(32'h0));
  endfunction

  // Slot spacing of a marked sequence
  function automatic void check_place(string name, int id, int reference, int offset);
    if (id_slot[id] != id_slot[reference] + offset) begin
      fail(name, $sformatf("a word went in slot %0d, not in slot %0d of the sequence", id_slot[id], id_slot[reference] + offset));
    end
  endfunction

  // One clip vector after a CLEAR
  task automatic clip_vector(string name, logic [31:0] lead, logic [31:0] sample, longint want_i, longint want_q,
                             bit clipped);
    logic [3:0][31:0] window = {64'h0, lead, sample};
    longint part_si;
    longint part_sq;
    apply_sums(window, trim_set(), part_si, part_sq);
    if (part_si != want_i || part_sq != want_q || apply_clips(window, trim_set()) != clipped
        || apply_clips({96'h0, lead}, trim_set())) begin
      fail("clip vector", $sformatf("%s: the sums are (%0d, %0d), not (%0d, %0d), or the lead sample clips", name, part_si,
                                    part_sq, want_i, want_q));
    end
    push_write(REG_COMMAND, CMD_CLEAR);
    void'(push_sample(lead));
    void'(push_sample(sample));
    push_zeros(19);
    expect_reg(name, REG_STATUS, clipped ? 16'h0001 << TX_CLIPPED : 16'h0000);
  endtask

  task automatic clip_limits();
    clip_vector("real part alone clipped", 32'h0, sample_word(30000, -1000), 59993, -2000, 1'b1);
    clip_vector("imaginary part alone clipped", 32'h0, sample_word(-1000, -30000), -2000, -59993, 1'b1);
    clip_vector("both parts clipped", 32'h0, sample_word(-30000, 30000), -59993, 59993, 1'b1);
    clip_vector("real part at 32767", sample_word(6144, 0), sample_word(16385, 0), 32767, 0, 1'b0);
    clip_vector("real part at 32768", sample_word(6145, 0), sample_word(16385, 0), 32768, 0, 1'b1);
    clip_vector("real part at -32768", sample_word(-2050, 0), sample_word(-16386, 0), -32768, 0, 1'b0);
    clip_vector("real part at -32769", sample_word(-2051, 0), sample_word(-16386, 0), -32769, 0, 1'b1);
    clip_vector("imaginary part at 32767", sample_word(0, 6144), sample_word(0, 16385), 0, 32767, 1'b0);
    clip_vector("imaginary part at 32768", sample_word(0, 6145), sample_word(0, 16385), 0, 32768, 1'b1);
    clip_vector("imaginary part at -32768", sample_word(0, -2050), sample_word(0, -16386), 0, -32768, 1'b0);
    clip_vector("imaginary part at -32769", sample_word(0, -2051), sample_word(0, -16386), 0, -32769, 1'b1);
    clip_vector("both parts at their limits", sample_word(6144, -2050), sample_word(16385, -16386), 32767, -32768, 1'b0);
    clip_vector("real part at 32768, imaginary at -32768", sample_word(6145, -2050), sample_word(16385, -16386), 32768,
                -32768, 1'b1);
    clip_vector("real part at 32767, imaginary at -32769", sample_word(6144, -2051), sample_word(16385, -16386), 32767,
                -32769, 1'b1);
    settle();
  endtask

  // Setting edge against STATUS reads
  task automatic clip_timing();
    int sample_id;
    int early_id;
    int first_id;
    logic [15:0] value;
    push_write(REG_COMMAND, CMD_CLEAR);
    push_zeros(16);
    void'(push_sample(sample_word(6145, 0)));
    sample_id = push_sample(sample_word(16385, 0));
    push_zeros(13);
    early_id = push_read(REG_STATUS, 1'b1, 16'h0000, 16'hFFFF, "STATUS read in the cycle that sets TX_CLIPPED");
    first_id = push_read(REG_STATUS, 1'b1, 16'h0001 << TX_CLIPPED, 16'hFFFF, "first STATUS read with TX_CLIPPED");
    wait_answer(first_id, value);
    check_place("clip timing", early_id, sample_id, 14);
    check_place("clip timing", first_id, sample_id, 15);
    if (id_out[first_id] - id_out[sample_id] != 15) begin
      fail("TX_CLIPPED answer time", $sformatf("the first answer with TX_CLIPPED left tx_out %0d cycles after the clipped sample, expected 15",
                                               id_out[first_id] - id_out[sample_id]));
    end
    settle();
  endtask

  // CLEAR around the setting edge
  task automatic clip_clear(string name, int clear_offset, logic [15:0] first_read, logic [15:0] late_read);
    int sample_id;
    int clear_id;
    int read_id;
    logic [15:0] value;
    push_zeros(16);
    void'(push_sample(sample_word(16385, -16386)));
    sample_id = push_sample(sample_word(16385, -16386));
    push_zeros(clear_offset - 1);
    clear_id = push_marked_write(REG_COMMAND, CMD_CLEAR);
    read_id = push_read(REG_STATUS, 1'b1, first_read, 16'hFFFF, name);
    push_zeros(20);
    expect_reg({name, ", later read"}, REG_STATUS, late_read);
    wait_answer(read_id, value);
    check_place(name, clear_id, sample_id, clear_offset);
    check_place(name, read_id, sample_id, clear_offset + 1);
    push_write(REG_COMMAND, CMD_CLEAR);
    settle();
  endtask

  // Command and empty slots after a large sample
  task automatic clip_other_slots();
    logic [31:0] peak = sample_word(20000, -20000);
    if (apply_clips({64'h0, peak, 32'h0}, echo_set()) != 1'b1 || apply_clips({96'h0, peak}, echo_set())) begin
      fail("clip vector", "the slot after the large sample would not clip as a sample");
    end
    push_write(REG_COMMAND, CMD_CLEAR);
    push_zeros(4);
    void'(push_sample(peak));
    expect_reg("read after a large sample", REG_ID, 16'hD7C1);
    void'(push_sample(32'h0));
    push_zeros(19);
    expect_reg("command slot does not set TX_CLIPPED", REG_STATUS, 16'h0000);

    push_write(REG_COMMAND, CMD_CLEAR);
    push_zeros(4);
    void'(push_sample(peak));
    push_write(REG_TARGET_DELAY, 16'h0011);
    void'(push_sample(32'h0));
    void'(push_sample(peak));
    push_command({2'b11, 14'h0004, 16'h0100});
    void'(push_sample(32'h0));
    push_zeros(19);
    expect_reg("write and no operation do not set TX_CLIPPED", REG_STATUS, 16'h0000);

    push_write(REG_COMMAND, CMD_CLEAR);
    push_zeros(4);
    void'(push_sample(peak));
    push_empty(1'b0, peak);
    void'(push_sample(32'h0));
    void'(push_sample(peak));
    push_empty(1'b1, peak);
    void'(push_sample(32'h0));
    push_zeros(19);
    expect_reg("empty slot does not set TX_CLIPPED", REG_STATUS, 16'h0000);

    push_write(REG_COMMAND, CMD_CLEAR);
    push_zeros(4);
    void'(push_sample(peak));
    void'(push_sample(32'h0));
    push_zeros(19);
    expect_reg("sample slot after a large sample sets TX_CLIPPED", REG_STATUS, 16'h0001 << TX_CLIPPED);
    settle();
  endtask

  // Random traffic against the bench copy
  task automatic clip_random(int count);
    for (int i = 0; i < count; i++) begin
      int pick = $urandom_range(99);
      if (pick < 8) begin
        push_write(REG_COMMAND, CMD_CLEAR);
      end else if (pick < 28) begin
        void'(push_read(REG_STATUS, 1'b1, 16'h0000, 16'hFEFF, "STATUS in random traffic"));
      end else if (pick < 33) begin
        push_empty($urandom_range(1), $urandom);
      end else if (pick < 40) begin
        void'(push_sample($urandom));
      end else begin
        void'(push_sample(sample_word(int'($urandom_range(16000)) - 8000, int'($urandom_range(16000)) - 8000)));
      end
    end
    settle();
  endtask

  // rst_dsp_n alone with clips in flight
  task automatic clip_dsp_reset();
    logic [31:0] peak = sample_word(-20000, 20000);
    logic [15:0] value;
    int taken;
    orx_mode = ORX_ON;
    poll_state(16'h0001 << FIFO_RUN, 16'h0001 << FIFO_RUN, 400, 8, taken, value);
    if (taken < 0) begin
      fail("clip reset FIFO_RUN", $sformatf("the FIFO did not run (STATE %04h)", value));
    end
    push_write(REG_COMMAND, CMD_CLEAR);
    push_write(REG_COMMAND, CMD_COMMIT);
    push_write(REG_COMMAND, CMD_COMMIT);
    for (int i = 0; i < 80; i++) begin
      void'(push_sample((i % 2 == 0) ? peak : 32'h0));
      if (i == 30) begin
        expect_reg("STATUS before rst_dsp_n", REG_STATUS, 16'h0001 << TX_CLIPPED | 16'h0001 << COMMIT_REFUSED);
      end
    end
    while (slot_q.size() > 16) begin
      @(posedge clk_dsp);
    end
    assert_dsp_reset();
    expect_reg("STATUS in the first slot after rst_dsp_n", REG_STATUS, 16'h0000);
    push_zeros(20);
    expect_reg("STATUS after the samples in flight at rst_dsp_n", REG_STATUS, 16'h0000, 16'hFFFF & ~(16'h0001 << FIFO_RESTART));
    wait_cycles(24);
    release_dsp_reset();
    wait_taken();
    settle();
    orx_mode = ORX_OFF;
  endtask

  task automatic test_clip();
    watchdog_cycles = 20000;
    start_block();
    expect_reg("PARAM version 2", REG_PARAM, PARAM_VALUE);
    expect_reg("STATUS after reset", REG_STATUS, 16'h0000);

    commit_set(trim_set());
    clip_limits();
    clip_timing();
    clip_clear("CLEAR ahead of the setting edge", 13, 16'h0000, 16'h0001 << TX_CLIPPED);
    clip_clear("CLEAR in the cycle that sets TX_CLIPPED", 14, 16'h0001 << TX_CLIPPED, 16'h0001 << TX_CLIPPED);
    clip_clear("CLEAR one slot after the setting edge", 15, 16'h0000, 16'h0000);

    commit_set(echo_set());
    clip_other_slots();
    clip_random(3000);
    clip_dsp_reset();
  endtask

  // MAIN
  initial begin
    model_reset();
    #1;
    $display("test %s, clk_dsp half period %0.3f ns, clk_orx phase %0d ps", test_name, half_dsp_ns, orx_phase_ps);
    case (test_name)
      "identity": test_identity();
      "config": test_config();
      "swap": test_swap();
      "workload": test_workload();
      "learn_basic": test_learn_basic();
      "learn_host": test_learn_host();
      "learn_sweep": test_learn_sweep();
      "learn_reject": test_learn_reject();
      "orx_faults": test_orx_faults();
      "reset_min": test_reset_min();
      "reset_solve": test_reset_solve();
      "clip": test_clip();
      default: fail("plusargs", {"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
