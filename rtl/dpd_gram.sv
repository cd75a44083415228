// Gram engine that accumulates the Gram matrix and cross-correlation of a capture.
module dpd_gram #(
  parameter int K = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  hist_full,
  input  logic [K-1:0][4:0]     hist_sel,
  input  logic [15:0]           hist_epoch,
  output logic                  hist_done,

  output logic                  hist_re,
  output logic [6:0]            hist_raddr,
  input  logic [K/2:0][63:0]    hist_rdata,

  output logic                  eng_req,
  input  logic                  eng_gnt,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  eng_bank,       // addressing is done in the store
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [K/2-1:0]        eng_we,
  output logic [4:0]            eng_word,
  output logic [K/2-1:0][63:0]  eng_wdata_re,
  output logic [K/2-1:0][63:0]  eng_wdata_im,
  output logic                  eng_done,
  output logic [K-1:0][4:0]     eng_sel,
  output logic [15:0]           eng_epoch,

  output logic                  busy,
  output logic [15:0]           gram_cycles
);

  localparam int LANES = K / 2;
  localparam int PASSES = K + 3;
  localparam int GRAM_ENTRIES = K * (K + 1) / 2;
  localparam int DRAIN_CYCLES = 4;

  // Entry e of the bank as a pair of operand indices. Index K stands for
  // the target, so the cross-correlation entries read (i, K).
  function automatic logic [7:0] entry_operands(input int entry);
    int index;
    logic [7:0] pair;
    index = 0;
    pair = 8'd0;
    for (int i = 0; i < K; i++) begin
      for (int j = i; j < K; j++) begin
        if (index == entry) begin
          pair = {4'(i), 4'(j)};
        end
        index++;
      end
    end
    if (entry >= GRAM_ENTRIES) begin
      pair = {4'(entry - GRAM_ENTRIES), 4'(K)};
    end
    return pair;
  endfunction

  // SEQUENCER
  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    READ,
    DRAIN,
    HANDOFF,
    RETURN
  } state_t;

  state_t     state;
  logic [6:0] row;
  logic [3:0] pass;
  logic [2:0] drain_count;
  logic [15:0] read_count;
  logic       read_first;
  logic       read_last;
  logic [3:0] read_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      row <= 7'd0;
      pass <= 4'd0;
      drain_count <= 3'd0;
      read_count <= 16'd0;
      hist_re <= 1'b0;
      hist_raddr <= 7'd0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_pass <= 4'd0;
      hist_done <= 1'b0;
      eng_req <= 1'b0;
      eng_done <= 1'b0;
      gram_cycles <= 16'd0;
    end else begin
      hist_re <= 1'b0;
      eng_done <= 1'b0;

      case (state)
        IDLE: begin
          if (hist_full && !hist_done) begin
            eng_req <= 1'b1;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          row <= 7'd0;
          pass <= 4'd0;
          read_count <= 16'd0;
          if (eng_gnt) begin
            state <= READ;
          end
        end

        READ: begin
          hist_re <= 1'b1;
          hist_raddr <= row;
          read_first <= (row == 7'd0);
          read_last <= (row == 7'd127);
          read_pass <= pass;
          read_count <= read_count + 16'd1;
          row <= row + 7'd1;
          if (row == 7'd127) begin
            pass <= pass + 4'd1;
            if (pass == 4'(PASSES - 1)) begin
              drain_count <= 3'd0;
              state <= DRAIN;
            end
          end
        end

        // The last read has been taken by the macro, so the capture may
        // have the history back while the last pass finishes its sums.
        DRAIN: begin
          hist_done <= 1'b1;
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'(DRAIN_CYCLES)) begin
            eng_done <= 1'b1;
            eng_req <= 1'b0;
            gram_cycles <= read_count;
            state <= HANDOFF;
          end
        end

        HANDOFF: begin
          state <= RETURN;
        end

        RETURN: begin
          if (!hist_full) begin
            hist_done <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  // CAPTURE SELECTION
  logic sel_clk;

  dpd_clock_gate u_sel_cg (
    .clk         (clk),
    .enable      (state == IDLE && hist_full && !hist_done),
    .test_enable (test_enable),
    .gclk        (sel_clk)
  );

  always_ff @(posedge sel_clk) begin
    eng_sel <= hist_sel;
    eng_epoch <= hist_epoch;
  end

  // ROW PIPELINE FLAGS
  logic       data_valid;
  logic       data_first;
  logic       data_last;
  logic [3:0] data_pass;
  logic       operand_valid;
  logic       operand_first;
  logic       operand_last;
  logic [3:0] operand_pass;
  logic       product_valid;
  logic       product_first;
  logic       product_last;
  logic [3:0] product_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      eng_we <= '0;
    end else begin
      data_valid <= hist_re;
      operand_valid <= data_valid;
      product_valid <= operand_valid;
      eng_we <= {LANES{product_valid & product_last}};
    end
  end

  always_ff @(posedge clk) begin
    data_first <= read_first;
    data_last <= read_last;
    data_pass <= read_pass;
    operand_first <= data_first;
    operand_last <= data_last;
    operand_pass <= data_pass;
    product_first <= operand_first;
    product_last <= operand_last;
    product_pass <= operand_pass;
    if (product_valid & product_last) begin
      eng_word <= 5'(product_pass);
    end
  end

  // ROW VALUES
  logic [K:0][31:0] row_value;

  for (genvar k = 0; k < K; k++) begin : g_row_kernel
    assign row_value[k] = hist_rdata[k / 2][32 * (k % 2) +: 32];
  end
  assign row_value[K] = hist_rdata[LANES][31:0];

  // MAC LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [3:0] left_index;
    logic [3:0] right_index;
    logic [31:0] left_operand;
    logic [31:0] right_operand;
    logic signed [31:0] product_ii;
    logic signed [31:0] product_qq;
    logic signed [31:0] product_iq;
    logic signed [31:0] product_qi;
    logic signed [39:0] sum_re;
    logic signed [39:0] sum_im;

    // Operand indices for the row now on hist_rdata
    always_ff @(posedge clk) begin
      left_index <= 4'd0;
      right_index <= 4'd0;
      for (int p = 0; p < PASSES; p++) begin
        if (read_pass == 4'(p)) begin
          left_index <= 4'(entry_operands(LANES * p + l) >> 4);
          right_index <= 4'(entry_operands(LANES * p + l));
        end
      end
    end

    always_ff @(posedge clk) begin
      left_operand <= row_value[0];
      right_operand <= row_value[0];
      for (int k = 1; k <= K; k++) begin
        if (left_index == 4'(k)) begin
          left_operand <= row_value[k];
        end
        if (right_index == 4'(k)) begin
          right_operand <= row_value[k];
        end
      end
    end

    // conj(left) * right, exact
    always_ff @(posedge clk) begin
      product_ii <= $signed(left_operand[31:16]) * $signed(right_operand[31:16]);
      product_qq <= $signed(left_operand[15:0]) * $signed(right_operand[15:0]);
      product_iq <= $signed(left_operand[31:16]) * $signed(right_operand[15:0]);
      product_qi <= $signed(left_operand[15:0]) * $signed(right_operand[31:16]);
    end

    // A sum of 128 rows stays within 2^38 in magnitude, so 40 bits hold
    // every entry exactly and the write sign-extends to 64 bits.
    always_ff @(posedge clk) begin
      if (product_valid) begin
        sum_re <= (product_first ? 40'sd0 : sum_re) + 40'(product_ii) + 40'(product_qq);
        sum_im <= (product_first ? 40'sd0 : sum_im) + 40'(product_iq) - 40'(product_qi);
      end
    end

    assign eng_wdata_re[l] = 64'(sum_re);
    assign eng_wdata_im[l] = 64'(sum_im);
  end

endmodule
