// Capture control, target delay line and history writes for the Gram engine.
module dpd_capture #(
  parameter int K = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clk_slv,
  input  logic                   test_enable,

  // REGISTERS AND EVENTS
  input  logic                   learn_en,
  input  logic [7:0]             target_delay,
  input  logic [15:0]            gain_i,
  input  logic [15:0]            gain_q,
  input  logic [K-1:0][4:0]      active_sel,
  input  logic [15:0]            floor_target,
  input  logic [15:0]            floor_orx,
  input  logic [15:0]            epoch,
  input  logic                   slv_ready,
  input  logic                   fifo_run,
  input  logic                   fifo_restart,

  // ORX AND DAC STREAMS
  input  logic [K-1:0][31:0]     orx_kern,
  input  logic [15:0]            orx_m2,
  input  logic                   orx_valid_pipe,
  input  logic [31:0]            dac_sample,

  // LATCHED SETTINGS AND STATUS
  output logic [15:0]            gain_lat_i,
  output logic [15:0]            gain_lat_q,
  output logic [K-1:0][4:0]      sel_lat,
  output logic                   capture_busy,
  output logic                   pipe_enable,
  output logic                   capture_discarded,
  output logic                   capture_aborted,
  output logic                   capture_handed,

  // HISTORY OWNERSHIP
  output logic                   hist_full,
  output logic [K-1:0][4:0]      hist_sel,
  output logic [15:0]            hist_epoch,
  input  logic                   hist_done,

  // HISTORY READ PORT (CLK_SLV)
  input  logic                   hist_re,
  input  logic [6:0]             hist_raddr,
  output logic [K/2:0][63:0]     hist_rdata
);

  // Rows are taken once every tap at the crossbar output was aligned with
  // the latched gain: align (3), basis (6) and its three older taps, and
  // the crossbar (2).
  localparam int SETTLE = 14;

  // Cycles from the last row to the final energy sums (target m2 pipeline)
  localparam int ENERGY_LAG = 5;

  // Delays up to this value come from registers, larger ones from the RAM.
  localparam int BYPASS = 4;

  typedef enum logic [2:0] {
    CAPTURE_IDLE,
    CAPTURE_SETTLE,
    CAPTURE_ROWS,
    CAPTURE_CHECK,
    CAPTURE_OWNED
  } capture_state_t;

  capture_state_t        state_q;
  logic [4:0]            count_q;
  logic [6:0]            row_q;
  logic [7:0]            delay_q;
  logic [15:0]           epoch_q;
  logic                  hist_done_q;
  logic                  start;
  logic                  take_row;
  logic                  check_pass;
  logic                  busy_next;

  // Delay line
  logic [7:0]            slot_q;
  logic [7:0]            age_q;
  logic [31:0]           previous_q;
  logic [BYPASS:1][31:0] recent_q;
  logic                  line_we_q;
  logic [6:0]            line_waddr_q;
  logic [63:0]           line_wdata_q;
  logic [6:0]            line_raddr_q;
  logic [63:0]           line_rdata;
  logic [7:0]            line_sample;
  logic [1:0]            line_high_q;
  logic [1:0]            line_zero_q;
  logic [31:0]           line_target_q;
  logic [31:0]           target;

  // Row registers, the only drivers of the history RAM write pins
  logic                  row_we_q;
  logic [6:0]            row_addr_q;
  logic [K-1:0][31:0]    row_kern_q;
  logic [31:0]           row_target_q;

  // Energies
  logic [1:0][15:0]      orx_m2_q;
  logic [15:0]           row_m2_q;
  logic [31:0]           energy_copy_q;
  logic [1:0][3:0][20:0] square_nibble_q;
  logic [1:0][30:0]      square_q;
  logic [15:0]           target_m2_q;
  logic [4:1]            energy_we_q;
  logic [22:0]           energy_orx_q;
  logic [22:0]           energy_target_q;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_done_q <= 1'b0;
    end else begin
      hist_done_q <= hist_done;
    end
  end

  assign start      = state_q == CAPTURE_IDLE && learn_en && fifo_run && slv_ready
                      && !hist_full && !hist_done_q;
  assign take_row   = state_q == CAPTURE_ROWS && orx_valid_pipe && !fifo_restart;
  assign check_pass = 16'(energy_target_q >> 7) >= floor_target
                      && 16'(energy_orx_q >> 7) >= floor_orx;

  always_comb begin
    busy_next = capture_busy;
    case (state_q)
      CAPTURE_IDLE:   if (start) busy_next = 1'b1;
      CAPTURE_SETTLE: if (fifo_restart) busy_next = 1'b0;
      CAPTURE_ROWS:   if (fifo_restart) busy_next = 1'b0;
      CAPTURE_CHECK:  if (count_q == 5'(ENERGY_LAG)) busy_next = 1'b0;
      default: ;
    endcase
  end

  // The pipeline gate opens in reset and then follows capture_busy. A
  // capture reads the ORx pipeline, the delay line and the row registers
  // only from the edge after start, which is the first edge it passes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_busy <= 1'b0;
      pipe_enable  <= 1'b1;
    end else begin
      capture_busy <= busy_next;
      pipe_enable  <= busy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q           <= CAPTURE_IDLE;
      count_q           <= '0;
      hist_full         <= 1'b0;
      capture_discarded <= 1'b0;
      capture_aborted   <= 1'b0;
      capture_handed    <= 1'b0;
    end else begin
      capture_discarded <= 1'b0;
      capture_aborted   <= 1'b0;
      capture_handed    <= 1'b0;
      case (state_q)
        CAPTURE_IDLE: begin
          count_q <= '0;
          if (start) begin
            state_q <= CAPTURE_SETTLE;
          end
        end

        CAPTURE_SETTLE: begin
          count_q <= count_q + 5'd1;
          if (fifo_restart) begin
            state_q         <= CAPTURE_IDLE;
            capture_aborted <= 1'b1;
          end else if (count_q == 5'(SETTLE - 1)) begin
            state_q <= CAPTURE_ROWS;
          end
        end

        CAPTURE_ROWS: begin
          count_q <= '0;
          if (fifo_restart) begin
            state_q         <= CAPTURE_IDLE;
            capture_aborted <= 1'b1;
          end else if (take_row && row_q == 7'd127) begin
            state_q <= CAPTURE_CHECK;
          end
        end

        CAPTURE_CHECK: begin
          count_q <= count_q + 5'd1;
          if (count_q == 5'(ENERGY_LAG)) begin
            if (check_pass) begin
              state_q        <= CAPTURE_OWNED;
              hist_full      <= 1'b1;
              capture_handed <= 1'b1;
            end else begin
              state_q           <= CAPTURE_IDLE;
              capture_discarded <= 1'b1;
            end
          end
        end

        default: begin
          if (hist_done_q) begin
            state_q   <= CAPTURE_IDLE;
            hist_full <= 1'b0;
          end
        end
      endcase
    end
  end

  // Row index, cleared in IDLE and counted by each row taken
  logic row_count_clk;

  dpd_clock_gate u_row_count_cg (
    .clk         (clk),
    .enable      (state_q == CAPTURE_IDLE || take_row || !rst_n),
    .test_enable (test_enable),
    .gclk        (row_count_clk)
  );

  always_ff @(posedge row_count_clk) begin
    if (!rst_n) begin
      row_q <= '0;
    end else if (state_q == CAPTURE_IDLE) begin
      row_q <= '0;
    end else begin
      row_q <= row_q + 7'd1;
    end
  end

  // LATCHED SETTINGS
  logic latch_clk;

  dpd_clock_gate u_latch_cg (
    .clk         (clk),
    .enable      (start || !rst_n),
    .test_enable (test_enable),
    .gclk        (latch_clk)
  );

  always_ff @(posedge latch_clk) begin
    if (!rst_n) begin
      gain_lat_i <= 16'h4000;
      gain_lat_q <= '0;
      delay_q    <= '0;
      epoch_q    <= '0;
      for (int k = 0; k < K; k++) begin
        sel_lat[k] <= (k == 0) ? 5'd0 : 5'd24;
      end
    end else begin
      gain_lat_i <= gain_i;
      gain_lat_q <= gain_q;
      delay_q    <= target_delay;
      epoch_q    <= epoch;
      sel_lat    <= active_sel;
    end
  end

  assign hist_sel   = sel_lat;
  assign hist_epoch = epoch_q;

  // CLOCK GATES
  // Each RAM port is clocked only in the cycles that write or read it.
  logic row_clk;
  logic delay_wclk;
  logic delay_rclk;
  logic target_wclk;
  logic target_rclk;

  dpd_clock_gate u_row_cg (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_enable),
    .gclk        (row_clk)
  );

  dpd_clock_gate u_delay_wcg (
    .clk         (clk),
    .enable      (line_we_q),
    .test_enable (test_enable),
    .gclk        (delay_wclk)
  );

  dpd_clock_gate u_delay_rcg (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_enable),
    .gclk        (delay_rclk)
  );

  // DELAY LINE
  // slot_q numbers the slots since reset, so samples pair up at even slots.
  // age_q saturates at 255 and marks targets older than the reset as zero,
  // which is what left the block before and during reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q     <= '0;
      previous_q <= '0;
      recent_q   <= '0;
      line_we_q  <= 1'b0;
    end else begin
      slot_q     <= slot_q + 8'd1;
      previous_q <= dac_sample;
      recent_q   <= {recent_q[BYPASS-1:1], dac_sample};
      line_we_q  <= slot_q[0];
    end
  end

  // The age gate stays shut once the count has saturated
  logic age_clk;

  dpd_clock_gate u_age_cg (
    .clk         (clk),
    .enable      (age_q != 8'd255 || !rst_n),
    .test_enable (test_enable),
    .gclk        (age_clk)
  );

  always_ff @(posedge age_clk) begin
    if (!rst_n) begin
      age_q <= '0;
    end else begin
      age_q <= age_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    line_waddr_q <= slot_q[7:1];
    line_wdata_q <= {dac_sample, previous_q};
  end

  // The word with sample m is read three cycles before its row slot, in
  // slot m + D - 3, so that the pair of m was written one edge before.
  assign line_sample = slot_q + 8'd3 - delay_q;

  always_ff @(posedge row_clk) begin
    line_raddr_q  <= line_sample[7:1];
    line_high_q   <= {line_high_q[0], line_sample[0]};
    line_zero_q   <= {line_zero_q[0], 9'(delay_q) > 9'(age_q) + 9'd3};
    line_target_q <= line_zero_q[1] ? 32'd0 : (line_high_q[1] ? line_rdata[63:32] : line_rdata[31:0]);
  end

  dpd_sram_128x64 u_delay_ram (
    .wclk  (delay_wclk),
    .we    (line_we_q),
    .waddr (line_waddr_q),
    .wdata (line_wdata_q),
    .rclk  (delay_rclk),
    .re    (1'b1),
    .raddr (line_raddr_q),
    .rdata (line_rdata)
  );

  always_comb begin
    target = line_target_q;
    if (delay_q == 8'd0) begin
      target = dac_sample;
    end
    for (int d = 1; d <= BYPASS; d++) begin
      if (delay_q == 8'(d)) begin
        target = recent_q[d];
      end
    end
  end

  // ROW WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_we_q <= 1'b0;
    end else begin
      row_we_q <= take_row;
    end
  end

  always_ff @(posedge row_clk) begin
    row_addr_q   <= row_q;
    row_kern_q   <= orx_kern;
    row_target_q <= target;
  end

  for (genvar i = 0; i < K/2; i++) begin : u_history_ram
    logic wclk;
    logic rclk;

    dpd_clock_gate u_wcg (
      .clk         (clk),
      .enable      (row_we_q),
      .test_enable (test_enable),
      .gclk        (wclk)
    );

    dpd_clock_gate u_rcg (
      .clk         (clk_slv),
      .enable      (hist_re),
      .test_enable (test_enable),
      .gclk        (rclk)
    );

    dpd_sram_128x64 u_sram (
      .wclk  (wclk),
      .we    (row_we_q),
      .waddr (row_addr_q),
      .wdata ({row_kern_q[2*i+1], row_kern_q[2*i]}),
      .rclk  (rclk),
      .re    (hist_re),
      .raddr (hist_raddr),
      .rdata (hist_rdata[i])
    );
  end

  dpd_clock_gate u_target_wcg (
    .clk         (clk),
    .enable      (row_we_q),
    .test_enable (test_enable),
    .gclk        (target_wclk)
  );

  dpd_clock_gate u_target_rcg (
    .clk         (clk_slv),
    .enable      (hist_re),
    .test_enable (test_enable),
    .gclk        (target_rclk)
  );

  dpd_sram_128x64 u_target_ram (
    .wclk  (target_wclk),
    .we    (row_we_q),
    .waddr (row_addr_q),
    .wdata ({32'd0, row_target_q}),
    .rclk  (target_rclk),
    .re    (hist_re),
    .raddr (hist_raddr),
    .rdata (hist_rdata[K/2])
  );

  // ENERGIES
  // The target squares start from a copy of the row target so that the RAM
  // write register keeps a small load. A 16 by 16 square does not fit the
  // clk_dsp period, so one factor is split into nibbles (the top one signed)
  // and the products are summed over the next two stages.
  always_ff @(posedge row_clk) begin
    orx_m2_q      <= {orx_m2_q[0], orx_m2};
    row_m2_q      <= orx_m2_q[1];
    energy_copy_q <= row_target_q;
    for (int p = 0; p < 2; p++) begin
      square_nibble_q[p][3] <= 21'($signed(energy_copy_q[16*p+12 +: 4]) * $signed(energy_copy_q[16*p +: 16]));
      for (int n = 0; n < 3; n++) begin
        square_nibble_q[p][n] <= 21'($signed({1'b0, energy_copy_q[16*p+4*n +: 4]}) * $signed(energy_copy_q[16*p +: 16]));
      end
      square_q[p] <= 31'($signed(square_nibble_q[p][3]) <<< 12)
                     + 31'($signed(square_nibble_q[p][2]) <<< 8)
                     + 31'($signed(square_nibble_q[p][1]) <<< 4)
                     + 31'($signed(square_nibble_q[p][0]));
    end
    target_m2_q <= 16'((32'(square_q[0]) + 32'(square_q[1])) >> 16);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_we_q <= '0;
    end else begin
      energy_we_q <= {energy_we_q[3:1], row_we_q};
    end
  end

  // The sums clear in IDLE and add only at their row edges
  logic energy_orx_clk;
  logic energy_target_clk;

  dpd_clock_gate u_energy_orx_cg (
    .clk         (clk),
    .enable      (state_q == CAPTURE_IDLE || row_we_q),
    .test_enable (test_enable),
    .gclk        (energy_orx_clk)
  );

  dpd_clock_gate u_energy_target_cg (
    .clk         (clk),
    .enable      (state_q == CAPTURE_IDLE || energy_we_q[4]),
    .test_enable (test_enable),
    .gclk        (energy_target_clk)
  );

  always_ff @(posedge energy_orx_clk) begin
    if (state_q == CAPTURE_IDLE) begin
      energy_orx_q <= '0;
    end else begin
      energy_orx_q <= energy_orx_q + 23'(row_m2_q);
    end
  end

  always_ff @(posedge energy_target_clk) begin
    if (state_q == CAPTURE_IDLE) begin
      energy_target_q <= '0;
    end else begin
      energy_target_q <= energy_target_q + 23'(target_m2_q);
    end
  end

endmodule
