// Reference model of the tile's ordering rules and responses

// Scoreboard use, one ni_ref_tile per tile (core):
//   model.configure(node, tile, interleave, node_map)
//   model.request(tid, op, addr, data, be)        request taken at the core port
//   model.inject(flit)                            request flit leaving the tile, head and tail as two calls
//   drop = model.respond(flit)                    response flit entering the tile, 1 if the tile must drop it
//   model.core_response(tid, op, status, data)    response seen on core_rsp
//   model.error_pulse()                           cfg_error pulse seen
//   model.reset()                                 tile reset, forgets every access
//   model.idle(), model.outstanding(), model.unsent(), model.check_drops(), model.final_check()
// The scoreboard may read issued[thread] (open accesses in issue order) and by_tag (accesses whose
// entry the tile holds) but not change them. A response whose tag the model does not hold counts as
// a drop. Below TRACK_DEPTH that is only sure while unsent() is 0, because a request still inside the
// tile may own the tag. Every mismatch prints a line starting with "REF FAIL" and counts in
// ni_ref_pkg::failures.
// Homes and the synchronization handler: ni_ref_memory, ni_ref_locks, home_node() and response().

package ni_ref_pkg;
  import ni_pkg::*;

  int unsigned failures = 0;

  function automatic void fail(string where, string message);
    failures++;
    $display("REF FAIL %s: %s", where, message);
  endfunction

  // addressing
  function automatic logic [NODE_W-1:0] home_node(logic [ADDR_W-1:0] addr, logic [2:0] interleave,
                                                  logic [NODE_MAP_W-1:0] node_map);
    logic [2:0] slot;
    slot = home_slot(addr, interleave);
    return node_map[slot*NODE_W +: NODE_W];
  endfunction

  function automatic logic [1:0] unit_of(logic [1:0] op);
    return (op == OP_ACQUIRE || op == OP_RELEASE) ? UNIT_SYNC : UNIT_HOME;
  endfunction

  function automatic logic [2:0] response_msg(logic [2:0] request_msg);
    return request_msg | 3'd4;
  endfunction

  // response flit to a request flit (head or single)
  function automatic flit_t response(flit_t request, logic [1:0] status, logic [DATA_W-1:0] data);
    flit_t answer;
    answer = '0;
    answer.cls = CLASS_RESPONSE;
    answer.kind = KIND_SINGLE;
    answer.dst_node = request.src_node;
    answer.dst_unit = UNIT_TILE;
    answer.dst_tile = request.src_tile;
    answer.src_node = request.dst_node;
    answer.tag = request.tag;
    answer.thread = request.thread;
    answer.msg = response_msg(request.msg);
    answer.status = status;
    answer.payload = data;
    return answer;
  endfunction

  function automatic string op_name(logic [1:0] op);
    case (op)
      OP_LOAD:    return "load";
      OP_STORE:   return "store";
      OP_ACQUIRE: return "acquire";
      default:    return "release";
    endcase
  endfunction

  // home memory, 64-bit words with byte enables
  class ni_ref_memory;
    logic [DATA_W-1:0] words [logic [ADDR_W-4:0]];

    function void clear();
      words.delete();
    endfunction

    // An unwritten word reads as a pattern of its own address, so that data
    // returned for the wrong load is seen.
    function logic [DATA_W-1:0] initial_word(logic [ADDR_W-1:0] addr);
      logic [31:0] low;
      low = addr[34:3];
      return {low ^ 32'h5A3C_96E1, low};
    endfunction

    function logic [DATA_W-1:0] read(logic [ADDR_W-1:0] addr);
      if (words.exists(addr[ADDR_W-1:3]))
        return words[addr[ADDR_W-1:3]];
      return initial_word(addr);
    endfunction

    function void write(logic [ADDR_W-1:0] addr, logic [DATA_W-1:0] data, logic [BE_W-1:0] be);
      logic [DATA_W-1:0] word;
      word = read(addr);
      for (int i = 0; i < BE_W; i++)
        if (be[i])
          word[i*8 +: 8] = data[i*8 +: 8];
      words[addr[ADDR_W-1:3]] = word;
    endfunction
  endclass

  // synchronization handler's lock table
  class ni_ref_locks;
    logic [ADDR_W-1:0] base;
    bit held [LOCKS];
    logic [NODE_W+3+TID_W-1:0] owner [LOCKS];
    int unsigned errors;

    function new(logic [ADDR_W-1:0] lock_base = '0);
      base = lock_base;
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < LOCKS; i++) begin
        held[i] = 0;
        owner[i] = '0;
      end
      errors = 0;
    endfunction

    function bit in_region(logic [ADDR_W-1:0] addr);
      return addr[ADDR_W-1:8] == base[ADDR_W-1:8];
    endfunction

    // status of the response to a request flit that reaches the handler
    function logic [1:0] serve(flit_t request);
      int index;
      logic [NODE_W+3+TID_W-1:0] who;
      index = int'(request.payload[7:3]);
      who = {request.src_node, request.src_tile, request.thread};
      if (request.msg == MSG_ACQUIRE && in_region(request.payload[ADDR_W-1:0])) begin
        if (held[index] && owner[index] == who) begin
          errors++;
          return STATUS_ERROR;
        end
        if (held[index])
          return STATUS_FAIL;
        held[index] = 1;
        owner[index] = who;
        return STATUS_OK;
      end
      if (request.msg == MSG_RELEASE && in_region(request.payload[ADDR_W-1:0]) && held[index] && owner[index] == who) begin
        held[index] = 0;
        return STATUS_OK;
      end
      errors++;
      return STATUS_ERROR;
    endfunction
  endclass

  // one access of a thread, from the core port to its last response
  class ni_ref_access;
    int unsigned serial;
    logic [TID_W-1:0] thread;
    logic [1:0] op;
    logic [ADDR_W-1:0] addr;
    logic [DATA_W-1:0] data;
    logic [BE_W-1:0] be;
    bit injected;
    int tag = -1;
    bit answered;
    logic [1:0] status;
    logic [DATA_W-1:0] result;
    bit delivered;

    function bit done();
      case (op)
        OP_STORE:   return answered;
        OP_RELEASE: return answered && delivered;
        default:    return delivered;
      endcase
    endfunction

    function bit completes_release();
      return op != OP_ACQUIRE;
    endfunction

    function string text();
      string line;
      line = $sformatf("#%0d thread %0d %s addr %h", serial, thread, op_name(op), addr);
      if (injected)
        line = {line, $sformatf(" tag %0d", tag)};
      if (answered)
        line = {line, " answered"};
      if (delivered)
        line = {line, " delivered"};
      return line;
    endfunction
  endclass

  class ni_ref_tile;
    string name;
    logic [NODE_W-1:0] node;
    logic [2:0] tile;
    logic [2:0] interleave;
    logic [NODE_MAP_W-1:0] node_map;

    ni_ref_access issued [THREADS][$];
    ni_ref_access by_tag [int];
    ni_ref_access tail_expected;
    flit_t head_flit;
    int unsigned serial;
    int unsigned drops_expected;
    int unsigned drops_seen;
    int unsigned taken [4];
    int unsigned delivered [4];

    function new(string tile_name);
      name = tile_name;
      node = '0;
      tile = '0;
      interleave = '0;
      node_map = '0;
      reset();
    endfunction

    function void configure(logic [NODE_W-1:0] node_number, logic [2:0] tile_number, logic [2:0] interleave_bits,
                            logic [NODE_MAP_W-1:0] map);
      node = node_number;
      tile = tile_number;
      interleave = interleave_bits;
      node_map = map;
    endfunction

    function void reset();
      for (int t = 0; t < THREADS; t++)
        issued[t].delete();
      by_tag.delete();
      tail_expected = null;
      head_flit = '0;
      serial = 0;
      drops_expected = 0;
      drops_seen = 0;
      for (int i = 0; i < 4; i++) begin
        taken[i] = 0;
        delivered[i] = 0;
      end
    endfunction

    // requests
    function void request(logic [TID_W-1:0] tid, logic [1:0] op, logic [ADDR_W-1:0] addr,
                          logic [DATA_W-1:0] data, logic [BE_W-1:0] be);
      ni_ref_access access;
      access = new();
      access.serial = serial++;
      access.thread = tid;
      access.op = op;
      access.addr = addr;
      access.data = data;
      access.be = be;
      issued[tid].push_back(access);
      taken[op]++;
    endfunction

    function void inject(flit_t flit);
      ni_ref_access access;
      int position;
      logic [1:0] expected_kind;
      flit_t expected_tail;
      if (flit.cls != CLASS_REQUEST) begin
        fail(name, $sformatf("response class flit on the request link: %h", flit));
        return;
      end

      // store tail
      if (tail_expected != null) begin
        access = tail_expected;
        tail_expected = null;
        expected_tail = head_flit;
        expected_tail.kind = KIND_TAIL;
        expected_tail.reserved = '0;
        expected_tail.payload = access.data;
        if (flit.kind != KIND_TAIL)
          fail(name, $sformatf("store tail expected for %s, got %h", access.text(), flit));
        else if (flit.payload != access.data)
          fail(name, $sformatf("store tail of %s carries data %h, expected %h", access.text(), flit.payload,
                               access.data));
        else if (flit != expected_tail)
          fail(name, $sformatf("store tail header of %s differs from its head: %h, head %h", access.text(), flit,
                               head_flit));
        return;
      end
      if (flit.kind == KIND_TAIL) begin
        fail(name, $sformatf("store tail without a head: %h", flit));
        return;
      end

      // oldest unsent access of the thread
      position = -1;
      foreach (issued[flit.thread][i])
        if (position < 0 && !issued[flit.thread][i].injected)
          position = i;
      if (position < 0) begin
        fail(name, $sformatf("request flit from thread %0d with no request waiting: %h", flit.thread, flit));
        return;
      end
      access = issued[flit.thread][position];

      // fields
      expected_kind = access.op == OP_STORE ? KIND_HEAD : KIND_SINGLE;
      if (flit.msg != {1'b0, access.op} || flit.kind != expected_kind)
        fail(name, $sformatf("flit %h out of order or of the wrong type, expected %s", flit, access.text()));
      if (flit.payload[ADDR_W-1:0] != access.addr || flit.be != access.be)
        fail(name, $sformatf("flit of %s carries address %h be %h", access.text(), flit.payload[ADDR_W-1:0], flit.be));
      if (flit.dst_node != home_node(access.addr, interleave, node_map) || flit.dst_unit != unit_of(access.op))
        fail(name, $sformatf("flit of %s goes to node %0d unit %0d, expected node %0d unit %0d", access.text(),
                             flit.dst_node, flit.dst_unit, home_node(access.addr, interleave, node_map),
                             unit_of(access.op)));
      if (flit.src_node != node || flit.src_tile != tile)
        fail(name, $sformatf("flit of %s has source node %0d tile %0d", access.text(), flit.src_node, flit.src_tile));
      // On the tile link a store head may carry the paired mark in reserved bit 0.
      if (flit.status != '0 || flit.dst_tile != '0 || flit.reserved[19:1] != '0
          || (flit.reserved[0] && flit.kind != KIND_HEAD) || flit.payload[DATA_W-1:ADDR_W] != '0)
        fail(name, $sformatf("flit of %s has unused fields set: %h", access.text(), flit));
      if (int'(flit.tag) >= TRACK_DEPTH)
        fail(name, $sformatf("flit of %s has tag %0d beyond the table", access.text(), flit.tag));
      if (by_tag.exists(int'(flit.tag)))
        fail(name, $sformatf("flit of %s reuses tag %0d of %s", access.text(), flit.tag, by_tag[int'(flit.tag)].text()));

      // thread order
      for (int i = 0; i < position; i++) begin
        ni_ref_access earlier;
        earlier = issued[flit.thread][i];
        if (earlier.op == OP_ACQUIRE && !earlier.answered)
          fail(name, $sformatf("%s sent before the result of %s", access.text(), earlier.text()));
        if (access.op == OP_ACQUIRE && earlier.op == OP_RELEASE && !earlier.answered)
          fail(name, $sformatf("%s sent before %s was acknowledged", access.text(), earlier.text()));
        if (access.op == OP_RELEASE && earlier.completes_release() && !earlier.answered)
          fail(name, $sformatf("%s sent before %s completed", access.text(), earlier.text()));
      end

      access.injected = 1;
      access.tag = int'(flit.tag);
      by_tag[access.tag] = access;
      if (access.op == OP_STORE) begin
        tail_expected = access;
        head_flit = flit;
      end
    endfunction

    // responses into the tile
    function bit respond(flit_t flit);
      ni_ref_access access;
      int tag;
      tag = int'(flit.tag);
      if (!by_tag.exists(tag)) begin
        if (tag < TRACK_DEPTH && unsent() != 0)
          fail(name, $sformatf("response with tag %0d sent while %0d requests are unsent, so its entry is unknown",
                               tag, unsent()));
        drops_expected++;
        return 1;
      end
      access = by_tag[tag];
      if (flit.msg != response_msg({1'b0, access.op})) begin
        drops_expected++;
        return 1;
      end
      if (access.answered) begin
        fail(name, $sformatf("second response to %s", access.text()));
        return 0;
      end
      access.answered = 1;
      access.status = flit.status;
      access.result = flit.payload;

      // A store acknowledgment with status error completes the store and pulses cfg_error as a
      // dropped response does.
      if (access.op == OP_STORE && flit.status == STATUS_ERROR)
        drops_expected++;

      // A store or release entry is freed at once. An acquire's entry may be freed before its result
      // reaches the core, so its tag is let go here too.
      if (access.op != OP_LOAD)
        by_tag.delete(tag);
      prune(int'(access.thread));
      return 0;
    endfunction

    // core responses
    function void core_response(logic [TID_W-1:0] tid, logic [1:0] op, logic [1:0] status, logic [DATA_W-1:0] data);
      ni_ref_access access;
      int position;
      position = -1;
      foreach (issued[tid][i])
        if (position < 0 && issued[tid][i].op == op && !issued[tid][i].delivered)
          position = i;
      if (op == OP_STORE) begin
        fail(name, $sformatf("core response for a store of thread %0d", tid));
        return;
      end
      if (position < 0) begin
        fail(name, $sformatf("%s response to thread %0d with none outstanding (status %0d data %h)", op_name(op),
                             tid, status, data));
        return;
      end
      access = issued[tid][position];

      if (op == OP_RELEASE) begin
        for (int i = 0; i < position; i++)
          if (issued[tid][i].completes_release() && !issued[tid][i].answered)
            fail(name, $sformatf("%s completed before %s", access.text(), issued[tid][i].text()));
        if (status != STATUS_OK || data != '0)
          fail(name, $sformatf("%s completed with status %0d data %h", access.text(), status, data));
      end else if (!access.answered) begin
        fail(name, $sformatf("%s delivered before its response arrived (status %0d data %h)", access.text(), status, data));
      end else begin
        if (status != access.status)
          fail(name, $sformatf("%s delivered with status %0d, expected %0d", access.text(), status, access.status));
        if (op == OP_LOAD && access.status != STATUS_ERROR && data != access.result)
          fail(name, $sformatf("%s delivered data %h, expected %h", access.text(), data, access.result));
        if (op == OP_ACQUIRE && data != '0)
          fail(name, $sformatf("%s delivered data %h, expected 0", access.text(), data));
      end

      access.delivered = 1;
      delivered[op]++;
      if (op == OP_LOAD && access.tag >= 0 && by_tag.exists(access.tag) && by_tag[access.tag] == access)
        by_tag.delete(access.tag);
      prune(int'(tid));
    endfunction

    // cfg_error
    function void error_pulse();
      drops_seen++;
      if (drops_seen > drops_expected)
        fail(name, $sformatf("error pulse %0d with only %0d responses to drop", drops_seen, drops_expected));
    endfunction

    function void check_drops();
      if (drops_seen != drops_expected)
        fail(name, $sformatf("%0d error pulses for %0d dropped responses", drops_seen, drops_expected));
    endfunction

    // state
    function void prune(int thread);
      while (issued[thread].size() != 0 && issued[thread][0].done())
        void'(issued[thread].pop_front());
    endfunction

    function int outstanding();
      int count;
      count = 0;
      for (int t = 0; t < THREADS; t++)
        count += issued[t].size();
      return count;
    endfunction

    function int unsent();
      int count;
      count = 0;
      for (int t = 0; t < THREADS; t++)
        foreach (issued[t][i])
          if (!issued[t][i].injected)
            count++;
      return count;
    endfunction

    function bit idle();
      return outstanding() == 0 && tail_expected == null;
    endfunction

    function void final_check();
      for (int t = 0; t < THREADS; t++)
        foreach (issued[t][i])
          fail(name, $sformatf("unfinished at the end: %s", issued[t][i].text()));
      if (tail_expected != null)
        fail(name, $sformatf("store tail never sent for %s", tail_expected.text()));
      check_drops();
    endfunction
  endclass

endpackage
