// Testbench of ni_top_config: settings writes with the address and data channels in any order

module ni_top_config_tb;
  import ni_pkg::*;

  localparam int LOG_LIMIT = 20;
  localparam int WRITABLE  = 7;

  // byte addresses, reset values and implemented bits of the settings registers
  localparam logic [11:0] ADDRESS [WRITABLE] = '{12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C};
  localparam logic [31:0] RESET   [WRITABLE] = '{32'h0, 32'h0, 32'h000C_2040, 32'h001C_6144, 32'h0, 32'h0, 32'hAA};
  localparam logic [31:0] BITS    [WRITABLE] = '{32'h3F, 32'h7, 32'hFF_FFFF, 32'hFF_FFFF, 32'hFFFF_FF00, 32'hFFFF, 32'hFF};

  // clock
  logic   clk   = 1'b0;
  longint cycle = 0;

  initial forever #0.4715 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // design
  logic                  reset_n     = 1'b0;
  logic                  scan_en     = 1'b0;
  logic                  cfg_clk;
  logic                  cfg_phase;
  logic                  axi_awvalid = 1'b0;
  logic                  axi_awready;
  logic [11:0]           axi_awaddr  = '0;
  logic                  axi_wvalid  = 1'b0;
  logic                  axi_wready;
  logic [31:0]           axi_wdata   = '0;
  logic [3:0]            axi_wstrb   = '0;
  logic                  axi_bvalid;
  logic                  axi_bready  = 1'b1;
  logic [1:0]            axi_bresp;
  logic                  axi_arvalid = 1'b0;
  logic                  axi_arready;
  logic [11:0]           axi_araddr  = '0;
  logic                  axi_rvalid;
  logic                  axi_rready  = 1'b1;
  logic [31:0]           axi_rdata;
  logic [1:0]            axi_rresp;
  logic [NODE_W-1:0]     cfg_node;
  logic [2:0]            cfg_interleave;
  logic [NODE_MAP_W-1:0] cfg_node_map;
  logic [ADDR_W-1:8]     lock_base;
  logic [TILES-1:0]      port_map;
  logic [15:0]           credits     = '0;
  logic [TILES-1:0]      tile_error  = '0;
  logic                  lock_error  = 1'b0;

  ni_clock_divider u_divider (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .cfg_clk   (cfg_clk),
    .cfg_phase (cfg_phase)
  );

  ni_top_config dut (.*);

  // bench state
  int          seed   = 1;
  int          writes = 400;
  int          errors = 0;
  int          data_first = 0;
  logic [31:0] model [WRITABLE];

  function automatic void fail(string message);
    errors++;
    if (errors <= LOG_LIMIT) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // The settings outputs must always match what the bus wrote, apart from the register that a
  // write in progress may change.
  function automatic void check_outputs(string when, int skip = -1);
    if (skip != 0 && cfg_node !== model[0][NODE_W-1:0]) fail($sformatf("%s: cfg_node %h, written %h", when, cfg_node, model[0][NODE_W-1:0]));
    if (skip != 1 && cfg_interleave !== model[1][2:0]) fail($sformatf("%s: cfg_interleave %h, written %h", when, cfg_interleave, model[1][2:0]));
    if (skip != 2 && cfg_node_map[23:0] !== model[2][23:0])
      fail($sformatf("%s: NODE_MAP0 %h, written %h", when, cfg_node_map[23:0], model[2][23:0]));
    if (skip != 3 && cfg_node_map[47:24] !== model[3][23:0])
      fail($sformatf("%s: NODE_MAP1 %h, written %h", when, cfg_node_map[47:24], model[3][23:0]));
    if (skip != 4 && skip != 5 && lock_base !== {model[5][15:0], model[4][31:8]})
      fail($sformatf("%s: lock_base %h, written %h", when, lock_base, {model[5][15:0], model[4][31:8]}));
    if (skip != 6 && port_map !== model[6][7:0]) fail($sformatf("%s: port_map %h, written %h", when, port_map, model[6][7:0]));
  endfunction

  // AXI4-Lite master
  // Inputs change on the falling edge of clk. A handshake is seen at a rising edge of cfg_clk.
  task automatic send_address(logic [11:0] address, int wait_edges);
    repeat (wait_edges) @(posedge cfg_clk);
    @(negedge clk);
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    do @(posedge cfg_clk); while (!axi_awready);
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_awaddr  = 12'($urandom());
  endtask

  task automatic send_data(logic [31:0] data, logic [3:0] strobe, int wait_edges);
    repeat (wait_edges) @(posedge cfg_clk);
    @(negedge clk);
    axi_wvalid = 1'b1;
    axi_wdata  = data;
    axi_wstrb  = strobe;
    do @(posedge cfg_clk); while (!axi_wready);
    @(negedge clk);
    axi_wvalid = 1'b0;
    axi_wdata  = $urandom();
    axi_wstrb  = 4'($urandom());
  endtask

  task automatic write(int index, logic [31:0] data, logic [3:0] strobe, int address_wait, int data_wait);
    fork
      send_address(ADDRESS[index], address_wait);
      send_data(data, strobe, data_wait);
    join
    do begin
      @(posedge cfg_clk);
      check_outputs($sformatf("during a write to %h", ADDRESS[index]), index);
    end while (!axi_bvalid);
    if (axi_bresp != 2'b00) fail($sformatf("write to %h answered %0d", ADDRESS[index], axi_bresp));
    model[index] = (model[index] & ~(strobe_mask(strobe) & BITS[index])) | (data & strobe_mask(strobe) & BITS[index]);
  endtask

  task automatic read_check(int index);
    @(negedge clk);
    axi_arvalid = 1'b1;
    axi_araddr  = ADDRESS[index];
    do @(posedge cfg_clk); while (!axi_arready);
    @(negedge clk);
    axi_arvalid = 1'b0;
    do @(posedge cfg_clk); while (!axi_rvalid);
    if (axi_rresp != 2'b00 || axi_rdata !== model[index])
      fail($sformatf("read of %h gave %h (response %0d), written %h", ADDRESS[index], axi_rdata, axi_rresp, model[index]));
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("writes=%d", writes));
    void'($urandom(seed));
    for (int i = 0; i < WRITABLE; i++) model[i] = RESET[i];

    repeat (RESET_MIN_CYCLES) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;
    repeat (4) @(posedge clk);
    check_outputs("after reset");

    // Each write picks a register, a strobe and which channel comes first, and up to three
    // cfg_clk edges between them. Every register is then read back.
    for (int n = 0; n < writes; n++) begin
      int          index;
      int          order;
      int          lag;
      logic [31:0] data;
      logic [3:0]  strobe;
      index  = $urandom_range(WRITABLE - 1);
      order  = $urandom_range(2);
      lag    = $urandom_range(1, 3);
      data   = $urandom();
      strobe = (n % 4 == 0) ? 4'hF : 4'($urandom());
      if (order == 1) data_first++;
      write(index, data, strobe, order == 1 ? lag : 0, order == 2 ? lag : 0);
      check_outputs($sformatf("after write %0d to %h", n, ADDRESS[index]));
      for (int i = 0; i < WRITABLE; i++) read_check(i);
    end

    $display("config test: %0d writes, %0d with the data first", writes, data_first);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #(1.0 * (writes + 10) * 200 * 0.943);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
