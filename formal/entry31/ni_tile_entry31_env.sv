// Tile under the entry-31 proof: the invariant proofs' wrapper and the issue ports it reads

module ni_tile_entry31_env
  import ni_pkg::*;
#(
  localparam int COUNT_W = $clog2(TRACK_DEPTH + 1)
) (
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

  // partner state and lemmas
  output logic                  power_up,
  output logic [2:0]            corner_flits,
  output logic [3:0]            ejection_credits,
  output logic [9:0]            lemmas,

  // issue ports
  output logic [THREADS-1:0]    core_req_ready,
  output logic                  main_valid,
  output logic [1:0]            main_op,
  output logic [TAG_W-1:0]      main_tag,
  output logic                  grant_now,
  output logic                  acquire_now,
  output logic [COUNT_W-1:0]    free_entries,
  output logic                  any_ready,
  output logic                  any_seen
);

  logic               inj_valid;
  logic               ej_credit;
  logic               entry_shared;
  logic [THREADS-1:0] store_count_over;
  logic [THREADS-1:0] counts_match;
  logic [THREADS-1:0] counts_low;

  ni_tile_formal_env u_env (.*);

  assign main_valid   = u_env.u_tile.main_valid;
  assign main_op      = u_env.u_tile.main_op;
  assign main_tag     = u_env.u_tile.main_tag;
  assign grant_now    = |u_env.u_tile.grant;
  assign acquire_now  = u_env.u_tile.sync_valid && !grant_now;
  assign free_entries = u_env.u_tile.u_tracking_table.free_entries;
  assign any_ready    = |core_req_ready;
  assign any_seen     = |u_env.u_tile.u_request_port.ready_seen;

endmodule
