// Basis generator producing the k1, k3 and k5 kernels, their conjugates and a four-tap line.
module dpd_basis (
  input  logic              clk,
  input  logic [31:0]       sample_in,
  input  logic              index_in,
  output logic [23:0][31:0] cand_out,
  output logic              index_out,
  output logic [15:0]       m2_out
);

  localparam int TAPS = 4;

  // SPLIT PRODUCTS
  // A 16 by 16 product does not fit one stage, so x (signed) and m
  // (unsigned) are split into bytes, the four byte products are registered
  // and summed in the next stage. m is m2 or m4, never above 32768, so its
  // upper byte is at most 128 and low_high fits 15 bits.
  typedef struct packed {
    logic [15:0] high_high;    // signed
    logic [15:0] high_low;     // signed
    logic [14:0] low_high;
    logic [15:0] low_low;
  } split_product_t;

  function automatic split_product_t split_multiply(input logic [15:0] x, input logic [15:0] m);
    logic signed [7:0] x_high;
    logic signed [8:0] x_low;
    logic signed [8:0] m_high;
    logic signed [8:0] m_low;
    split_product_t    parts;

    x_high = x[15:8];
    x_low  = $signed({1'b0, x[7:0]});
    m_high = $signed({1'b0, m[15:8]});
    m_low  = $signed({1'b0, m[7:0]});
    parts.high_high = 16'(x_high * m_high);
    parts.high_low  = 16'(x_high * m_low);
    parts.low_high  = 15'(x_low * m_high);
    parts.low_low   = 16'(x_low * m_low);
    return parts;
  endfunction

  function automatic logic signed [32:0] product_value(input split_product_t parts);
    return 33'($signed({parts.high_high, parts.low_low}))
         + (33'($signed(parts.high_low)) <<< 8)
         + (33'(parts.low_high) <<< 8);
  endfunction

  // (x * m) >> 16
  function automatic logic [15:0] product_top(input split_product_t parts);
    return 16'(product_value(parts) >>> 16);
  endfunction

  // -((x * m) >> 16), taken as (65535 - x * m) >> 16 so that no negation
  // follows the carry chain
  function automatic logic [15:0] product_top_negated(input split_product_t parts);
    return 16'((33'sd65535 - product_value(parts)) >>> 16);
  endfunction

  // STAGE 2: SQUARE PARTIAL PRODUCTS
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic signed [7:0]  in_i_high;
  logic signed [7:0]  in_q_high;
  logic signed [8:0]  in_i_low;
  logic signed [8:0]  in_q_low;

  assign in_i      = sample_in[31:16];
  assign in_q      = sample_in[15:0];
  assign in_i_high = sample_in[31:24];
  assign in_q_high = sample_in[15:8];
  assign in_i_low  = $signed({1'b0, sample_in[23:16]});
  assign in_q_low  = $signed({1'b0, sample_in[7:0]});

  // The cross term high * low is split once more on the low byte because
  // it is the longest product of the stage.
  logic        [14:0] sq_hh_i_s2;    // high * high
  logic signed [11:0] sq_hm_i_s2;    // high * low[7:4]
  logic signed [11:0] sq_hn_i_s2;    // high * low[3:0]
  logic        [15:0] sq_ll_i_s2;    // low * low
  logic        [14:0] sq_hh_q_s2;
  logic signed [11:0] sq_hm_q_s2;
  logic signed [11:0] sq_hn_q_s2;
  logic        [15:0] sq_ll_q_s2;
  logic signed [15:0] i_s2;
  logic signed [15:0] q_s2;
  logic               index_s2;

  always_ff @(posedge clk) begin
    sq_hh_i_s2 <= 15'(in_i_high * in_i_high);
    sq_hm_i_s2 <= 12'(in_i_high * $signed({1'b0, sample_in[23:20]}));
    sq_hn_i_s2 <= 12'(in_i_high * $signed({1'b0, sample_in[19:16]}));
    sq_ll_i_s2 <= 16'(in_i_low * in_i_low);
    sq_hh_q_s2 <= 15'(in_q_high * in_q_high);
    sq_hm_q_s2 <= 12'(in_q_high * $signed({1'b0, sample_in[7:4]}));
    sq_hn_q_s2 <= 12'(in_q_high * $signed({1'b0, sample_in[3:0]}));
    sq_ll_q_s2 <= 16'(in_q_low * in_q_low);
    i_s2       <= in_i;
    q_s2       <= in_q;
    index_s2   <= index_in;
  end

  // STAGE 3: MAGNITUDE SQUARED
  // high * high and low * low do not overlap, so each square is a
  // concatenation plus the cross term.
  logic [15:0] m2;

  assign m2 = 16'((33'({sq_hh_i_s2, sq_ll_i_s2})
                 + 33'({sq_hh_q_s2, sq_ll_q_s2})
                 + (33'(sq_hm_i_s2) <<< 13)
                 + (33'(sq_hn_i_s2) <<< 9)
                 + (33'(sq_hm_q_s2) <<< 13)
                 + (33'(sq_hn_q_s2) <<< 9)) >> 16);

  logic        [15:0] m2_s3;
  logic signed [15:0] i_s3;
  logic signed [15:0] q_s3;
  logic               index_s3;

  always_ff @(posedge clk) begin
    m2_s3    <= m2;
    i_s3     <= i_s2;
    q_s3     <= q_s2;
    index_s3 <= index_s2;
  end

  // STAGE 4: X*M2 AND M2*M2 PARTIAL PRODUCTS
  split_product_t xm2_i_s4;
  split_product_t xm2_q_s4;
  logic [14:0]    m2sq_hh_s4;
  logic [14:0]    m2sq_hl_s4;
  logic [15:0]    m2sq_ll_s4;
  logic [15:0]    m2_s4;
  logic [15:0]    i_s4;
  logic [15:0]    q_s4;
  logic           index_s4;

  always_ff @(posedge clk) begin
    xm2_i_s4   <= split_multiply(i_s3, m2_s3);
    xm2_q_s4   <= split_multiply(q_s3, m2_s3);
    m2sq_hh_s4 <= 15'(m2_s3[15:8] * m2_s3[15:8]);
    m2sq_hl_s4 <= 15'(m2_s3[15:8] * m2_s3[7:0]);
    m2sq_ll_s4 <= m2_s3[7:0] * m2_s3[7:0];
    m2_s4      <= m2_s3;
    i_s4       <= i_s3;
    q_s4       <= q_s3;
    index_s4   <= index_s3;
  end

  // STAGE 5: K3 AND M4
  logic [15:0] m4;

  assign m4 = 16'((31'({m2sq_hh_s4, m2sq_ll_s4}) + (31'(m2sq_hl_s4) << 9)) >> 15);

  logic [15:0] i3_s5;
  logic [15:0] q3_s5;
  logic [15:0] m4_s5;
  logic [15:0] m2_s5;
  logic [15:0] i_s5;
  logic [15:0] q_s5;
  logic        index_s5;

  always_ff @(posedge clk) begin
    i3_s5    <= product_top(xm2_i_s4);
    q3_s5    <= product_top(xm2_q_s4);
    m4_s5    <= m4;
    m2_s5    <= m2_s4;
    i_s5     <= i_s4;
    q_s5     <= q_s4;
    index_s5 <= index_s4;
  end

  // STAGE 6: X*M4 PARTIAL PRODUCTS
  split_product_t xm4_i_s6;
  split_product_t xm4_q_s6;
  logic [15:0]    i3_s6;
  logic [15:0]    q3_s6;
  logic [15:0]    m2_s6;
  logic [15:0]    i_s6;
  logic [15:0]    q_s6;
  logic           index_s6;

  always_ff @(posedge clk) begin
    xm4_i_s6 <= split_multiply(i_s5, m4_s5);
    xm4_q_s6 <= split_multiply(q_s5, m4_s5);
    i3_s6    <= i3_s5;
    q3_s6    <= q3_s5;
    m2_s6    <= m2_s5;
    i_s6     <= i_s5;
    q_s6     <= q_s5;
    index_s6 <= index_s5;
  end

  // STAGE 7: K5 AND CONJUGATES
  logic [15:0] q1_conj;

  assign q1_conj = (q_s6 == 16'h8000) ? 16'h7fff : -q_s6;

  typedef struct packed {
    logic [15:0] i1;
    logic [15:0] q1;
    logic [15:0] q1_conj;
    logic [15:0] i3;
    logic [15:0] q3;
    logic [15:0] q3_conj;
    logic [15:0] i5;
    logic [15:0] q5;
    logic [15:0] q5_conj;
  } kernels_t;

  kernels_t [TAPS-1:0] tap_q;           // odd taps complemented
  kernels_t [TAPS-1:0] tap;
  logic     [15:0]     m2_s7;
  logic                index_s7;

  // Taps 1 to 3 are later copies of tap 0. The odd taps hold the
  // complement, so that each copy takes the QN of the one before and the
  // chain needs no inverters between its flops.
  always_ff @(posedge clk) begin
    tap_q[0].i1      <= i_s6;
    tap_q[0].q1      <= q_s6;
    tap_q[0].q1_conj <= q1_conj;
    tap_q[0].i3      <= i3_s6;
    tap_q[0].q3      <= q3_s6;
    tap_q[0].q3_conj <= -q3_s6;
    tap_q[0].i5      <= product_top(xm4_i_s6);
    tap_q[0].q5      <= product_top(xm4_q_s6);
    tap_q[0].q5_conj <= product_top_negated(xm4_q_s6);
    for (int t = 1; t < TAPS; t++) begin
      tap_q[t] <= ~tap_q[t-1];
    end
    m2_s7            <= m2_s6;
    index_s7         <= index_s6;
  end

  // CANDIDATE ORDER
  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      tap[t] = (t % 2 == 1) ? ~tap_q[t] : tap_q[t];
      cand_out[6*t]   = {tap[t].i1, tap[t].q1};
      cand_out[6*t+1] = {tap[t].i1, tap[t].q1_conj};
      cand_out[6*t+2] = {tap[t].i3, tap[t].q3};
      cand_out[6*t+3] = {tap[t].i3, tap[t].q3_conj};
      cand_out[6*t+4] = {tap[t].i5, tap[t].q5};
      cand_out[6*t+5] = {tap[t].i5, tap[t].q5_conj};
    end
  end

  assign index_out = index_s7;
  assign m2_out    = m2_s7;

endmodule
