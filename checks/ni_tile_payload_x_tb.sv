// Payload registers of ni_tile known after the minimum reset, from unknown power-up state

module ni_tile_payload_x_tb;
  import ni_pkg::*;

  localparam bit REQUIRED = 1'b1;
  localparam bit NOT_SPECIFIED = 1'b0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Payload inputs change every cycle, valid inputs stay low.
  logic                  core_req_valid = 1'b0;
  logic [TID_W-1:0]      core_req_tid;
  logic [1:0]            core_req_op;
  logic [ADDR_W-1:0]     core_req_addr;
  logic [DATA_W-1:0]     core_req_data;
  logic [BE_W-1:0]       core_req_be;
  logic                  inj_credit = 1'b0;
  logic                  ej_valid = 1'b0;
  logic [FLIT_W-1:0]     ej_flit;
  logic [2:0]            cfg_tile = 3'd3;
  logic [NODE_W-1:0]     cfg_node = 6'h15;
  logic [2:0]            cfg_interleave = 3'd0;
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

  always @(negedge clk or rst_n) begin
    core_req_tid  = $urandom;
    core_req_op   = $urandom;
    core_req_addr = {$urandom, $urandom};
    core_req_data = {$urandom, $urandom};
    core_req_be   = $urandom;
    ej_flit       = {$urandom, $urandom, $urandom, $urandom};
  end

  // report
  event read_payload;
  int   required_read = 0;
  int   required_unknown = 0;
  int   other_read = 0;
  int   other_unknown = 0;

  function automatic void report(string name, bit required, logic [FLIT_W-1:0] value, int width);
    string bits = "";

    if (required) required_read++;
    else          other_read++;
    if (!$isunknown(value)) return;

    for (int i = width - 1; i >= 0; i--) bits = {bits, $sformatf("%b", value[i])};
    if (required) begin
      required_unknown++;
      $display("review ni_tile payload: unknown in cycle 1, %s = %0d'b%s", name, width, bits);
    end else begin
      other_unknown++;
      $display("review ni_tile payload: unknown in cycle 1, not specified, not failed, %s = %0d'b%s",
               name, width, bits);
    end
  endfunction

  if (1) begin : g_tile
    `define PAYLOAD_TILE dut
    `define PAYLOAD_NAME "ni_tile"
    `include "ni_tile_payload_read.svh"
    `undef PAYLOAD_TILE
    `undef PAYLOAD_NAME
  end

  // Registers are read in cycle 1 after the reset, once the first edge of normal operation has
  // passed.
  initial begin
    repeat (RESET_MIN_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    -> read_payload;
    #0.1;

    $display("review ni_tile payload: %0d of %0d registers without a specified value after reset are unknown, which does not fail the check",
             other_unknown, other_read);
    if (required_read == 0) begin
      $error("review ni_tile payload: FAIL, no register was read");
    end else if (required_unknown != 0) begin
      $error("review ni_tile payload: FAIL, %0d of %0d payload registers unknown after a %0d-cycle reset",
             required_unknown, required_read, RESET_MIN_CYCLES);
    end else begin
      $display("review ni_tile payload: PASS, %0d payload registers known after a %0d-cycle reset",
               required_read, RESET_MIN_CYCLES);
    end
    $finish;
  end

endmodule
