// Tile under proof, its link partners' credit state and the internal signals that the proofs read

module ni_tile_formal_env
  import ni_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  core_req_valid,
  output logic [THREADS-1:0]    core_req_ready,
  input  logic [TID_W-1:0]      core_req_tid,
  input  logic [1:0]            core_req_op,
  input  logic [ADDR_W-1:0]     core_req_addr,
  input  logic [DATA_W-1:0]     core_req_data,
  input  logic [BE_W-1:0]       core_req_be,

  output logic                  inj_valid,
  input  logic                  inj_credit,
  input  logic                  ej_valid,
  input  logic [FLIT_W-1:0]     ej_flit,
  output logic                  ej_credit,

  input  logic [2:0]            cfg_tile,
  input  logic [NODE_W-1:0]     cfg_node,
  input  logic [2:0]            cfg_interleave,
  input  logic [NODE_MAP_W-1:0] cfg_node_map,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,

  // partner state
  output logic                  power_up,
  output logic [2:0]            corner_flits,
  output logic [3:0]            ejection_credits,

  // observed inside the tile
  output logic                  entry_shared,
  output logic [THREADS-1:0]    store_count_over,
  output logic [9:0]            lemmas,
  output logic [THREADS-1:0]    counts_match,
  output logic [THREADS-1:0]    counts_low
);

  logic                 core_rsp_valid;
  logic [TID_W-1:0]     core_rsp_tid;
  logic [1:0]           core_rsp_op;
  logic [1:0]           core_rsp_status;
  logic [DATA_W-1:0]    core_rsp_data;
  logic [FLIT_W-1:0]    inj_flit;
  logic                 cfg_error;
  logic [3:0]           scan_out;

  ni_tile u_tile (.*);

  // first cycle
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) reset_seen <= 1'b1;

  assign power_up = !reset_seen;

  // flits held in the corner buffer, each one owed a credit
  always_ff @(posedge clk) begin
    if (!rst_n) corner_flits <= '0;
    else        corner_flits <= corner_flits + 3'(inj_valid) - 3'(inj_credit);
  end

  // ejection queue entries that the top may still fill
  always_ff @(posedge clk) begin
    if (!rst_n) ejection_credits <= 4'(EJ_QUEUE_DEPTH);
    else        ejection_credits <= ejection_credits - 4'(ej_valid) + 4'(ej_credit);
  end

  // both issue ports on one entry
  assign entry_shared = |(u_tile.u_tracking_table.main_entry & u_tile.u_tracking_table.sync_entry);

  // bit 5 of a store count, which only a 32nd outstanding store could set
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    assign store_count_over[t] = u_tile.u_thread_counters.g_thread[t].store_next[5];
  end


  // lemmas
  // Each lemma holds in every cycle outside reset. Together they are inductive, and the two
  // invariants above follow from them.
  localparam int COUNT_W = $clog2(TRACK_DEPTH + 1);

  logic [TRACK_DEPTH-1:0] valid;
  logic [TRACK_DEPTH-1:0] waiting;
  logic [TRACK_DEPTH-1:0] data_valid;
  logic [TID_W-1:0]       entry_thread [TRACK_DEPTH];
  logic [1:0]             entry_op     [TRACK_DEPTH];
  logic [COUNT_W-1:0]     free_entries;
  logic [COUNT_W-1:0]     store_count  [THREADS];
  logic                   any_ready;
  logic                   any_seen;

  assign valid        = u_tile.u_tracking_table.valid;
  assign waiting      = u_tile.u_tracking_table.waiting;
  assign data_valid   = u_tile.u_tracking_table.data_valid;
  assign free_entries = u_tile.u_tracking_table.free_entries;
  assign any_ready    = |u_tile.u_request_port.core_req_ready;
  assign any_seen     = |u_tile.u_request_port.ready_seen;

  for (genvar e = 0; e < TRACK_DEPTH; e++) begin : g_entry
    assign entry_thread[e] = u_tile.u_tracking_table.thread[e];
    assign entry_op[e]     = u_tile.u_tracking_table.op[e];
  end

  for (genvar t = 0; t < THREADS; t++) begin : g_count
    assign store_count[t] = u_tile.u_thread_counters.store_count[t];
  end

  // release grants of the last two cycles
  logic             granted_1;
  logic             granted_2;
  logic [TAG_W-1:0] grant_tag_1;
  logic [TAG_W-1:0] grant_tag_2;
  logic [TID_W-1:0] grant_thread_1;
  logic [TID_W-1:0] grant_thread_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_1 <= 1'b0;
      granted_2 <= 1'b0;
    end else begin
      granted_1 <= |u_tile.grant;
      granted_2 <= granted_1;
    end
    grant_tag_1    <= u_tile.sync_tag;
    grant_tag_2    <= grant_tag_1;
    grant_thread_1 <= u_tile.sync_tid;
    grant_thread_2 <= grant_thread_1;
  end

  // free count against the valid bits
  assign lemmas[0] = 8'(free_entries) + 8'($countones(valid)) <= 8'(TRACK_DEPTH);

  // data only in an answered entry, and waiting only in a valid one
  assign lemmas[1] = (data_valid & ~(valid & ~waiting)) == '0 && (waiting & ~valid) == '0;

  // the head stage agrees with the entry it answers
  logic [TAG_W-1:0]   head_tag;
  logic [1:0]         head_op;
  logic [THREADS-1:0] head_thread;
  logic               head_answers;

  assign head_tag     = u_tile.u_depacketizer.head_tag;
  assign head_op      = entry_op[head_tag];
  assign head_thread  = THREADS'(1) << entry_thread[head_tag];
  assign head_answers = u_tile.u_depacketizer.head_valid && u_tile.u_depacketizer.head_match;

  assign lemmas[2] = head_answers
      ? valid[head_tag] && waiting[head_tag]
        && u_tile.u_depacketizer.head_load == (head_op == OP_LOAD)
        && u_tile.u_depacketizer.head_acquire == (head_op == OP_ACQUIRE)
        && u_tile.u_depacketizer.head_store_done == (head_op[0] ? head_thread : '0)
        && u_tile.u_depacketizer.head_load_done == (head_op == OP_LOAD ? head_thread : '0)
        && u_tile.u_depacketizer.head_release_done == (head_op == OP_RELEASE ? head_thread : '0)
      : u_tile.u_depacketizer.head_store_done == '0
        && u_tile.u_depacketizer.head_load_done == '0
        && u_tile.u_depacketizer.head_release_done == '0;

  // registered copies of the ready bits
  assign lemmas[3] = (u_tile.u_request_port.direct_seen & ~u_tile.u_request_port.ready_seen) == '0
                  && u_tile.u_request_port.input_idle == !any_seen;

  // zero and one flags of the store counters
  logic [THREADS-1:0] flags_agree;

  for (genvar t = 0; t < THREADS; t++) begin : g_flags
    assign flags_agree[t] = u_tile.u_thread_counters.store_zero[t] == (store_count[t] == '0)
                         && u_tile.u_thread_counters.store_one[t] == (store_count[t] == COUNT_W'(1));
  end

  assign lemmas[4] = &flags_agree;

  // A thread with a busy sync slot has no request on its way to the main issue port, so a
  // release grant never meets a store of its own thread.
  assign lemmas[5] = (u_tile.u_request_port.slot_busy & u_tile.u_request_port.direct_seen) == '0;

  // A thread's store count is its stores and releases that wait for an acknowledgment.
  for (genvar t = 0; t < THREADS; t++) begin : g_match
    logic [TRACK_DEPTH-1:0] counted;

    for (genvar e = 0; e < TRACK_DEPTH; e++) begin : g_entry
      assign counted[e] = valid[e] && waiting[e] && entry_thread[e] == TID_W'(t) && entry_op[e][0];
    end

    assign counts_match[t] = 8'(store_count[t]) == 8'($countones(counted));
  end

  // With a ready bit out, one entry is kept back beyond the requests in flight, unless a
  // release grant took it in the last cycle.
  assign lemmas[6] = !any_ready
                  || 8'(free_entries) + 8'(granted_1) >= 8'(2) + 8'(any_seen);

  // A request taken under a ready bit finds its entry, and the last free one only after a grant.
  assign lemmas[7] = !any_seen
                  || 8'(free_entries) + 8'(granted_1 || granted_2) >= 8'(2);

  // The release granted in the last cycle holds its entry.
  assign lemmas[8] = !granted_1
                  || valid[grant_tag_1] && waiting[grant_tag_1]
                     && entry_thread[grant_tag_1] == grant_thread_1
                     && entry_op[grant_tag_1] == OP_RELEASE
                     && !(head_answers && head_tag == grant_tag_1);

  // and so does the one granted the cycle before
  assign lemmas[9] = !granted_2
                  || valid[grant_tag_2]
                     && entry_thread[grant_tag_2] == grant_thread_2
                     && entry_op[grant_tag_2] == OP_RELEASE;

  // A granted thread's store count was zero or reached zero at the grant.
  for (genvar t = 0; t < THREADS; t++) begin : g_low
    assign counts_low[t] = (!granted_1 || grant_thread_1 != TID_W'(t) || store_count[t] <= COUNT_W'(1))
                        && (!granted_2 || grant_thread_2 != TID_W'(t) || store_count[t] <= COUNT_W'(2));
  end

endmodule
