// Invariants of the tile with its ports held to the interface's rules

module ni_tile_invariants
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

  logic [THREADS-1:0] core_req_ready;
  logic               inj_valid;
  logic               ej_credit;
  logic               power_up;
  logic [2:0]         corner_flits;
  logic [3:0]         ejection_credits;
  logic               entry_shared;
  logic [THREADS-1:0] store_count_over;
  logic [9:0]         lemmas;
  logic [THREADS-1:0] counts_match;
  logic [THREADS-1:0] counts_low;

  ni_tile_formal_env u_env (.*);

  // port rules
  // Core requests and the contents of arriving flits are left free. The link partners are reset
  // with the tile, so no credit or flit arrives while the reset is in force.
  always_comb begin
    if (power_up) assume (!rst_n);
    assume (!scan_en);
    if (inj_credit) assume (rst_n && corner_flits != '0);
    if (ej_valid)   assume (rst_n && ejection_credits != '0);
  end

  // invariants
  // A store-count proof covers one thread, so that each run carries one sum over the table.
  always_comb begin
    if (rst_n) begin
`ifdef ENTRIES_APART
      entries_apart: assert (!entry_shared);
`endif
`ifdef STORE_THREAD
      store_count: assert (!store_count_over[`STORE_THREAD]);
      count_match: assert (counts_match[`STORE_THREAD]);
      count_low: assert (counts_low[`STORE_THREAD]);
`endif
    end
  end

  // lemmas
  // The entries_apart run proves the lemmas. A store-count run takes them as proved, so that its
  // induction step shows only its own thread's counts.
  for (genvar l = 0; l < 10; l++) begin : g_lemma
    always_comb begin
`ifdef LEMMAS_PROVED
      if (rst_n) lemma: assume (lemmas[l]);
`else
      if (rst_n) lemma: assert (lemmas[l]);
`endif
    end
  end

endmodule
