// Cholesky solver that turns a Gram bank into quantized coefficients.
module dpd_solver #(
  parameter int K = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  sol_bank_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  sol_bank,       // addressing is done in the store
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [K-1:0][4:0]     sol_sel,
  input  logic [15:0]           sol_epoch,
  output logic                  sol_release,
  output logic                  sol_re,
  output logic [6:0]            sol_entry,
  input  logic [63:0]           sol_rdata_re,
  input  logic [63:0]           sol_rdata_im,
  output logic                  sol_we,
  output logic [6:0]            sol_wentry,
  output logic [63:0]           sol_wdata_re,
  output logic [63:0]           sol_wdata_im,
  input  logic                  sol_wready,

  input  logic [31:0]           diag_load,
  input  logic [13:0]           lin_min,
  input  logic [13:0]           lin_max,

  output logic                  res_req,
  output logic [K-1:0][27:0]    res_coef,
  output logic [K-1:0][4:0]     res_sel,
  output logic [15:0]           res_epoch,
  input  logic                  res_ack,
  output logic                  solve_aborted_toggle,
  output logic                  result_rejected_toggle,
  output logic                  busy
);

  localparam int GRAM_ENTRIES = K * (K + 1) / 2;

  localparam logic [31:0] FP_ZERO = 32'h00000000;
  localparam logic [31:0] FP_HALF = 32'h3F000000;
  localparam logic [31:0] FP_ONE = 32'h3F800000;
  localparam logic [31:0] FP_THREE_HALVES = 32'h3FC00000;
  localparam logic [31:0] RSQRT_SEED = 32'h5F3759DF;

  // Every wait is counted from the issuing state to the first state that
  // may use the value, so results are never forwarded.
  localparam logic [2:0] WAIT_READ = 3'd2;
  localparam logic [2:0] WAIT_CONVERT = 3'd4;
  localparam logic [2:0] WAIT_FMA = 3'd6;

  function automatic logic [6:0] upper_entry(input logic [3:0] row, input logic [3:0] column);
    int base;
    base = int'(row) * K - (int'(row) * (int'(row) - 1)) / 2;
    return 7'(base + int'(column) - int'(row));
  endfunction

  function automatic logic [6:0] vector_entry(input logic [3:0] index);
    return 7'(GRAM_ENTRIES + int'(index));
  endfunction

  function automatic logic [31:0] negate(input logic [31:0] value);
    return {~value[31], value[30:0]};
  endfunction

  // FMA
  typedef enum logic [2:0] {
    DEST_SR,
    DEST_SI,
    DEST_Y,
    DEST_H,
    DEST_T
  } dest_t;

  logic        fma_valid;
  logic [2:0]  fma_tag;
  logic [31:0] fma_a;
  logic [31:0] fma_b;
  logic [31:0] fma_c;
  logic        fma_issue;
  logic [2:0]  fma_tag_next;
  logic [31:0] fma_a_next;
  logic [31:0] fma_b_next;
  logic [31:0] fma_c_next;
  logic        fma_valid_out;
  logic [2:0]  fma_tag_out;
  logic [31:0] fma_result;
  logic        fma_error;

  dpd_fp_fma #(.TAG_WIDTH(3)) u_fma (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (fma_valid),
    .tag_in    (fma_tag),
    .a         (fma_a),
    .b         (fma_b),
    .c         (fma_c),
    .valid_out (fma_valid_out),
    .tag_out   (fma_tag_out),
    .result    (fma_result),
    .error     (fma_error)
  );

  // CONVERTERS
  logic [63:0] raw_re;
  logic [63:0] raw_im;
  logic [31:0] conv_re;
  logic [31:0] conv_im;

  dpd_fp_convert u_convert_re (
    .clk    (clk),
    .value  (raw_re),
    .result (conv_re)
  );

  dpd_fp_convert u_convert_im (
    .clk    (clk),
    .value  (raw_im),
    .result (conv_im)
  );

  // QUANTIZERS
  logic [31:0] sum_re;
  logic [31:0] sum_im;
  logic [13:0] quant_re;
  logic [13:0] quant_im;
  logic        quant_re_saturated;
  logic        quant_im_saturated;

  dpd_fp_quantize u_quantize_re (
    .clk       (clk),
    .value     (sum_re),
    .coef      (quant_re),
    .saturated (quant_re_saturated)
  );

  dpd_fp_quantize u_quantize_im (
    .clk       (clk),
    .value     (sum_im),
    .coef      (quant_im),
    .saturated (quant_im_saturated)
  );

  // READ RETURN
  typedef enum logic [1:0] {
    READ_RAW,
    READ_LEFT,
    READ_RIGHT
  } read_dest_t;

  read_dest_t read_dest;
  logic       read_return;
  read_dest_t read_return_dest;
  logic [31:0] left_re;
  logic [31:0] left_im;
  logic [31:0] right_re;
  logic [31:0] right_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_return <= 1'b0;
    end else begin
      read_return <= sol_re;
    end
  end

  always_ff @(posedge clk) begin
    read_return_dest <= read_dest;
    if (read_return) begin
      case (read_return_dest)
        READ_RAW: begin
          raw_re <= sol_rdata_re;
          raw_im <= sol_rdata_im;
        end
        READ_LEFT: begin
          left_re <= sol_rdata_re[31:0];
          left_im <= sol_rdata_im[31:0];
        end
        default: begin
          right_re <= sol_rdata_re[31:0];
          right_im <= sol_rdata_im[31:0];
        end
      endcase
    end
  end

  // SEQUENCER
  typedef enum logic [4:0] {
    IDLE,
    DIAG_READ,
    DIAG_LOAD,
    DIAG_READ_TERM,
    DIAG_TERM_RE,
    DIAG_TERM_IM,
    PIVOT,
    RSQRT_SQUARE,
    RSQRT_STEP,
    RSQRT_UPDATE,
    RSQRT_DONE,
    LOAD_READ,
    LOAD_SET,
    STEP_READ_LEFT,
    STEP_READ_RIGHT,
    STEP_OP0,
    STEP_OP2,
    STEP_OP1,
    STEP_OP3,
    SCALE_RE,
    SCALE_IM,
    WRITE,
    WRITE_WAIT,
    FINISH,
    RELEASE,
    ACK_WAIT,
    ACK_CLEAR,
    DONE
  } state_t;

  typedef enum logic [1:0] {
    PHASE_FACTOR,
    PHASE_FORWARD,
    PHASE_BACK
  } phase_t;

  state_t      state;
  phase_t      phase;
  logic [2:0]  hold;
  logic [3:0]  row;
  logic [3:0]  column;
  logic [3:0]  term;
  logic [1:0]  iteration;
  logic [31:0] y_value;
  logic [31:0] h_value;
  logic [31:0] t_value;
  logic [K-1:0][31:0] rsqrt_value;
  logic        arith_error;
  logic        pivot_fail;
  logic        saturation;
  logic        abort_q;
  logic        reject_q;
  logic        linear_fail;
  logic        advance;
  logic        pivot_bad;

  logic [31:0] rsqrt_row;

  assign advance = rst_n && (hold == 3'd0);
  assign pivot_bad = sum_re[31] || (sum_re[30:23] == 8'd0) || arith_error;

  always_comb begin
    rsqrt_row = rsqrt_value[0];
    for (int i = 1; i < K; i++) begin
      if (row == 4'(i)) begin
        rsqrt_row = rsqrt_value[i];
      end
    end
  end

  // Lanes with selection 0 carry the linear tap-0 coefficient
  always_comb begin
    linear_fail = 1'b0;
    for (int lane = 0; lane < K; lane++) begin
      if (res_sel[lane] == 5'd0) begin
        if (($signed(res_coef[lane][27:14]) < $signed(lin_min)) || ($signed(res_coef[lane][27:14]) > $signed(lin_max))) begin
          linear_fail = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= PHASE_FACTOR;
      hold <= 3'd0;
      row <= 4'd0;
      column <= 4'd0;
      term <= 4'd0;
      iteration <= 2'd0;
      fma_valid <= 1'b0;
      sol_re <= 1'b0;
      sol_we <= 1'b0;
      sol_release <= 1'b0;
      res_req <= 1'b0;
      solve_aborted_toggle <= 1'b0;
      result_rejected_toggle <= 1'b0;
      arith_error <= 1'b0;
      pivot_fail <= 1'b0;
      saturation <= 1'b0;
      abort_q <= 1'b0;
      reject_q <= 1'b0;
    end else begin
      fma_valid <= fma_issue;
      sol_re <= 1'b0;
      sol_release <= 1'b0;

      if (fma_valid_out && fma_error) begin
        arith_error <= 1'b1;
      end

      if (hold != 3'd0) begin
        hold <= hold - 3'd1;
      end else begin
        case (state)
          IDLE: begin
            if (sol_bank_valid) begin
              phase <= PHASE_FACTOR;
              row <= 4'd0;
              arith_error <= 1'b0;
              pivot_fail <= 1'b0;
              saturation <= 1'b0;
              state <= DIAG_READ;
            end
          end

          // FACTORIZATION DIAGONAL
          DIAG_READ: begin
            sol_re <= 1'b1;
            sol_entry <= upper_entry(row, row);
            read_dest <= READ_RAW;
            hold <= WAIT_CONVERT;
            state <= DIAG_LOAD;
          end

          DIAG_LOAD: begin
            term <= 4'd0;
            hold <= WAIT_FMA;
            state <= (row == 4'd0) ? PIVOT : DIAG_READ_TERM;
          end

          DIAG_READ_TERM: begin
            sol_re <= 1'b1;
            sol_entry <= upper_entry(term, row);
            read_dest <= READ_LEFT;
            hold <= WAIT_READ;
            state <= DIAG_TERM_RE;
          end

          DIAG_TERM_RE: begin
            hold <= WAIT_FMA;
            state <= DIAG_TERM_IM;
          end

          DIAG_TERM_IM: begin
            hold <= WAIT_FMA;
            term <= term + 4'd1;
            state <= (term + 4'd1 == row) ? PIVOT : DIAG_READ_TERM;
          end

          // RECIPROCAL SQUARE ROOT
          PIVOT: begin
            if (pivot_bad) begin
              pivot_fail <= 1'b1;
              state <= FINISH;
            end else begin
              iteration <= 2'd0;
              state <= RSQRT_SQUARE;
            end
          end

          RSQRT_SQUARE: begin
            hold <= WAIT_FMA;
            state <= RSQRT_STEP;
          end

          RSQRT_STEP: begin
            hold <= WAIT_FMA;
            state <= RSQRT_UPDATE;
          end

          RSQRT_UPDATE: begin
            hold <= WAIT_FMA;
            iteration <= iteration + 2'd1;
            state <= (iteration == 2'd2) ? RSQRT_DONE : RSQRT_SQUARE;
          end

          RSQRT_DONE: begin
            column <= row + 4'd1;
            if (row == 4'(K - 1)) begin
              phase <= PHASE_FORWARD;
              row <= 4'd0;
            end
            state <= LOAD_READ;
          end

          // ENTRY LOAD
          LOAD_READ: begin
            sol_re <= 1'b1;
            sol_entry <= (phase == PHASE_FACTOR) ? upper_entry(row, column) : vector_entry(row);
            read_dest <= READ_RAW;
            hold <= WAIT_CONVERT;
            state <= LOAD_SET;
          end

          LOAD_SET: begin
            term <= 4'd0;
            if (phase == PHASE_BACK) begin
              column <= 4'(K - 1);
              state <= (row == 4'(K - 1)) ? SCALE_RE : STEP_READ_LEFT;
            end else begin
              state <= (row == 4'd0) ? SCALE_RE : STEP_READ_LEFT;
            end
          end

          // COMPLEX UPDATE TERM
          STEP_READ_LEFT: begin
            sol_re <= 1'b1;
            sol_entry <= (phase == PHASE_BACK) ? upper_entry(row, column) : upper_entry(term, row);
            read_dest <= READ_LEFT;
            state <= STEP_READ_RIGHT;
          end

          STEP_READ_RIGHT: begin
            sol_re <= 1'b1;
            case (phase)
              PHASE_FACTOR: sol_entry <= upper_entry(term, column);
              PHASE_FORWARD: sol_entry <= vector_entry(term);
              default: sol_entry <= vector_entry(column);
            endcase
            read_dest <= READ_RIGHT;
            hold <= WAIT_READ;
            state <= STEP_OP0;
          end

          STEP_OP0: begin
            state <= STEP_OP2;
          end

          STEP_OP2: begin
            hold <= WAIT_FMA - 3'd1;
            state <= STEP_OP1;
          end

          STEP_OP1: begin
            state <= STEP_OP3;
          end

          STEP_OP3: begin
            hold <= WAIT_FMA;
            if (phase == PHASE_BACK) begin
              column <= column - 4'd1;
              state <= (column == row + 4'd1) ? SCALE_RE : STEP_READ_LEFT;
            end else begin
              term <= term + 4'd1;
              state <= (term + 4'd1 == row) ? SCALE_RE : STEP_READ_LEFT;
            end
          end

          // SCALE AND WRITE BACK
          SCALE_RE: begin
            state <= SCALE_IM;
          end

          SCALE_IM: begin
            hold <= WAIT_FMA;
            state <= WRITE;
          end

          WRITE: begin
            sol_we <= 1'b1;
            state <= WRITE_WAIT;
          end

          WRITE_WAIT: begin
            if (sol_wready) begin
              sol_we <= 1'b0;
              case (phase)
                PHASE_FACTOR: begin
                  column <= column + 4'd1;
                  if (column != 4'(K - 1)) begin
                    state <= LOAD_READ;
                  end else begin
                    row <= row + 4'd1;
                    state <= DIAG_READ;
                  end
                end
                PHASE_FORWARD: begin
                  if (row != 4'(K - 1)) begin
                    row <= row + 4'd1;
                  end else begin
                    phase <= PHASE_BACK;
                  end
                  state <= LOAD_READ;
                end
                default: begin
                  if (quant_re_saturated || quant_im_saturated) begin
                    saturation <= 1'b1;
                  end
                  if (row != 4'd0) begin
                    row <= row - 4'd1;
                    state <= LOAD_READ;
                  end else begin
                    state <= FINISH;
                  end
                end
              endcase
            end
          end

          // RESULT
          FINISH: begin
            abort_q <= pivot_fail || arith_error;
            reject_q <= saturation || linear_fail;
            sol_release <= 1'b1;
            state <= RELEASE;
          end

          RELEASE: begin
            if (abort_q) begin
              solve_aborted_toggle <= !solve_aborted_toggle;
              state <= DONE;
            end else if (reject_q) begin
              result_rejected_toggle <= !result_rejected_toggle;
              state <= DONE;
            end else begin
              res_req <= 1'b1;
              state <= ACK_WAIT;
            end
          end

          ACK_WAIT: begin
            if (res_ack) begin
              res_req <= 1'b0;
              state <= ACK_CLEAR;
            end
          end

          ACK_CLEAR: begin
            if (!res_ack) begin
              state <= DONE;
            end
          end

          // One idle cycle lets the store clear the released bank first
          DONE: begin
            state <= IDLE;
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  assign busy = (state != IDLE);

  // FMA OPERANDS
  always_comb begin
    fma_issue = 1'b0;
    fma_tag_next = DEST_SR;
    fma_a_next = FP_ZERO;
    fma_b_next = FP_ZERO;
    fma_c_next = FP_ZERO;
    if (hold == 3'd0) begin
      case (state)
        DIAG_LOAD: begin
          fma_issue = 1'b1;
          fma_tag_next = DEST_SR;
          fma_a_next = conv_re;
          fma_b_next = FP_ONE;
          fma_c_next = diag_load;
        end

        DIAG_TERM_RE: begin
          fma_issue = 1'b1;
          fma_tag_next = DEST_SR;
          fma_a_next = negate(left_re);
          fma_b_next = left_re;
          fma_c_next = sum_re;
        end

        DIAG_TERM_IM: begin
          fma_issue = 1'b1;
          fma_tag_next = DEST_SR;
          fma_a_next = negate(left_im);
          fma_b_next = left_im;
          fma_c_next = sum_re;
        end

        PIVOT: begin
          fma_issue = !pivot_bad;
          fma_tag_next = DEST_H;
          fma_a_next = sum_re;
          fma_b_next = FP_HALF;
          fma_c_next = FP_ZERO;
        end

        RSQRT_SQUARE: begin
          fma_issue = 1'b1;
          fma_tag_next = DEST_T;
          fma_a_next = y_value;
          fma_b_next = y_value;
          fma_c_next = FP_ZERO;
        end

        RSQRT_STEP: begin
          fma_issue = 1'b1;
          fma_tag_next = DEST_T;
          fma_a_next = negate(h_value);
          fma_b_next = t_value;
          fma_c_next = FP_THREE_HALVES;
        end

        RSQRT_UPDATE: begin
          fma_issue = 1'b1;
          fma_tag_next = DEST_Y;
          fma_a_next = y_value;
          fma_b_next = t_value;
          fma_c_next = FP_ZERO;
        end

        STEP_OP0: begin
          fma_issue = 1'b1;
          fma_tag_next = DEST_SR;
          fma_a_next = negate(left_re);
          fma_b_next = right_re;
          fma_c_next = sum_re;
        end

        STEP_OP2: begin
          fma_issue = 1'b1;
          fma_tag_next = DEST_SI;
          fma_a_next = negate(left_re);
          fma_b_next = right_im;
          fma_c_next = sum_im;
        end

        STEP_OP1: begin
          fma_issue = 1'b1;
          fma_tag_next = DEST_SR;
          fma_a_next = (phase == PHASE_BACK) ? left_im : negate(left_im);
          fma_b_next = right_im;
          fma_c_next = sum_re;
        end

        STEP_OP3: begin
          fma_issue = 1'b1;
          fma_tag_next = DEST_SI;
          fma_a_next = (phase == PHASE_BACK) ? negate(left_im) : left_im;
          fma_b_next = right_re;
          fma_c_next = sum_im;
        end

        SCALE_RE: begin
          fma_issue = 1'b1;
          fma_tag_next = DEST_SR;
          fma_a_next = sum_re;
          fma_b_next = rsqrt_row;
          fma_c_next = FP_ZERO;
        end

        SCALE_IM: begin
          fma_issue = 1'b1;
          fma_tag_next = DEST_SI;
          fma_a_next = sum_im;
          fma_b_next = rsqrt_row;
          fma_c_next = FP_ZERO;
        end

        default: begin
        end
      endcase
    end
  end

  logic fma_clk;

  dpd_clock_gate u_fma_cg (
    .clk         (clk),
    .enable      (fma_issue && rst_n),
    .test_enable (test_enable),
    .gclk        (fma_clk)
  );

  always_ff @(posedge fma_clk) begin
    fma_tag <= fma_tag_next;
    fma_a <= fma_a_next;
    fma_b <= fma_b_next;
    fma_c <= fma_c_next;
  end

  // WRITE BACK
  logic write_clk;

  dpd_clock_gate u_write_cg (
    .clk         (clk),
    .enable      (advance && (state == WRITE)),
    .test_enable (test_enable),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    sol_wentry <= (phase == PHASE_FACTOR) ? upper_entry(row, column) : vector_entry(row);
    sol_wdata_re <= {32'd0, sum_re};
    sol_wdata_im <= {32'd0, sum_im};
  end

  // RECIPROCAL SQUARE ROOTS
  for (genvar i = 0; i < K; i++) begin : u_rsqrt_row
    logic rsqrt_clk;

    dpd_clock_gate u_cg (
      .clk         (clk),
      .enable      (advance && (state == RSQRT_DONE) && (row == 4'(i))),
      .test_enable (test_enable),
      .gclk        (rsqrt_clk)
    );

    always_ff @(posedge rsqrt_clk) begin
      rsqrt_value[i] <= y_value;
    end
  end

  // COEFFICIENTS
  // Coefficients load in the default arm of the phase case, which the unused
  // phase code reaches too, so the enable excludes the two named phases
  // instead of matching PHASE_BACK.
  logic coef_write;

  assign coef_write = advance && (state == WRITE_WAIT) && sol_wready
                   && (phase != PHASE_FACTOR) && (phase != PHASE_FORWARD);

  for (genvar i = 0; i < K; i++) begin : u_coef_row
    logic coef_clk;

    dpd_clock_gate u_cg (
      .clk         (clk),
      .enable      (coef_write && (row == 4'(i))),
      .test_enable (test_enable),
      .gclk        (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      res_coef[i] <= {quant_re, quant_im};
    end
  end

  // RESULT SELECTION
  logic result_clk;

  dpd_clock_gate u_result_cg (
    .clk         (clk),
    .enable      (state == IDLE && sol_bank_valid),
    .test_enable (test_enable),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_sel <= sol_sel;
    res_epoch <= sol_epoch;
  end

  // RESULT REGISTERS
  always_ff @(posedge clk) begin
    if (hold == 3'd0 && state == LOAD_SET) begin
      sum_re <= (phase == PHASE_BACK) ? raw_re[31:0] : conv_re;
      sum_im <= (phase == PHASE_BACK) ? raw_im[31:0] : conv_im;
    end else if (fma_valid_out) begin
      if (fma_tag_out == DEST_SR) begin
        sum_re <= fma_result;
      end
      if (fma_tag_out == DEST_SI) begin
        sum_im <= fma_result;
      end
    end
  end

  // The seed is bits 0x5F3759DF - (bits(d) >> 1), loaded as the pivot passes
  always_ff @(posedge clk) begin
    if (hold == 3'd0 && state == PIVOT) begin
      y_value <= RSQRT_SEED - {1'b0, sum_re[31:1]};
    end
    if (fma_valid_out) begin
      case (fma_tag_out)
        DEST_Y: y_value <= fma_result;
        DEST_H: h_value <= fma_result;
        DEST_T: t_value <= fma_result;
        default: begin
        end
      endcase
    end
  end

endmodule
