// The tracking entry held back for the sync slots: no load, store or acquire takes it

module ni_tile_entry31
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

  localparam int COUNT_W = $clog2(TRACK_DEPTH + 1);

  logic               power_up;
  logic [2:0]         corner_flits;
  logic [3:0]         ejection_credits;
  logic [9:0]         lemmas;
  logic [THREADS-1:0] core_req_ready;
  logic               main_valid;
  logic [1:0]         main_op;
  logic [TAG_W-1:0]   main_tag;
  logic               grant_now;
  logic               acquire_now;
  logic [COUNT_W-1:0] free_entries;
  logic               any_ready;
  logic               any_seen;

  ni_tile_entry31_env u_env (.*);

  // port rules
  // As for the tile's invariants: core requests and arriving flits are free, and the link
  // partners are reset with the tile and keep to their credits.
  always_comb begin
    if (power_up) assume (!rst_n);
    assume (!scan_en);
    if (inj_credit) assume (rst_n && corner_flits != '0);
    if (ej_valid)   assume (rst_n && ejection_credits != '0);
  end

`ifdef GUIDED
  // guided start
  // The search starts with a fixed script, each request offered until it is taken: two releases
  // of threads 0 and 1 each, so that the first ones take entries 31 and 30 and the second ones
  // park, and then loads and stores of threads 2 to 7 until the table has filled. Until the
  // script ends no response arrives and the corner returns every credit at once. After that
  // every input but the reset is free again.
  localparam int SCRIPT_LENGTH = 4 + TRACK_DEPTH - 3;

  logic [5:0] script_step;
  logic       scripted;

  always_ff @(posedge clk) begin
    if (!rst_n)                                                          script_step <= '0;
    else if (scripted && core_req_valid && core_req_ready[core_req_tid]) script_step <= script_step + 1'b1;
  end

  assign scripted = script_step < 6'(SCRIPT_LENGTH);

  always_comb begin
    if (!power_up) assume (rst_n);
    if (scripted) begin
      assume (inj_credit == (corner_flits != '0));
      assume (!ej_valid);
      assume (core_req_valid);
      if (script_step < 6'd4) begin
        assume (core_req_op == OP_RELEASE);
        assume (core_req_tid == TID_W'(script_step[1]));
      end else begin
        assume (core_req_op == (script_step[1:0] == 2'd3 ? OP_STORE : OP_LOAD));
        assume (core_req_tid == TID_W'(2 + (script_step - 6'd4) % 6));
      end
    end
  end

`endif
  // A grant in the last cycle wrote its entry at the edge that took the request now in the input
  // register, so both may have counted on the same held-back entry.
  logic granted_1;

  always_ff @(posedge clk) begin
    if (!rst_n) granted_1 <= 1'b0;
    else        granted_1 <= grant_now;
  end

  // properties
  // A load or store leaves one entry for a request that a ready bit may still let in and one
  // held back, unless a grant took that one in this cycle or at the edge that took the request.
  // An acquire leaves them beside the main port's request. A load then never takes the top entry,
  // which the sync port takes first.
  logic main_keeps;
  logic acquire_keeps;
  logic top_kept;

  assign main_keeps    = !main_valid || grant_now || granted_1
                      || 8'(free_entries) >= 8'(2) + 8'(any_ready);
  assign acquire_keeps = !acquire_now
                      || 8'(free_entries) >= 8'(2) + 8'(main_valid) + 8'(any_ready);
  assign top_kept      = !(main_valid && main_op == OP_LOAD && main_tag == TAG_W'(TRACK_DEPTH - 1));

  always_comb begin
    if (rst_n) begin
      main_keeps_entry: assert (main_keeps);
      acquire_keeps_entry: assert (acquire_keeps);
      no_load_on_top: assert (top_kept);
    end
  end

`ifdef LEMMAS
  // lemmas
  // The tile's ten invariant lemmas, and two of the ready bits: with a ready bit out, the entries
  // for the requests in flight and one held back are free, and a request taken under a ready bit
  // finds its entry with one more beside it unless a grant took that one at the same edge.
  logic ready_lemma;
  logic seen_lemma;

  assign ready_lemma = !any_ready || 8'(free_entries) >= 8'(2) + 8'(any_seen);
  assign seen_lemma  = !any_seen || 8'(free_entries) + 8'(granted_1) >= 8'(2);

  for (genvar l = 0; l < 10; l++) begin : g_lemma
    always_comb begin
      if (rst_n) lemma: assert (lemmas[l]);
    end
  end

  always_comb begin
    if (rst_n) begin
      ready_kept: assert (ready_lemma);
      seen_kept: assert (seen_lemma);
    end
  end
`endif

endmodule
