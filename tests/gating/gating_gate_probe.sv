// Probe bound into every clock gate: lists it, counts its closed edges and opens it on request.
module gating_gate_probe (
  input logic clk
);

  int edges = 0;
  int closed = 0;
  bit planted = 1'b0;
  string gate_path;

  // The force goes on int_fwire_test, the cell model's OR of ENA and SE
  // ahead of its latch, and not on ENA or enable. Those ports share one net
  // with the parent's enable whenever that is a wire, and a force there would
  // change the function along with the gate.
  initial begin
    string mode;
    string plant_path;

    gate_path = instance_path($sformatf("%m"));
    $display("gating: gate %s", gate_path);
    if (!$value$plusargs("gating_mode=%s", mode)) begin
      mode = "gated";
    end
    if (mode == "open") begin
      force dpd_clock_gate.u_cell.int_fwire_test = 1'b1;
    end else if ($value$plusargs("gating_plant=%s", plant_path) && plant_path == gate_path) begin
      planted = 1'b1;
    end
  end

  // PLANTED FAULT
  always @(gating_monitor.plant_hold) begin
    if (planted) begin
      if (gating_monitor.plant_hold) begin
        $display("gating: plant holds %s closed from cycle %0d", gate_path, gating_monitor.cycle);
        force dpd_clock_gate.u_cell.int_fwire_test = 1'b0;
      end else begin
        release dpd_clock_gate.u_cell.int_fwire_test;
      end
    end
  end

  // CLOSED EDGES
  // The latch holds its enable through the rising edge, so its output tells
  // whether this edge reaches gclk.
  always @(posedge clk) begin
    edges++;
    if (dpd_clock_gate.u_cell.int_fwire_IQ !== 1'b1) begin
      closed++;
    end
  end

  final begin
    $display("gating: gate %s closed %0d of %0d edges", gate_path, closed, edges);
  end

  // Path below the bench top, without this probe
  function automatic string instance_path(string probe_path);
    int first = 0;
    int last = probe_path.len() - 1;

    while (last > 0 && probe_path[last] != ".") begin
      last--;
    end
    while (first < last && probe_path[first] != ".") begin
      first++;
    end
    return probe_path.substr(first + 1, last - 1);
  endfunction

endmodule

bind dpd_clock_gate gating_gate_probe u_gating_probe (.clk(clk));
