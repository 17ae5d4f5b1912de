// Testbench of ni_top_link_register: which offered responses are taken, and the link's order

module ni_top_link_register_tb;
  import ni_pkg::*;

  localparam int CYCLES    = 20000;
  localparam int LOG_LIMIT = 20;

  // clock
  logic   clk   = 1'b0;
  longint cycle = 0;

  initial forever #0.4715 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // design
  logic              reset_n     = 1'b0;
  logic              scan_en     = 1'b0;
  logic [1:0]        offer       = '0;
  logic [FLIT_W-1:0] port0_flit  = '0;
  logic [FLIT_W-1:0] port1_flit  = '0;
  logic [1:0]        take;
  logic              link_valid;
  logic [FLIT_W-1:0] link_flit;
  logic              link_credit = 1'b0;

  ni_top_link_register dut (.*);

  // settings
  int seed          = 1;
  int offer_percent = 70;
  int credit_max    = 6;

  // bench state
  typedef struct {
    flit_t flit;
    int    group;
  } sent_t;

  flit_t  port_queue [2][$];
  sent_t  expected [$];
  longint credit_due [$];
  int     errors     = 0;
  int     taken      = 0;
  int     delivered  = 0;
  int     single_room_pairs = 0;
  int     group      = 0;

  // the register as the interface describes it
  int credits = EJ_QUEUE_DEPTH;
  int held    = 0;
  int turn    = 0;
  bit credit_back = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= LOG_LIMIT) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic flit_t response();
    flit_t flit;
    flit         = '0;
    flit.cls     = CLASS_RESPONSE;
    flit.tag     = TAG_W'($urandom());
    flit.msg     = 3'($urandom());
    flit.status  = 2'($urandom());
    flit.payload = {$urandom(), $urandom()};
    return flit;
  endfunction

  function automatic bit same_fields(flit_t a, flit_t b);
    return a.tag == b.tag && a.msg == b.msg && a.status == b.status && a.payload == b.payload;
  endfunction

  // expected takes of this cycle
  // The output entry leaves in every cycle, so the register has room for two unless the spare
  // entry is full, and never for more than the tile's credits.
  function automatic logic [1:0] expected_take();
    int room;
    room = (held == 2) ? 1 : 2;
    if (credits < room) room = credits;
    if (offer == 2'b11) begin
      if (room >= 2) return 2'b11;
      if (room == 1) return turn == 0 ? 2'b01 : 2'b10;
      return 2'b00;
    end
    return room >= 1 ? offer : 2'b00;
  endfunction

  // rising edge: check the takes and the link against the model
  always @(posedge clk) begin
    if (reset_n) begin
      logic [1:0] want;
      want = expected_take();
      if (take !== want)
        fail($sformatf("offers %b with %0d credits and %0d held, turn at port %0d: took %b, expected %b",
                       offer, credits, held, turn, take, want));
      if (offer == 2'b11 && want != 2'b11 && want != 2'b00) single_room_pairs++;

      if (link_valid) begin
        flit_t sent;
        sent = flit_t'(link_flit);
        delivered++;
        if (expected.size() == 0) begin
          fail("link sent a response that was never taken");
        end else if (same_fields(sent, expected[0].flit)) begin
          void'(expected.pop_front());
        end else if (expected.size() > 1 && expected[1].group == expected[0].group
                     && same_fields(sent, expected[1].flit)) begin
          expected.delete(1);
        end else begin
          fail($sformatf("link sent tag %0d, expected tag %0d", sent.tag, expected[0].flit.tag));
        end
        credit_due.push_back(cycle + 1 + $urandom_range(credit_max));
      end

      // A pair taken in one cycle may reach the tile in either order.
      group++;
      for (int p = 0; p < 2; p++) begin
        if (take[p] && port_queue[p].size() != 0) begin
          sent_t item;
          item.flit  = port_queue[p].pop_front();
          item.group = group;
          expected.push_back(item);
          taken++;
        end
      end

      if (offer == 2'b11 && (take == 2'b01 || take == 2'b10)) turn = take[0] ? 1 : 0;
      held    = (held > 0 ? held - 1 : 0) + int'(take[0]) + int'(take[1]);
      credits = credits - int'(take[0]) - int'(take[1]) + int'(credit_back);
      credit_back = link_credit;
    end
  end

  // falling edge: inputs for the next edge
  always @(negedge clk) begin
    link_credit = 1'b0;
    if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      link_credit = 1'b1;
    end
    for (int p = 0; p < 2; p++) begin
      if (port_queue[p].size() < 4) port_queue[p].push_back(response());
      offer[p] = reset_n && ($urandom_range(99) < offer_percent);
    end
    port0_flit = port_queue[0][0];
    port1_flit = port_queue[1][0];
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("offer_percent=%d", offer_percent));
    void'($value$plusargs("credit_max=%d", credit_max));
    void'($urandom(seed));

    repeat (RESET_MIN_CYCLES) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;

    // Slow credits now and then, so that the tile's credits run low.
    for (int phase = 0; phase < 4; phase++) begin
      credit_max = (phase % 2 == 0) ? 2 : 12;
      repeat (CYCLES / 4) @(posedge clk);
    end

    offer_percent = 0;
    repeat (40) @(posedge clk);
    if (expected.size() != 0) fail($sformatf("%0d taken responses never reached the link", expected.size()));
    if (single_room_pairs == 0) fail("no cycle offered two responses with room for one");
    $display("link test: %0d taken, %0d sent on the link, %0d pairs with room for one", taken, delivered,
             single_room_pairs);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #(2.0 * CYCLES * 0.943);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
