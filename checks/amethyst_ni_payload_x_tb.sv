// Payload registers of amethyst_ni and its tiles known after the minimum reset, from unknown
// power-up state

// core port signals, payload inputs changing, valid low
`define CORE_SIGNALS(i) \
  logic                  core``i``_req_valid = 1'b0; \
  logic [THREADS-1:0]    core``i``_req_ready; \
  logic [TID_W-1:0]      core``i``_req_tid; \
  logic [1:0]            core``i``_req_op; \
  logic [ADDR_W-1:0]     core``i``_req_addr; \
  logic [DATA_W-1:0]     core``i``_req_data; \
  logic [BE_W-1:0]       core``i``_req_be; \
  logic                  core``i``_rsp_valid; \
  logic [TID_W-1:0]      core``i``_rsp_tid; \
  logic [1:0]            core``i``_rsp_op; \
  logic [1:0]            core``i``_rsp_status; \
  logic [DATA_W-1:0]     core``i``_rsp_data; \
  always @(negedge clk or rst_n) begin \
    core``i``_req_tid  = $urandom; \
    core``i``_req_op   = $urandom; \
    core``i``_req_addr = {$urandom, $urandom}; \
    core``i``_req_data = {$urandom, $urandom}; \
    core``i``_req_be   = $urandom; \
  end

`define TILE_READ(i) \
  if (1) begin : g_tile``i \
    `define PAYLOAD_TILE dut.u_tile``i \
    `define PAYLOAD_NAME `"u_tile``i`" \
    `include "ni_tile_payload_read.svh" \
    `undef PAYLOAD_TILE \
    `undef PAYLOAD_NAME \
  end

module amethyst_ni_payload_x_tb;
  import ni_pkg::*;

  localparam bit REQUIRED = 1'b1;
  localparam bit NOT_SPECIFIED = 1'b0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // cores
  `CORE_SIGNALS(0)
  `CORE_SIGNALS(1)
  `CORE_SIGNALS(2)
  `CORE_SIGNALS(3)
  `CORE_SIGNALS(4)
  `CORE_SIGNALS(5)
  `CORE_SIGNALS(6)
  `CORE_SIGNALS(7)

  // mesh ports, no credits returned and nothing valid arriving
  logic              mesh_inj0_valid;
  logic [FLIT_W-1:0] mesh_inj0_flit;
  logic [1:0]        mesh_inj0_credit = '0;
  logic              mesh_ej0_valid = 1'b0;
  logic [FLIT_W-1:0] mesh_ej0_flit;
  logic [1:0]        mesh_ej0_credit;
  logic              mesh_inj1_valid;
  logic [FLIT_W-1:0] mesh_inj1_flit;
  logic [1:0]        mesh_inj1_credit = '0;
  logic              mesh_ej1_valid = 1'b0;
  logic [FLIT_W-1:0] mesh_ej1_flit;
  logic [1:0]        mesh_ej1_credit;

  always @(negedge clk or rst_n) begin
    mesh_ej0_flit = {$urandom, $urandom, $urandom, $urandom};
    mesh_ej1_flit = {$urandom, $urandom, $urandom, $urandom};
  end

  // AXI4-Lite, no transaction
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        cfg_phase;

  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  amethyst_ni dut (.*);

  always begin
    #0.471 clk = 1'b1;
    #0.472 clk = 1'b0;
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
      $display("review amethyst_ni payload: unknown in cycle 1, %s = %0d'b%s", name, width, bits);
    end else begin
      other_unknown++;
      $display("review amethyst_ni payload: unknown in cycle 1, not specified, not failed, %s = %0d'b%s",
               name, width, bits);
    end
  endfunction

  // top registers
  wire [FLIT_W-1:0] corner_entry [TILES][LINK_BUFFER_DEPTH];
  wire [FLIT_W-1:0] response_entry [2][CLASS_BUFFER_DEPTH];
  wire [FLIT_W-1:0] request_entry [2][CLASS_BUFFER_DEPTH];
  wire [FLIT_W-1:0] arrival_flit [2];
  wire [FLIT_W-1:0] mesh_flit [2];
  wire [FLIT_W-1:0] link_output [TILES];
  wire [FLIT_W-1:0] link_spare [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    for (genvar i = 0; i < LINK_BUFFER_DEPTH; i++) begin : g_entry
      assign corner_entry[t][i] = FLIT_W'(dut.g_injection[t].u_buffer.g_entry[i].request);
    end
    assign link_output[t] = FLIT_W'(dut.g_link[t].u_link_register.output_response);
    assign link_spare[t]  = FLIT_W'(dut.g_link[t].u_link_register.spare_response);
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    for (genvar i = 0; i < CLASS_BUFFER_DEPTH; i++) begin : g_entry
      assign response_entry[p][i] = FLIT_W'(dut.g_ejection[p].u_ejection.u_response_buffer.g_entry[i].data);
      assign request_entry[p][i]  = FLIT_W'(dut.u_sync_handler.g_request[p].u_buffer.g_entry[i].data);
    end
    assign arrival_flit[p] = dut.g_ejection[p].u_ejection.arrival_flit;
    assign mesh_flit[p]    = dut.g_port[p].u_injection.mesh_flit;
  end

  // Every copy of a register has the width of the first.
  always @(read_payload) begin
    automatic int corner_width = $bits(dut.g_injection[0].u_buffer.g_entry[0].request);
    automatic int response_width = $bits(dut.g_ejection[0].u_ejection.u_response_buffer.g_entry[0].data);
    automatic int request_width = $bits(dut.u_sync_handler.g_request[0].u_buffer.g_entry[0].data);
    automatic int link_width = $bits(dut.g_link[0].u_link_register.output_response);

    // named by the power review and the specification's idle registers
    for (int t = 0; t < TILES; t++) begin
      for (int i = 0; i < LINK_BUFFER_DEPTH; i++) begin
        report($sformatf("g_injection[%0d].u_buffer.g_entry[%0d].request", t, i), REQUIRED,
               corner_entry[t][i], corner_width);
      end
      report($sformatf("g_link[%0d].u_link_register.output_response", t), REQUIRED, link_output[t], link_width);
      report($sformatf("g_link[%0d].u_link_register.spare_response", t), REQUIRED, link_spare[t], link_width);
    end
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < CLASS_BUFFER_DEPTH; i++) begin
        report($sformatf("g_ejection[%0d].u_ejection.u_response_buffer.g_entry[%0d].data", p, i), REQUIRED,
               response_entry[p][i], response_width);
        report($sformatf("u_sync_handler.g_request[%0d].u_buffer.g_entry[%0d].data", p, i), REQUIRED,
               request_entry[p][i], request_width);
      end
      report($sformatf("g_ejection[%0d].u_ejection.arrival_flit", p), REQUIRED, arrival_flit[p], FLIT_W);
    end

    // The interface leaves the bits of mesh_inj<p>_flit after reset unspecified.
    for (int p = 0; p < 2; p++) begin
      report($sformatf("g_port[%0d].u_injection.mesh_flit", p), NOT_SPECIFIED, mesh_flit[p], FLIT_W);
    end
  end

  // tile registers
  `TILE_READ(0)
  `TILE_READ(1)
  `TILE_READ(2)
  `TILE_READ(3)
  `TILE_READ(4)
  `TILE_READ(5)
  `TILE_READ(6)
  `TILE_READ(7)

  // The top registers the reset once, so its flops and the tiles' leave reset at edge 0, and
  // registers are read in cycle 1, after the first edge of normal operation.
  initial begin
    repeat (RESET_MIN_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    -> read_payload;
    #0.1;

    $display("review amethyst_ni payload: %0d of %0d registers without a specified value after reset are unknown, which does not fail the check",
             other_unknown, other_read);
    if (required_read == 0) begin
      $error("review amethyst_ni payload: FAIL, no register was read");
    end else if (required_unknown != 0) begin
      $error("review amethyst_ni payload: FAIL, %0d of %0d payload registers unknown after a %0d-cycle reset",
             required_unknown, required_read, RESET_MIN_CYCLES);
    end else begin
      $display("review amethyst_ni payload: PASS, %0d payload registers known after a %0d-cycle reset",
               required_read, RESET_MIN_CYCLES);
    end
    $finish;
  end

endmodule
