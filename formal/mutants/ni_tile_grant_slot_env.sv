// Tile under the grant proof, and whether a grant goes to a thread without a parked release

module ni_tile_grant_slot_env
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
  input  logic [3:0]            scan_in,
  output logic                  grant_outside
);

  logic [THREADS-1:0] core_req_ready;
  logic               core_rsp_valid;
  logic [TID_W-1:0]   core_rsp_tid;
  logic [1:0]         core_rsp_op;
  logic [1:0]         core_rsp_status;
  logic [DATA_W-1:0]  core_rsp_data;
  logic               inj_valid;
  logic [FLIT_W-1:0]  inj_flit;
  logic               ej_credit;
  logic               cfg_error;
  logic [3:0]         scan_out;

  ni_tile u_tile (.*);

  assign grant_outside = |(u_tile.grant & ~u_tile.release_waiting);

endmodule
