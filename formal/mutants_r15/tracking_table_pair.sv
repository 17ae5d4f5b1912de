// The tracking table beside a mutated copy, on the same inputs

module tracking_table_pair
  import ni_pkg::*;
#(
  localparam int COUNT_W = $clog2(TRACK_DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               main_valid,
  input  logic [TID_W-1:0]   main_tid,
  input  logic [1:0]         main_op,
  input  logic               sync_valid,
  input  logic [TID_W-1:0]   sync_tid,
  input  logic [1:0]         sync_op,
  input  logic [TAG_W-1:0]   lookup_tag,
  input  logic               answer_valid,
  input  logic [TAG_W-1:0]   answer_tag,
  input  logic               answer_load,
  input  logic [DATA_W-1:0]  answer_data,
  input  logic [1:0]         answer_status,
  input  logic               load_take,
  output logic               outputs_agree,
  output logic               answer_to_waiting,
  output logic [7:0]         lemmas
);

  logic [TAG_W-1:0]   main_tag        [2];
  logic [TAG_W-1:0]   sync_tag        [2];
  logic [COUNT_W-1:0] free_entries    [2];
  logic [1:0]         freed_entries   [2];
  logic               lookup_waiting  [2];
  logic [TID_W-1:0]   lookup_thread   [2];
  logic [1:0]         lookup_op       [2];
  logic               load_ready      [2];
  logic [TID_W-1:0]   load_tid        [2];
  logic [1:0]         load_status     [2];
  logic [DATA_W-1:0]  load_data       [2];

  ni_tile_tracking_table gold (
    .clk, .rst_n, .scan_en, .main_valid, .main_tid, .main_op, .main_tag (main_tag[0]),
    .sync_valid, .sync_tid, .sync_op, .sync_tag (sync_tag[0]), .free_entries (free_entries[0]),
    .freed_entries (freed_entries[0]), .lookup_tag, .lookup_waiting (lookup_waiting[0]),
    .lookup_thread (lookup_thread[0]), .lookup_op (lookup_op[0]), .answer_valid, .answer_tag,
    .answer_load, .answer_data, .answer_status, .load_ready (load_ready[0]),
    .load_tid (load_tid[0]), .load_status (load_status[0]), .load_data (load_data[0]), .load_take
  );

  ni_tile_tracking_table_mutant mutant (
    .clk, .rst_n, .scan_en, .main_valid, .main_tid, .main_op, .main_tag (main_tag[1]),
    .sync_valid, .sync_tid, .sync_op, .sync_tag (sync_tag[1]), .free_entries (free_entries[1]),
    .freed_entries (freed_entries[1]), .lookup_tag, .lookup_waiting (lookup_waiting[1]),
    .lookup_thread (lookup_thread[1]), .lookup_op (lookup_op[1]), .answer_valid, .answer_tag,
    .answer_load, .answer_data, .answer_status, .load_ready (load_ready[1]),
    .load_tid (load_tid[1]), .load_status (load_status[1]), .load_data (load_data[1]), .load_take
  );

  assign outputs_agree = main_tag[0] == main_tag[1] && sync_tag[0] == sync_tag[1]
                      && free_entries[0] == free_entries[1] && freed_entries[0] == freed_entries[1]
                      && lookup_waiting[0] == lookup_waiting[1] && lookup_thread[0] == lookup_thread[1]
                      && lookup_op[0] == lookup_op[1] && load_ready[0] == load_ready[1]
                      && load_tid[0] == load_tid[1] && load_status[0] == load_status[1]
                      && load_data[0] == load_data[1];

  // what the depacketizer guarantees (lemma 2 of the tile's invariants)
  assign answer_to_waiting = !answer_valid || gold.valid[answer_tag] && gold.waiting[answer_tag];

  // registers that the mutations leave alone
  logic [TRACK_DEPTH-1:0] entry_agrees;

  for (genvar e = 0; e < TRACK_DEPTH; e++) begin : g_entry
    assign entry_agrees[e] = gold.next_tag[e] == mutant.next_tag[e]
                          && gold.g_entry[e].owner_thread == mutant.g_entry[e].owner_thread
                          && gold.g_entry[e].owner_op == mutant.g_entry[e].owner_op
                          && gold.g_entry[e].load_word == mutant.g_entry[e].load_word
                          && gold.g_entry[e].load_result == mutant.g_entry[e].load_result;
  end

  assign lemmas[0] = &entry_agrees
                  && gold.valid == mutant.valid && gold.waiting == mutant.waiting
                  && gold.data_valid == mutant.data_valid && gold.has_next == mutant.has_next
                  && gold.after_last == mutant.after_last && gold.append == mutant.append
                  && gold.list_busy == mutant.list_busy && gold.free_entries == mutant.free_entries;

  // The append registers may differ only while no append is due.
  assign lemmas[1] = !gold.append
                  || gold.append_tid == mutant.append_tid && gold.append_tag == mutant.append_tag;

  // A tail may differ only while its list is empty.
  logic [THREADS-1:0] tail_agrees;

  for (genvar t = 0; t < THREADS; t++) begin : g_list
    assign tail_agrees[t] = !gold.list_busy[t] || gold.g_list[t].tail == mutant.g_list[t].tail;
  end

  assign lemmas[2] = &tail_agrees;

  // A head bit may differ only in a free entry, which holds no data.
  assign lemmas[3] = ((gold.is_head ^ mutant.is_head) & gold.valid) == '0;
  assign lemmas[4] = (gold.data_valid & ~(gold.valid & ~gold.waiting)) == '0
                  && (gold.waiting & ~gold.valid) == '0;

  // the same registers where the mutation leaves them alone
  logic [THREADS-1:0] tail_same;

  for (genvar t = 0; t < THREADS; t++) begin : g_tail
    assign tail_same[t] = gold.g_list[t].tail == mutant.g_list[t].tail;
  end

  assign lemmas[5] = gold.append_tid == mutant.append_tid && gold.append_tag == mutant.append_tag;
  assign lemmas[6] = gold.is_head == mutant.is_head;
  assign lemmas[7] = &tail_same;

endmodule
