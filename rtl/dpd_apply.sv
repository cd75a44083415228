// Complex multiply-accumulate of the kernel lanes with the coefficients of the sample's set.
module dpd_apply #(
  parameter int K = 8
) (
  input  logic               clk,
  input  logic [K-1:0][31:0] kern_in,
  input  logic               index_in,
  input  logic [K-1:0][27:0] coef0,
  input  logic [K-1:0][27:0] coef1,
  output logic [31:0]        y_out,
  output logic               clip_out
);

  localparam int GROUP      = 4;
  localparam int GROUPS     = (K + GROUP - 1) / GROUP;
  localparam int LANE_WIDTH = 31;
  localparam int SUM_WIDTH  = (K <= 4) ? 33 : (K <= 8) ? 34 : 35;

  // STAGE 10: COEFFICIENT SELECT
  logic [K-1:0][27:0] coef_sel_q;
  logic [K-1:0][31:0] kern_q;  // complement of the kernel, read from QN

  always_ff @(posedge clk) begin
    for (int k = 0; k < K; k++) begin
      coef_sel_q[k] <= index_in ? coef1[k] : coef0[k];
      kern_q[k]     <= ~kern_in[k];
    end
  end

  // STAGE 11: PARTIAL PRODUCTS
  // A 14 by 16 product does not fit one stage, so the coefficient part is
  // split into 7-bit halves and the kernel part into bytes, the upper one
  // signed in both. The four small products are registered and summed in
  // the next stage.
  typedef struct packed {
    logic [14:0] high_high;    // signed
    logic [14:0] high_low;     // signed
    logic [14:0] low_high;     // signed
    logic [14:0] low_low;
  } split_product_t;

  typedef struct packed {
    split_product_t p_a;
    split_product_t q_b;
    split_product_t p_b;
    split_product_t q_a;
  } lane_products_t;

  function automatic split_product_t split_multiply(input logic [13:0] coef, input logic [15:0] kern);
    logic signed [6:0] coef_high;
    logic signed [7:0] coef_low;
    logic signed [7:0] kern_high;
    logic signed [8:0] kern_low;
    split_product_t    parts;

    coef_high = coef[13:7];
    coef_low  = $signed({1'b0, coef[6:0]});
    kern_high = kern[15:8];
    kern_low  = $signed({1'b0, kern[7:0]});
    parts.high_high = 15'(coef_high * kern_high);
    parts.high_low  = 15'(coef_high * kern_low);
    parts.low_high  = 15'(coef_low * kern_high);
    parts.low_low   = 15'(coef_low * kern_low);
    return parts;
  endfunction

  function automatic logic signed [LANE_WIDTH-1:0] product_value(input split_product_t parts);
    return LANE_WIDTH'($signed({parts.high_high, parts.low_low}))
         + (LANE_WIDTH'($signed(parts.high_low)) <<< 7)
         + (LANE_WIDTH'($signed(parts.low_high)) <<< 8);
  endfunction

  lane_products_t [K-1:0] products_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < K; k++) begin
      products_q[k].p_a <= split_multiply(coef_sel_q[k][27:14], ~kern_q[k][31:16]);
      products_q[k].q_b <= split_multiply(coef_sel_q[k][13:0], ~kern_q[k][15:0]);
      products_q[k].p_b <= split_multiply(coef_sel_q[k][27:14], ~kern_q[k][15:0]);
      products_q[k].q_a <= split_multiply(coef_sel_q[k][13:0], ~kern_q[k][31:16]);
    end
  end

  // STAGE 12: LANE TERMS
  logic [K-1:0][LANE_WIDTH-1:0] si_lane_q;
  logic [K-1:0][LANE_WIDTH-1:0] sq_lane_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < K; k++) begin
      si_lane_q[k] <= product_value(products_q[k].p_a) - product_value(products_q[k].q_b);
      sq_lane_q[k] <= product_value(products_q[k].p_b) + product_value(products_q[k].q_a);
    end
  end

  // STAGE 13: GROUP SUMS
  logic [GROUPS-1:0][SUM_WIDTH-1:0] si_group;
  logic [GROUPS-1:0][SUM_WIDTH-1:0] sq_group;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      si_group[g] = '0;
      sq_group[g] = '0;
      for (int l = 0; l < GROUP; l++) begin
        if (GROUP * g + l < K) begin
          si_group[g] = si_group[g] + SUM_WIDTH'($signed(si_lane_q[GROUP * g + l]));
          sq_group[g] = sq_group[g] + SUM_WIDTH'($signed(sq_lane_q[GROUP * g + l]));
        end
      end
    end
  end

  logic [GROUPS-1:0][SUM_WIDTH-1:0] si_group_q;
  logic [GROUPS-1:0][SUM_WIDTH-1:0] sq_group_q;

  always_ff @(posedge clk) begin
    si_group_q <= si_group;
    sq_group_q <= sq_group;
  end

  // STAGE 14: TOTAL, ROUNDING AND SHIFT
  logic [SUM_WIDTH-1:0] si_total;
  logic [SUM_WIDTH-1:0] sq_total;

  always_comb begin
    si_total = SUM_WIDTH'(2048);
    sq_total = SUM_WIDTH'(2048);
    for (int g = 0; g < GROUPS; g++) begin
      si_total = si_total + si_group_q[g];
      sq_total = sq_total + sq_group_q[g];
    end
  end

  logic [SUM_WIDTH-13:0] si_shifted_q;
  logic [SUM_WIDTH-13:0] sq_shifted_q;

  always_ff @(posedge clk) begin
    si_shifted_q <= (SUM_WIDTH-12)'(si_total >> 12);
    sq_shifted_q <= (SUM_WIDTH-12)'(sq_total >> 12);
  end

  // STAGE 15: SATURATE
  // The shifted sum fits 16 bits exactly when its bits from 15 upward agree
  function automatic logic [15:0] saturate(input logic [SUM_WIDTH-13:0] shifted);
    logic [SUM_WIDTH-28:0] top;

    top = shifted[SUM_WIDTH-13:15];
    if (&top || !(|top)) begin
      return shifted[15:0];
    end else if (top[SUM_WIDTH-28]) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

  function automatic logic saturates(input logic [SUM_WIDTH-13:0] shifted);
    logic [SUM_WIDTH-28:0] top;

    top = shifted[SUM_WIDTH-13:15];
    return !(&top || !(|top));
  endfunction

  always_ff @(posedge clk) begin
    y_out <= {saturate(si_shifted_q), saturate(sq_shifted_q)};
    clip_out <= saturates(si_shifted_q) || saturates(sq_shifted_q);
  end

endmodule
