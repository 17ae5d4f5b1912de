// Request waits of the tile by free tracking entries and injection queue slots

module ni_tile_rate_probe
  import ni_pkg::*;
#(
  localparam int COUNT_W = $clog2(TRACK_DEPTH + 1),
  localparam int CLASSES = 4
) (
  input logic               clk,
  input logic               rst_n,
  input logic               core_req_valid,
  input logic [TID_W-1:0]   core_req_tid,
  input logic [THREADS-1:0] core_req_ready,
  input logic [COUNT_W-1:0] free_entries,
  input logic [3:0]         free_slots,
  input logic [THREADS-1:0] grant
);

  longint waits [CLASSES][CLASSES];
  longint cycles;
  longint requests;
  longint grant_cycles;

  // per-cycle trace
  // A trace file is written only when +rate_trace names one. It is how two runs are
  // compared cycle by cycle to find where their ready bits first part.
  int trace = 0;

  initial begin
    string name;
    foreach (waits[e, s])
      waits[e][s] = 0;
    cycles = 0;
    requests = 0;
    grant_cycles = 0;
    if ($value$plusargs("rate_trace=%s", name))
      trace = $fopen(name, "w");
  end

  function automatic int class_of(int free);
    return free >= CLASSES - 1 ? CLASSES - 1 : free;
  endfunction

  // Counts are taken at the edge, on the values of the cycle that it ends. Reset cycles do not
  // count, because the bench drives its inputs at random then.
  always @(posedge clk) begin
    if (rst_n) begin
      cycles++;
      if (core_req_valid)
        requests++;
      if (core_req_valid && !core_req_ready[core_req_tid])
        waits[class_of(int'(free_entries))][class_of(int'(free_slots))]++;
      if (|grant)
        grant_cycles++;
      if (trace != 0)
        $fdisplay(trace, "%0d %b %0d %b %0d %0d %b", cycles, core_req_valid, core_req_tid, core_req_ready,
                  free_entries, free_slots, grant);
    end
  end

  // One line per class of free entries, with its four classes of free slots, then the totals.
  final begin
    longint total;
    longint tight;
    total = 0;
    tight = 0;
    for (int e = 0; e < CLASSES; e++) begin
      $display("rate entries %s waits %0d %0d %0d %0d", e == CLASSES - 1 ? ">=3" : $sformatf("%0d", e),
               waits[e][0], waits[e][1], waits[e][2], waits[e][3]);
      for (int s = 0; s < CLASSES; s++) begin
        total += waits[e][s];
        if (e < CLASSES - 1 || s < CLASSES - 1)
          tight += waits[e][s];
      end
    end
    $display("rate total waits %0d tight %0d open %0d requests %0d cycles %0d grant_cycles %0d",
             total, tight, total - tight, requests, cycles, grant_cycles);
    if (trace != 0)
      $fclose(trace);
  end

endmodule

bind ni_tile ni_tile_rate_probe u_rate_probe (
  .clk            (clk),
  .rst_n          (rst_n),
  .core_req_valid (core_req_valid),
  .core_req_tid   (core_req_tid),
  .core_req_ready (core_req_ready),
  .free_entries   (u_request_port.free_entries),
  .free_slots     (u_request_port.free_slots),
  .grant          (u_request_port.grant)
);
