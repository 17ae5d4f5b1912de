// Testbench of ni_tile: release grants against the held-back entry and slot

module ni_tile_grant_cases_tb;
  import ni_pkg::*;
  import ni_ref_pkg::*;

  localparam int COUNT_W    = $clog2(TRACK_DEPTH + 1);
  localparam int LOG_LIMIT  = 20;
  localparam int DRAIN_TIME = 20000;

  // A release completion is on core_rsp two cycles after the cycle of its grant.
  localparam int GRANT_TO_COMPLETION = 2;

  // clock
  logic   clk   = 1'b0;
  longint cycle = 0;

  initial forever #0.4715 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // tile
  logic                  rst_n = 1'b0;
  logic                  core_req_valid = 1'b0;
  logic [THREADS-1:0]    core_req_ready;
  logic [TID_W-1:0]      core_req_tid = '0;
  logic [1:0]            core_req_op = '0;
  logic [ADDR_W-1:0]     core_req_addr = '0;
  logic [DATA_W-1:0]     core_req_data = '0;
  logic [BE_W-1:0]       core_req_be = '0;
  logic                  core_rsp_valid;
  logic [TID_W-1:0]      core_rsp_tid;
  logic [1:0]            core_rsp_op;
  logic [1:0]            core_rsp_status;
  logic [DATA_W-1:0]     core_rsp_data;
  logic                  inj_valid;
  logic [FLIT_W-1:0]     inj_flit;
  logic                  inj_credit = 1'b0;
  logic                  ej_valid = 1'b0;
  logic [FLIT_W-1:0]     ej_flit = '0;
  logic                  ej_credit;
  logic [2:0]            cfg_tile = 3'd5;
  logic [NODE_W-1:0]     cfg_node = 6'd13;
  logic [2:0]            cfg_interleave = 3'd1;
  logic [NODE_MAP_W-1:0] cfg_node_map = {6'd17, 6'd16, 6'd15, 6'd14, 6'd12, 6'd11, 6'd10, 6'd9};
  logic                  cfg_error;
  logic                  scan_en = 1'b0;
  logic [3:0]            scan_in = '0;
  logic [3:0]            scan_out;

  ni_tile dut (.*);

  ni_ref_tile model = new("tile");

  // probes
  // The checks read the request port's resource terms, so this bench runs on RTL only.
  wire [COUNT_W-1:0] free_entries  = dut.u_request_port.free_entries;
  wire [1:0]         freed_entries = dut.u_request_port.freed_entries;
  wire [3:0]         free_slots    = dut.u_request_port.free_slots;
  wire               main_valid    = dut.u_request_port.main_valid;
  wire [1:0]         main_slots    = dut.u_request_port.main_slots;
  wire               any_ready     = dut.u_request_port.any_ready;
  wire               acquire_ok    = dut.u_request_port.acquire_ok;
  wire               sync_valid    = dut.u_request_port.sync_valid;
  wire               grant_allowed = dut.u_request_port.grant_allowed;
  wire [THREADS-1:0] grant         = dut.u_request_port.grant;
  wire [THREADS-1:0] acquire_send  = dut.u_request_port.acquire_send;
  wire [THREADS-1:0] replay_wanted = dut.u_request_port.replay_wanted;
  wire [THREADS-1:0] eligible      = dut.u_thread_counters.eligible;
  wire               slot_freed    = dut.u_packetizer.pop;

  // settings of a test
  string  test_name     = "full";
  int     seed          = 1;
  int     traffic_time  = 20000;
  int     answer_min    = 40;
  int     answer_max    = 90;
  int     credit_min    = 1;
  int     credit_max    = 1;
  int     idle_percent  = 10;
  int     load_percent  = 50;
  int     store_percent = 25;
  int     sync_percent  = 25;
  int     reset_count   = 0;

  // checks
  int unsigned errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= LOG_LIMIT) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // events counted for the cases
  int unsigned grants             = 0;
  int unsigned grant_at_last      = 0;
  int unsigned grant_over_acquire = 0;
  int unsigned grant_pairs        = 0;
  int unsigned entry_bound_grants = 0;
  int unsigned slot_bound_grants  = 0;
  int unsigned ready_cycles       = 0;
  int unsigned ready_lost         = 0;
  int unsigned ready_lost_roomy   = 0;
  int unsigned longest_bypass     = 0;
  int          lost_entries_most  = 0;
  int          lost_slots_most    = 0;
  int unsigned requests_taken     = 0;
  int unsigned longest_acquire    = 0;
  int unsigned resets_in_grant    = 0;
  int unsigned grant_resets [3];
  int unsigned acquire_wait [THREADS];
  int unsigned acquire_passed [THREADS];

  // resource checks
  // A load or store must leave one entry and one slot held back, beyond the request that a ready
  // bit may still let in, unless a grant took them in this cycle or the one before. An acquire
  // must leave the same. A release that is due and not granted must find the entry or the slot
  // that it lacks taken by an earlier grant that left none held back, with none freed since.
  logic grant_before = 1'b0;
  logic entry_used   = 1'b0;
  logic slot_used    = 1'b0;

  function automatic void check_resources();
    int entries_needed;
    int slots_needed;
    bit grant_now;
    bit old_ok;
    bit new_ok;
    int entries_left;
    int acquire_term;
    grant_now    = grant != '0;
    acquire_term = int'(acquire_send != '0);

    if (main_valid && !grant_now && !grant_before) begin
      if (int'(free_entries) < 2 + int'(any_ready))
        fail($sformatf("a load or store issued with %0d free entries and ready bits %s, so it took the held-back entry",
                       free_entries, any_ready ? "out" : "low"));
      if (int'(free_slots) < int'(main_slots) + 1 + 2 * int'(any_ready))
        fail($sformatf("a %0d-flit request issued with %0d free slots and ready bits %s, so it took the held-back slot",
                       main_slots, free_slots, any_ready ? "out" : "low"));
    end

    if (sync_valid && !grant_now) begin
      entries_needed = 2 + int'(any_ready) + int'(main_valid);
      slots_needed   = 2 + int'(main_slots) + 2 * int'(any_ready);
      if (int'(free_entries) < entries_needed || int'(free_slots) < slots_needed)
        fail($sformatf("an acquire issued with %0d free entries and %0d free slots, which takes the held-back pair",
                       free_entries, free_slots));
    end

    if (eligible != '0 && !grant_now) begin
      bit entry_short;
      bit slot_short;
      entry_short = int'(free_entries) < 1 + int'(main_valid) + int'(any_ready);
      slot_short  = int'(free_slots) < 1 + int'(main_slots) + 2 * int'(any_ready);
      if (entry_short && !entry_used)
        fail($sformatf("release of thread mask %b due and not granted with %0d free entries, although no grant holds the held-back entry",
                       eligible, free_entries));
      else if (slot_short && !slot_used)
        fail($sformatf("release of thread mask %b due and not granted with %0d free slots, although no grant holds the held-back slot",
                       eligible, free_slots));
    end

    // events
    if (grant_now) begin
      grants++;
      if (free_entries == COUNT_W'(1) && acquire_send != '0) grant_at_last++;
      if (acquire_ok) grant_over_acquire++;
      if (grant_before && any_ready) grant_pairs++;
      entries_left = int'(free_entries) + int'(freed_entries)
                   - (2 + int'(main_valid) + int'(any_ready) + acquire_term);
      if (entries_left == 0) entry_bound_grants++;
      if (int'(free_slots) == 3 + int'(main_slots) + 2 * int'(any_ready) + acquire_term && entries_left > 0)
        slot_bound_grants++;
    end

    // ready bits that the grant term alone holds low in the next cycle
    old_ok = int'(free_entries) + int'(freed_entries) >= 2 + int'(main_valid) + int'(any_ready) + acquire_term
          && int'(free_slots) >= 3 + int'(main_slots) + 2 * int'(any_ready) + acquire_term;
    new_ok = dut.u_request_port.resource_ok;
    if (old_ok && !new_ok && replay_wanted == '0) begin
      ready_lost++;
      if (free_entries >= COUNT_W'(3) && free_slots >= 4'd3) ready_lost_roomy++;
      if (int'(free_entries) + int'(freed_entries) == 2 + int'(main_valid) + int'(any_ready) + acquire_term)
        lost_entries_most = int'(free_entries) > lost_entries_most ? int'(free_entries) : lost_entries_most;
      else
        lost_slots_most = int'(free_slots) > lost_slots_most ? int'(free_slots) : lost_slots_most;
    end
    if (any_ready) ready_cycles++;

    // an acquire waiting for resources, and the loads and stores that issue meanwhile
    for (int t = 0; t < THREADS; t++) begin
      acquire_wait[t]   = acquire_send[t] ? acquire_wait[t] + 1 : 0;
      acquire_passed[t] = acquire_send[t] ? acquire_passed[t] + int'(main_valid) : 0;
      if (acquire_wait[t] > longest_acquire) longest_acquire = acquire_wait[t];
      if (acquire_passed[t] > longest_bypass) longest_bypass = acquire_passed[t];
    end

    if (grant_now) begin
      entry_used = int'(free_entries) + int'(freed_entries) < 3 + int'(main_valid) + int'(any_ready);
      slot_used  = int'(free_slots) < 2 + int'(main_slots) + 2 * int'(any_ready);
    end else begin
      if (grant_allowed || freed_entries != '0) entry_used = 1'b0;
      if (grant_allowed || slot_freed) slot_used = 1'b0;
    end
    grant_before = grant_now;
  endfunction

  // core
  // Each thread has its own stream of requests. The core presents one request of a thread whose
  // ready bit is out, and now and then one of a thread whose bit is low, which is not taken.
  bit traffic_on = 1'b0;

  function automatic logic [1:0] next_op();
    int pick;
    pick = $urandom_range(99);
    if (pick < load_percent) return OP_LOAD;
    if (pick < load_percent + store_percent) return OP_STORE;
    return $urandom_range(1) ? OP_RELEASE : OP_ACQUIRE;
  endfunction

  function automatic void drive_core();
    int candidates [$];
    int thread;
    core_req_valid <= 1'b0;
    core_req_tid   <= TID_W'($urandom());
    core_req_op    <= 2'($urandom());
    core_req_addr  <= {$urandom(), $urandom()};
    core_req_data  <= {$urandom(), $urandom()};
    core_req_be    <= 8'($urandom());
    if (!traffic_on || !rst_n || $urandom_range(99) < idle_percent) return;
    for (int t = 0; t < THREADS; t++) if (core_req_ready[t]) candidates.push_back(t);
    if (candidates.size() == 0 || $urandom_range(19) == 0) thread = $urandom_range(THREADS - 1);
    else thread = candidates[$urandom_range(candidates.size() - 1)];
    core_req_valid <= 1'b1;
    core_req_tid   <= TID_W'(thread);
    begin
      logic [1:0]        op;
      logic [ADDR_W-1:0] addr;
      logic [DATA_W-1:0] data;
      logic [BE_W-1:0]   be;
      op   = next_op();
      addr = {$urandom(), $urandom()};
      if (op[1]) addr[2:0] = '0;
      data = {$urandom(), $urandom()};
      be   = op[1] ? 8'hFF : 8'($urandom_range(255, 1));
      core_req_op   <= op;
      core_req_addr <= addr;
      core_req_data <= data;
      core_req_be   <= be;
      if (core_req_ready[thread]) begin
        model.request(TID_W'(thread), op, addr, data, be);
        requests_taken++;
      end
    end
  endfunction

  // homes
  // Every request flit is answered after a random delay, a store once its tail is out. Loads get
  // a random word, acquires ok or fail, and stores and releases ok.
  typedef struct {
    flit_t  request;
    longint due;
  } answer_t;

  answer_t answers [$];
  flit_t   open_head;
  bit      head_open      = 1'b0;
  int      ej_credits     = EJ_QUEUE_DEPTH;
  longint  inj_returns [$];

  function automatic void schedule(flit_t request);
    answer_t answer;
    answer.request = request;
    answer.due     = cycle + longint'($urandom_range(answer_max, answer_min));
    answers.push_back(answer);
  endfunction

  function automatic void request_flit(flit_t flit);
    model.inject(flit);
    if (flit.kind == KIND_TAIL) begin
      if (head_open) schedule(open_head);
      head_open = 1'b0;
    end else if (flit.kind == KIND_HEAD) begin
      open_head = flit;
      head_open = 1'b1;
    end else begin
      schedule(flit);
    end
  endfunction

  function automatic void send_answer();
    int      pick;
    flit_t   answer;
    logic [1:0] status;
    ej_valid <= 1'b0;
    ej_flit  <= {$urandom(), $urandom(), $urandom(), $urandom()};
    if (ej_credits == 0) return;
    pick = -1;
    foreach (answers[i]) if (answers[i].due <= cycle && (pick < 0 || answers[i].due < answers[pick].due)) pick = i;
    if (pick < 0) return;
    status = STATUS_OK;
    if (answers[pick].request.msg == MSG_ACQUIRE && $urandom_range(3) == 0) status = STATUS_FAIL;
    answer = response(answers[pick].request, status, answers[pick].request.msg == MSG_LOAD
                                                      ? {$urandom(), $urandom()} : '0);
    answers.delete(pick);
    if (model.respond(answer)) fail("the bench answered a tag that the tile does not hold");
    ej_valid <= 1'b1;
    ej_flit  <= answer;
    ej_credits--;
  endfunction

  // every falling edge
  // Outputs and probes are read first, for the cycle that ends at the next rising edge, and then
  // the inputs of that cycle are driven.
  bit checks_on = 1'b0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (checks_on) check_resources();
      if (core_rsp_valid) model.core_response(core_rsp_tid, core_rsp_op, core_rsp_status, core_rsp_data);
      if (cfg_error) model.error_pulse();
      if (ej_credit) ej_credits++;
      if (ej_credits > EJ_QUEUE_DEPTH) fail("more ejection credits returned than taken");
      if (inj_valid) begin
        request_flit(flit_t'(inj_flit));
        inj_returns.push_back(cycle + longint'($urandom_range(credit_max, credit_min)));
      end
      inj_credit <= 1'b0;
      if (inj_returns.size() != 0 && inj_returns[0] <= cycle) begin
        void'(inj_returns.pop_front());
        inj_credit <= 1'b1;
      end
      send_answer();
      drive_core();
    end
  end

  // reset
  // The homes, the corner and the core are reset with the tile and forget what was in flight.
  task automatic reset_block();
    rst_n          = 1'b0;
    core_req_valid = 1'b0;
    ej_valid       = 1'b0;
    inj_credit     = 1'b0;
    checks_on      = 1'b0;
    grant_before   = 1'b0;
    entry_used     = 1'b0;
    slot_used      = 1'b0;
    answers.delete();
    inj_returns.delete();
    head_open  = 1'b0;
    ej_credits = EJ_QUEUE_DEPTH;
    model.reset();
    for (int t = 0; t < THREADS; t++) begin
      acquire_wait[t]   = 0;
      acquire_passed[t] = 0;
    end
    repeat (RESET_MIN_CYCLES) begin
      @(posedge clk);
      #0.1;
      if (core_req_ready != '0 || core_rsp_valid || inj_valid || ej_credit)
        fail("an output is active during reset");
    end
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // The first edge that samples the reset released raises every ready bit, and a request offered
  // in the cycle after it is taken at the next edge.
  task automatic first_cycles();
    @(posedge clk);
    #0.1;
    if (core_req_ready != '1) fail($sformatf("ready bits %b at the first edge after reset", core_req_ready));
    checks_on = 1'b1;
  endtask

  // A reset whose first edge is at a grant's edge (offset 0) or one or two edges later, when the
  // grant's state is written and its completion is on its way to the core.
  task automatic reset_at_grant(int offset);
    int waited;
    waited = 0;
    while (waited < 5000) begin
      @(negedge clk);
      #0.1;
      if (grant != '0) break;
      waited++;
    end
    if (grant == '0) return;
    repeat (offset) @(negedge clk);
    #0.2;
    resets_in_grant++;
    grant_resets[offset]++;
    traffic_on = 1'b0;
    reset_block();
    first_cycles();
    traffic_on = 1'b1;
  endtask

  // test settings
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "full": begin
        answer_min = 40;
        answer_max = 90;
      end
      "queue": begin
        answer_min    = 2;
        answer_max    = 12;
        credit_min    = 3;
        credit_max    = 14;
        load_percent  = 25;
        store_percent = 50;
      end
      "reset": begin
        answer_min   = 30;
        answer_max   = 80;
        traffic_time = 6000;
        reset_count  = 30;
      end
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    void'($value$plusargs("traffic_time=%d", traffic_time));
    sync_percent = 100 - load_percent - store_percent;
    model.configure(cfg_node, cfg_tile, cfg_interleave, cfg_node_map);
  end

  // run
  initial begin
    #1;
    reset_block();
    first_cycles();
    traffic_on = 1'b1;

    if (test_name == "reset") begin
      repeat (200) @(negedge clk);
      for (int i = 0; i < reset_count; i++) begin
        reset_at_grant(i % 3);
        repeat ($urandom_range(400, 100)) @(negedge clk);
      end
    end else begin
      repeat (traffic_time) @(negedge clk);
    end

    // drain
    traffic_on = 1'b0;
    answer_min = 1;
    answer_max = 4;
    credit_min = 1;
    credit_max = 1;
    foreach (answers[i]) if (answers[i].due > cycle + 4) answers[i].due = cycle + 4;
    begin
      int waited;
      waited = 0;
      while ((!model.idle() || answers.size() != 0) && waited < DRAIN_TIME) begin
        @(negedge clk);
        waited++;
      end
      repeat (10) @(negedge clk);
      if (!model.idle()) fail($sformatf("%0d accesses still open after the drain", model.outstanding()));
    end
    model.final_check();

    $display("%s test seed %0d: %0d cycles, %0d requests taken (%.3f per cycle), ready bits out in %0d cycles",
             test_name, seed, cycle, requests_taken, real'(requests_taken) / real'(cycle), ready_cycles);
    $display("%s test grants: %0d, at the last free entry with an acquire waiting %0d, over a ready acquire %0d, in consecutive cycles with ready bits out %0d",
             test_name, grants, grant_at_last, grant_over_acquire, grant_pairs);
    $display("%s test grants on the old bound: entries %0d, slots alone %0d; ready cycles lost to the grant term %0d, %0d of them with 3 or more free entries and slots",
             test_name, entry_bound_grants, slot_bound_grants, ready_lost, ready_lost_roomy);
    $display("%s test most free entries at a lost cycle on the entry sum %0d, most free slots on the slot sum %0d",
             test_name, lost_entries_most, lost_slots_most);
    $display("%s test longest acquire wait %0d cycles, with up to %0d loads and stores issued past it; resets at a grant %0d (offsets 0, 1, 2: %0d, %0d, %0d)",
             test_name, longest_acquire, longest_bypass, resets_in_grant, grant_resets[0], grant_resets[1], grant_resets[2]);

    // A test that did not reach its case fails.
    case (test_name)
      "full": begin
        if (grant_at_last == 0)      fail("no grant at the last free entry with an acquire waiting");
        if (grant_over_acquire == 0) fail("no grant in a cycle with a ready acquire");
        if (grant_pairs == 0)        fail("no grants in consecutive cycles with ready bits out");
        if (entry_bound_grants == 0) fail("no grant with the entry sum on its old bound");
      end
      "queue": begin
        if (slot_bound_grants == 0)  fail("no grant with the slot sum alone on its old bound");
      end
      "reset": begin
        for (int offset = 0; offset < 3; offset++)
          if (grant_resets[offset] == 0) fail($sformatf("no reset at offset %0d from a grant", offset));
      end
      default: ;
    endcase

    if (errors == 0 && ni_ref_pkg::failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d bench and %0d model failures", errors, ni_ref_pkg::failures);
    $finish;
  end

endmodule
