// Output trace of the locked testbench, from its ports alone, for RTL and netlist runs alike.
module gating_trace;

  timeunit 1ns;
  timeprecision 1ps;

  int cycle = 0;
  int trace = 0;

  // PLANT TRIGGER
  // A planted gate starts to hold closed once this cycle is reached.
  int plant_cycle = 0;
  logic plant_armed = 1'b0;

  initial begin
    string trace_path;

    if ($value$plusargs("gating_trace=%s", trace_path)) begin
      trace = $fopen(trace_path, "w");
      if (trace == 0) begin
        $fatal(1, "gating: cannot write %s", trace_path);
      end
    end else begin
      $fatal(1, "gating: no +gating_trace file named");
    end
    void'($value$plusargs("gating_plant_cycle=%d", plant_cycle));
  end

  // OUTPUT TRACE
  // Every output is written once a clk_dsp cycle, in the middle of it, when
  // the registers of the rising edge have settled.
  always @(negedge crestone_dpd_tb.clk_dsp) begin
    cycle++;
    $fwrite(trace, "%0d %b %b %h %h\n", cycle, crestone_dpd_tb.tx_out_valid, crestone_dpd_tb.tx_out_flag,
            crestone_dpd_tb.tx_out_data, crestone_dpd_tb.scan_out);
    if (cycle >= plant_cycle) begin
      plant_armed <= 1'b1;
    end
  end

  final begin
    $display("gating: trace of %0d cycles", cycle);
    $fclose(trace);
  end

endmodule
