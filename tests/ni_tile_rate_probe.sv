// Request rate of the tile, and the cycles in which release 1.5's fix alone lowers the ready bits

module ni_tile_rate_probe
  import ni_pkg::*;
#(
  localparam int COUNT_W = $clog2(TRACK_DEPTH + 1),
  localparam int CLASSES = 4
) (
  input logic               clk,
  input logic               rst_n,
  input logic               core_req_valid,
  input logic [TID_W-1:0]   core_req_tid,
  input logic [THREADS-1:0] core_req_ready,
  input logic [COUNT_W-1:0] free_entries,
  input logic [1:0]         freed_entries,
  input logic [3:0]         free_slots,
  input logic [THREADS-1:0] grant,
  input logic               main_valid,
  input logic [1:0]         main_slots,
  input logic               any_ready,
  input logic               acquire_waiting,
  input logic [THREADS-1:0] replay_wanted,
  input logic [THREADS-1:0] thread_blocked,
  input logic               resource_ok
);

  // whole run
  longint cycles;
  longint requests;
  longint taken;
  longint waits;
  longint grant_cycles;

  // fix-only cycles and the waits that follow them
  // Tables are indexed by class of free entries, then class of free slots. "left" is what stays
  // free after the cycle's counted takes and the grant, "registered" is free_entries and
  // free_slots of the cycle in which the lowered bits are out.
  longint fix_left [CLASSES][CLASSES];
  longint fix_registered [CLASSES][CLASSES];
  longint lost_left [CLASSES][CLASSES];
  longint lost_registered [CLASSES][CLASSES];
  longint fix_cycles;
  longint lost_waits;
  longint wide_cycles;
  longint raised_cycles;
  longint sums_lowered;
  longint sums_raised;
  longint first_fix;
  int     lost_entries_max;
  int     lost_slots_max;
  int     fix_entries_max;
  int     fix_slots_max;
  int     left_min;

  // A trace file is written only when +rate_trace names one. It is how two runs are
  // compared cycle by cycle to find where their ready bits first part.
  int trace = 0;

  initial begin
    string name;
    foreach (fix_left[e, s]) begin
      fix_left[e][s] = 0;
      fix_registered[e][s] = 0;
      lost_left[e][s] = 0;
      lost_registered[e][s] = 0;
    end
    cycles = 0;
    requests = 0;
    taken = 0;
    waits = 0;
    grant_cycles = 0;
    fix_cycles = 0;
    lost_waits = 0;
    wide_cycles = 0;
    raised_cycles = 0;
    sums_lowered = 0;
    sums_raised = 0;
    first_fix = 0;
    lost_entries_max = -1;
    lost_slots_max = -1;
    fix_entries_max = -1;
    fix_slots_max = -1;
    left_min = TRACK_DEPTH + 16;
    if ($value$plusargs("rate_trace=%s", name))
      trace = $fopen(name, "w");
  end

  function automatic int class_of(int free);
    if (free <= 0)
      return 0;
    return free >= CLASSES - 1 ? CLASSES - 1 : free;
  endfunction

  // the rule without the grant terms
  int                 entries_sum;
  logic               old_ok;
  logic [THREADS-1:0] old_ready;
  int                 entries_left;
  int                 slots_left;

  always_comb begin
    entries_sum  = int'(free_entries) + int'(freed_entries);
    old_ok       = entries_sum >= 2 + int'(main_valid) + int'(any_ready) + int'(acquire_waiting)
                && int'(free_slots) >= 3 + int'(main_slots) + 2 * int'(any_ready) + int'(acquire_waiting);
    old_ready    = (old_ok && !(|replay_wanted)) ? ~thread_blocked : '0;
    entries_left = entries_sum - int'(main_valid) - int'(any_ready) - int'(acquire_waiting) - int'(|grant);
    slots_left   = int'(free_slots) - int'(main_slots) - 2 * int'(any_ready) - int'(acquire_waiting)
                 - int'(|grant);
  end

  // The old rule's ready bits are kept for one edge and compared with the bits that the RTL
  // wrote at that edge. Measuring the written bits, not resource_ok, also catches a copy that
  // lowers them outside the sums.
  logic [THREADS-1:0] old_ready_next = '0;
  logic               previous_live = 1'b0;
  int                 previous_entries_left = 0;
  int                 previous_slots_left = 0;
  longint             previous_cycle = 0;

  // Counts are taken at the edge, on the values of the cycle that it ends. Reset cycles do not
  // count, because the bench drives its inputs at random then.
  always @(posedge clk) begin
    logic [THREADS-1:0] lowered;
    logic [THREADS-1:0] raised;
    int                 entry_class;
    int                 slot_class;
    int                 registered_entries;
    int                 registered_slots;

    lowered = old_ready_next & ~core_req_ready;
    raised  = core_req_ready & ~old_ready_next;
    entry_class = class_of(previous_entries_left);
    slot_class = class_of(previous_slots_left);
    registered_entries = int'(free_entries);
    registered_slots = int'(free_slots);

    // the fix-only cycle, seen one edge later
    if (previous_live && lowered != '0) begin
      fix_cycles++;
      if (first_fix == 0)
        first_fix = previous_cycle;
      fix_left[entry_class][slot_class]++;
      fix_registered[class_of(registered_entries)][class_of(registered_slots)]++;
      if (previous_entries_left > 2 && previous_slots_left > 2)
        wide_cycles++;
      if (previous_entries_left < left_min)
        left_min = previous_entries_left;
      if (previous_slots_left < left_min)
        left_min = previous_slots_left;
      if (registered_entries > fix_entries_max)
        fix_entries_max = registered_entries;
      if (registered_slots > fix_slots_max)
        fix_slots_max = registered_slots;
    end
    if (previous_live && raised != '0)
      raised_cycles++;

    if (rst_n) begin
      cycles++;
      if (core_req_valid)
        requests++;
      if (core_req_valid && core_req_ready[core_req_tid])
        taken++;
      if (core_req_valid && !core_req_ready[core_req_tid])
        waits++;
      if (|grant)
        grant_cycles++;

      // a wait that the rule without the grant terms would have taken
      if (previous_live && core_req_valid && lowered[core_req_tid]) begin
        lost_waits++;
        lost_left[entry_class][slot_class]++;
        lost_registered[class_of(registered_entries)][class_of(registered_slots)]++;
        if (registered_entries > lost_entries_max)
          lost_entries_max = registered_entries;
        if (registered_slots > lost_slots_max)
          lost_slots_max = registered_slots;
      end

      if (old_ok && !resource_ok)
        sums_lowered++;
      if (resource_ok && !old_ok)
        sums_raised++;

      if (trace != 0)
        $fdisplay(trace, "%0d %b %0d %b %0d %0d %b", cycles, core_req_valid, core_req_tid, core_req_ready,
                  free_entries, free_slots, grant);
    end

    old_ready_next <= rst_n ? old_ready : '0;
    previous_live <= rst_n;
    previous_entries_left <= entries_left;
    previous_slots_left <= slots_left;
    previous_cycle <= cycles;
  end

  function automatic void print_table(string name, longint counts [CLASSES][CLASSES]);
    for (int e = 0; e < CLASSES; e++)
      $display("rate %s entries %s slots %0d %0d %0d %0d", name, e == CLASSES - 1 ? ">=3" : $sformatf("%0d", e),
               counts[e][0], counts[e][1], counts[e][2], counts[e][3]);
  endfunction

  // Class 0 of the left tables holds every value of 0 or less, and left_min gives the lowest
  // (TRACK_DEPTH + 16 when no cycle was counted).
  final begin
    $display("rate run waits %0d taken %0d requests %0d cycles %0d grant_cycles %0d",
             waits, taken, requests, cycles, grant_cycles);
    print_table("fix_left", fix_left);
    print_table("fix_registered", fix_registered);
    print_table("lost_left", lost_left);
    print_table("lost_registered", lost_registered);
    $display("rate fix cycles %0d lost %0d wide %0d raised %0d sums_lowered %0d sums_raised %0d first %0d left_min %0d",
             fix_cycles, lost_waits, wide_cycles, raised_cycles, sums_lowered, sums_raised, first_fix, left_min);
    $display("rate max fix_entries %0d fix_slots %0d lost_entries %0d lost_slots %0d",
             fix_entries_max, fix_slots_max, lost_entries_max, lost_slots_max);
    if (trace != 0)
      $fclose(trace);
  end

endmodule

bind ni_tile ni_tile_rate_probe u_rate_probe (
  .clk             (clk),
  .rst_n           (rst_n),
  .core_req_valid  (core_req_valid),
  .core_req_tid    (core_req_tid),
  .core_req_ready  (core_req_ready),
  .free_entries    (u_request_port.free_entries),
  .freed_entries   (u_request_port.freed_entries),
  .free_slots      (u_request_port.free_slots),
  .grant           (u_request_port.grant),
  .main_valid      (u_request_port.main_valid),
  .main_slots      (u_request_port.main_slots),
  .any_ready       (u_request_port.any_ready),
  .acquire_waiting (|u_request_port.acquire_send),
  .replay_wanted   (u_request_port.replay_wanted),
  .thread_blocked  (u_request_port.thread_blocked),
  .resource_ok     (u_request_port.resource_ok)
);
