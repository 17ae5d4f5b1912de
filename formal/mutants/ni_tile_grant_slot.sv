// A release grant goes only to a thread whose sync slot holds a release

module ni_tile_grant_slot
  import ni_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_req_valid,
  input  logic [TID_W-1:0]      core_req_tid,
  input  logic [1:0]            core_req_op,
  input  logic [ADDR_W-1:0]     core_req_addr,
  input  logic [DATA_W-1:0]     core_req_data,
  input  logic [BE_W-1:0]       core_req_be,
  input  logic                  inj_credit,
  input  logic                  ej_valid,
  input  logic [FLIT_W-1:0]     ej_flit,
  input  logic [2:0]            cfg_tile,
  input  logic [NODE_W-1:0]     cfg_node,
  input  logic [2:0]            cfg_interleave,
  input  logic [NODE_MAP_W-1:0] cfg_node_map,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in
);

  logic grant_outside;

  ni_tile_grant_slot_env u_env (.*);

  // From any state and with any inputs, so the proof needs no reset or port rule.
  always_comb begin
    grant_in_release_slot: assert (!grant_outside);
  end

endmodule
