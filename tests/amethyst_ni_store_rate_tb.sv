// Store and load rates of amethyst_ni at its ports

module amethyst_ni_store_rate_tb;

  // sizes
  localparam int TILES         = 8;
  localparam int THREADS       = 8;
  localparam int PORTS         = 2;
  localparam int TAGS          = 32;
  localparam int CLASS_CREDITS = 6;
  localparam int RESET_CYCLES  = 16;

  // run
  localparam int WINDOW_START     = 600;
  localparam int WINDOW_CYCLES    = 4000;
  localparam int ANSWER_MIN       = 1;
  localparam int ANSWER_MAX       = 10;
  localparam int CREDIT_WAIT      = 5;   // cycles an answer may wait for a response credit
  localparam int DRAIN_LIMIT      = 1000;
  localparam int LOG_LIMIT        = 20;

  // The store run's conditions (interface, Throughput and latency): a round trip of at most
  // TRACK_DEPTH - 8 cycles from the edge that takes a store to the edge that takes its
  // acknowledgment into the tile. The block's own part of that round trip is 10 cycles, so homes
  // that answer up to 14 cycles after the tail leaves make it reach 24.
  localparam int TRACK_DEPTH      = 32;
  localparam int STORE_ROUND_TRIP = TRACK_DEPTH - 8;
  localparam int STORE_ANSWER_MAX = 14;

  // encodings
  localparam logic [1:0] OP_LOAD    = 2'd0;
  localparam logic [1:0] OP_STORE   = 2'd1;
  localparam logic [1:0] OP_ACQUIRE = 2'd2;
  localparam logic [1:0] OP_RELEASE = 2'd3;

  localparam logic [1:0] STATUS_OK = 2'd0;

  localparam logic [1:0] KIND_SINGLE = 2'd0;
  localparam logic [1:0] KIND_HEAD   = 2'd1;
  localparam logic [1:0] KIND_TAIL   = 2'd2;

  localparam logic [1:0] UNIT_HOME = 2'd0;
  localparam logic [1:0] UNIT_SYNC = 2'd1;
  localparam logic [1:0] UNIT_TILE = 2'd2;

  localparam logic [2:0] MSG_LOAD        = 3'd0;
  localparam logic [2:0] MSG_STORE       = 3'd1;
  localparam logic [2:0] MSG_RELEASE     = 3'd3;
  localparam logic [2:0] MSG_LOAD_DATA   = 3'd4;
  localparam logic [2:0] MSG_STORE_ACK   = 3'd5;
  localparam logic [2:0] MSG_RELEASE_ACK = 3'd7;

  // registers and their reset values
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_NODE        = 12'h004;
  localparam logic [11:0] REG_INTERLEAVE  = 12'h008;
  localparam logic [11:0] REG_NODE_MAP0   = 12'h00C;
  localparam logic [11:0] REG_NODE_MAP1   = 12'h010;
  localparam logic [11:0] REG_PORT_MAP    = 12'h01C;
  localparam logic [11:0] REG_CREDITS     = 12'h020;
  localparam logic [11:0] REG_TILE_ERRORS = 12'h024;
  localparam logic [11:0] REG_LOCK_ERRORS = 12'h028;

  localparam logic [31:0] RESET_ID        = 32'h414D_4E49;
  localparam logic [31:0] RESET_NODE_MAP0 = 32'h000C_2040;
  localparam logic [31:0] RESET_NODE_MAP1 = 32'h001C_6144;
  localparam logic [31:0] RESET_PORT_MAP  = 32'h0000_00AA;
  localparam logic [31:0] RESET_CREDITS   = 32'h0000_6666;

  localparam logic [5:0]  NODE           = 6'd0;
  localparam logic [47:0] LOCK_ADDRESSES = 48'h0000_0000_0100;

  typedef struct packed {
    logic        cls;
    logic [1:0]  kind;
    logic [5:0]  dst_node;
    logic [1:0]  dst_unit;
    logic [2:0]  dst_tile;
    logic [5:0]  src_node;
    logic [2:0]  src_tile;
    logic [4:0]  tag;
    logic [2:0]  thread;
    logic [2:0]  msg;
    logic [1:0]  status;
    logic [19:0] reserved;
    logic [7:0]  be;
    logic [63:0] payload;
  } flit_t;

  // clock and cycle count
  real  period_ns = 0.943;
  logic clk       = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Cycle 0 is the one that ends at edge 1, the first edge of normal operation.
  logic   rst_n = 1'b0;
  longint cycle = -1;

  always @(posedge clk) cycle <= rst_n ? cycle + 1 : -1;

  // design ports
  logic              core_req_valid  [TILES];
  logic [7:0]        core_req_ready  [TILES];
  logic [2:0]        core_req_tid    [TILES];
  logic [1:0]        core_req_op     [TILES];
  logic [47:0]       core_req_addr   [TILES];
  logic [63:0]       core_req_data   [TILES];
  logic [7:0]        core_req_be     [TILES];
  logic              core_rsp_valid  [TILES];
  logic [2:0]        core_rsp_tid    [TILES];
  logic [1:0]        core_rsp_op     [TILES];
  logic [1:0]        core_rsp_status [TILES];
  logic [63:0]       core_rsp_data   [TILES];

  logic              mesh_inj_valid  [PORTS];
  logic [127:0]      mesh_inj_flit   [PORTS];
  logic [1:0]        mesh_inj_credit [PORTS];
  logic              mesh_ej_valid   [PORTS];
  logic [127:0]      mesh_ej_flit    [PORTS];
  logic [1:0]        mesh_ej_credit  [PORTS];

  logic              axi_awvalid = 1'b0;
  logic              axi_awready;
  logic [11:0]       axi_awaddr  = '0;
  logic              axi_wvalid  = 1'b0;
  logic              axi_wready;
  logic [31:0]       axi_wdata   = '0;
  logic [3:0]        axi_wstrb   = '0;
  logic              axi_bvalid;
  logic              axi_bready  = 1'b1;
  logic [1:0]        axi_bresp;
  logic              axi_arvalid = 1'b0;
  logic              axi_arready;
  logic [11:0]       axi_araddr  = '0;
  logic              axi_rvalid;
  logic              axi_rready  = 1'b1;
  logic [31:0]       axi_rdata;
  logic [1:0]        axi_rresp;
  logic              cfg_phase;

  logic              scan_en = 1'b0;
  logic [15:0]       scan_in = '0;
  logic [15:0]       scan_out;

  amethyst_ni dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .core0_req_valid  (core_req_valid[0]),
    .core0_req_ready  (core_req_ready[0]),
    .core0_req_tid    (core_req_tid[0]),
    .core0_req_op     (core_req_op[0]),
    .core0_req_addr   (core_req_addr[0]),
    .core0_req_data   (core_req_data[0]),
    .core0_req_be     (core_req_be[0]),
    .core0_rsp_valid  (core_rsp_valid[0]),
    .core0_rsp_tid    (core_rsp_tid[0]),
    .core0_rsp_op     (core_rsp_op[0]),
    .core0_rsp_status (core_rsp_status[0]),
    .core0_rsp_data   (core_rsp_data[0]),
    .core1_req_valid  (core_req_valid[1]),
    .core1_req_ready  (core_req_ready[1]),
    .core1_req_tid    (core_req_tid[1]),
    .core1_req_op     (core_req_op[1]),
    .core1_req_addr   (core_req_addr[1]),
    .core1_req_data   (core_req_data[1]),
    .core1_req_be     (core_req_be[1]),
    .core1_rsp_valid  (core_rsp_valid[1]),
    .core1_rsp_tid    (core_rsp_tid[1]),
    .core1_rsp_op     (core_rsp_op[1]),
    .core1_rsp_status (core_rsp_status[1]),
    .core1_rsp_data   (core_rsp_data[1]),
    .core2_req_valid  (core_req_valid[2]),
    .core2_req_ready  (core_req_ready[2]),
    .core2_req_tid    (core_req_tid[2]),
    .core2_req_op     (core_req_op[2]),
    .core2_req_addr   (core_req_addr[2]),
    .core2_req_data   (core_req_data[2]),
    .core2_req_be     (core_req_be[2]),
    .core2_rsp_valid  (core_rsp_valid[2]),
    .core2_rsp_tid    (core_rsp_tid[2]),
    .core2_rsp_op     (core_rsp_op[2]),
    .core2_rsp_status (core_rsp_status[2]),
    .core2_rsp_data   (core_rsp_data[2]),
    .core3_req_valid  (core_req_valid[3]),
    .core3_req_ready  (core_req_ready[3]),
    .core3_req_tid    (core_req_tid[3]),
    .core3_req_op     (core_req_op[3]),
    .core3_req_addr   (core_req_addr[3]),
    .core3_req_data   (core_req_data[3]),
    .core3_req_be     (core_req_be[3]),
    .core3_rsp_valid  (core_rsp_valid[3]),
    .core3_rsp_tid    (core_rsp_tid[3]),
    .core3_rsp_op     (core_rsp_op[3]),
    .core3_rsp_status (core_rsp_status[3]),
    .core3_rsp_data   (core_rsp_data[3]),
    .core4_req_valid  (core_req_valid[4]),
    .core4_req_ready  (core_req_ready[4]),
    .core4_req_tid    (core_req_tid[4]),
    .core4_req_op     (core_req_op[4]),
    .core4_req_addr   (core_req_addr[4]),
    .core4_req_data   (core_req_data[4]),
    .core4_req_be     (core_req_be[4]),
    .core4_rsp_valid  (core_rsp_valid[4]),
    .core4_rsp_tid    (core_rsp_tid[4]),
    .core4_rsp_op     (core_rsp_op[4]),
    .core4_rsp_status (core_rsp_status[4]),
    .core4_rsp_data   (core_rsp_data[4]),
    .core5_req_valid  (core_req_valid[5]),
    .core5_req_ready  (core_req_ready[5]),
    .core5_req_tid    (core_req_tid[5]),
    .core5_req_op     (core_req_op[5]),
    .core5_req_addr   (core_req_addr[5]),
    .core5_req_data   (core_req_data[5]),
    .core5_req_be     (core_req_be[5]),
    .core5_rsp_valid  (core_rsp_valid[5]),
    .core5_rsp_tid    (core_rsp_tid[5]),
    .core5_rsp_op     (core_rsp_op[5]),
    .core5_rsp_status (core_rsp_status[5]),
    .core5_rsp_data   (core_rsp_data[5]),
    .core6_req_valid  (core_req_valid[6]),
    .core6_req_ready  (core_req_ready[6]),
    .core6_req_tid    (core_req_tid[6]),
    .core6_req_op     (core_req_op[6]),
    .core6_req_addr   (core_req_addr[6]),
    .core6_req_data   (core_req_data[6]),
    .core6_req_be     (core_req_be[6]),
    .core6_rsp_valid  (core_rsp_valid[6]),
    .core6_rsp_tid    (core_rsp_tid[6]),
    .core6_rsp_op     (core_rsp_op[6]),
    .core6_rsp_status (core_rsp_status[6]),
    .core6_rsp_data   (core_rsp_data[6]),
    .core7_req_valid  (core_req_valid[7]),
    .core7_req_ready  (core_req_ready[7]),
    .core7_req_tid    (core_req_tid[7]),
    .core7_req_op     (core_req_op[7]),
    .core7_req_addr   (core_req_addr[7]),
    .core7_req_data   (core_req_data[7]),
    .core7_req_be     (core_req_be[7]),
    .core7_rsp_valid  (core_rsp_valid[7]),
    .core7_rsp_tid    (core_rsp_tid[7]),
    .core7_rsp_op     (core_rsp_op[7]),
    .core7_rsp_status (core_rsp_status[7]),
    .core7_rsp_data   (core_rsp_data[7]),
    .mesh_inj0_valid  (mesh_inj_valid[0]),
    .mesh_inj0_flit   (mesh_inj_flit[0]),
    .mesh_inj0_credit (mesh_inj_credit[0]),
    .mesh_ej0_valid   (mesh_ej_valid[0]),
    .mesh_ej0_flit    (mesh_ej_flit[0]),
    .mesh_ej0_credit  (mesh_ej_credit[0]),
    .mesh_inj1_valid  (mesh_inj_valid[1]),
    .mesh_inj1_flit   (mesh_inj_flit[1]),
    .mesh_inj1_credit (mesh_inj_credit[1]),
    .mesh_ej1_valid   (mesh_ej_valid[1]),
    .mesh_ej1_flit    (mesh_ej_flit[1]),
    .mesh_ej1_credit  (mesh_ej_credit[1]),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .cfg_phase        (cfg_phase),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // checks
  int unsigned errors = 0;

  function automatic void fail_check(string message);
    errors++;
    if (errors <= LOG_LIMIT) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // accesses in the order the core ports took them
  typedef struct {
    int          tile;
    int          thread;
    logic [1:0]  op;
    logic [47:0] addr;
    logic [63:0] data;
    logic [7:0]  be;
    longint      taken;
    int          tag;
    bit          answered;
    longint      answer_cycle;
    bit          delivered;
    bit          complete;
  } access_t;

  typedef struct {
    flit_t  flit;
    int     id;
    longint left;
    longint due;
  } answer_t;

  access_t accesses [$];
  int      unsent           [TILES][THREADS][$];
  int      loads_waiting    [TILES][THREADS][$];
  int      releases_waiting [TILES][THREADS][$];
  int      memory_open      [TILES][THREADS];
  int      tag_owner        [TILES][TAGS];
  int      open_accesses = 0;

  // test control
  string      test_name  = "stores";
  bit         active [TILES];
  logic [1:0] traffic_op = OP_STORE;
  bit         traffic_on = 1'b0;
  bit         closing    = 1'b0;
  bit         release_taken [TILES][THREADS];
  bit         mixed_ops  = 1'b0;
  bit         one_by_one = 1'b0;
  int         next_tile  = 0;
  int         stall_percent = 0;
  int         answer_max    = ANSWER_MAX;

  // mesh side
  logic [7:0] port_map = RESET_PORT_MAP[7:0];
  int         inject_credits [PORTS][2];
  int         credit_owed    [PORTS][2];
  bit         credit_new     [PORTS][2];
  int         credit_hold    [PORTS];
  int         router_credits [PORTS];
  int         tail_id        [PORTS];
  flit_t      tail_header    [PORTS];
  answer_t    answers        [PORTS][$];
  longint     slot_cycle     [PORTS][16];

  // tile links, read inside the block
  typedef struct {
    flit_t  flit;
    longint cycle;
  } link_flit_t;

  link_flit_t link_flits [TILES][$];
  longint     left_corner [TILES];
  int         paired_heads   = 0;
  int         unpaired_heads = 0;
  int         heads_waited   = 0;
  longint     ack_taken [TILES][TAGS];
  int         longest_round_trip = 0;

  // figures
  int     window_taken [TILES];
  int     window_flits [PORTS];
  int     longest_wait = 0;
  int     edge_checks  = 0;
  longint taken_count  = 0;
  longint flit_count   = 0;
  longint answer_count = 0;
  longint core_count   = 0;

  function automatic bit in_window();
    return cycle >= WINDOW_START && cycle < WINDOW_START + WINDOW_CYCLES;
  endfunction

  function automatic string op_name(logic [1:0] op);
    case (op)
      OP_LOAD:    return "load";
      OP_STORE:   return "store";
      OP_ACQUIRE: return "acquire";
      default:    return "release";
    endcase
  endfunction

  function automatic string describe(int id);
    return $sformatf("%s of tile %0d thread %0d taken in cycle %0d", op_name(accesses[id].op), accesses[id].tile,
                     accesses[id].thread, accesses[id].taken);
  endfunction

  // home node by the reset INTERLEAVE (0) and node map
  function automatic logic [5:0] home_node(logic [47:0] addr);
    logic [47:0] node_map;
    node_map = {RESET_NODE_MAP1[23:0], RESET_NODE_MAP0[23:0]};
    return node_map[6 * int'(addr[8:6]) +: 6];
  endfunction

  function automatic logic [63:0] home_data(logic [47:0] addr);
    return {addr[47:16] ^ 32'h5BD1_E995, addr[31:0] ^ 32'h9E37_79B9};
  endfunction

  function automatic void settle(int id);
    if (accesses[id].complete || !accesses[id].answered) return;
    if (accesses[id].op != OP_STORE && !accesses[id].delivered) return;
    accesses[id].complete = 1'b1;
    open_accesses--;
  endfunction

  // core ports
  function automatic void take_request(int tile, int thread, logic [1:0] op, logic [47:0] addr, logic [63:0] data,
                                       logic [7:0] be);
    access_t access;
    int      id;
    access          = '{default: 0};
    access.tile     = tile;
    access.thread   = thread;
    access.op       = op;
    access.addr     = addr;
    access.data     = data;
    access.be       = be;
    access.taken    = cycle;
    access.tag      = -1;
    accesses.push_back(access);
    id = accesses.size() - 1;

    unsent[tile][thread].push_back(id);
    if (op == OP_LOAD) loads_waiting[tile][thread].push_back(id);
    if (op == OP_RELEASE) releases_waiting[tile][thread].push_back(id);
    if (op != OP_RELEASE) memory_open[tile][thread]++;
    open_accesses++;
    taken_count++;
    if (in_window() && op == traffic_op) window_taken[tile]++;
  endfunction

  // Each core presents one request a cycle on a thread whose ready bit is up, so every request
  // it presents is taken at the edge that ends the cycle.
  function automatic void drive_cores();
    for (int t = 0; t < TILES; t++) begin
      int          choices [$];
      int          thread;
      logic [1:0]  op;
      logic [47:0] addr;
      logic [63:0] data;
      logic [7:0]  be;
      core_req_valid[t] = 1'b0;
      if (!active[t] || !(traffic_on || closing)) continue;
      if (one_by_one && traffic_on && (t != next_tile || open_accesses != 0)) continue;

      for (int h = 0; h < THREADS; h++)
        if (core_req_ready[t][h] && (traffic_on || !release_taken[t][h])) choices.push_back(h);
      if (choices.size() == 0) continue;
      thread = choices[$urandom_range(choices.size() - 1)];

      if (traffic_on) begin
        op   = traffic_op;
        if (mixed_ops && $urandom_range(1) == 0) op = OP_LOAD;
        addr = {16'($urandom()), 32'($urandom())};
        addr[2:0] = 3'b000;
        data = {$urandom(), $urandom()};
        be   = 8'($urandom_range(1, 255));
      end else begin
        op   = OP_RELEASE;
        addr = LOCK_ADDRESSES + 48'(8 * (THREADS * t + thread));
        data = '0;
        be   = 8'hFF;
        release_taken[t][thread] = 1'b1;
      end

      core_req_valid[t] = 1'b1;
      core_req_tid[t]   = 3'(thread);
      core_req_op[t]    = op;
      core_req_addr[t]  = addr;
      core_req_data[t]  = data;
      core_req_be[t]    = be;
      take_request(t, thread, op, addr, data, be);
      if (one_by_one && traffic_on) next_tile = (next_tile + 1) % TILES;
    end
  endfunction

  function automatic void check_response(int tile);
    int thread;
    int id;
    thread = int'(core_rsp_tid[tile]);
    core_count++;
    if (!active[tile]) begin
      fail_check($sformatf("response on idle tile %0d", tile));
      return;
    end

    case (core_rsp_op[tile])
      OP_LOAD: begin
        if (loads_waiting[tile][thread].size() == 0) begin
          fail_check($sformatf("load response to tile %0d thread %0d with no load waiting", tile, thread));
          return;
        end
        id = loads_waiting[tile][thread].pop_front();
        if (!accesses[id].answered || accesses[id].answer_cycle >= cycle)
          fail_check($sformatf("%s delivered before its data reached the block", describe(id)));
        if (core_rsp_status[tile] != STATUS_OK || core_rsp_data[tile] != home_data(accesses[id].addr))
          fail_check($sformatf("%s delivered with status %0d data %h, expected ok and %h", describe(id),
                               core_rsp_status[tile], core_rsp_data[tile], home_data(accesses[id].addr)));
      end
      OP_RELEASE: begin
        if (releases_waiting[tile][thread].size() == 0) begin
          fail_check($sformatf("release completion to tile %0d thread %0d with no release waiting", tile, thread));
          return;
        end
        id = releases_waiting[tile][thread].pop_front();
        if (memory_open[tile][thread] != 0)
          fail_check($sformatf("%s completed while %0d of the thread's loads and stores were unanswered", describe(id),
                               memory_open[tile][thread]));
        if (core_rsp_status[tile] != STATUS_OK || core_rsp_data[tile] != '0)
          fail_check($sformatf("%s completed with status %0d data %h", describe(id), core_rsp_status[tile],
                               core_rsp_data[tile]));
      end
      default: begin
        fail_check($sformatf("%s response to tile %0d thread %0d, which has none", op_name(core_rsp_op[tile]), tile,
                             thread));
        return;
      end
    endcase

    accesses[id].delivered = 1'b1;
    settle(id);
  endfunction

  // homes and the remote handler
  // The answer takes a free send slot of the port 1 to answer_max cycles after the request leaves
  // (10, or 14 in the store run). A port carries at most one request a cycle, so one of the slots is
  // always free.
  function automatic longint answer_slot(int port);
    int free [$];
    for (int d = ANSWER_MIN; d <= answer_max; d++)
      if (slot_cycle[port][(cycle + d) % 16] != cycle + d) free.push_back(d);
    if (free.size() == 0) begin
      fail_check($sformatf("no free answer slot on port %0d", port));
      return cycle + answer_max;
    end
    return cycle + free[$urandom_range(free.size() - 1)];
  endfunction

  function automatic void answer(int port, flit_t request, int id, logic [2:0] msg, logic [63:0] payload);
    answer_t item;
    item.flit          = '0;
    item.flit.cls      = 1'b1;
    item.flit.kind     = KIND_SINGLE;
    item.flit.dst_node = request.src_node;
    item.flit.dst_unit = UNIT_TILE;
    item.flit.dst_tile = request.src_tile;
    item.flit.src_node = request.dst_node;
    item.flit.tag      = request.tag;
    item.flit.thread   = request.thread;
    item.flit.msg      = msg;
    item.flit.status   = STATUS_OK;
    item.flit.payload  = payload;
    item.id            = id;
    item.left          = cycle;
    item.due           = answer_slot(port);
    slot_cycle[port][item.due % 16] = item.due;
    answers[port].push_back(item);
  endfunction

  function automatic void drive_answers();
    for (int p = 0; p < PORTS; p++) begin
      int pick;
      int id;
      mesh_ej_valid[p] = 1'b0;
      mesh_ej_flit[p]  = '0;
      pick = -1;
      foreach (answers[p][i])
        if (answers[p][i].due <= cycle && (pick < 0 || answers[p][i].due < answers[p][pick].due)) pick = i;

      if (pick >= 0 && router_credits[p] > 0) begin
        id = answers[p][pick].id;
        mesh_ej_valid[p] = 1'b1;
        mesh_ej_flit[p]  = answers[p][pick].flit;
        router_credits[p]--;
        answer_count++;
        if (cycle - answers[p][pick].left > longest_wait) longest_wait = int'(cycle - answers[p][pick].left);
        if (cycle - answers[p][pick].left > answer_max + CREDIT_WAIT)
          fail_check($sformatf("answer to %s sent %0d cycles after the request left, for want of credits", describe(id),
                               cycle - answers[p][pick].left));
        answers[p].delete(pick);

        accesses[id].answered     = 1'b1;
        accesses[id].answer_cycle = cycle;
        ack_taken[accesses[id].tile][accesses[id].tag] =
            accesses[id].op == OP_STORE && accesses[id].taken >= WINDOW_START
            && accesses[id].taken < WINDOW_START + WINDOW_CYCLES ? accesses[id].taken : -1;
        if (tag_owner[accesses[id].tile][accesses[id].tag] == id) tag_owner[accesses[id].tile][accesses[id].tag] = -1;
        if (accesses[id].op != OP_RELEASE) memory_open[accesses[id].tile][accesses[id].thread]--;
        settle(id);
      end

      // credits of the block's class buffers
      if (mesh_ej_credit[p][1]) router_credits[p]++;
      if (router_credits[p] > CLASS_CREDITS) begin
        fail_check($sformatf("port %0d returned more response credits than it was given", p));
        router_credits[p] = CLASS_CREDITS;
      end
      if (mesh_ej_credit[p][0]) fail_check($sformatf("port %0d returned a request credit, but no request was sent", p));
    end
  endfunction

  // mesh injection
  function automatic void take_request_flit(int port, flit_t flit);
    int      tile;
    int      thread;
    int      id;
    access_t access;
    flit_t   expected;
    tile   = int'(flit.src_tile);
    thread = int'(flit.thread);
    if (!active[tile]) begin
      fail_check($sformatf("port %0d sent flit %h of idle tile %0d", port, flit, tile));
      return;
    end
    if (port_map[tile] != port[0])
      fail_check($sformatf("tile %0d sent on port %0d against PORT_MAP %h", tile, port, port_map));
    if (unsent[tile][thread].size() == 0) begin
      fail_check($sformatf("port %0d sent flit %h for tile %0d thread %0d, which has nothing to send", port, flit, tile,
                           thread));
      return;
    end

    // a thread's loads, stores and releases leave in the order taken
    id     = unsent[tile][thread].pop_front();
    access = accesses[id];

    expected          = '0;
    expected.kind     = access.op == OP_STORE ? KIND_HEAD : KIND_SINGLE;
    expected.dst_node = home_node(access.addr);
    expected.dst_unit = access.op == OP_RELEASE ? UNIT_SYNC : UNIT_HOME;
    expected.src_node = NODE;
    expected.src_tile = 3'(tile);
    expected.tag      = flit.tag;
    expected.thread   = 3'(thread);
    case (access.op)
      OP_LOAD:  expected.msg = MSG_LOAD;
      OP_STORE: expected.msg = MSG_STORE;
      default:  expected.msg = MSG_RELEASE;
    endcase
    expected.be       = access.be;
    expected.payload  = {16'h0, access.addr};
    if (flit != expected) fail_check($sformatf("%s left as %h, expected %h", describe(id), flit, expected));

    if (tag_owner[tile][flit.tag] >= 0)
      fail_check($sformatf("%s took tag %0d of the outstanding %s", describe(id), flit.tag,
                           describe(tag_owner[tile][flit.tag])));
    tag_owner[tile][flit.tag] = id;
    accesses[id].tag          = int'(flit.tag);

    // An idle block sends a load or a store head on mesh_inj four edges after the one that takes it
    // (specification, Core request).
    if (one_by_one && access.op != OP_RELEASE) begin
      edge_checks++;
      if (cycle - access.taken != 4)
        fail_check($sformatf("%s left on port %0d %0d cycles after it was taken, expected 4 on an idle block",
                             describe(id), port, cycle - access.taken));
    end

    case (access.op)
      OP_STORE: begin
        tail_id[port]     = id;
        tail_header[port] = flit;
      end
      OP_LOAD:  answer(port, flit, id, MSG_LOAD_DATA, home_data(access.addr));
      default:  answer(port, flit, id, MSG_RELEASE_ACK, '0);
    endcase
  endfunction

  // A request flit on mesh_inj is the oldest flit in its tile's corner buffer, and it arrived there
  // in an earlier cycle. The corner reads an unpaired store head out only once its tail is in the
  // buffer, so that tail was on inj_ at least two cycles before the head is on mesh_inj. A head
  // that reached the front of the buffer before its tail counts as one that waited.
  function automatic void check_link(int port, flit_t flit);
    int         tile;
    link_flit_t sent;
    flit_t      unmarked;
    longint     front;
    tile = int'(flit.src_tile);
    if (link_flits[tile].size() == 0) begin
      fail_check($sformatf("port %0d sent flit %h of tile %0d, which had sent nothing on inj_", port, flit, tile));
      return;
    end
    sent = link_flits[tile].pop_front();
    front = left_corner[tile] > sent.cycle + 1 ? left_corner[tile] : sent.cycle + 1;
    left_corner[tile] = cycle;
    unmarked = sent.flit;
    unmarked.reserved = '0;
    if (flit != unmarked)
      fail_check($sformatf("port %0d sent %h, but tile %0d's oldest flit in the corner is %h", port, flit, tile,
                           sent.flit));
    if (cycle < sent.cycle + 2)
      fail_check($sformatf("port %0d sent flit %h of tile %0d in cycle %0d, which reached inj_ in cycle %0d", port,
                           flit, tile, cycle, sent.cycle));
    if (sent.flit.kind != KIND_HEAD) return;
    if (sent.flit.reserved[0]) begin
      paired_heads++;
      return;
    end

    unpaired_heads++;
    if (link_flits[tile].size() == 0 || link_flits[tile][0].cycle > cycle - 2) begin
      fail_check($sformatf("unpaired store head of tile %0d left on port %0d in cycle %0d before its tail reached the corner",
                           tile, port, cycle));
      return;
    end
    if (front <= link_flits[tile][0].cycle) heads_waited++;
  endfunction

  // Round trip at the tile of a store taken in the window: from the edge that took the store to the
  // edge that takes its acknowledgment into the tile from its ejection link. The store run must reach
  // TRACK_DEPTH - 8 and not pass it.
  function automatic void check_round_trip(int tile, flit_t flit);
    int round_trip;
    if (ack_taken[tile][flit.tag] < 0) return;
    round_trip = int'(cycle - ack_taken[tile][flit.tag]);
    if (round_trip > longest_round_trip) longest_round_trip = round_trip;
    if (test_name == "stores" && round_trip > STORE_ROUND_TRIP)
      fail_check($sformatf("tile %0d took the response of tag %0d %0d cycles after its request, beyond the %0d of the conditions",
                           tile, flit.tag, round_trip, STORE_ROUND_TRIP));
  endfunction

  // A store's tail must follow its head in the next cycle of the same port.
  function automatic void observe_port(int port);
    flit_t flit;
    flit_t expected;
    int    id;
    id = tail_id[port];
    tail_id[port] = -1;

    if (!mesh_inj_valid[port]) begin
      if (id >= 0) fail_check($sformatf("%s: no tail in the cycle after its head on port %0d", describe(id), port));
      return;
    end

    flit = flit_t'(mesh_inj_flit[port]);
    flit_count++;
    if (in_window() && !flit.cls) window_flits[port]++;
    if (inject_credits[port][flit.cls] == 0)
      fail_check($sformatf("port %0d sent a flit of class %0d with no credit", port, flit.cls));
    else inject_credits[port][flit.cls]--;
    credit_new[port][flit.cls] = 1'b1;

    if (flit.cls) begin
      fail_check($sformatf("port %0d sent response %h, but no request reached the block", port, flit));
      return;
    end
`ifdef TILE_LINK_CHECK
    check_link(port, flit);
`endif

    if (id >= 0) begin
      expected         = tail_header[port];
      expected.kind    = KIND_TAIL;
      expected.payload = accesses[id].data;
      if (flit != expected)
        fail_check($sformatf("%s: flit %h follows its head on port %0d, expected the tail %h", describe(id), flit, port,
                             expected));
      if (flit.kind != KIND_TAIL) begin
        take_request_flit(port, flit);
        return;
      end
      answer(port, tail_header[port], id, MSG_STORE_ACK, '0);
      return;
    end

    if (flit.kind == KIND_TAIL) begin
      fail_check($sformatf("port %0d sent tail %h with no head before it", port, flit));
      return;
    end
    take_request_flit(port, flit);
  endfunction

  // The router takes every flit and returns its credit in the next cycle, one credit per class
  // and cycle. With a stall percentage it also holds the request credits back at random for 1 to
  // 12 cycles, as a busy router would.
  function automatic void drive_credits();
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 2; c++) begin
        mesh_inj_credit[p][c] = credit_owed[p][c] > 0 && !(c == 0 && credit_hold[p] > 0);
        if (mesh_inj_credit[p][c]) begin
          inject_credits[p][c]++;
          credit_owed[p][c]--;
        end
        credit_owed[p][c] += int'(credit_new[p][c]);
        credit_new[p][c]  = 1'b0;
      end
      if (credit_hold[p] > 0) credit_hold[p]--;
      else if (stall_percent > 0 && $urandom_range(99) < stall_percent) credit_hold[p] = $urandom_range(1, 12);
    end
  endfunction

  // every cycle, in its middle
  always @(negedge clk) begin
    if (cycle < 0) begin
      for (int t = 0; t < TILES; t++) core_req_valid[t] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        mesh_ej_valid[p]   = 1'b0;
        mesh_inj_credit[p] = '0;
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (cycle == 0 && core_req_ready[t] != '0)
          fail_check($sformatf("tile %0d ready %b in the last cycle of the reset", t, core_req_ready[t]));
        if (cycle == 1 && core_req_ready[t] != '1)
          fail_check($sformatf("tile %0d ready %b in the first cycle after the reset", t, core_req_ready[t]));
        if (core_rsp_valid[t]) check_response(t);
      end
`ifdef TILE_LINK_CHECK
      for (int t = 0; t < TILES; t++) begin
        if (dut.inj_valid[t]) link_flits[t].push_back('{flit: flit_t'(dut.inj_flit[t]), cycle: cycle});
        if (dut.ej_valid[t]) check_round_trip(t, flit_t'(dut.ej_flit[t]));
      end
`endif
      for (int p = 0; p < PORTS; p++) observe_port(p);
      drive_credits();
      drive_answers();
      drive_cores();
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > WINDOW_START + WINDOW_CYCLES + DRAIN_LIMIT + 200) begin
      fail_check("watchdog: the run did not end");
      $display("BENCH FAIL: %0d errors", errors);
      $error("amethyst_ni_store_rate_tb failed");
      $finish;
    end
  end

  // configuration registers
  // AXI4-Lite inputs change in the middle of a clk cycle whose end is no cfg_clk edge, so they
  // hold across the next edge, and the outputs are read in the middle of a cycle that ends on one.
  task automatic register_check(logic [11:0] address, logic [31:0] expected, string name);
    bit accepted;
    bit done;
    accepted = 1'b0;
    done     = 1'b0;
    do @(negedge clk); while (cfg_phase);
    axi_araddr  = address;
    axi_arvalid = 1'b1;

    for (int edges = 0; edges < 8 && !done; edges++) begin
      do @(negedge clk); while (!cfg_phase);
      if (accepted && axi_rvalid) begin
        done = 1'b1;
        if (axi_rresp != 2'b00 || axi_rdata != expected)
          fail_check($sformatf("%s reads %h with response %0d, expected %h", name, axi_rdata, axi_rresp, expected));
      end
      if (axi_arready) accepted = 1'b1;
      @(negedge clk);
      if (accepted) axi_arvalid = 1'b0;
    end
    if (!done) fail_check($sformatf("read of %s did not complete in 8 cfg_clk cycles", name));
    axi_arvalid = 1'b0;
  endtask

  function automatic bit drained();
    if (open_accesses != 0) return 1'b0;
    for (int p = 0; p < PORTS; p++) if (answers[p].size() != 0 || tail_id[p] >= 0) return 1'b0;
    for (int t = 0; t < TILES; t++)
      for (int h = 0; h < THREADS; h++)
        if (active[t] && !release_taken[t][h]) return 1'b0;
    return 1'b1;
  endfunction

  // test sequence
  initial begin
    int    seed;
    int    required;
    int    waited;
    string noun;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($urandom(seed));

    for (int t = 0; t < TILES; t++) begin
      core_req_valid[t] = 1'b0;
      core_req_tid[t]   = '0;
      core_req_op[t]    = '0;
      core_req_addr[t]  = '0;
      core_req_data[t]  = '0;
      core_req_be[t]    = '0;
      active[t]         = 1'b0;
      window_taken[t]   = 0;
      left_corner[t]    = -1;
      for (int h = 0; h < THREADS; h++) begin
        memory_open[t][h]   = 0;
        release_taken[t][h] = 1'b0;
      end
      for (int e = 0; e < TAGS; e++) begin
        tag_owner[t][e] = -1;
        ack_taken[t][e] = -1;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      mesh_ej_valid[p]   = 1'b0;
      mesh_ej_flit[p]    = '0;
      mesh_inj_credit[p] = '0;
      router_credits[p]  = CLASS_CREDITS;
      credit_hold[p]     = 0;
      tail_id[p]         = -1;
      window_flits[p]    = 0;
      for (int c = 0; c < 2; c++) begin
        inject_credits[p][c] = CLASS_CREDITS;
        credit_owed[p][c]    = 1'b0;
        credit_new[p][c]     = 1'b0;
      end
      for (int s = 0; s < 16; s++) slot_cycle[p][s] = -1;
    end

    // Tile 5 is on port 1 and tile 6 on port 0 by the reset PORT_MAP.
    case (test_name)
      "stores": begin
        active[5]  = 1'b1;
        active[6]  = 1'b1;
        traffic_op = OP_STORE;
        answer_max = STORE_ANSWER_MAX;
        required   = WINDOW_CYCLES / 2;
      end
      "loads": begin
        active[5]  = 1'b1;
        active[6]  = 1'b1;
        traffic_op = OP_LOAD;
        required   = WINDOW_CYCLES;
      end
      "all": begin
        for (int t = 0; t < TILES; t++) active[t] = 1'b1;
        traffic_op = OP_STORE;
        required   = 0;
      end
      "edges": begin
        for (int t = 0; t < TILES; t++) active[t] = 1'b1;
        traffic_op = OP_STORE;
        mixed_ops  = 1'b1;
        one_by_one = 1'b1;
        required   = 0;
      end
      "stalls": begin
        active[5]     = 1'b1;
        active[6]     = 1'b1;
        traffic_op    = OP_STORE;
        mixed_ops     = 1'b1;
        stall_percent = 5;
        required      = 0;
      end
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $error("amethyst_ni_store_rate_tb failed");
        $finish;
      end
    endcase
    noun = op_name(traffic_op);

    // reset
    repeat (RESET_CYCLES + 1) @(negedge clk);
    rst_n = 1'b1;
    while (cycle < 2) @(negedge clk);

    register_check(REG_ID, RESET_ID, "ID");
    register_check(REG_NODE, 32'(NODE), "NODE");
    register_check(REG_INTERLEAVE, '0, "INTERLEAVE");
    register_check(REG_NODE_MAP0, RESET_NODE_MAP0, "NODE_MAP0");
    register_check(REG_NODE_MAP1, RESET_NODE_MAP1, "NODE_MAP1");
    register_check(REG_PORT_MAP, RESET_PORT_MAP, "PORT_MAP");
    register_check(REG_CREDITS, RESET_CREDITS, "CREDITS");

    // traffic, then a release on every thread
    // Stores get no core response, so the release completions show at the core ports that every
    // store acknowledgment was counted.
    traffic_on = 1'b1;
    while (cycle < WINDOW_START + WINDOW_CYCLES) @(negedge clk);
    traffic_on    = 1'b0;
    closing       = 1'b1;
    stall_percent = 0;
    waited        = 0;
    while (!drained() && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    closing = 1'b0;
    if (!drained()) fail_check($sformatf("%0d accesses still open %0d cycles after the traffic", open_accesses, waited));

    // Every credit is back once the mesh is idle.
    repeat (20) @(negedge clk);
    register_check(REG_CREDITS, RESET_CREDITS, "CREDITS");
    register_check(REG_TILE_ERRORS, '0, "TILE_ERRORS");
    register_check(REG_LOCK_ERRORS, '0, "LOCK_ERRORS");

    // rates
    for (int t = 0; t < TILES; t++) begin
      if (!active[t]) continue;
      $display("%s rate tile %0d: %0d %ss in %0d cycles, %.4f per cycle", noun, t, window_taken[t], noun, WINDOW_CYCLES,
               real'(window_taken[t]) / real'(WINDOW_CYCLES));
      if (window_taken[t] < required)
        fail_check($sformatf("tile %0d took %0d %ss in %0d cycles, below %.1f per cycle", t, window_taken[t], noun,
                             WINDOW_CYCLES, real'(required) / real'(WINDOW_CYCLES)));
    end
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: a request flit in %0d of %0d cycles", p, window_flits[p], WINDOW_CYCLES);
      if (test_name == "all" && window_flits[p] != WINDOW_CYCLES)
        fail_check($sformatf("port %0d sent no request in %0d cycles of the window", p, WINDOW_CYCLES - window_flits[p]));
    end

    // The tile links are read inside the block, which a build of the flattened RTL does not have,
    // so the link checks are compiled only with TILE_LINK_CHECK.
`ifdef TILE_LINK_CHECK
    $display("tile links: %0d paired and %0d unpaired store heads, %0d of them at the front of the corner before their tail",
             paired_heads, unpaired_heads, heads_waited);
    $display("round trip of the window's stores at the tile: up to %0d cycles, homes answering %0d to %0d cycles after a request or tail leaves",
             longest_round_trip, ANSWER_MIN, answer_max);
    if (test_name == "stores" && longest_round_trip != STORE_ROUND_TRIP)
      fail_check($sformatf("the stores' round trip at the tile reached %0d cycles, not the %0d of the conditions",
                           longest_round_trip, STORE_ROUND_TRIP));
    if (test_name == "stalls" && heads_waited == 0)
      fail_check("no unpaired store head reached the front of its corner buffer before its tail");
`else
    $display("tile links: not checked in this build");
`endif
    if (test_name == "edges") begin
      $display("edges: %0d requests timed on an idle block", edge_checks);
      if (edge_checks < 2 * TILES) fail_check($sformatf("only %0d requests timed on an idle block", edge_checks));
    end

    $display("test %s seed %0d: %0d requests, %0d flits, %0d answers, %0d core responses, answers up to %0d cycles after the request left",
             test_name, seed, taken_count, flit_count, answer_count, core_count, longest_wait);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("amethyst_ni_store_rate_tb failed");
    end
    $finish;
  end

endmodule
