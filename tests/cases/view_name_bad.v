module crestone_dpd_k8 (clk_dsp);
  input clk_dsp;
endmodule
