// Registers of the clk_dsp to clk_slv crossing. clk_slv is divided from
// clk_dsp by a flop, so at an edge where clk_slv rises, a clk_slv register
// would take the new value of a clk_dsp register in simulation and the old
// one in silicon. These registers load only in the clk_dsp cycle that ends
// with a falling clk_slv edge (load high) and are the only clk_dsp
// registers that clk_slv logic reads, so every view sees one value.
module dpd_slv_hold #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic load_clk;

  // clk_slv is stopped in reset, so the registers follow their sources then
  // and leave reset with the sources' reset values.
  dpd_clock_gate u_load_cg (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (test_enable),
    .gclk        (load_clk)
  );

  always_ff @(posedge load_clk) begin
    q <= d;
  end

  // Nothing changes at a clk_dsp edge where clk_slv rises. In shift the
  // test enable opens the gate at every edge, so the check is off then.
  a_still_at_clk_slv_rise: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || test_enable !== 1'b0) !load |=> $stable(q)
  );

endmodule
