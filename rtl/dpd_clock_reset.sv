// Clock roots, clk_slv divider and reset synchronizers of the block.
module dpd_clock_reset (
  input  logic clk_dsp,
  input  logic clk_orx,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic rst_dsp_n,
  input  logic rst_orx_n,
  output logic clk_dsp_root,
  output logic clk_slv_root,
  output logic clk_orx_root,
  output logic rst_dsp_sync_n,
  output logic rst_slv_sync_n,
  output logic rst_orx_sync_n,
  output logic slv_ready,
  output logic slv_load
);

  logic divider_q;
  logic phase_q;

  // ROOT MUXES
  dpd_clock_mux u_dsp_mux (
    .clk0    (clk_dsp),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_dsp_root)
  );

  dpd_clock_mux u_orx_mux (
    .clk0    (clk_orx),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_orx_root)
  );

  dpd_clock_mux u_slv_mux (
    .clk0    (divider_q),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_slv_root)
  );

  // CLK_DSP AND CLK_ORX RESETS
  dpd_reset_sync #(.STAGES(2)) u_dsp_reset_sync (
    .clk         (clk_dsp_root),
    .rst_n_async (rst_dsp_n),
    .bypass      (scan_mode),
    .rst_n_out   (rst_dsp_sync_n)
  );

  dpd_reset_sync #(.STAGES(2)) u_orx_reset_sync (
    .clk         (clk_orx_root),
    .rst_n_async (rst_orx_n),
    .bypass      (scan_mode),
    .rst_n_out   (rst_orx_sync_n)
  );

  // DIVIDER
  // The divider is held low in reset, so its first rising edge comes on the
  // first clk_dsp edge after rst_dsp_sync_n rises and clk_slv edges keep a
  // fixed phase to clk_dsp from then on.
  always_ff @(posedge clk_dsp_root) begin
    if (!rst_dsp_sync_n) begin
      divider_q <= 1'b0;
    end else begin
      divider_q <= ~divider_q;
    end
  end

  // CLK_SLV LOAD PHASE
  // High in the clk_dsp cycle that ends with a falling clk_slv edge: the only
  // cycle in which a clk_dsp register read on clk_slv may load. A flop of its
  // own follows the divider, so that the 118 hold registers do not load the
  // divider output, which starts the clk_slv tree.
  always_ff @(posedge clk_dsp_root) begin
    if (!rst_dsp_sync_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  assign slv_load = phase_q;

  // The load phase follows the clock that the clk_slv tree carries
  a_load_at_clk_slv_high: assert property (
    @(posedge clk_dsp_root) disable iff (rst_dsp_sync_n !== 1'b1 || scan_mode !== 1'b0) slv_load === clk_slv_root
  );

  // CLK_SLV RESET
  // clk_slv is stopped while rst_dsp_n is low, so its synchronizer is cleared
  // directly by rst_dsp_n and releases on the third clk_slv edge, which gives
  // every clk_slv register two edges in reset.
  dpd_reset_sync #(.STAGES(3)) u_slv_reset_sync (
    .clk         (clk_slv_root),
    .rst_n_async (rst_dsp_n),
    .bypass      (scan_mode),
    .rst_n_out   (rst_slv_sync_n)
  );

  assign slv_ready = rst_slv_sync_n;

endmodule
