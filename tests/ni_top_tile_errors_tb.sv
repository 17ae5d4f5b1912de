// Testbench of the TILE_ERRORS counter with the top's reset register and configuration clock

module ni_top_tile_errors_tb;
  import ni_pkg::*;

  localparam logic [11:0] ADDR_TILE_ERRORS = 12'h024;
  localparam logic [11:0] ADDR_LOCK_ERRORS = 12'h028;
  localparam int          SATURATED        = 32'hFFFF;
  localparam int          LOG_LIMIT        = 20;
  localparam longint      CYCLE_LIMIT      = 200000;

  // clock
  logic   clk   = 1'b0;
  longint cycle = 0;

  initial forever #0.4715 clk = ~clk;

  // block
  logic             rst_n = 1'b0;
  logic             scan_en = 1'b0;
  logic             reset_n;
  logic             cfg_clk;
  logic             cfg_phase;
  logic [TILES-1:0] tile_error = '0;

  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b1;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic [NODE_W-1:0]     cfg_node;
  logic [2:0]            cfg_interleave;
  logic [NODE_MAP_W-1:0] cfg_node_map;
  logic [ADDR_W-1:8]     lock_base;
  logic [TILES-1:0]      port_map;

  ni_reset_register u_reset_register (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (reset_n)
  );

  ni_clock_divider u_clock_divider (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .cfg_clk   (cfg_clk),
    .cfg_phase (cfg_phase)
  );

  ni_top_config u_config (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .reset_n        (reset_n),
    .cfg_phase      (cfg_phase),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .cfg_node       (cfg_node),
    .cfg_interleave (cfg_interleave),
    .cfg_node_map   (cfg_node_map),
    .lock_base      (lock_base),
    .port_map       (port_map),
    .credits        (16'h6666),
    .tile_error     (tile_error),
    .lock_error     (1'b0)
  );

  // errors
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= LOG_LIMIT) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // reference model
  // A pulse that the counter's input register takes at edge n joins the count at the first
  // cfg_clk edge at or after n + 2, which is how the RTL times the crossing. The model follows
  // the cfg_clk edges that the divider makes, and checks separately that they fall where the
  // interface puts them.
  typedef struct {
    longint sampled_at;
    int     pulses;
  } pulse_group_t;

  pulse_group_t waiting[$];
  int           model = 0;
  int           model_before_edge = 0;
  longint       cfg_edges = 0;
  longint       cfg_edges_seen = 0;
  int           pre_pulses = 0;
  logic         pre_phase = 1'b1;
  logic         pre_reset_n = 1'b1;
  logic         checking = 1'b0;
  logic         pre_bvalid = 1'b0;
  logic         pre_rvalid = 1'b0;
  logic         write_clears = 1'b0;
  logic         write_to_counter = 1'b0;
  logic         read_of_counter = 1'b0;
  longint       joined_at_edge[17];
  longint       pulses_in_phase[2][9];

  always @(posedge cfg_clk) cfg_edges <= cfg_edges + 1;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    automatic logic cfg_edge = cfg_edges != cfg_edges_seen;
    automatic int   joined = 0;

    // The clocks and the counter are judged from the first reset edge on.
    if (!pre_reset_n) checking = 1'b1;

    // cfg_clk edges
    if (checking && cfg_edges - cfg_edges_seen > 1) fail("two cfg_clk edges in one clk cycle");
    if (checking && cfg_edge != (pre_phase | !pre_reset_n)) begin
      fail($sformatf("cfg_clk edge %0d where cfg_phase was %0d and reset_n %0d", cfg_edge, pre_phase,
                     pre_reset_n));
    end

    // pulses and the counter
    if (!checking) begin
      waiting.delete();
    end else if (!pre_reset_n) begin
      waiting.delete();
      model = 0;
    end else begin
      if (pre_pulses > 0) waiting.push_back('{sampled_at: cycle, pulses: pre_pulses});
      pulses_in_phase[pre_phase][pre_pulses]++;
      if (cfg_edge) begin
        while (waiting.size() > 0 && waiting[0].sampled_at <= cycle - 2) begin
          joined += waiting[0].pulses;
          void'(waiting.pop_front());
        end
        if (joined <= 16) joined_at_edge[joined]++;
        else fail($sformatf("%0d pulses join at one cfg_clk edge", joined));
        model_before_edge = model;
        if (axi_bvalid && !pre_bvalid && write_clears) begin
          model = 0;
        end else begin
          model = model + joined > SATURATED ? SATURATED : model + joined;
        end
        if (axi_rvalid && !pre_rvalid && read_of_counter && axi_rdata != 32'(model_before_edge)) begin
          fail($sformatf("TILE_ERRORS read 0x%08h, expected 0x%08h", axi_rdata, model_before_edge));
        end
      end else if ((axi_bvalid && !pre_bvalid) || (axi_rvalid && !pre_rvalid)) begin
        fail("an AXI4-Lite response rose without a cfg_clk edge");
      end
    end
    if (checking && axi_bvalid && !pre_bvalid && write_to_counter && axi_bresp != 2'b00) begin
      fail($sformatf("write to TILE_ERRORS answered 0x%0h", axi_bresp));
    end
    if (checking && u_config.tile_errors !== 16'(model)) begin
      fail($sformatf("TILE_ERRORS holds 0x%04h, expected 0x%04h", u_config.tile_errors, model));
    end

    // inputs of the next edge
    pre_pulses = $countones(tile_error);
    pre_phase = cfg_phase;
    pre_reset_n = reset_n;
    pre_bvalid = axi_bvalid;
    pre_rvalid = axi_rvalid;
    cfg_edges_seen = cfg_edges;
  end

  initial begin
    #(CYCLE_LIMIT * 0.943);
    fail("cycle limit reached");
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // pulse driver
  // Every step leaves the bench just after a clk edge, where the tiles' pulse registers change.
  function automatic logic [TILES-1:0] spread(int count);
    logic [TILES-1:0] pattern = '0;
    int               start = $urandom_range(TILES - 1);

    for (int i = 0; i < count; i++) pattern[(start + i) % TILES] = 1'b1;
    return pattern;
  endfunction

  task automatic next_cycle();
    @(posedge clk);
    #0.05;
  endtask

  task automatic pulse(logic [TILES-1:0] pattern);
    tile_error = pattern;
    next_cycle();
    tile_error = '0;
  endtask

  task automatic quiet(int cycles);
    tile_error = '0;
    repeat (cycles) next_cycle();
  endtask

  // Waits for the clk cycle whose cfg_phase is the given one, so that the next pulse is sampled
  // at the edge that ends it.
  task automatic align(logic phase);
    while (cfg_phase != phase) next_cycle();
  endtask

  // AXI4-Lite master
  task automatic next_cfg_cycle();
    @(posedge cfg_clk);
    #0.05;
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    automatic logic address_fire;
    automatic logic data_fire;

    next_cfg_cycle();
    write_to_counter = address == ADDR_TILE_ERRORS;
    write_clears = address == ADDR_TILE_ERRORS && strobe != 4'b0000;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    while (axi_awvalid || axi_wvalid) begin
      address_fire = axi_awvalid && axi_awready;
      data_fire = axi_wvalid && axi_wready;
      next_cfg_cycle();
      if (address_fire) axi_awvalid = 1'b0;
      if (data_fire) axi_wvalid = 1'b0;
    end
    while (!axi_bvalid) next_cfg_cycle();
    next_cfg_cycle();
    write_to_counter = 1'b0;
    write_clears = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    automatic logic address_fire;

    next_cfg_cycle();
    read_of_counter = address == ADDR_TILE_ERRORS;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    while (axi_arvalid) begin
      address_fire = axi_arready;
      next_cfg_cycle();
      if (address_fire) axi_arvalid = 1'b0;
    end
    while (!axi_rvalid) next_cfg_cycle();
    data = axi_rdata;
    next_cfg_cycle();
    read_of_counter = 1'b0;
  endtask

  // Reads the counter after the pulses have settled and holds it to a plain sum.
  task automatic expect_count(int expected, string what);
    logic [31:0] value;

    quiet(4);
    axi_read(ADDR_TILE_ERRORS, value);
    if (value != 32'(expected)) begin
      fail($sformatf("%s: TILE_ERRORS read %0d, expected %0d", what, value, expected));
    end
  endtask

  task automatic clear_quiet();
    quiet(4);
    axi_write(ADDR_TILE_ERRORS, $urandom, 4'($urandom_range(1, 15)));
    quiet(2);
  endtask

  // tests
  string  test_name;
  int     test_errors;
  longint test_start;
  longint sent;

  task automatic begin_test(string name);
    test_name = name;
    test_errors = errors;
    test_start = cycle;
  endtask

  task automatic end_test();
    $display("test %s: %0d cycles, %0d mismatches", test_name, cycle - test_start, errors - test_errors);
  endtask

  task automatic apply_reset(int cycles);
    rst_n = 1'b0;
    repeat (cycles) pulse('1);
    rst_n = 1'b1;
  endtask

  // Eight in one cycle, in each cfg_phase, and two such cycles in one cfg_clk period and across two.
  task automatic test_eight();
    begin_test("eight");
    align(1'b1);
    pulse('1);
    expect_count(8, "eight with cfg_phase high");
    align(1'b0);
    pulse('1);
    expect_count(16, "eight with cfg_phase low");
    align(1'b0);
    pulse('1);
    pulse('1);
    expect_count(32, "eight in both cycles of one cfg_clk period");
    align(1'b1);
    pulse('1);
    pulse('1);
    expect_count(48, "eight in cycles of two cfg_clk periods");
    end_test();
  endtask

  // Every pattern of the eight inputs in both phases, then every pair of counts 0 to 8 in the two
  // cycles of a cfg_clk period, with the ones at a random place.
  task automatic test_counts();
    begin_test("counts");
    clear_quiet();
    sent = 0;
    for (int shift = 0; shift < 2; shift++) begin
      align(1'(shift));
      for (int pattern = 0; pattern < 256; pattern++) begin
        pulse(TILES'(pattern));
        sent += $countones(TILES'(pattern));
      end
    end
    expect_count(int'(sent), "every pattern in both phases");
    for (int first_phase = 0; first_phase < 2; first_phase++) begin
      for (int first = 0; first <= TILES; first++) begin
        for (int second = 0; second <= TILES; second++) begin
          clear_quiet();
          align(1'(first_phase));
          pulse(spread(first));
          pulse(spread(second));
          expect_count(first + second, $sformatf("%0d then %0d, first cfg_phase %0d", first, second,
                                                 first_phase));
        end
      end
    end
    end_test();
  endtask

  // Eight every cycle for a long run, with reads of the counter while it moves.
  task automatic test_back_to_back();
    begin_test("back_to_back");
    clear_quiet();
    fork
      begin
        repeat (600) pulse('1);
      end
      begin
        logic [31:0] value;

        repeat (40) axi_read(ADDR_TILE_ERRORS, value);
      end
    join
    expect_count(4800, "eight in each of 600 cycles");
    end_test();
  endtask

  // Random patterns of every density, with reads and writes of both counters at random times.
  task automatic test_random();
    begin_test("random");
    clear_quiet();
    fork
      begin
        for (int burst = 0; burst < 200; burst++) begin
          automatic int density = $urandom_range(0, 8);
          repeat ($urandom_range(1, 40)) begin
            automatic logic [TILES-1:0] pattern = '0;
            for (int i = 0; i < TILES; i++) pattern[i] = $urandom_range(7) < density;
            pulse(pattern);
          end
        end
      end
      begin
        logic [31:0] value;

        repeat (300) begin
          case ($urandom_range(0, 5))
            0: axi_write(ADDR_TILE_ERRORS, $urandom, 4'($urandom_range(1, 15)));
            1: axi_write(ADDR_TILE_ERRORS, $urandom, 4'b0000);
            2: axi_write(ADDR_LOCK_ERRORS, $urandom, 4'b1111);
            default: axi_read(ADDR_TILE_ERRORS, value);
          endcase
          repeat ($urandom_range(0, 6)) next_cfg_cycle();
        end
      end
    join
    end_test();
  endtask

  // Clearing writes at every offset against eight pulses a cycle. Writes without strobes and
  // writes to LOCK_ERRORS must leave the count alone.
  task automatic test_clear();
    begin_test("clear");
    for (int offset = 0; offset < 8; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        clear_quiet();
        fork
          begin
            repeat (offset + 20) pulse('1);
          end
          begin
            repeat (offset) next_cycle();
            case (kind)
              0: axi_write(ADDR_TILE_ERRORS, $urandom, 4'($urandom_range(1, 15)));
              1: axi_write(ADDR_TILE_ERRORS, $urandom, 4'b0000);
              default: axi_write(ADDR_LOCK_ERRORS, $urandom, 4'b1111);
            endcase
          end
        join
      end
    end
    clear_quiet();
    expect_count(0, "clear after the pulses");
    end_test();
  endtask

  // Fill to 65528, then reach 0xFFFF exactly, then cross it with sixteen pulses in one period.
  task automatic test_saturation();
    begin_test("saturation");
    for (int ending = 0; ending < 3; ending++) begin
      clear_quiet();
      repeat (8191) pulse('1);
      expect_count(65528, "8191 cycles of eight");
      case (ending)
        0: begin
          pulse(spread(7));
          expect_count(SATURATED, "65528 and seven");
          pulse(spread(1));
          expect_count(SATURATED, "one more at 0xFFFF");
        end
        1: begin
          align(1'b0);
          pulse('1);
          pulse('1);
          expect_count(SATURATED, "65528 and sixteen in one cfg_clk period");
        end
        default: begin
          repeat (50) pulse('1);
          expect_count(SATURATED, "eight a cycle at 0xFFFF");
          pulse('1);
          axi_write(ADDR_TILE_ERRORS, $urandom, 4'b1000);
          expect_count(0, "clear at 0xFFFF");
          pulse('1);
          expect_count(8, "eight after the clear");
        end
      endcase
    end
    end_test();
  endtask

  // A reset in the middle of eight pulses a cycle, at the minimum length and longer. The pulse at
  // edge 0, where the reset ends, is dropped, and those of the eight cycles after it count.
  task automatic test_reset();
    begin_test("reset");
    for (int length = RESET_MIN_CYCLES; length < RESET_MIN_CYCLES + 2; length++) begin
      repeat (37 + length) pulse('1);
      apply_reset(length);
      repeat (9) pulse('1);
      expect_count(64, "eight in each of the eight cycles after edge 0");
    end
    end_test();
  endtask

  initial begin
    int seed = 1;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    next_cycle();
    apply_reset(RESET_MIN_CYCLES);
    quiet(1);

    test_eight();
    test_counts();
    test_back_to_back();
    test_random();
    test_clear();
    test_saturation();
    test_reset();

    // what was reached
    for (int phase = 0; phase < 2; phase++) begin
      $write("cycles with cfg_phase %0d by pulses 0 to 8:", phase);
      for (int count = 0; count <= TILES; count++) $write(" %0d", pulses_in_phase[phase][count]);
      $write("\n");
    end
    $write("cfg_clk edges by pulses joined 0 to 16:");
    for (int count = 0; count <= 16; count++) $write(" %0d", joined_at_edge[count]);
    $write("\n");
    if (pulses_in_phase[0][TILES] == 0 || pulses_in_phase[1][TILES] == 0 || joined_at_edge[16] == 0) begin
      fail("eight pulses in one cycle were not reached in both phases and in one period");
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
