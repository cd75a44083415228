package dpd_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // K of the part under test
`ifdef CRESTONE_DPD_K4
  localparam int LANES = 4;
`else
  localparam int LANES = 8;
`endif

  // REGISTER MAP
  localparam logic [13:0] REG_ID            = 14'h0000;
  localparam logic [13:0] REG_PARAM         = 14'h0001;
  localparam logic [13:0] REG_CTRL          = 14'h0002;
  localparam logic [13:0] REG_COMMAND       = 14'h0003;
  localparam logic [13:0] REG_STATUS        = 14'h0004;
  localparam logic [13:0] REG_STATE         = 14'h0005;
  localparam logic [13:0] REG_FIFO_RESTARTS = 14'h0006;
  localparam logic [13:0] REG_CAPTURES      = 14'h0007;
  localparam logic [13:0] REG_COMMITS       = 14'h0008;
  localparam logic [13:0] REG_GRAM_CYCLES   = 14'h0009;
  localparam logic [13:0] REG_SYM_LEN_LO    = 14'h0010;
  localparam logic [13:0] REG_SYM_LEN_HI    = 14'h0011;
  localparam logic [13:0] REG_SYM_LONG_LO   = 14'h0012;
  localparam logic [13:0] REG_SYM_LONG_HI   = 14'h0013;
  localparam logic [13:0] REG_SYM_PERIOD    = 14'h0014;
  localparam logic [13:0] REG_TARGET_DELAY  = 14'h0020;
  localparam logic [13:0] REG_GAIN_I        = 14'h0021;
  localparam logic [13:0] REG_GAIN_Q        = 14'h0022;
  localparam logic [13:0] REG_LIN_MIN       = 14'h0027;
  localparam logic [13:0] REG_LIN_MAX       = 14'h0028;
  localparam logic [13:0] REG_HOST_SEL      = 14'h0100;
  localparam logic [13:0] REG_HOST_COEF_I   = 14'h0200;
  localparam logic [13:0] REG_HOST_COEF_Q   = 14'h0300;
  localparam logic [13:0] REG_ACTIVE_SEL    = 14'h0400;
  localparam logic [13:0] REG_ACTIVE_COEF_I = 14'h0500;
  localparam logic [13:0] REG_ACTIVE_COEF_Q = 14'h0600;
  localparam logic [13:0] REG_SOLVER_SEL    = 14'h0700;
  localparam logic [13:0] REG_SOLVER_COEF_I = 14'h0800;
  localparam logic [13:0] REG_SOLVER_COEF_Q = 14'h0900;

  // COMMAND BITS
  localparam logic [15:0] CMD_COMMIT = 16'h0001;
  localparam logic [15:0] CMD_SYNC   = 16'h0002;
  localparam logic [15:0] CMD_CLEAR  = 16'h0004;

  // STATUS BITS
  localparam int COMMIT_REFUSED    = 0;
  localparam int RESULT_DROPPED    = 1;
  localparam int CAPTURE_DISCARDED = 2;
  localparam int SOLVE_ABORTED     = 3;
  localparam int RESULT_REJECTED   = 4;
  localparam int FIFO_RESTART      = 5;
  localparam int CAPTURE_ABORTED   = 6;
  localparam int RESULT_COMMITTED  = 7;
  localparam int TX_CLIPPED        = 8;

  // STATE BITS
  localparam int PENDING      = 0;
  localparam int ACTIVE_BANK  = 1;
  localparam int FIFO_RUN     = 2;
  localparam int CAPTURE_BUSY = 3;
  localparam int GRAM_BUSY    = 4;
  localparam int SOLVER_BUSY  = 5;

  // LEARNING VERDICTS
  localparam int VERDICT_ACCEPTED  = 0;
  localparam int VERDICT_ABORTED   = 1;
  localparam int VERDICT_SATURATED = 2;
  localparam int VERDICT_RANGE     = 3;
  localparam int VERDICT_DISCARDED = 4;

  typedef struct packed {
    logic [LANES-1:0][4:0]  sel;
    logic [LANES-1:0][13:0] coef_i;
    logic [LANES-1:0][13:0] coef_q;
  } coef_set_t;

  function automatic coef_set_t identity_set();
    coef_set_t result;
    for (int k = 0; k < LANES; k++) begin
      result.sel[k] = (k == 0) ? 5'd0 : 5'd24;
      result.coef_i[k] = (k == 0) ? 14'd4096 : 14'd0;
      result.coef_q[k] = 14'd0;
    end
    return result;
  endfunction

  function automatic logic [31:0] cmd_write(logic [13:0] address, logic [15:0] data);
    return {2'b01, address, data};
  endfunction

  function automatic logic [31:0] cmd_read(logic [13:0] address);
    return {2'b10, address, 16'h0000};
  endfunction

  // ARITHMETIC
  function automatic logic [15:0] sat16(longint value);
    if (value > 32767) begin
      return 16'h7FFF;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic longint part_i(logic [31:0] sample);
    return longint'(signed'(sample[31:16]));
  endfunction

  function automatic longint part_q(logic [31:0] sample);
    return longint'(signed'(sample[15:0]));
  endfunction

  function automatic logic [31:0] pa_model(logic [31:0] sample);
    longint i = part_i(sample);
    longint q = part_q(sample);
    longint m2 = (i * i + q * q) >>> 16;
    return {sat16(i - ((i * m2) >>> 17)), sat16(q - ((q * m2) >>> 17))};
  endfunction

  // Kernel kind 0 to 5: k1, conj(k1), k3, conj(k3), k5, conj(k5)
  function automatic logic [31:0] kernel(logic [31:0] sample, int kind);
    longint i = part_i(sample);
    longint q = part_q(sample);
    longint m2 = (i * i + q * q) >>> 16;
    longint m4 = (m2 * m2) >>> 15;
    longint ki;
    longint kq;
    case (kind / 2)
      0: begin
        ki = i;
        kq = q;
      end
      1: begin
        ki = (i * m2) >>> 16;
        kq = (q * m2) >>> 16;
      end
      default: begin
        ki = (i * m4) >>> 16;
        kq = (q * m4) >>> 16;
      end
    endcase
    if (kind % 2 == 1) begin
      kq = -kq;
    end
    return {sat16(ki), sat16(kq)};
  endfunction

  // taps[0] is the sample of the slot, taps[t] the one t slots earlier. Both parts come after rounding and
  // shift, before stage 15 saturates them.
  function automatic void apply_sums(logic [3:0][31:0] taps, coef_set_t set, output longint part_si, output longint part_sq);
    longint sum_i = 0;
    longint sum_q = 0;
    for (int k = 0; k < LANES; k++) begin
      int code = int'(set.sel[k]);
      if (code < 24) begin
        logic [31:0] phi = kernel(taps[code / 6], code % 6);
        longint a = part_i(phi);
        longint b = part_q(phi);
        longint p = longint'(signed'(set.coef_i[k]));
        longint q = longint'(signed'(set.coef_q[k]));
        sum_i += p * a - q * b;
        sum_q += p * b + q * a;
      end
    end
    part_si = (sum_i + 2048) >>> 12;
    part_sq = (sum_q + 2048) >>> 12;
  endfunction

  function automatic logic [31:0] apply_set(logic [3:0][31:0] taps, coef_set_t set);
    longint part_si;
    longint part_sq;
    apply_sums(taps, set, part_si, part_sq);
    return {sat16(part_si), sat16(part_sq)};
  endfunction

  function automatic bit clips16(longint value);
    return value > 32767 || value < -32768;
  endfunction

  function automatic bit apply_clips(logic [3:0][31:0] taps, coef_set_t set);
    longint part_si;
    longint part_sq;
    apply_sums(taps, set, part_si, part_sq);
    return clips16(part_si) || clips16(part_sq);
  endfunction

  function automatic logic [31:0] sample_word(longint i, longint q);
    return {16'(i), 16'(q)};
  endfunction

  function automatic longint magnitude2(logic [31:0] sample);
    longint i = part_i(sample);
    longint q = part_q(sample);
    return (i * i + q * q) >>> 16;
  endfunction

  // ORx gain, 14 fractional bits
  function automatic logic [31:0] align_sample(logic [31:0] sample, logic [15:0] gain_i, logic [15:0] gain_q);
    longint i = part_i(sample);
    longint q = part_q(sample);
    longint gi = longint'(signed'(gain_i));
    longint gq = longint'(signed'(gain_q));
    return {sat16((i * gi - q * gq + 8192) >>> 14), sat16((i * gq + q * gi + 8192) >>> 14)};
  endfunction

  function automatic logic [27:0] pack_coef(coef_set_t set, int lane);
    return {set.coef_i[lane], set.coef_q[lane]};
  endfunction

endpackage
