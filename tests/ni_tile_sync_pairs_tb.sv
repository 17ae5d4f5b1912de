// Testbench of ni_tile: requests held behind a thread's own acquire or release

module ni_tile_sync_pairs_tb;
  import ni_pkg::*;
  import ni_ref_pkg::*;

  localparam int COUNT_W    = $clog2(TRACK_DEPTH + 1);
  localparam int LOG_LIMIT  = 20;
  localparam int DRAIN_TIME = 20000;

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
  logic [2:0]            cfg_tile = 3'd2;
  logic [NODE_W-1:0]     cfg_node = 6'd21;
  logic [2:0]            cfg_interleave = 3'd2;
  logic [NODE_MAP_W-1:0] cfg_node_map = {6'd30, 6'd29, 6'd28, 6'd27, 6'd26, 6'd25, 6'd24, 6'd23};
  logic                  cfg_error;
  logic                  scan_en = 1'b0;
  logic [3:0]            scan_in = '0;
  logic [3:0]            scan_out;

  ni_tile dut (.*);

  ni_ref_tile model = new("tile");

  // probes
  // The replay test reads the request port's replay terms, so this bench runs on RTL only.
  wire [COUNT_W-1:0] free_entries  = dut.u_request_port.free_entries;
  wire [3:0]         free_slots    = dut.u_request_port.free_slots;
  wire               any_ready     = dut.u_request_port.any_ready;
  wire               input_idle    = dut.u_request_port.input_idle;
  wire [THREADS-1:0] replay_wanted = dut.u_request_port.replay_wanted;
  wire               replay_go     = dut.u_request_port.replay_go;

  // settings of a test
  string test_name    = "pairs";
  int    seed         = 1;
  int    traffic_time = 6000;
  int    answer_min   = 2;
  int    answer_max   = 20;

  // checks
  int unsigned errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= LOG_LIMIT) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  int unsigned requests_taken = 0;
  int unsigned held_syncs [THREADS];
  int unsigned held_low_enables [THREADS];
  int unsigned replays = 0;
  int unsigned replays_at_bound = 0;
  int unsigned replay_waits_at_two = 0;

  // replay rule
  // A held load or store replays only while no ready bit is out, with three entries and four
  // slots free (four and six while a ready bit is out), so that a possible acquire send in the
  // same cycle still leaves the held-back entry and slot.
  function automatic void check_replay();
    if (replay_go) begin
      replays++;
      if (free_entries < COUNT_W'(3) + COUNT_W'(any_ready) || free_slots < 4'd4 + {2'd0, any_ready, 1'b0})
        fail($sformatf("a held request replayed with %0d free entries and %0d free slots, ready bits %s",
                       free_entries, free_slots, any_ready ? "out" : "not out"));
      if (!any_ready && free_entries == COUNT_W'(3)) replays_at_bound++;
    end else if (|replay_wanted && input_idle && !any_ready && free_entries == COUNT_W'(2)
                 && free_slots >= 4'd4) begin
      replay_waits_at_two++;
    end
  endfunction

  // core
  // A thread whose sync request was taken offers a second request in the next cycle, which is
  // taken under the same ready bit and waits in the hold register. The pairs test sends a second
  // acquire or release, the replay test a load or store.
  logic              traffic_on  = 1'b0;
  int                pair_thread = -1;
  logic [TID_W-1:0]  last_tid    = '0;
  logic              last_taken  = 1'b0;
  logic              last_sync   = 1'b0;

  function automatic void offer(int thread, logic [1:0] op, bit held);
    logic [ADDR_W-1:0] addr;
    logic [DATA_W-1:0] data;
    logic [BE_W-1:0]   be;
    addr = {$urandom(), $urandom()};
    if (op[1]) addr[2:0] = '0;
    data = {$urandom(), $urandom()};
    be   = 8'($urandom_range(255, 1));
    core_req_valid <= 1'b1;
    core_req_tid   <= TID_W'(thread);
    core_req_op    <= op;
    core_req_addr  <= addr;
    core_req_data  <= data;
    core_req_be    <= be;
    last_tid   = TID_W'(thread);
    last_taken = core_req_ready[thread];
    last_sync  = op[1];
    if (core_req_ready[thread]) begin
      model.request(TID_W'(thread), op, addr, data, be);
      requests_taken++;
      if (held && op[1]) begin
        held_syncs[thread]++;
        if (!be[7]) held_low_enables[thread]++;
      end
    end
  endfunction

  function automatic void drive_core();
    int candidates [$];
    int thread;
    logic [1:0] op;
    core_req_valid <= 1'b0;
    core_req_tid   <= TID_W'($urandom());
    core_req_op    <= 2'($urandom());
    core_req_addr  <= {$urandom(), $urandom()};
    core_req_data  <= {$urandom(), $urandom()};
    core_req_be    <= 8'($urandom());
    if (!traffic_on || !rst_n) begin
      last_taken = 1'b0;
      return;
    end

    // second request of a pair
    if (last_taken && last_sync) begin
      op = test_name == "pairs" ? 2'($urandom_range(3, 2)) : 2'($urandom_range(1, 0));
      offer(int'(last_tid), op, 1'b1);
      return;
    end

    if ($urandom_range(99) < 20) begin
      last_taken = 1'b0;
      return;
    end
    for (int t = 0; t < THREADS; t++) if (core_req_ready[t]) candidates.push_back(t);
    if (candidates.size() == 0) thread = $urandom_range(THREADS - 1);
    else thread = candidates[$urandom_range(candidates.size() - 1)];
    if (test_name == "pairs" || $urandom_range(99) < 40) op = 2'($urandom_range(3, 2));
    else op = 2'($urandom_range(1, 0));
    offer(thread, op, 1'b0);
  endfunction

  // homes
  // Every request flit is answered after a random delay, a store once its tail is out.
  typedef struct {
    flit_t  request;
    longint due;
  } answer_t;

  answer_t answers [$];
  flit_t   open_head;
  bit      head_open  = 1'b0;
  int      ej_credits = EJ_QUEUE_DEPTH;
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
    int         pick;
    flit_t      answer;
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
  always @(negedge clk) begin
    if (rst_n) begin
      check_replay();
      if (core_rsp_valid) model.core_response(core_rsp_tid, core_rsp_op, core_rsp_status, core_rsp_data);
      if (cfg_error) model.error_pulse();
      if (ej_credit) ej_credits++;
      if (ej_credits > EJ_QUEUE_DEPTH) fail("more ejection credits returned than taken");
      if (inj_valid) begin
        request_flit(flit_t'(inj_flit));
        inj_returns.push_back(cycle + 1);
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

  // watchdog
  initial begin
    #100000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // test settings
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "pairs": begin
        answer_min = 2;
        answer_max = 20;
      end
      "replay": begin
        answer_min = 40;
        answer_max = 90;
      end
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    model.configure(cfg_node, cfg_tile, cfg_interleave, cfg_node_map);
  end

  // run
  initial begin
    #1;
    rst_n = 1'b0;
    repeat (RESET_MIN_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    traffic_on = 1'b1;
    repeat (traffic_time) @(negedge clk);

    // drain
    traffic_on = 1'b0;
    answer_min = 1;
    answer_max = 4;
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

    $display("%s test seed %0d: %0d cycles, %0d requests taken", test_name, seed, cycle, requests_taken);
    for (int t = 0; t < THREADS; t++)
      $display("%s test thread %0d: %0d sync requests held behind its own, %0d of them with byte enable 7 low",
               test_name, t, held_syncs[t], held_low_enables[t]);
    $display("%s test replays %0d, %0d of them at three free entries with no ready bit out; %0d cycles where a replay waited at two",
             test_name, replays, replays_at_bound, replay_waits_at_two);

    // A test that did not reach its case fails.
    if (test_name == "pairs") begin
      for (int t = 0; t < THREADS; t++)
        if (held_low_enables[t] == 0) fail($sformatf("no held sync request of thread %0d with byte enable 7 low", t));
    end else if (replay_waits_at_two == 0) begin
      fail("no replay waited at two free entries with no ready bit out");
    end

    if (errors == 0 && ni_ref_pkg::failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d bench and %0d model failures", errors, ni_ref_pkg::failures);
    $finish;
  end

endmodule
