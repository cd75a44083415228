// Gram RAM banks with bank ownership and the engine and solver write arbiter.
module dpd_gram_store #(
  parameter int K = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  eng_active,
  input  logic                  sol_active,

  input  logic                  eng_req,
  output logic                  eng_gnt,
  output logic                  eng_bank,
  input  logic [K/2-1:0]        eng_we,
  input  logic [4:0]            eng_word,
  input  logic [K/2-1:0][63:0]  eng_wdata_re,
  input  logic [K/2-1:0][63:0]  eng_wdata_im,
  input  logic                  eng_done,
  input  logic [K-1:0][4:0]     eng_sel,
  input  logic [15:0]           eng_epoch,

  output logic                  sol_bank_valid,
  output logic                  sol_bank,
  output logic [K-1:0][4:0]     sol_sel,
  output logic [15:0]           sol_epoch,
  input  logic                  sol_release,
  input  logic                  sol_re,
  input  logic [6:0]            sol_entry,
  output logic [63:0]           sol_rdata_re,
  output logic [63:0]           sol_rdata_im,
  input  logic                  sol_we,
  input  logic [6:0]            sol_wentry,
  input  logic [63:0]           sol_wdata_re,
  input  logic [63:0]           sol_wdata_im,
  output logic                  sol_wready
);

  localparam int LANES = K / 2;

  // BANK OWNERSHIP
  // Banks are filled by the engine and emptied by the solver in the same
  // alternating order, so two pointers and a full flag per bank suffice.
  logic [1:0]             bank_full;
  logic                   engine_bank;
  logic                   solver_bank;
  logic                   grant_q;
  logic [1:0][K-1:0][4:0] bank_sel;
  logic [1:0][15:0]       bank_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_full <= 2'b00;
      engine_bank <= 1'b0;
      solver_bank <= 1'b0;
      grant_q <= 1'b0;
    end else begin
      if (eng_done) begin
        grant_q <= 1'b0;
        engine_bank <= !engine_bank;
      end else if (eng_req && !grant_q && !bank_full[engine_bank]) begin
        grant_q <= 1'b1;
      end

      for (int bank = 0; bank < 2; bank++) begin
        if (eng_done && (engine_bank == 1'(bank))) begin
          bank_full[bank] <= 1'b1;
        end else if (sol_release && (solver_bank == 1'(bank))) begin
          bank_full[bank] <= 1'b0;
        end
      end

      if (sol_release) begin
        solver_bank <= !solver_bank;
      end
    end
  end

  // Selection and epoch of each bank
  for (genvar bank = 0; bank < 2; bank++) begin : u_bank
    logic bank_clk;

    dpd_clock_gate u_cg (
      .clk         (clk),
      .enable      (eng_done && (engine_bank == 1'(bank))),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_sel[bank] <= eng_sel;
      bank_epoch[bank] <= eng_epoch;
    end
  end

  assign eng_gnt = grant_q;
  assign eng_bank = engine_bank;
  assign sol_bank_valid = bank_full[solver_bank];
  assign sol_bank = solver_bank;
  assign sol_sel = bank_sel[solver_bank];
  assign sol_epoch = bank_epoch[solver_bank];

  // SOLVER ENTRY DECODE
  logic [3:0] read_lane;
  logic [4:0] read_word;
  logic [3:0] write_lane;
  logic [4:0] write_word;
  logic [3:0] read_lane_q;

  assign read_lane = 4'(sol_entry % 7'(LANES));
  assign read_word = 5'(sol_entry / 7'(LANES));
  assign write_lane = 4'(sol_wentry % 7'(LANES));
  assign write_word = 5'(sol_wentry / 7'(LANES));

  always_ff @(posedge clk) begin
    if (sol_re) begin
      read_lane_q <= read_lane;
    end
  end

  // WRITE ARBITER
  // An engine write wins its lane. A solver write to the same lane is held
  // and repeated by the solver in the next cycle, so no write is lost.
  always_comb begin
    sol_wready = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (eng_we[lane] && (write_lane == 4'(lane))) begin
        sol_wready = 1'b0;
      end
    end
  end

  // RAM CLOCK GATE
  logic ram_clk;

  dpd_clock_gate u_ram_cg (
    .clk         (clk),
    .enable      (eng_active | sol_active | !rst_n),
    .test_enable (scan_en),
    .gclk        (ram_clk)
  );

  // GRAM RAMS
  logic [LANES-1:0][63:0] lane_rdata_re;
  logic [LANES-1:0][63:0] lane_rdata_im;

  for (genvar j = 0; j < K; j++) begin : u_gram_ram
    localparam int LANE = j / 2;

    logic        ram_we;
    logic [5:0]  ram_waddr;
    logic [63:0] ram_wdata;
    logic        ram_re;
    logic [63:0] ram_rdata;

    always_comb begin
      if (eng_we[LANE]) begin
        ram_we = 1'b1;
        ram_waddr = {engine_bank, eng_word};
        ram_wdata = (j % 2 == 0) ? eng_wdata_re[LANE] : eng_wdata_im[LANE];
      end else begin
        ram_we = sol_we && (write_lane == 4'(LANE));
        ram_waddr = {solver_bank, write_word};
        ram_wdata = (j % 2 == 0) ? sol_wdata_re : sol_wdata_im;
      end
    end

    assign ram_re = sol_re && (read_lane == 4'(LANE));

    dpd_sram_64x64 u_sram (
      .wclk  (ram_clk),
      .we    (ram_we),
      .waddr (ram_waddr),
      .wdata (ram_wdata),
      .rclk  (ram_clk),
      .re    (ram_re),
      .raddr ({solver_bank, read_word}),
      .rdata (ram_rdata)
    );

    if (j % 2 == 0) begin : g_real
      assign lane_rdata_re[LANE] = ram_rdata;
    end else begin : g_imag
      assign lane_rdata_im[LANE] = ram_rdata;
    end
  end

  // READ DATA SELECT
  always_comb begin
    sol_rdata_re = lane_rdata_re[0];
    sol_rdata_im = lane_rdata_im[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (read_lane_q == 4'(lane)) begin
        sol_rdata_re = lane_rdata_re[lane];
        sol_rdata_im = lane_rdata_im[lane];
      end
    end
  end

endmodule
