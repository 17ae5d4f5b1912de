// The mutated request port drives its outputs as the RTL does, from a start of zeros

module request_port_equal
  import ni_pkg::*;
#(
  localparam int COUNT_W = $clog2(TRACK_DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  core_req_valid,
  input  logic [TID_W-1:0]      core_req_tid,
  input  logic [1:0]            core_req_op,
  input  logic [ADDR_W-1:0]     core_req_addr,
  input  logic [DATA_W-1:0]     core_req_data,
  input  logic [BE_W-1:0]       core_req_be,
  input  logic [2:0]            interleave,
  input  logic [NODE_MAP_W-1:0] node_map,
  input  logic [COUNT_W-1:0]    free_entries,
  input  logic [1:0]            freed_entries,
  input  logic [3:0]            free_slots,
  input  logic [THREADS-1:0]    grant,
  input  logic [THREADS-1:0]    acquire_done,
  input  logic [THREADS-1:0]    release_outstanding
);

  logic       outputs_agree;
  logic       short_reset;
  logic [2:0] lemmas;

  request_port_pair u_pair (.*);

  // Scan inputs are held at 0, as sign-off holds them. A reset lasts at least two cycles (the
  // specification's minimum is 16).
  always_comb begin
    assume (!scan_en);
`ifndef ONE_CYCLE_RESET
    assume (!short_reset);
`endif
  end

  always_comb begin
    outputs: assert (outputs_agree);
`ifndef OUTPUTS_ONLY
    registers: assert (lemmas[0]);
    slots: assert (lemmas[1]);
    reset_cleared: assert (lemmas[2]);
`endif
  end

endmodule
