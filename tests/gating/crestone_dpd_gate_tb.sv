// Port-level checks of the clock-gated registers across resets and an aborted capture.
module crestone_dpd_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dpd_tb_pkg::*;

  localparam int RESET_CYCLES = 24;
  localparam int ANSWER_LIMIT = 64;

  localparam logic [13:0] REG_FLOOR_TARGET = 14'h0023;
  localparam logic [13:0] REG_FLOOR_ORX = 14'h0024;
  localparam logic [13:0] REG_DIAG_LO = 14'h0025;
  localparam logic [13:0] REG_DIAG_HI = 14'h0026;

  localparam logic [15:0] BUSY_MASK = 16'h0038;       // CAPTURE_BUSY, GRAM_BUSY, SOLVER_BUSY
  localparam logic [15:0] ABORT_STATUS = 16'h0060;    // FIFO_RESTART, CAPTURE_ABORTED
  localparam logic [15:0] VERDICT_MASK = 16'h0098;    // SOLVE_ABORTED, RESULT_REJECTED, RESULT_COMMITTED
  localparam int DECISION_LIMIT = 40000;
  localparam int WATCHDOG_CYCLES = 100000;

  // Cycles from the LEARN_EN write to the end of the ORx stream: the FIFO
  // restarts some 20 cycles later, in the rows of the capture
  localparam int ROWS_GAP = 40;

  // Only linear candidates (taps 0 to 3, plain and conjugate), so that a
  // capture of uncorrelated streams gives a well-conditioned Gram matrix and
  // small coefficients
  localparam logic [LANES-1:0][4:0] LINEAR_SEL = {5'd19, 5'd13, 5'd7, 5'd1, 5'd18, 5'd12, 5'd6, 5'd0};

  // PLUSARGS AND CLOCKS
  real period_ns = 0.678168;
  real half_dsp_ns;

  logic clk_dsp = 1'b0;
  logic clk_orx = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_dsp_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    fork
      forever begin
        #(half_dsp_ns);
        clk_dsp = ~clk_dsp;
      end
      begin
        #0.25;
        forever begin
          #(3.0 * half_dsp_ns);
          clk_orx = ~clk_orx;
        end
      end
    join_none
  end

  // DUT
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
  wire  [15:0] scan_out;

  crestone_dpd dut (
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
    .scan_clk     (1'b0),
    .rst_dsp_n    (rst_dsp_n),
    .rst_orx_n    (rst_orx_n),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'h0),
    .scan_out     (scan_out)
  );

  // REPORTING
  int cycle = 0;
  int errors = 0;
  int reads = 0;

  function automatic void fail(string check, string detail);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %s: %s (cycle %0d)", check, detail, cycle);
    end
  endfunction

  task automatic finish_bench();
    $display("gate bench: %0d register reads compared, ended at cycle %0d", reads, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("gate bench found %0d errors", errors);
    end
    $finish;
  endtask

  always @(posedge clk_dsp) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog", $sformatf("no end within %0d cycles", WATCHDOG_CYCLES));
      finish_bench();
    end
  end

  // SLOT DRIVER AND MONITOR
  // Inputs change and outputs are sampled on the falling edge. Each valid
  // output word answers the oldest valid input word in flight.
  typedef struct {
    logic        flag;
    logic [31:0] data;
    int          id;
  } slot_t;

  slot_t slot_q [$];
  slot_t flight_q [$];
  logic [15:0] answer [int];
  int next_id = 1;
  bit driving = 1'b0;
  bit samples_on = 1'b0;

  always @(negedge clk_dsp) begin
    if (tx_out_valid === 1'b1) begin
      if (flight_q.size() == 0) begin
        fail("tx_out", $sformatf("word %08h with no input word in flight", tx_out_data));
      end else begin
        slot_t done;
        done = flight_q.pop_front();
        if (tx_out_flag !== done.flag) begin
          fail("tx_out flag", $sformatf("input word %08h came out with flag %b", done.data, tx_out_flag));
        end else if (done.id != 0) begin
          answer[done.id] = tx_out_data[15:0];
        end
      end
    end

    tx_in_valid = 1'b0;
    tx_in_flag = 1'b0;
    tx_in_data = $urandom;
    if (driving) begin
      slot_t s;
      if (slot_q.size() != 0) begin
        s = slot_q.pop_front();
      end else if (samples_on) begin
        s.flag = 1'b0;
        s.data = random_sample();
        s.id = 0;
      end else begin
        s.flag = 1'b0;
        s.id = -1;
      end
      if (s.id >= 0) begin
        tx_in_valid = 1'b1;
        tx_in_flag = s.flag;
        tx_in_data = s.data;
        flight_q.push_back(s);
      end
    end
  end

  function automatic logic [31:0] random_sample();
    return sample_word(longint'($urandom_range(4000)) - 2000, longint'($urandom_range(4000)) - 2000);
  endfunction

  function automatic void push_write(logic [13:0] address, logic [15:0] data);
    slot_t s;
    s.flag = 1'b1;
    s.data = cmd_write(address, data);
    s.id = 0;
    slot_q.push_back(s);
  endfunction

  function automatic int push_read(logic [13:0] address);
    slot_t s;
    s.flag = 1'b1;
    s.data = cmd_read(address);
    s.id = next_id++;
    slot_q.push_back(s);
    return s.id;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_dsp);
  endtask

  task automatic wait_answer(int id, output logic [15:0] value);
    int waited = 0;
    while (!answer.exists(id) && waited < slot_q.size() + ANSWER_LIMIT) begin
      @(posedge clk_dsp);
      waited++;
    end
    value = answer.exists(id) ? answer[id] : 16'hDEAD;
    if (!answer.exists(id)) begin
      fail("answer", $sformatf("no answer to read %0d", id));
    end
  endtask

  task automatic read_reg(logic [13:0] address, output logic [15:0] value);
    wait_answer(push_read(address), value);
  endtask

  task automatic expect_reg(string name, logic [13:0] address, logic [15:0] expected, logic [15:0] mask = 16'hFFFF);
    logic [15:0] value;
    read_reg(address, value);
    reads++;
    if ((value & mask) !== (expected & mask)) begin
      fail(name, $sformatf("address %04h reads %04h, expected %04h (mask %04h)", address, value, expected, mask));
    end
  endtask

  // A set read through its three pages, from the selection page at base
  task automatic read_set(logic [13:0] base, output coef_set_t set);
    int ids [3][LANES];
    logic [15:0] value;
    for (int k = 0; k < LANES; k++) begin
      for (int page = 0; page < 3; page++) begin
        ids[page][k] = push_read(base + 14'(page * 16'h0100 + k));
      end
    end
    for (int k = 0; k < LANES; k++) begin
      wait_answer(ids[0][k], value);
      set.sel[k] = value[4:0];
      wait_answer(ids[1][k], value);
      set.coef_i[k] = value[13:0];
      wait_answer(ids[2][k], value);
      set.coef_q[k] = value[13:0];
    end
    reads += 3 * LANES;
  endtask

  function automatic string set_text(coef_set_t set);
    string text = "";
    for (int k = 0; k < LANES; k++) begin
      text = {text, $sformatf(" %0d:(%0d,%0d)", set.sel[k], signed'(set.coef_i[k]), signed'(set.coef_q[k]))};
    end
    return text;
  endfunction

  // ORX STREAM
  bit orx_on = 1'b0;

  always @(negedge clk_orx) begin
    orx_valid = orx_on;
    orx_data = {random_sample(), random_sample(), random_sample()};
  end

  // RESETS
  // rst_dsp_n is asserted and released 100 ps after a rising edge, like the
  // locked bench, and its first slot is driven for the third edge after it.
  task automatic dsp_reset(int length);
    @(posedge clk_dsp);
    #0.1;
    rst_dsp_n = 1'b0;
    driving = 1'b0;
    samples_on = 1'b0;
    slot_q.delete();
    flight_q.delete();
    wait_cycles(length);
    #0.1;
    rst_dsp_n = 1'b1;
    wait_cycles(2);
    driving = 1'b1;
  endtask

  // RESET VALUES
  task automatic check_reset_values(string when);
    coef_set_t set;
    string names [3] = '{"host", "active", "solver staging"};
    logic [13:0] bases [3] = '{REG_HOST_SEL, REG_ACTIVE_SEL, REG_SOLVER_SEL};

    for (int i = 0; i < 3; i++) begin
      read_set(bases[i], set);
      if (set !== identity_set()) begin
        fail({names[i], " set ", when}, $sformatf("reads%s, expected the identity set", set_text(set)));
      end
    end
    expect_reg({"TARGET_DELAY ", when}, REG_TARGET_DELAY, 16'h0000);
    expect_reg({"GAIN_I ", when}, REG_GAIN_I, 16'h4000);
    expect_reg({"GAIN_Q ", when}, REG_GAIN_Q, 16'h0000);
    expect_reg({"FLOOR_TARGET ", when}, REG_FLOOR_TARGET, 16'd64);
    expect_reg({"FLOOR_ORX ", when}, REG_FLOOR_ORX, 16'd64);
    expect_reg({"DIAG_LOAD low ", when}, REG_DIAG_LO, 16'h0000);
    expect_reg({"DIAG_LOAD high ", when}, REG_DIAG_HI, 16'h3A80);
    expect_reg({"LIN_MIN ", when}, REG_LIN_MIN, 16'd2048);
    expect_reg({"LIN_MAX ", when}, REG_LIN_MAX, 16'd8191);
    expect_reg({"SYM_LEN low ", when}, REG_SYM_LEN_LO, 16'(52608));
    expect_reg({"SYM_LONG low ", when}, REG_SYM_LONG_LO, 16'(53376 & 16'hFFFF));
    expect_reg({"SYM_PERIOD ", when}, REG_SYM_PERIOD, 16'd14);
  endtask

  // LEARNING
  // One capture of uncorrelated TX and ORx streams with both energy floors
  // at 0. The solver's verdict then depends on the LIN range alone: opened,
  // the result reaches the staging set, and at its reset value the linear
  // coefficient, some hundred counts, is rejected.
  task automatic learn_once(string name, output logic [15:0] status);
    logic [15:0] value;
    int start;

    push_write(REG_COMMAND, CMD_CLEAR);
    push_write(REG_CTRL, 16'h0001);
    start = cycle;
    do begin
      wait_cycles(8);
      read_reg(REG_STATE, value);
    end while (!value[CAPTURE_BUSY] && cycle - start < 2000);
    push_write(REG_CTRL, 16'h0000);
    if (!value[CAPTURE_BUSY]) begin
      fail(name, $sformatf("no capture started (STATE %04h)", value));
    end

    start = cycle;
    do begin
      wait_cycles(200);
      read_reg(REG_STATE, value);
    end while ((value & BUSY_MASK) != 16'h0 && cycle - start < DECISION_LIMIT);
    read_reg(REG_STATUS, status);
    $display("%s: STATUS %04h after %0d cycles", name, status, cycle - start);
    if ((value & BUSY_MASK) != 16'h0) begin
      fail(name, $sformatf("capture, engine or solver still busy (STATE %04h)", value));
    end
  endtask

  // An ORx gap in the rows of a capture must abort it and leave nothing
  // behind: no capture handed over or discarded later, and a fresh one
  // once learning is enabled again.
  task automatic aborted_capture();
    logic [15:0] value;

    push_write(REG_COMMAND, CMD_CLEAR);
    push_write(REG_CTRL, 16'h0001);
    while (slot_q.size() != 0) begin
      @(posedge clk_dsp);
    end
    wait_cycles(ROWS_GAP);
    orx_on = 1'b0;
    wait_cycles(400);

    expect_reg("STATUS after an aborted capture", REG_STATUS, ABORT_STATUS);
    expect_reg("CAPTURES after an aborted capture", REG_CAPTURES, 16'h0000);
    expect_reg("CTRL after an aborted capture", REG_CTRL, 16'h0000);
    read_reg(REG_STATE, value);
    if ((value & BUSY_MASK) != 16'h0) begin
      fail("STATE after an aborted capture", $sformatf("STATE %04h: capture, engine or solver busy", value));
    end
    orx_on = 1'b1;
    wait_cycles(400);
  endtask

  task automatic learn_sequence();
    logic [15:0] status;
    coef_set_t staged;
    coef_set_t set;

    for (int k = 0; k < LANES; k++) begin
      push_write(REG_HOST_SEL + 14'(k), {11'h0, LINEAR_SEL[k]});
    end
    push_write(REG_COMMAND, CMD_COMMIT | CMD_SYNC);
    push_write(REG_FLOOR_TARGET, 16'h0000);
    push_write(REG_FLOOR_ORX, 16'h0000);
    push_write(REG_LIN_MIN, 16'h2000);
    push_write(REG_LIN_MAX, 16'h1FFF);
    push_write(REG_TARGET_DELAY, 16'd2);
    samples_on = 1'b1;
    orx_on = 1'b1;
    wait_cycles(400);

    aborted_capture();

    learn_once("staged result", status);
    if (!status[RESULT_DROPPED] || (status & VERDICT_MASK) != 16'h0) begin
      fail("staged result", $sformatf("STATUS %04h: no result reached the staging set", status));
    end
    expect_reg("CAPTURES after the staged result", REG_CAPTURES, 16'h0001);
    read_set(REG_SOLVER_SEL, staged);
    $display("staged result: staging set%s", set_text(staged));
    if (staged.sel != LINEAR_SEL) begin
      fail("staged result", $sformatf("staging set%s does not carry the captured selection", set_text(staged)));
    end

    push_write(REG_LIN_MIN, 16'd2048);
    push_write(REG_LIN_MAX, 16'd8191);
    learn_once("rejected result", status);
    if (!status[RESULT_REJECTED]) begin
      fail("rejected result", $sformatf("STATUS %04h without RESULT_REJECTED", status));
    end
    read_set(REG_SOLVER_SEL, set);
    if (set !== staged) begin
      fail("rejected result", $sformatf("staging set%s changed", set_text(set)));
    end

    samples_on = 1'b0;
    orx_on = 1'b0;
    wait_cycles(40);
  endtask

  // A reset with the engine and the solver idle must still reach their
  // registers through the gates, or clk_dsp takes a stale solver toggle for a
  // new event once clk_slv runs again. FIFO_RESTART is masked, since the
  // specification leaves it open after a reset.
  task automatic check_quiet_status();
    wait_cycles(200);
    expect_reg("STATUS after a reset", REG_STATUS, 16'h0000, 16'hFFDF);
    expect_reg("GRAM_CYCLES after a reset", REG_GRAM_CYCLES, 16'h0000);
  endtask

  // TEST
  initial begin
    string test_name;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "gated_state";
    end
    if (test_name != "gated_state") begin
      fail("plusargs", {"unknown test ", test_name});
      finish_bench();
    end

    wait_cycles(30);
    rst_orx_n = 1'b1;
    #0.1;
    rst_dsp_n = 1'b1;
    wait_cycles(2);
    driving = 1'b1;
    check_reset_values("after power-up");

    learn_sequence();
    dsp_reset(RESET_CYCLES);
    check_reset_values("after a reset");
    check_quiet_status();
    finish_bench();
  end

endmodule
