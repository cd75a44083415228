// Command decode, register map, coefficient sets and symbol timer on clk_dsp.
module dpd_config #(
  parameter int K = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic [31:0]        tx_in_data,
  input  logic               tx_in_valid,
  input  logic               tx_in_flag,
  output logic [31:0]        tx_out_data,
  output logic               tx_out_valid,
  output logic               tx_out_flag,

  output logic [31:0]        sample_out,
  output logic               index_out,
  input  logic [31:0]        y_in,
  input  logic               clip_in,
  output logic [31:0]        dac_out,
  output logic               dac_valid,

  output logic [K-1:0][4:0]  sel_bank0,
  output logic [K-1:0][4:0]  sel_bank1,
  output logic [K-1:0][27:0] coef_bank0,
  output logic [K-1:0][27:0] coef_bank1,

  output logic               learn_en,
  output logic [7:0]         target_delay,
  output logic [15:0]        gain_i,
  output logic [15:0]        gain_q,
  output logic [15:0]        floor_target,
  output logic [15:0]        floor_orx,
  output logic [31:0]        diag_load,
  output logic [13:0]        lin_min,
  output logic [13:0]        lin_max,
  output logic [K-1:0][4:0]  active_sel,
  output logic [15:0]        epoch,

  input  logic               fifo_restart,
  input  logic               fifo_run,
  input  logic               capture_busy,
  input  logic               capture_discarded,
  input  logic               capture_aborted,
  input  logic               capture_handed,

  input  logic               slv_ready,
  input  logic               gram_busy,
  input  logic               solver_busy,
  input  logic [15:0]        gram_cycles,
  input  logic               solve_aborted_toggle,
  input  logic               result_rejected_toggle,
  input  logic               res_req,
  input  logic [K-1:0][27:0] res_coef,
  input  logic [K-1:0][4:0]  res_sel,
  input  logic [15:0]        res_epoch,
  output logic               res_ack
);

  localparam logic [15:0] ID_VALUE    = 16'hD7C1;
  localparam logic [7:0]  VERSION     = 8'd2;
  localparam logic [19:0] SYM_LEN_RST  = 20'd52608;
  localparam logic [19:0] SYM_LONG_RST = 20'd53376;
  localparam logic [3:0]  GUARD_SLOTS = 4'd12;
  localparam int          PAGES       = 10;

  // Page numbers, address bits [13:8]
  localparam logic [5:0] PAGE_SCALAR      = 6'h00;
  localparam logic [5:0] PAGE_HOST_SEL    = 6'h01;
  localparam logic [5:0] PAGE_HOST_COEF_I = 6'h02;
  localparam logic [5:0] PAGE_HOST_COEF_Q = 6'h03;

  // Scalar addresses, bits [7:0] of page 0
  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_PARAM        = 8'h01;
  localparam logic [7:0] ADDR_CTRL         = 8'h02;
  localparam logic [7:0] ADDR_COMMAND      = 8'h03;
  localparam logic [7:0] ADDR_STATUS       = 8'h04;
  localparam logic [7:0] ADDR_STATE        = 8'h05;
  localparam logic [7:0] ADDR_RESTARTS     = 8'h06;
  localparam logic [7:0] ADDR_CAPTURES     = 8'h07;
  localparam logic [7:0] ADDR_COMMITS      = 8'h08;
  localparam logic [7:0] ADDR_GRAM_CYCLES  = 8'h09;
  localparam logic [7:0] ADDR_SYM_LEN_LO   = 8'h10;
  localparam logic [7:0] ADDR_SYM_LEN_HI   = 8'h11;
  localparam logic [7:0] ADDR_SYM_LONG_LO  = 8'h12;
  localparam logic [7:0] ADDR_SYM_LONG_HI  = 8'h13;
  localparam logic [7:0] ADDR_SYM_PERIOD   = 8'h14;
  localparam logic [7:0] ADDR_TARGET_DELAY = 8'h20;
  localparam logic [7:0] ADDR_GAIN_I       = 8'h21;
  localparam logic [7:0] ADDR_GAIN_Q       = 8'h22;
  localparam logic [7:0] ADDR_FLOOR_TARGET = 8'h23;
  localparam logic [7:0] ADDR_FLOOR_ORX    = 8'h24;
  localparam logic [7:0] ADDR_DIAG_LO      = 8'h25;
  localparam logic [7:0] ADDR_DIAG_HI      = 8'h26;
  localparam logic [7:0] ADDR_LIN_MIN      = 8'h27;
  localparam logic [7:0] ADDR_LIN_MAX      = 8'h28;

  // STAGE 1 INPUT REGISTER
  logic        sample_slot_q;
  logic        command_slot_q;
  logic [31:0] word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_out <= '0;
      sample_slot_q <= 1'b0;
      command_slot_q <= 1'b0;
    end else begin
      sample_out <= (tx_in_valid && !tx_in_flag) ? tx_in_data : '0;
      sample_slot_q <= tx_in_valid && !tx_in_flag;
      command_slot_q <= tx_in_valid && tx_in_flag;
    end
  end

  // Loaded only by commands, so samples leave the decode quiet. It keeps a
  // feedback mux rather than a clock gate: its enable comes straight from
  // the input ports, whose budget leaves no time for a gate's setup.
  always_ff @(posedge clk) begin
    if (tx_in_valid && tx_in_flag) begin
      word_q <= tx_in_data;
    end
  end

  // CLOCK GATES
  // The bank gate clocks the high halves of the symbol lengths, too narrow
  // for load gates of their own. Its enable register opens it for the edge
  // after a command slot, a staged solver result or a request, and in reset.
  // The read stage loads in the decode cycle of a command.
  logic bank_enable;
  logic solver_staged;
  logic res_req_q;
  logic bank_clk;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 1'b1;
    end else begin
      bank_enable <= (tx_in_valid && tx_in_flag) || solver_staged || res_req_q;
    end
  end

  dpd_clock_gate u_bank_cg (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (test_enable),
    .gclk        (bank_clk)
  );

  dpd_clock_gate u_read_cg (
    .clk         (clk),
    .enable      (command_slot_q),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  // COMMAND DECODE
  logic [1:0]  operation;
  logic [5:0]  page;
  logic [7:0]  offset;
  logic [15:0] wdata;
  logic        write_cmd;
  logic        read_cmd;
  logic        scalar_write;

  assign operation = word_q[31:30];
  assign page = word_q[29:24];
  assign offset = word_q[23:16];
  assign wdata = word_q[15:0];
  assign write_cmd = command_slot_q && operation == 2'b01;
  assign read_cmd = command_slot_q && operation == 2'b10;
  assign scalar_write = write_cmd && page == PAGE_SCALAR;

  logic         write_ctrl;
  logic         write_command;
  logic         commit_cmd;
  logic         sync_cmd;
  logic         clear_cmd;
  logic [K-1:0] write_host_sel;
  logic [K-1:0] write_host_coef_i;
  logic [K-1:0] write_host_coef_q;

  assign write_ctrl = scalar_write && offset == ADDR_CTRL;
  assign write_command = scalar_write && offset == ADDR_COMMAND;
  assign commit_cmd = write_command && wdata[0];
  assign sync_cmd = write_command && wdata[1];
  assign clear_cmd = write_command && wdata[2];

  always_comb begin
    for (int k = 0; k < K; k++) begin
      write_host_sel[k] = write_cmd && page == PAGE_HOST_SEL && offset == 8'(k);
      write_host_coef_i[k] = write_cmd && page == PAGE_HOST_COEF_I && offset == 8'(k);
      write_host_coef_q[k] = write_cmd && page == PAGE_HOST_COEF_Q && offset == 8'(k);
    end
  end

  // Scalar register writes
  logic write_sym_len_low;
  logic write_sym_len_high;
  logic write_sym_long_low;
  logic write_sym_long_high;
  logic write_sym_period;
  logic write_target_delay;
  logic write_gain_i;
  logic write_gain_q;
  logic write_floor_target;
  logic write_floor_orx;
  logic write_diag_low;
  logic write_diag_high;
  logic write_lin_min;
  logic write_lin_max;

  assign write_sym_len_low = scalar_write && offset == ADDR_SYM_LEN_LO;
  assign write_sym_len_high = scalar_write && offset == ADDR_SYM_LEN_HI;
  assign write_sym_long_low = scalar_write && offset == ADDR_SYM_LONG_LO;
  assign write_sym_long_high = scalar_write && offset == ADDR_SYM_LONG_HI;
  assign write_sym_period = scalar_write && offset == ADDR_SYM_PERIOD;
  assign write_target_delay = scalar_write && offset == ADDR_TARGET_DELAY;
  assign write_gain_i = scalar_write && offset == ADDR_GAIN_I;
  assign write_gain_q = scalar_write && offset == ADDR_GAIN_Q;
  assign write_floor_target = scalar_write && offset == ADDR_FLOOR_TARGET;
  assign write_floor_orx = scalar_write && offset == ADDR_FLOOR_ORX;
  assign write_diag_low = scalar_write && offset == ADDR_DIAG_LO;
  assign write_diag_high = scalar_write && offset == ADDR_DIAG_HI;
  assign write_lin_min = scalar_write && offset == ADDR_LIN_MIN;
  assign write_lin_max = scalar_write && offset == ADDR_LIN_MAX;

  // PLAIN REGISTERS
  // Each register or 16-bit half loads through a gate of its own, which its
  // write and the reset open. The 4-bit high halves of the symbol lengths
  // stay on the bank gate.
  logic [19:0] sym_len;
  logic [19:0] sym_long;
  logic [7:0]  sym_period;
  logic [19:0] sym_len_next;
  logic [19:0] sym_long_next;
  logic [7:0]  sym_period_next;

  always_comb begin
    sym_len_next = sym_len;
    sym_long_next = sym_long;
    sym_period_next = sym_period;
    if (scalar_write) begin
      case (offset)
        ADDR_SYM_LEN_LO:  sym_len_next[15:0] = wdata;
        ADDR_SYM_LEN_HI:  sym_len_next[19:16] = wdata[3:0];
        ADDR_SYM_LONG_LO: sym_long_next[15:0] = wdata;
        ADDR_SYM_LONG_HI: sym_long_next[19:16] = wdata[3:0];
        ADDR_SYM_PERIOD:  sym_period_next = wdata[7:0];
        default: ;
      endcase
    end
  end

  // Symbol lengths
  logic [15:0] sym_len_low;
  logic [3:0]  sym_len_high;
  logic [15:0] sym_long_low;
  logic [3:0]  sym_long_high;
  logic        sym_len_clk;
  logic        sym_long_clk;
  logic        sym_period_clk;

  assign sym_len = {sym_len_high, sym_len_low};
  assign sym_long = {sym_long_high, sym_long_low};

  dpd_clock_gate u_sym_len_cg (
    .clk         (clk),
    .enable      (write_sym_len_low || !rst_n),
    .test_enable (test_enable),
    .gclk        (sym_len_clk)
  );

  dpd_clock_gate u_sym_long_cg (
    .clk         (clk),
    .enable      (write_sym_long_low || !rst_n),
    .test_enable (test_enable),
    .gclk        (sym_long_clk)
  );

  dpd_clock_gate u_sym_period_cg (
    .clk         (clk),
    .enable      (write_sym_period || !rst_n),
    .test_enable (test_enable),
    .gclk        (sym_period_clk)
  );

  always_ff @(posedge sym_len_clk) begin
    if (!rst_n) begin
      sym_len_low <= SYM_LEN_RST[15:0];
    end else begin
      sym_len_low <= wdata;
    end
  end

  always_ff @(posedge sym_long_clk) begin
    if (!rst_n) begin
      sym_long_low <= SYM_LONG_RST[15:0];
    end else begin
      sym_long_low <= wdata;
    end
  end

  always_ff @(posedge sym_period_clk) begin
    if (!rst_n) begin
      sym_period <= 8'd14;
    end else begin
      sym_period <= wdata[7:0];
    end
  end

  // High halves
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      sym_len_high <= SYM_LEN_RST[19:16];
      sym_long_high <= SYM_LONG_RST[19:16];
    end else begin
      if (write_sym_len_high) begin
        sym_len_high <= wdata[3:0];
      end
      if (write_sym_long_high) begin
        sym_long_high <= wdata[3:0];
      end
    end
  end

  // Gains and delay
  logic target_delay_clk;
  logic gain_i_clk;
  logic gain_q_clk;

  dpd_clock_gate u_target_delay_cg (
    .clk         (clk),
    .enable      (write_target_delay || !rst_n),
    .test_enable (test_enable),
    .gclk        (target_delay_clk)
  );

  dpd_clock_gate u_gain_i_cg (
    .clk         (clk),
    .enable      (write_gain_i || !rst_n),
    .test_enable (test_enable),
    .gclk        (gain_i_clk)
  );

  dpd_clock_gate u_gain_q_cg (
    .clk         (clk),
    .enable      (write_gain_q || !rst_n),
    .test_enable (test_enable),
    .gclk        (gain_q_clk)
  );

  always_ff @(posedge target_delay_clk) begin
    if (!rst_n) begin
      target_delay <= 8'd0;
    end else begin
      target_delay <= wdata[7:0];
    end
  end

  always_ff @(posedge gain_i_clk) begin
    if (!rst_n) begin
      gain_i <= 16'h4000;
    end else begin
      gain_i <= wdata;
    end
  end

  always_ff @(posedge gain_q_clk) begin
    if (!rst_n) begin
      gain_q <= 16'h0000;
    end else begin
      gain_q <= wdata;
    end
  end

  // Capture floors
  logic floor_target_clk;
  logic floor_orx_clk;

  dpd_clock_gate u_floor_target_cg (
    .clk         (clk),
    .enable      (write_floor_target || !rst_n),
    .test_enable (test_enable),
    .gclk        (floor_target_clk)
  );

  dpd_clock_gate u_floor_orx_cg (
    .clk         (clk),
    .enable      (write_floor_orx || !rst_n),
    .test_enable (test_enable),
    .gclk        (floor_orx_clk)
  );

  always_ff @(posedge floor_target_clk) begin
    if (!rst_n) begin
      floor_target <= 16'd64;
    end else begin
      floor_target <= wdata;
    end
  end

  always_ff @(posedge floor_orx_clk) begin
    if (!rst_n) begin
      floor_orx <= 16'd64;
    end else begin
      floor_orx <= wdata;
    end
  end

  // Solver settings
  logic [15:0] diag_low;
  logic [15:0] diag_high;
  logic        diag_low_clk;
  logic        diag_high_clk;
  logic        lin_min_clk;
  logic        lin_max_clk;

  assign diag_load = {diag_high, diag_low};

  dpd_clock_gate u_diag_low_cg (
    .clk         (clk),
    .enable      (write_diag_low || !rst_n),
    .test_enable (test_enable),
    .gclk        (diag_low_clk)
  );

  dpd_clock_gate u_diag_high_cg (
    .clk         (clk),
    .enable      (write_diag_high || !rst_n),
    .test_enable (test_enable),
    .gclk        (diag_high_clk)
  );

  dpd_clock_gate u_lin_min_cg (
    .clk         (clk),
    .enable      (write_lin_min || !rst_n),
    .test_enable (test_enable),
    .gclk        (lin_min_clk)
  );

  dpd_clock_gate u_lin_max_cg (
    .clk         (clk),
    .enable      (write_lin_max || !rst_n),
    .test_enable (test_enable),
    .gclk        (lin_max_clk)
  );

  always_ff @(posedge diag_low_clk) begin
    if (!rst_n) begin
      diag_low <= 16'h0000;
    end else begin
      diag_low <= wdata;
    end
  end

  always_ff @(posedge diag_high_clk) begin
    if (!rst_n) begin
      diag_high <= 16'h3A80;
    end else begin
      diag_high <= wdata;
    end
  end

  always_ff @(posedge lin_min_clk) begin
    if (!rst_n) begin
      lin_min <= 14'd2048;
    end else begin
      lin_min <= wdata[13:0];
    end
  end

  always_ff @(posedge lin_max_clk) begin
    if (!rst_n) begin
      lin_max <= 14'd8191;
    end else begin
      lin_max <= wdata[13:0];
    end
  end

  // CLK_DSP EVENTS
  // The event pulses from other units are registered once before they
  // reach the counters, to keep those paths inside this unit.
  logic restart_q;
  logic discarded_q;
  logic aborted_q;
  logic handed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_q <= 1'b0;
      discarded_q <= 1'b0;
      aborted_q <= 1'b0;
      handed_q <= 1'b0;
    end else begin
      restart_q <= fifo_restart;
      discarded_q <= capture_discarded;
      aborted_q <= capture_aborted;
      handed_q <= capture_handed;
    end
  end

  // A FIFO restart in the same cycle as a host write wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      learn_en <= 1'b0;
    end else if (restart_q) begin
      learn_en <= 1'b0;
    end else if (write_ctrl) begin
      learn_en <= wdata[0];
    end
  end

  // CLK_SLV INPUTS
  // Everything from clk_slv is masked until that domain is out of reset,
  // because its flops hold no defined value before the divider restarts.
  logic        gram_busy_q;
  logic        solver_busy_q;
  logic [15:0] gram_cycles_q;
  logic        aborted_toggle_q;
  logic        rejected_toggle_q;
  logic        aborted_toggle_prev;
  logic        rejected_toggle_prev;
  logic        solve_aborted;
  logic        result_rejected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_busy_q <= 1'b0;
      solver_busy_q <= 1'b0;
      gram_cycles_q <= '0;
      aborted_toggle_q <= 1'b0;
      rejected_toggle_q <= 1'b0;
      aborted_toggle_prev <= 1'b0;
      rejected_toggle_prev <= 1'b0;
      res_req_q <= 1'b0;
    end else begin
      gram_busy_q <= slv_ready && gram_busy;
      solver_busy_q <= slv_ready && solver_busy;
      gram_cycles_q <= slv_ready ? gram_cycles : '0;
      aborted_toggle_q <= slv_ready && solve_aborted_toggle;
      rejected_toggle_q <= slv_ready && result_rejected_toggle;
      aborted_toggle_prev <= aborted_toggle_q;
      rejected_toggle_prev <= rejected_toggle_q;
      res_req_q <= slv_ready && res_req;
    end
  end

  assign solve_aborted = aborted_toggle_q != aborted_toggle_prev;
  assign result_rejected = rejected_toggle_q != rejected_toggle_prev;

  // SETS
  wire  [K-1:0][4:0]  host_sel;
  wire  [K-1:0][27:0] host_coef;
  logic [K-1:0][4:0]  solver_sel;
  logic [K-1:0][27:0] solver_coef;
  logic [15:0]        solver_epoch;
  logic               active_bank;
  logic               pending;
  logic [3:0]         guard_count;
  logic               guard_open;

  logic [K-1:0][4:0]  identity_sel;
  logic [K-1:0][27:0] identity_coef;

  always_comb begin
    for (int k = 0; k < K; k++) begin
      identity_sel[k] = (k == 0) ? 5'd0 : 5'd24;
      identity_coef[k] = (k == 0) ? {14'd4096, 14'd0} : 28'd0;
    end
  end

  // Host set, one gate for each selection and coefficient half of a lane
  for (genvar k = 0; k < K; k++) begin : u_host_lane
    logic        sel_clk;
    logic        coef_i_clk;
    logic        coef_q_clk;
    logic [4:0]  sel;
    logic [13:0] coef_i;
    logic [13:0] coef_q;

    dpd_clock_gate u_sel_cg (
      .clk         (clk),
      .enable      (write_host_sel[k] || !rst_n),
      .test_enable (test_enable),
      .gclk        (sel_clk)
    );

    dpd_clock_gate u_coef_i_cg (
      .clk         (clk),
      .enable      (write_host_coef_i[k] || !rst_n),
      .test_enable (test_enable),
      .gclk        (coef_i_clk)
    );

    dpd_clock_gate u_coef_q_cg (
      .clk         (clk),
      .enable      (write_host_coef_q[k] || !rst_n),
      .test_enable (test_enable),
      .gclk        (coef_q_clk)
    );

    always_ff @(posedge sel_clk) begin
      if (!rst_n) begin
        sel <= identity_sel[k];
      end else begin
        sel <= wdata[4:0];
      end
    end

    always_ff @(posedge coef_i_clk) begin
      if (!rst_n) begin
        coef_i <= identity_coef[k][27:14];
      end else begin
        coef_i <= wdata[13:0];
      end
    end

    always_ff @(posedge coef_q_clk) begin
      if (!rst_n) begin
        coef_q <= identity_coef[k][13:0];
      end else begin
        coef_q <= wdata[13:0];
      end
    end

    assign host_sel[k] = sel;
    assign host_coef[k] = {coef_i, coef_q};
  end

  // SOLVER REQUEST
  // The result is copied into the solver staging set first and decided on
  // a later cycle, so the commit copies from flops.
  logic stage_load;
  logic solver_decide;
  logic solver_match;
  logic solver_accept;
  logic solver_drop;
  logic learn_en_now;
  logic host_accept;
  logic host_refuse;
  logic commit_now;
  logic staging_clk;

  assign guard_open = guard_count < GUARD_SLOTS;
  assign host_accept = commit_cmd && !pending && !guard_open;
  assign host_refuse = commit_cmd && !host_accept;

  // The decision sees this cycle's host command, which goes first
  assign learn_en_now = write_ctrl ? wdata[0] : learn_en;
  assign solver_match = solver_epoch == epoch && solver_sel == active_sel;
  assign solver_decide = solver_staged && !res_ack && !guard_open;
  assign solver_accept = solver_decide && !pending && !host_accept && learn_en_now && solver_match && !restart_q;
  assign solver_drop = solver_decide && !solver_accept;
  assign commit_now = host_accept || solver_accept;

  // The staging set loads once a request, at the edge that sets solver_staged
  assign stage_load = res_req_q && !solver_staged && !res_ack;

  dpd_clock_gate u_staging_cg (
    .clk         (clk),
    .enable      (stage_load || !rst_n),
    .test_enable (test_enable),
    .gclk        (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!rst_n) begin
      solver_sel <= identity_sel;
      solver_coef <= identity_coef;
      solver_epoch <= '0;
    end else begin
      solver_sel <= res_sel;
      solver_coef <= res_coef;
      solver_epoch <= res_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solver_staged <= 1'b0;
      res_ack <= 1'b0;
    end else begin
      if (stage_load) begin
        solver_staged <= 1'b1;
      end
      if (solver_decide) begin
        solver_staged <= 1'b0;
        res_ack <= 1'b1;
      end else if (res_ack && !res_req_q) begin
        res_ack <= 1'b0;
      end
    end
  end

  // SYMBOL TIMER
  // The timer works one slot ahead: it decides whether the word now at
  // tx_in starts a symbol, so the bank index is right in the input register.
  // The count is loaded with the full length and the boundary comes at 1,
  // which keeps a subtraction off the path from the command decode.
  logic [19:0] sym_count;
  logic [7:0]  next_symbol;
  logic        boundary;
  logic [7:0]  start_symbol;
  logic [8:0]  start_symbol_plus;
  logic        long_symbol;
  logic [19:0] symbol_length;
  logic        swap;
  logic        next_symbol_clk;

  assign boundary = sym_count == 20'd1 || sync_cmd;
  assign start_symbol = sync_cmd ? 8'd0 : next_symbol;
  assign start_symbol_plus = {1'b0, start_symbol} + 9'd1;
  assign long_symbol = start_symbol == 8'd0 && sym_period_next != 8'd0;
  assign symbol_length = long_symbol ? sym_long_next : sym_len_next;
  assign swap = boundary && (pending || commit_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_count <= 20'd1;
    end else if (boundary) begin
      sym_count <= symbol_length;
    end else begin
      sym_count <= sym_count - 20'd1;
    end
  end

  dpd_clock_gate u_next_symbol_cg (
    .clk         (clk),
    .enable      (boundary || !rst_n),
    .test_enable (test_enable),
    .gclk        (next_symbol_clk)
  );

  always_ff @(posedge next_symbol_clk) begin
    if (!rst_n) begin
      next_symbol <= '0;
    end else begin
      next_symbol <= (start_symbol_plus >= {1'b0, sym_period_next}) ? 8'd0 : start_symbol_plus[7:0];
    end
  end

  // LIVE BANKS
  // A commit loads the bank that is not active, through that bank's gate
  logic [K-1:0][4:0]  commit_sel;
  logic [K-1:0][27:0] commit_coef;
  logic [K-1:0][4:0]  free_sel;
  logic               bank0_load;
  logic               bank1_load;
  logic               bank0_clk;
  logic               bank1_clk;
  logic               active_sel_clk;

  assign commit_sel = host_accept ? host_sel : solver_sel;
  assign commit_coef = host_accept ? host_coef : solver_coef;
  assign free_sel = active_bank ? sel_bank0 : sel_bank1;
  assign bank0_load = commit_now && active_bank;
  assign bank1_load = commit_now && !active_bank;

  dpd_clock_gate u_bank0_cg (
    .clk         (clk),
    .enable      (bank0_load || !rst_n),
    .test_enable (test_enable),
    .gclk        (bank0_clk)
  );

  dpd_clock_gate u_bank1_cg (
    .clk         (clk),
    .enable      (bank1_load || !rst_n),
    .test_enable (test_enable),
    .gclk        (bank1_clk)
  );

  always_ff @(posedge bank0_clk) begin
    if (!rst_n) begin
      sel_bank0 <= identity_sel;
      coef_bank0 <= identity_coef;
    end else begin
      sel_bank0 <= commit_sel;
      coef_bank0 <= commit_coef;
    end
  end

  always_ff @(posedge bank1_clk) begin
    if (!rst_n) begin
      sel_bank1 <= identity_sel;
      coef_bank1 <= identity_coef;
    end else begin
      sel_bank1 <= commit_sel;
      coef_bank1 <= commit_coef;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      pending <= 1'b0;
      guard_count <= GUARD_SLOTS;
    end else begin
      pending <= (pending || commit_now) && !swap;
      if (swap) begin
        active_bank <= !active_bank;
        guard_count <= '0;
      end else if (guard_open) begin
        guard_count <= guard_count + 4'd1;
      end
    end
  end

  // A commit and a swap in one cycle means no set was pending, so the
  // new active selection is the one being committed.
  dpd_clock_gate u_active_sel_cg (
    .clk         (clk),
    .enable      (swap || !rst_n),
    .test_enable (test_enable),
    .gclk        (active_sel_clk)
  );

  always_ff @(posedge active_sel_clk) begin
    if (!rst_n) begin
      active_sel <= identity_sel;
    end else begin
      active_sel <= commit_now ? commit_sel : free_sel;
    end
  end

  assign index_out = active_bank;

  // STATUS AND COUNTERS
  logic [8:0]  status;
  logic [8:0]  status_events;
  logic        tx_clipped;
  logic [15:0] fifo_restarts;
  logic [15:0] captures;
  logic [15:0] commits;
  logic [5:0]  state;
  logic        restarts_clk;
  logic        captures_clk;
  logic        commits_clk;
  logic        epoch_clk;

  assign status_events = {tx_clipped, solver_accept, aborted_q, restart_q, result_rejected,
                          solve_aborted, discarded_q, solver_drop, host_refuse};
  assign state = {solver_busy_q, gram_busy_q, capture_busy, fifo_run, active_bank, pending};

  // An event in the cycle of a CLEAR is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (clear_cmd ? 9'd0 : status) | status_events;
    end
  end

  // Each counter's gate opens when it counts or clears
  dpd_clock_gate u_restarts_cg (
    .clk         (clk),
    .enable      (clear_cmd || (restart_q && fifo_restarts != 16'hFFFF) || !rst_n),
    .test_enable (test_enable),
    .gclk        (restarts_clk)
  );

  dpd_clock_gate u_captures_cg (
    .clk         (clk),
    .enable      (clear_cmd || handed_q || !rst_n),
    .test_enable (test_enable),
    .gclk        (captures_clk)
  );

  dpd_clock_gate u_commits_cg (
    .clk         (clk),
    .enable      (clear_cmd || solver_accept || !rst_n),
    .test_enable (test_enable),
    .gclk        (commits_clk)
  );

  dpd_clock_gate u_epoch_cg (
    .clk         (clk),
    .enable      (restart_q || !rst_n),
    .test_enable (test_enable),
    .gclk        (epoch_clk)
  );

  always_ff @(posedge restarts_clk) begin
    if (!rst_n) begin
      fifo_restarts <= '0;
    end else if (clear_cmd) begin
      fifo_restarts <= {15'd0, restart_q};
    end else begin
      fifo_restarts <= fifo_restarts + 16'd1;
    end
  end

  always_ff @(posedge captures_clk) begin
    if (!rst_n) begin
      captures <= '0;
    end else if (clear_cmd) begin
      captures <= {15'd0, handed_q};
    end else begin
      captures <= captures + 16'd1;
    end
  end

  always_ff @(posedge commits_clk) begin
    if (!rst_n) begin
      commits <= '0;
    end else if (clear_cmd) begin
      commits <= {15'd0, solver_accept};
    end else begin
      commits <= commits + 16'd1;
    end
  end

  always_ff @(posedge epoch_clk) begin
    if (!rst_n) begin
      epoch <= '0;
    end else begin
      epoch <= epoch + 16'd1;
    end
  end

  // READ STAGE A
  // The read mux is split over two cycles. The first one registers one
  // value a page in the decode cycle, so a read returns the value from
  // before any hardware update in that cycle.
  logic [K-1:0][4:0]        active_bank_sel;
  logic [K-1:0][27:0]       active_bank_coef;
  logic [PAGES-1:1][K-1:0][15:0] lane_field;
  logic [PAGES-1:0][15:0]   page_value;
  logic [PAGES-1:0][15:0]   page_value_q;
  logic [15:0]              scalar_value;
  logic [5:0]               read_page_q;
  logic                     read_q;
  logic [31:0]              read_word_q;

  assign active_bank_sel = active_bank ? sel_bank1 : sel_bank0;
  assign active_bank_coef = active_bank ? coef_bank1 : coef_bank0;

  // Lane pages 1 to 9 in address order
  always_comb begin
    for (int k = 0; k < K; k++) begin
      lane_field[1][k] = {11'd0, host_sel[k]};
      lane_field[2][k] = {{2{host_coef[k][27]}}, host_coef[k][27:14]};
      lane_field[3][k] = {{2{host_coef[k][13]}}, host_coef[k][13:0]};
      lane_field[4][k] = {11'd0, active_bank_sel[k]};
      lane_field[5][k] = {{2{active_bank_coef[k][27]}}, active_bank_coef[k][27:14]};
      lane_field[6][k] = {{2{active_bank_coef[k][13]}}, active_bank_coef[k][13:0]};
      lane_field[7][k] = {11'd0, solver_sel[k]};
      lane_field[8][k] = {{2{solver_coef[k][27]}}, solver_coef[k][27:14]};
      lane_field[9][k] = {{2{solver_coef[k][13]}}, solver_coef[k][13:0]};
    end
  end

  always_comb begin
    case (offset)
      ADDR_ID:           scalar_value = ID_VALUE;
      ADDR_PARAM:        scalar_value = {VERSION, 8'(K)};
      ADDR_CTRL:         scalar_value = {15'd0, learn_en};
      ADDR_STATUS:       scalar_value = {7'd0, status};
      ADDR_STATE:        scalar_value = {10'd0, state};
      ADDR_RESTARTS:     scalar_value = fifo_restarts;
      ADDR_CAPTURES:     scalar_value = captures;
      ADDR_COMMITS:      scalar_value = commits;
      ADDR_GRAM_CYCLES:  scalar_value = gram_cycles_q;
      ADDR_SYM_LEN_LO:   scalar_value = sym_len[15:0];
      ADDR_SYM_LEN_HI:   scalar_value = {12'd0, sym_len[19:16]};
      ADDR_SYM_LONG_LO:  scalar_value = sym_long[15:0];
      ADDR_SYM_LONG_HI:  scalar_value = {12'd0, sym_long[19:16]};
      ADDR_SYM_PERIOD:   scalar_value = {8'd0, sym_period};
      ADDR_TARGET_DELAY: scalar_value = {8'd0, target_delay};
      ADDR_GAIN_I:       scalar_value = gain_i;
      ADDR_GAIN_Q:       scalar_value = gain_q;
      ADDR_FLOOR_TARGET: scalar_value = floor_target;
      ADDR_FLOOR_ORX:    scalar_value = floor_orx;
      ADDR_DIAG_LO:      scalar_value = diag_load[15:0];
      ADDR_DIAG_HI:      scalar_value = diag_load[31:16];
      ADDR_LIN_MIN:      scalar_value = {{2{lin_min[13]}}, lin_min};
      ADDR_LIN_MAX:      scalar_value = {{2{lin_max[13]}}, lin_max};
      default:           scalar_value = '0;
    endcase
  end

  always_comb begin
    page_value = '0;
    page_value[0] = scalar_value;
    for (int p = 1; p < PAGES; p++) begin
      for (int k = 0; k < K; k++) begin
        if (offset == 8'(k)) begin
          page_value[p] = lane_field[p][k];
        end
      end
    end
  end

  always_ff @(posedge read_clk) begin
    page_value_q <= page_value;
    read_page_q <= page;
    read_word_q <= word_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_cmd;
    end
  end

  // READ STAGE B
  logic [15:0] read_value;
  logic [31:0] answer;

  always_comb begin
    read_value = '0;
    for (int p = 0; p < PAGES; p++) begin
      if (read_page_q == 6'(p)) begin
        read_value = page_value_q[p];
      end
    end
  end

  assign answer = {read_word_q[31:16], read_q ? read_value : read_word_q[15:0]};

  // SLOT PIPELINE
  // Stage s of these arrays holds the slot that entered stage 1 s-1 cycles
  // earlier. The answer is formed in stage 3 and only travels on.
  logic [15:2]       sample_pipe;
  logic [15:2]       command_pipe;
  wire  [15:3][31:0] answer_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_pipe <= '0;
      command_pipe <= '0;
    end else begin
      sample_pipe <= {sample_pipe[14:2], sample_slot_q};
      command_pipe <= {command_pipe[14:2], command_slot_q};
    end
  end

  // A clip counts only in a sample slot. STATUS takes it at the edge that
  // puts the sample on tx_out_data.
  assign tx_clipped = clip_in && sample_pipe[15];

  // Stage s loads only when a command moves into it
  for (genvar s = 3; s <= 15; s++) begin : u_answer_stage
    logic        answer_clk;
    logic [31:0] value;

    dpd_clock_gate u_cg (
      .clk         (clk),
      .enable      (command_pipe[s-1]),
      .test_enable (test_enable),
      .gclk        (answer_clk)
    );

    if (s == 3) begin : u_first
      always_ff @(posedge answer_clk) begin
        value <= answer;
      end
    end else begin : u_next
      always_ff @(posedge answer_clk) begin
        value <= answer_pipe[s-1];
      end
    end

    assign answer_pipe[s] = value;
  end

  // STAGE 16 OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_out_data <= '0;
      tx_out_valid <= 1'b0;
      tx_out_flag <= 1'b0;
      dac_out <= '0;
      dac_valid <= 1'b0;
    end else begin
      tx_out_valid <= sample_pipe[15] || command_pipe[15];
      tx_out_flag <= command_pipe[15];
      dac_out <= sample_pipe[15] ? y_in : '0;
      dac_valid <= sample_pipe[15];
      if (sample_pipe[15]) begin
        tx_out_data <= y_in;
      end else if (command_pipe[15]) begin
        tx_out_data <= answer_pipe[15];
      end else begin
        tx_out_data <= '0;
      end
    end
  end

endmodule
