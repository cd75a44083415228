// Learning activity and clock gate assertions beside the locked testbench.
module gating_monitor;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef CRESTONE_DPD_K4
  localparam int K = 4;
`else
  localparam int K = 8;
`endif

  // ORx pipeline edges before a row is taken: align 3, basis 6 and its three
  // older taps, crossbar 2
  localparam int PIPELINE_EDGES = 14;

  // Capture states, in the order of dpd_capture's state type
  localparam logic [2:0] CAPTURE_IDLE = 3'd0;
  localparam logic [2:0] CAPTURE_OWNED = 3'd4;

  // Scalar register offsets behind the bank gate
  localparam logic [7:0] ADDR_TARGET_DELAY = 8'h20;
  localparam logic [7:0] ADDR_GAIN_I = 8'h21;
  localparam logic [7:0] ADDR_GAIN_Q = 8'h22;
  localparam logic [7:0] ADDR_FLOOR_TARGET = 8'h23;
  localparam logic [7:0] ADDR_FLOOR_ORX = 8'h24;
  localparam logic [7:0] ADDR_DIAG_LO = 8'h25;
  localparam logic [7:0] ADDR_DIAG_HI = 8'h26;
  localparam logic [7:0] ADDR_LIN_MIN = 8'h27;
  localparam logic [7:0] ADDR_LIN_MAX = 8'h28;

  wire clk = crestone_dpd_tb.dut.clk_dsp_root;
  wire rst_n = crestone_dpd_tb.dut.rst_dsp_sync_n;
  wire test_enable = crestone_dpd_tb.dut.scan_en;

  int cycle = 0;
  string mode;

  // The assertions read the enables, which the open run leaves as they are
  // while it forces the cells, so they are checked in the gated run alone.
  bit checking = 1'b0;
  int failures = 0;

  default disable iff (!checking);

  function automatic void failed(string name);
    failures++;
    if (failures <= 20) begin
      $display("gating: assertion %s failed at cycle %0d", name, cycle);
    end
    if (failures == 1) begin
      $error("gating: clock gate assertion failed");
    end
  endfunction

  initial begin
    if (!$value$plusargs("gating_mode=%s", mode)) begin
      mode = "gated";
    end
    checking = mode != "open";
    $display("gating: mode %s", mode);
    if ($bits(crestone_dpd_tb.dut.sel_bank0) != 5 * K) begin
      $error("gating: the monitor is written for K = %0d", K);
    end
  end

  always @(negedge crestone_dpd_tb.clk_dsp) begin
    cycle++;
  end

  // LEARNING ACTIVITY
  int capture_cycles = 0;
  int gram_cycles = 0;
  int solver_cycles = 0;
  int request_cycles = 0;

  always @(negedge crestone_dpd_tb.clk_dsp) begin
    if (crestone_dpd_tb.dut.capture_busy === 1'b1) capture_cycles++;
    if (crestone_dpd_tb.dut.gram_busy === 1'b1) gram_cycles++;
    if (crestone_dpd_tb.dut.solver_busy === 1'b1) solver_cycles++;
    if (crestone_dpd_tb.dut.res_req === 1'b1) request_cycles++;
  end

  final begin
    $display("gating: cycles %0d, capture_busy %0d gram_busy %0d solver_busy %0d res_req %0d",
             cycle, capture_cycles, gram_cycles, solver_cycles, request_cycles);
    if (failures != 0) begin
      $display("gating: assertions failed %0d times", failures);
    end
  end

  // CAPTURE GATES
  // pipe_enable leaves its reset value at the first edge out of reset and
  // then follows capture_busy.
  a_pipe_follows_busy: assert property (@(posedge clk)
    $past(rst_n) && rst_n |-> crestone_dpd_tb.dut.u_capture.pipe_enable == crestone_dpd_tb.dut.capture_busy)
    else failed("a_pipe_follows_busy");

  logic orx_open;
  logic row_open;
  logic delay_read_open;
  logic capture_running;

  assign orx_open = crestone_dpd_tb.dut.u_orx_cg.enable || test_enable;
  assign row_open = crestone_dpd_tb.dut.u_capture.u_row_cg.enable || test_enable;
  assign delay_read_open = crestone_dpd_tb.dut.u_capture.u_delay_rcg.enable || test_enable;
  assign capture_running = crestone_dpd_tb.dut.u_capture.state_q != CAPTURE_IDLE
                           && crestone_dpd_tb.dut.u_capture.state_q != CAPTURE_OWNED;

  a_capture_clocked: assert property (@(posedge clk)
    rst_n && capture_running |-> orx_open && row_open && delay_read_open)
    else failed("a_capture_clocked");

  // Edges in a row for which the ORx pipeline, the delay line read and the
  // row registers were all clocked
  int pipeline_run = 0;

  always @(posedge clk) begin
    pipeline_run <= (orx_open && row_open && delay_read_open) ? pipeline_run + 1 : 0;
  end

  a_rows_after_fill: assert property (@(posedge clk)
    rst_n && crestone_dpd_tb.dut.u_capture.take_row |-> pipeline_run >= PIPELINE_EDGES)
    else failed("a_rows_after_fill");

  a_delay_write: assert property (@(posedge clk)
    crestone_dpd_tb.dut.u_capture.line_we_q |-> crestone_dpd_tb.dut.u_capture.u_delay_wcg.enable || test_enable)
    else failed("a_delay_write");

  a_target_write: assert property (@(posedge clk)
    crestone_dpd_tb.dut.u_capture.row_we_q |-> crestone_dpd_tb.dut.u_capture.u_target_wcg.enable || test_enable)
    else failed("a_target_write");

  a_target_read: assert property (@(posedge crestone_dpd_tb.dut.gram_clk)
    crestone_dpd_tb.dut.hist_re |-> crestone_dpd_tb.dut.u_capture.u_target_rcg.enable || test_enable)
    else failed("a_target_read");

  for (genvar i = 0; i < K / 2; i++) begin : g_history
    a_history_write: assert property (@(posedge clk)
      crestone_dpd_tb.dut.u_capture.row_we_q
      |-> crestone_dpd_tb.dut.u_capture.u_history_ram[i].u_wcg.enable || test_enable)
      else failed($sformatf("a_history_write[%0d]", i));

    a_history_read: assert property (@(posedge crestone_dpd_tb.dut.gram_clk)
      crestone_dpd_tb.dut.hist_re |-> crestone_dpd_tb.dut.u_capture.u_history_ram[i].u_rcg.enable || test_enable)
      else failed($sformatf("a_history_read[%0d]", i));
  end

  // BANK GATE
  // A closed edge is allowed only where no register behind the gate would
  // take a new value. In reset the gate must stay open after the first edge,
  // so that the synchronous reset reaches every register.
  logic bank_open;
  logic bank_change;

  assign bank_open = crestone_dpd_tb.dut.u_config.bank_enable || test_enable;

  always_comb begin
    logic [7:0]  offset;
    logic [15:0] wdata;

    offset = crestone_dpd_tb.dut.u_config.offset;
    wdata = crestone_dpd_tb.dut.u_config.wdata;
    bank_change = crestone_dpd_tb.dut.u_config.sym_len_next != crestone_dpd_tb.dut.u_config.sym_len
                  || crestone_dpd_tb.dut.u_config.sym_long_next != crestone_dpd_tb.dut.u_config.sym_long
                  || crestone_dpd_tb.dut.u_config.sym_period_next != crestone_dpd_tb.dut.u_config.sym_period;

    if (crestone_dpd_tb.dut.u_config.scalar_write) begin
      case (offset)
        ADDR_TARGET_DELAY: bank_change |= wdata[7:0] != crestone_dpd_tb.dut.target_delay;
        ADDR_GAIN_I:       bank_change |= wdata != crestone_dpd_tb.dut.gain_i;
        ADDR_GAIN_Q:       bank_change |= wdata != crestone_dpd_tb.dut.gain_q;
        ADDR_FLOOR_TARGET: bank_change |= wdata != crestone_dpd_tb.dut.floor_target;
        ADDR_FLOOR_ORX:    bank_change |= wdata != crestone_dpd_tb.dut.floor_orx;
        ADDR_DIAG_LO:      bank_change |= wdata != crestone_dpd_tb.dut.diag_load[15:0];
        ADDR_DIAG_HI:      bank_change |= wdata != crestone_dpd_tb.dut.diag_load[31:16];
        ADDR_LIN_MIN:      bank_change |= wdata[13:0] != crestone_dpd_tb.dut.lin_min;
        ADDR_LIN_MAX:      bank_change |= wdata[13:0] != crestone_dpd_tb.dut.lin_max;
        default: ;
      endcase
    end

    for (int k = 0; k < K; k++) begin
      if (crestone_dpd_tb.dut.u_config.write_host_sel[k]) begin
        bank_change |= wdata[4:0] != crestone_dpd_tb.dut.u_config.host_sel[k];
      end
      if (crestone_dpd_tb.dut.u_config.write_host_coef_i[k]) begin
        bank_change |= wdata[13:0] != crestone_dpd_tb.dut.u_config.host_coef[k][27:14];
      end
      if (crestone_dpd_tb.dut.u_config.write_host_coef_q[k]) begin
        bank_change |= wdata[13:0] != crestone_dpd_tb.dut.u_config.host_coef[k][13:0];
      end
    end

    if (crestone_dpd_tb.dut.u_config.commit_now) begin
      if (crestone_dpd_tb.dut.u_config.active_bank) begin
        bank_change |= crestone_dpd_tb.dut.u_config.commit_sel != crestone_dpd_tb.dut.sel_bank0
                       || crestone_dpd_tb.dut.u_config.commit_coef != crestone_dpd_tb.dut.coef_bank0;
      end else begin
        bank_change |= crestone_dpd_tb.dut.u_config.commit_sel != crestone_dpd_tb.dut.sel_bank1
                       || crestone_dpd_tb.dut.u_config.commit_coef != crestone_dpd_tb.dut.coef_bank1;
      end
    end
  end

  a_bank_load: assert property (@(posedge clk) rst_n && !bank_open |-> !bank_change)
    else failed("a_bank_load");
  a_bank_reset: assert property (@(posedge clk) $past(!rst_n) && !rst_n |-> bank_open)
    else failed("a_bank_reset");

  // READ AND ANSWER GATES
  // A command in stage s reads what stage s took when the command entered
  // it, so that edge must have been open.
  a_read_stage: assert property (@(posedge clk)
    crestone_dpd_tb.dut.u_config.command_pipe[2]
    |-> $past(crestone_dpd_tb.dut.u_config.u_read_cg.enable || test_enable))
    else failed("a_read_stage");

  for (genvar s = 3; s <= 15; s++) begin : g_answer
    a_answer_stage: assert property (@(posedge clk)
      crestone_dpd_tb.dut.u_config.command_pipe[s]
      |-> $past(crestone_dpd_tb.dut.u_config.u_answer_stage[s].u_cg.enable || test_enable))
      else failed($sformatf("a_answer_stage[%0d]", s));
  end

endmodule
