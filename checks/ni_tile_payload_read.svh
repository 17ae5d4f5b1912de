// Payload registers of one tile, read at each read_payload event
// The includer defines PAYLOAD_TILE as the tile's path and PAYLOAD_NAME as its name in the report,
// and gives the report function.

`ifndef PAYLOAD_REPORT
`define PAYLOAD_REPORT(NAME, KIND, VALUE) report(NAME, KIND, FLIT_W'(VALUE), $bits(VALUE))
`endif

wire [TID_W-1:0]  owner_thread [TRACK_DEPTH];
wire [1:0]        owner_op [TRACK_DEPTH];
wire [DATA_W-1:0] load_word [TRACK_DEPTH];
wire [1:0]        load_result [TRACK_DEPTH];
wire [TAG_W-1:0]  next_tag [TRACK_DEPTH];
wire [TAG_W-1:0]  list_tail [THREADS];
wire [FLIT_W-1:0] slot_fields [THREADS];
wire [FLIT_W-1:0] hold_fields [THREADS];
wire [1:0]        acquire_result [THREADS];
wire [FLIT_W-1:0] injection_entry [INJ_QUEUE_DEPTH];
wire [FLIT_W-1:0] ejection_entry [EJ_QUEUE_DEPTH];

for (genvar e = 0; e < TRACK_DEPTH; e++) begin : g_entry
  assign owner_thread[e] = `PAYLOAD_TILE.u_tracking_table.g_entry[e].owner_thread;
  assign owner_op[e]     = `PAYLOAD_TILE.u_tracking_table.g_entry[e].owner_op;
  assign load_word[e]    = `PAYLOAD_TILE.u_tracking_table.g_entry[e].load_word;
  assign load_result[e]  = `PAYLOAD_TILE.u_tracking_table.g_entry[e].load_result;
  assign next_tag[e]     = `PAYLOAD_TILE.u_tracking_table.next_tag[e];
end

for (genvar t = 0; t < THREADS; t++) begin : g_thread
  assign list_tail[t]      = `PAYLOAD_TILE.u_tracking_table.g_list[t].tail;
  assign slot_fields[t]    = {`PAYLOAD_TILE.u_request_port.g_thread[t].slot_destination,
                              `PAYLOAD_TILE.u_request_port.g_thread[t].slot_address,
                              `PAYLOAD_TILE.u_request_port.g_thread[t].slot_enables};
  assign hold_fields[t]    = {`PAYLOAD_TILE.u_request_port.g_thread[t].held_op,
                              `PAYLOAD_TILE.u_request_port.g_thread[t].held_address,
                              `PAYLOAD_TILE.u_request_port.g_thread[t].held_data,
                              `PAYLOAD_TILE.u_request_port.g_thread[t].held_enables};
  assign acquire_result[t] = `PAYLOAD_TILE.u_response.acquire_result[t];
end

for (genvar p = 0; p < INJ_QUEUE_DEPTH; p++) begin : g_injection
  assign injection_entry[p] = FLIT_W'(`PAYLOAD_TILE.u_packetizer.g_entry[p].stored);
end

for (genvar p = 0; p < EJ_QUEUE_DEPTH; p++) begin : g_ejection
  assign ejection_entry[p] = FLIT_W'(`PAYLOAD_TILE.u_depacketizer.g_entry[p].stored);
end

always @(read_payload) begin
  // named by the power review and the specification's idle registers
  `PAYLOAD_REPORT({`PAYLOAD_NAME, ".u_request_port.input_tid"}, REQUIRED, `PAYLOAD_TILE.u_request_port.input_tid);
  `PAYLOAD_REPORT({`PAYLOAD_NAME, ".u_request_port.input_op"}, REQUIRED, `PAYLOAD_TILE.u_request_port.input_op);
  `PAYLOAD_REPORT({`PAYLOAD_NAME, ".u_request_port.input_addr"}, REQUIRED, `PAYLOAD_TILE.u_request_port.input_addr);
  `PAYLOAD_REPORT({`PAYLOAD_NAME, ".u_request_port.input_data"}, REQUIRED, `PAYLOAD_TILE.u_request_port.input_data);
  `PAYLOAD_REPORT({`PAYLOAD_NAME, ".u_request_port.input_be"}, REQUIRED, `PAYLOAD_TILE.u_request_port.input_be);
  `PAYLOAD_REPORT({`PAYLOAD_NAME, ".u_depacketizer.link_response"}, REQUIRED,
         `PAYLOAD_TILE.u_depacketizer.link_response);
  `PAYLOAD_REPORT({`PAYLOAD_NAME, ".u_depacketizer.head_tag"}, REQUIRED, `PAYLOAD_TILE.u_depacketizer.head_tag);
  `PAYLOAD_REPORT({`PAYLOAD_NAME, ".u_depacketizer.head_status"}, REQUIRED, `PAYLOAD_TILE.u_depacketizer.head_status);
  `PAYLOAD_REPORT({`PAYLOAD_NAME, ".u_depacketizer.head_payload"}, REQUIRED, `PAYLOAD_TILE.u_depacketizer.head_payload);
  `PAYLOAD_REPORT({`PAYLOAD_NAME, ".u_packetizer.link_flit"}, REQUIRED, `PAYLOAD_TILE.u_packetizer.link_flit);
  `PAYLOAD_REPORT({`PAYLOAD_NAME, ".inj_flit"}, REQUIRED, `PAYLOAD_TILE.inj_flit);
  `PAYLOAD_REPORT({`PAYLOAD_NAME, ".u_response.core_rsp_data"}, REQUIRED, `PAYLOAD_TILE.u_response.core_rsp_data);
  `PAYLOAD_REPORT({`PAYLOAD_NAME, ".u_tracking_table.append_tid"}, REQUIRED, `PAYLOAD_TILE.u_tracking_table.append_tid);
  `PAYLOAD_REPORT({`PAYLOAD_NAME, ".u_tracking_table.append_tag"}, REQUIRED, `PAYLOAD_TILE.u_tracking_table.append_tag);
  for (int e = 0; e < TRACK_DEPTH; e++) begin
    `PAYLOAD_REPORT($sformatf("%s.u_tracking_table.g_entry[%0d].owner_thread", `PAYLOAD_NAME, e), REQUIRED, owner_thread[e]);
    `PAYLOAD_REPORT($sformatf("%s.u_tracking_table.g_entry[%0d].owner_op", `PAYLOAD_NAME, e), REQUIRED, owner_op[e]);
    `PAYLOAD_REPORT($sformatf("%s.u_tracking_table.g_entry[%0d].load_word", `PAYLOAD_NAME, e), REQUIRED, load_word[e]);
    `PAYLOAD_REPORT($sformatf("%s.u_tracking_table.g_entry[%0d].load_result", `PAYLOAD_NAME, e), REQUIRED, load_result[e]);
    `PAYLOAD_REPORT($sformatf("%s.u_tracking_table.next_tag[%0d]", `PAYLOAD_NAME, e), REQUIRED, next_tag[e]);
  end
  for (int t = 0; t < THREADS; t++) begin
    `PAYLOAD_REPORT($sformatf("%s.u_tracking_table.g_list[%0d].tail", `PAYLOAD_NAME, t), REQUIRED, list_tail[t]);
  end

  // written before they are read, with no idle value in the documents
  for (int t = 0; t < THREADS; t++) begin
    report($sformatf("%s.u_request_port.g_thread[%0d] slot fields", `PAYLOAD_NAME, t), NOT_SPECIFIED,
           slot_fields[t], $bits({`PAYLOAD_TILE.u_request_port.g_thread[0].slot_destination,
                                  `PAYLOAD_TILE.u_request_port.g_thread[0].slot_address,
                                  `PAYLOAD_TILE.u_request_port.g_thread[0].slot_enables}));
    report($sformatf("%s.u_request_port.g_thread[%0d] hold fields", `PAYLOAD_NAME, t), NOT_SPECIFIED,
           hold_fields[t], $bits({`PAYLOAD_TILE.u_request_port.g_thread[0].held_op,
                                  `PAYLOAD_TILE.u_request_port.g_thread[0].held_address,
                                  `PAYLOAD_TILE.u_request_port.g_thread[0].held_data,
                                  `PAYLOAD_TILE.u_request_port.g_thread[0].held_enables}));
    `PAYLOAD_REPORT($sformatf("%s.u_response.acquire_result[%0d]", `PAYLOAD_NAME, t), NOT_SPECIFIED, acquire_result[t]);
  end
  for (int p = 0; p < INJ_QUEUE_DEPTH; p++) begin
    report($sformatf("%s.u_packetizer.g_entry[%0d].stored", `PAYLOAD_NAME, p), NOT_SPECIFIED,
           injection_entry[p], $bits(`PAYLOAD_TILE.u_packetizer.g_entry[0].stored));
  end
  for (int p = 0; p < EJ_QUEUE_DEPTH; p++) begin
    report($sformatf("%s.u_depacketizer.g_entry[%0d].stored", `PAYLOAD_NAME, p), NOT_SPECIFIED,
           ejection_entry[p], $bits(`PAYLOAD_TILE.u_depacketizer.g_entry[0].stored));
  end
end
