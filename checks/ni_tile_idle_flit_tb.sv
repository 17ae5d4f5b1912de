// Idle value of inj_flit through reset, traffic, configuration changes and a reset in traffic

module ni_tile_idle_flit_tb;
  import ni_pkg::*;

  localparam int RESET_CYCLES = RESET_MIN_CYCLES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic                  core_req_valid = 1'b0;
  logic [TID_W-1:0]      core_req_tid = '0;
  logic [1:0]            core_req_op = OP_LOAD;
  logic [ADDR_W-1:0]     core_req_addr = '0;
  logic [DATA_W-1:0]     core_req_data = '0;
  logic [BE_W-1:0]       core_req_be = '0;
  logic                  inj_credit = 1'b0;
  logic                  ej_valid = 1'b0;
  logic [FLIT_W-1:0]     ej_flit = '0;
  logic [2:0]            cfg_tile = 3'd3;
  logic [NODE_W-1:0]     cfg_node = 6'h15;
  logic [2:0]            cfg_interleave = 3'd2;
  logic [NODE_MAP_W-1:0] cfg_node_map = 48'h1C6144_0C2040;
  logic                  scan_en = 1'b0;
  logic [3:0]            scan_in = '0;

  logic [THREADS-1:0]    core_req_ready;
  logic                  core_rsp_valid;
  logic [TID_W-1:0]      core_rsp_tid;
  logic [1:0]            core_rsp_op;
  logic [1:0]            core_rsp_status;
  logic [DATA_W-1:0]     core_rsp_data;
  logic                  inj_valid;
  logic [FLIT_W-1:0]     inj_flit;
  logic                  ej_credit;
  logic                  cfg_error;
  logic [3:0]            scan_out;

  ni_tile dut (.*);

  always begin
    #0.471 clk = 1'b1;
    #0.472 clk = 1'b0;
  end

  // Every tile input is captured in a flop at the tile edge, so the source fields follow the
  // configuration that the last rising edge sampled.
  logic [2:0]        seen_tile;
  logic [NODE_W-1:0] seen_node;

  always @(posedge clk) begin
    seen_tile <= cfg_tile;
    seen_node <= cfg_node;
  end

  // expected idle flit
  flit_t last_sent;
  bit    checking = 1'b0;
  int    idle_checked = 0;
  int    after_reset_checked = 0;
  int    flits_sent = 0;
  int    total_flits = 0;
  int    config_changes = 0;
  int    resets = 0;
  int    mismatches = 0;
  int    cycle = 0;
  int    credits_owed = 0;
  bit    stop_traffic = 1'b0;

  // Flits and idle cycles are both read at the falling edge, half a cycle after launch. Each flit
  // gets its credit back a few cycles later.
  always @(negedge clk) begin
    flit_t expected;

    cycle++;
    if (checking) begin
      if (inj_valid === 1'b1) begin
        last_sent = flit_t'(inj_flit);
        flits_sent++;
        total_flits++;
        credits_owed++;
      end else begin
        expected = last_sent;
        expected.src_tile = seen_tile;
        expected.src_node = seen_node;
        idle_checked++;
        if (flits_sent == 0) after_reset_checked++;
        if (inj_valid !== 1'b0 || inj_flit !== FLIT_W'(expected)) begin
          mismatches++;
          if (mismatches <= 20) begin
            $display("review ni_tile idle flit: cycle %0d, inj_valid %b, inj_flit %h, expected %h",
                     cycle, inj_valid, inj_flit, FLIT_W'(expected));
          end
        end
      end
    end

    inj_credit <= 1'b0;
    if (!rst_n) begin
      credits_owed = 0;
    end else if (credits_owed > 0 && $urandom_range(2, 0) == 0) begin
      inj_credit <= 1'b1;
      credits_owed--;
    end
  end

  task automatic reset_tile();
    @(negedge clk);
    rst_n = 1'b0;
    core_req_valid = 1'b0;
    checking = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // After reset the last flit sent reads as 0.
    last_sent = '0;
    flits_sent = 0;
    resets++;
    @(posedge clk);
    checking = 1'b1;
  endtask

  task automatic idle(int cycles);
    @(negedge clk);
    core_req_valid = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic change_config(logic [2:0] tile, logic [NODE_W-1:0] node);
    @(negedge clk);
    cfg_tile = tile;
    cfg_node = node;
    config_changes++;
  endtask

  // Requests are presented only to a thread whose ready bit is high, so each one is taken.
  task automatic traffic(int requests);
    int presented = 0;
    int waited = 0;

    while (presented < requests && waited < 200 && !stop_traffic) begin
      @(negedge clk);
      core_req_valid = 1'b0;
      core_req_addr = {$urandom, $urandom};
      core_req_data = {$urandom, $urandom};
      core_req_be = $urandom;
      if (core_req_ready != '0 && $urandom_range(3, 0) != 0) begin
        do core_req_tid = $urandom; while (!core_req_ready[core_req_tid]);
        core_req_op = $urandom_range(1, 0) ? OP_STORE : OP_LOAD;
        core_req_valid = 1'b1;
        presented++;
      end else begin
        waited++;
      end
    end
  endtask

  initial begin
    // idle after the first reset, then a NODE write and a new tile number
    reset_tile();
    idle(20);
    change_config(3'd5, 6'h2A);
    idle(6);
    change_config(3'd5, 6'h07);
    idle(10);

    // flits sent, with idle cycles between them, then a configuration change while idle
    traffic(10);
    idle(30);
    change_config(3'd6, 6'h3F);
    idle(10);

    // reset in the middle of traffic, idle after it
    fork
      traffic(8);
      begin
        repeat (6) @(negedge clk);
        stop_traffic = 1'b1;
        reset_tile();
      end
    join
    stop_traffic = 1'b0;
    idle(20);
    change_config(3'd1, 6'h11);
    idle(10);
    traffic(6);
    idle(30);

    if (flits_sent == 0 || after_reset_checked == 0 || resets != 2) begin
      $error("review ni_tile idle flit: FAIL, traffic not exercised (%0d flits after the last reset, %0d idle cycles before one, %0d resets)",
             flits_sent, after_reset_checked, resets);
    end else if (mismatches != 0) begin
      $error("review ni_tile idle flit: FAIL, %0d of %0d idle cycles differ from the idle flit",
             mismatches, idle_checked);
    end else begin
      $display("review ni_tile idle flit: PASS, %0d idle cycles match, %0d flits sent, %0d resets, %0d configuration changes",
               idle_checked, total_flits, resets, config_changes);
    end
    $finish;
  end

endmodule
