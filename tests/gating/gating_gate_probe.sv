// Probe bound into every clock gate cell: lists it, counts its closed edges, and opens it or holds it closed on request.
module gating_gate_probe (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic latched,
  inout wire  latch_input
);

  // Edges that a planted gate must keep from its registers
  localparam int PLANT_EDGES = 4;

  int edges = 0;
  int closed = 0;
  string cell_path;

  bit planted = 1'b0;
  bit holding = 1'b0;
  bit plant_done = 1'b0;
  bit would_open = 1'b0;
  int kept = 0;
  int plant_start = 0;
  int plant_end = 0;

  // The bind joins latch_input to the cell's OR of ENA and SE ahead of its
  // latch, so a force on the port acts inside the cell. ENA itself shares
  // one net with the logic that drives the enable, and a force there would
  // change the function along with the gate.
  initial begin
    string mode;
    string plant_path;

    cell_path = instance_path($sformatf("%m"));
    $display("gating: gate %s", cell_path);
    if (!$value$plusargs("gating_mode=%s", mode)) begin
      mode = "gated";
    end
    if (mode == "open") begin
      if (listed_open(cell_path)) begin
        force latch_input = 1'b1;
        $display("gating: gate %s forced open", cell_path);
      end
    end else if ($value$plusargs("gating_plant=%s", plant_path) && plant_path == cell_path) begin
      planted = 1'b1;
    end
  end

  // PLANTED FAULT
  // Once gating_trace arms the plant, the gate stays closed until it has
  // kept PLANT_EDGES edges that its enable would have passed. Force and
  // release fall on the falling edge, while the latch is open and the gated
  // clock low, so neither makes an edge of its own. The enable is sampled
  // there too, after the registers of the rising edge have settled.
  always @(negedge clk) begin
    if (planted && !plant_done) begin
      if (holding && would_open) begin
        kept++;
      end
      if (holding && kept == PLANT_EDGES) begin
        release latch_input;
        holding = 1'b0;
        plant_done = 1'b1;
        plant_end = gating_trace.cycle;
      end else if (!holding && gating_trace.plant_armed) begin
        force latch_input = 1'b0;
        holding = 1'b1;
        plant_start = gating_trace.cycle;
        $display("gating: plant holds %s closed from cycle %0d", cell_path, plant_start);
      end
      would_open = enable === 1'b1 || test_enable === 1'b1;
    end
  end

  // CLOSED EDGES
  // The latch holds its enable through the rising edge, so its output tells
  // whether this edge reaches the gated clock.
  always @(posedge clk) begin
    edges++;
    if (latched !== 1'b1) begin
      closed++;
    end
  end

  final begin
    $display("gating: gate %s closed %0d of %0d edges", cell_path, closed, edges);
    if (planted) begin
      $display("gating: plant kept %0d edges from %s, cycles %0d to %0d", kept, cell_path, plant_start,
               plant_done ? plant_end : gating_trace.cycle);
    end
  end

  // Gates of the open class, named in the file of +gating_open
  function automatic bit listed_open(string path);
    string list_path;
    string entry;
    int file;
    bit found = 1'b0;

    if (!$value$plusargs("gating_open=%s", list_path)) begin
      $fatal(1, "gating: the open run names no +gating_open list");
    end
    file = $fopen(list_path, "r");
    if (file == 0) begin
      $fatal(1, "gating: cannot read %s", list_path);
    end
    while ($fscanf(file, "%s", entry) == 1) begin
      found |= entry == path;
    end
    $fclose(file);
    return found;
  endfunction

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

// The binds of a run name each gate cell that it instantiates, as in
// `gating_bind(ICGx1_ASAP7_75t_R)
`define gating_bind(cell) \
  bind cell gating_gate_probe u_gating_probe ( \
    .clk (CLK), \
    .enable (ENA), \
    .test_enable (SE), \
    .latched (int_fwire_IQ), \
    .latch_input (int_fwire_test) \
  );
