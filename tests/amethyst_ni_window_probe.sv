// Per-cycle trace of the top bench for choosing workload windows: time of each falling edge in
// ps, reset, generator, busy tiles and the valids of both mesh ports

module amethyst_ni_window_tb;
  import ni_pkg::*;
  import amethyst_ni_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  amethyst_ni_tb bench ();

  string  trace_path;
  integer trace;

  initial begin
    if (!$value$plusargs("trace=%s", trace_path))
      $fatal(1, "window probe: +trace is needed");
    trace = $fopen(trace_path, "w");
    if (trace == 0)
      $fatal(1, "window probe: can't write %s", trace_path);
  end

  // the same test as the workload wrapper's
  function automatic bit tile_busy(int i);
    if (bench.generate_left[i] > 0) return 1'b1;
    for (int t = 0; t < THREADS; t++)
      if (bench.program_q[i][t].size() > 0) return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge bench.clk) begin
    int busy;
    busy = 0;
    for (int i = 0; i < TILES; i++)
      busy += tile_busy(i);
    $fwrite(trace, "%0d %0d %0d %0d %0d %0d %0d %0d\n", longint'($realtime * 1000.0), bench.rst_n === 1'b1,
            int'(bench.generator), busy, bench.mesh_inj_valid[0] === 1'b1, bench.mesh_inj_valid[1] === 1'b1,
            bench.mesh_ej_valid[0] === 1'b1, bench.mesh_ej_valid[1] === 1'b1);
  end

  final $fclose(trace);

endmodule
