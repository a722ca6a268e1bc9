--- a/tb/giraffa_rpu_tb.sv
+++ b/tb/giraffa_rpu_tb.sv
@@ -14,7 +14,8 @@
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_SNAPSHOT = 12'h00C;
   localparam logic [11:0] ADDR_RECORDS = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h5250_5531;
+  localparam logic [11:0] ADDR_SNAPCLR = 12'h020;
+  localparam logic [31:0] ID_VALUE = 32'h5250_5532;
 
   localparam int BUSY = 0;
   localparam int COMPUTE_RESET = 7;
@@ -279,6 +280,25 @@
   bit checks_on = 0;
   logic [4:0] rst_history = '0;             // rst_n as sampled at the last five edges
 
+  // Counting edge and totals of each record
+  longint counted_edge[$];
+  logic [127:0] counted_total[$];
+
+  function automatic void log_record(longint count_edge, logic [127:0] beat);
+    logic [127:0] total;
+    logic [6:0] anchor;
+    logic [6:0] target;
+    total = counted_total.size() > 0 ? counted_total[counted_total.size() - 1] : '0;
+    anchor = beat[102:96];
+    target = beat[95:89];
+    total[31:0] += 1;
+    total[63:32] += 32'(anchor != target && anchor[0] == target[0]);
+    total[95:64] += 32'(beat[69]);
+    total[127:96] += 32'(beat[70]);
+    counted_edge.push_back(count_edge);
+    counted_total.push_back(total);
+  endfunction
+
   always @(posedge clk) begin
     automatic bit reset_seen;
     reset_seen = ~&rst_history;
@@ -315,6 +335,8 @@
                            expect_pointer % 3, m_axis_tlast));
           beat_cycle[expect_pointer] = cycle;
           beat_time[expect_pointer] = $realtime;
+          if (expect_pointer % 3 == 2)
+            log_record(cycle + 1, m_axis_tdata);
           expect_pointer++;
         end
       end
@@ -362,7 +384,10 @@
   bit ahb_checks_on = 0;
   logic [1:0] hresetn_history = '0;
   logic [31:0] reset_write_data = 32'h0;
+  logic [11:0] reset_write_addr = ADDR_START;
   bit reset_write = 0;                      // drive a write while hresetn is low
+  real fabric_low_time = 0.0;               // first edge of the last fabric reset
+  real fabric_high_time = 0.0;              // first edge after it
 
   assign ahb_hready = data_ours ? ahb_hreadyout : other_ready;
 
@@ -385,6 +410,10 @@
       if (hresetn_history == 2'b00 && !hresetn && ahb_hrdata !== 32'h0)
         fail($sformatf("ahb_hrdata %h during the fabric reset", ahb_hrdata));
     end
+    if (!hresetn && hresetn_history[0])
+      fabric_low_time = $realtime;
+    if (hresetn && !hresetn_history[0])
+      fabric_high_time = $realtime;
     hresetn_history <= {hresetn_history[0], hresetn};
 
     if (!hresetn) begin
@@ -398,7 +427,7 @@
       ahb_hsel <= reset_write;
       ahb_htrans <= reset_write ? 2'b10 : 2'b00;
       ahb_hwrite <= reset_write;
-      ahb_haddr <= ADDR_START;
+      ahb_haddr <= reset_write_addr;
       ahb_hsize <= 3'd2;
       ahb_hwdata <= reset_write_data;
     end else if (ahb_hready) begin
@@ -406,13 +435,14 @@
       if (data_valid && data_phase.select && !data_phase.write) begin
         data = ahb_hrdata;
         read_data[data_phase.tag] = data;
-        read_time[data_phase.tag] = $realtime;
         read_addr[data_phase.tag] = data_phase.addr;
         if (data_phase.addr[11:2] == ADDR_STATUS[11:2])
           check_status(data);
       end
-      if (data_valid)
+      if (data_valid) begin
+        read_time[data_phase.tag] = $realtime;
         ahb_done++;
+      end
 
       // Address phase becomes the data phase
       data_valid = address_valid;
@@ -1507,6 +1537,677 @@
     check_counters(4, "after four batches");
   endtask
 
+  // SNAPCLR
+  // The copy edge of a request is not seen at the ports, so the bench follows every
+  // pair (copy edge, last clearing edge) that the reads so far allow. A copy fits when
+  // some edge of its window gives the counts of the records counted from the last
+  // clear up to that edge, without the record counted at it.
+  typedef struct {
+    longint copy_edge;
+    longint clear_edge;
+  } copy_state_t;
+
+  localparam int POLLS = 24;
+  localparam int IDLE_HCLK = 12;            // hclk cycles after bit 0 reads 1 taken as idle
+
+  copy_state_t copy_states[$];
+  real last_valid_time = -1000.0;
+  int group_writes[4];
+  int group_first_poll;
+  bit traffic_done = 0;
+
+  function automatic longint edge_after(real at);
+    return longint'($floor(at / clk_period - 0.5 + 1.0e-6)) + 1;
+  endfunction
+
+  function automatic longint edge_until(real at);
+    return longint'($floor(at / clk_period - 0.5 + 1.0e-6));
+  endfunction
+
+  function automatic longint min_edge(longint first, longint second);
+    return first < second ? first : second;
+  endfunction
+
+  function automatic int hclk_between(real from, real to);
+    return int'((to - from) / hclk_period);
+  endfunction
+
+  // Six-edge wait after hresetn
+  function automatic real request_anchor(real write_time);
+    real earliest;
+    earliest = fabric_high_time + 7 * hclk_period;
+    return write_time > earliest ? write_time : earliest;
+  endfunction
+
+  function automatic logic [127:0] totals_before(longint count_edge);
+    int low;
+    int high;
+    int middle;
+    low = 0;
+    high = counted_edge.size();
+    while (low < high) begin
+      middle = (low + high) / 2;
+      if (counted_edge[middle] < count_edge)
+        low = middle + 1;
+      else
+        high = middle;
+    end
+    return low == 0 ? '0 : counted_total[low - 1];
+  endfunction
+
+  function automatic logic [127:0] counts_between(longint from_edge, longint to_edge);
+    logic [127:0] first;
+    logic [127:0] last;
+    logic [127:0] counts;
+    first = totals_before(from_edge);
+    last = totals_before(to_edge);
+    for (int k = 0; k < 4; k++) counts[32*k +: 32] = last[32*k +: 32] - first[32*k +: 32];
+    return counts;
+  endfunction
+
+  function automatic string counts_text(logic [127:0] counts);
+    return $sformatf("%0d %0d %0d %0d", counts[31:0], counts[63:32], counts[95:64],
+                     counts[127:96]);
+  endfunction
+
+  function automatic void copy_restart(longint reset_edge);
+    copy_state_t state;
+    state.copy_edge = reset_edge;
+    state.clear_edge = reset_edge;
+    copy_states.delete();
+    copy_states.push_back(state);
+  endfunction
+
+  function automatic void add_state(ref copy_state_t states[$], input copy_state_t state);
+    foreach (states[k])
+      if (states[k].copy_edge == state.copy_edge && states[k].clear_edge == state.clear_edge)
+        return;
+    states.push_back(state);
+  endfunction
+
+  // Next copy edge, with or without a clear (2 allows both)
+  function automatic bit copy_step(longint first, longint last, int clear, bit observed,
+                                   logic [127:0] copy, bit commit, string what);
+    copy_state_t fitting[$];
+    copy_state_t loose[$];
+    copy_state_t state;
+    longint earliest;
+    for (int s = 0; s < copy_states.size(); s++) begin
+      earliest = first > copy_states[s].copy_edge ? first : copy_states[s].copy_edge + 1;
+      for (longint c = earliest; c <= last; c++)
+        for (int option = 0; option < 2; option++) begin
+          if ((clear == 0 && option == 1) || (clear == 1 && option == 0))
+            continue;
+          state.copy_edge = c;
+          state.clear_edge = option == 1 ? c : copy_states[s].clear_edge;
+          add_state(loose, state);
+          if (!observed || counts_between(copy_states[s].clear_edge, c) == copy)
+            add_state(fitting, state);
+        end
+    end
+    if (!commit)
+      return fitting.size() > 0;
+    if (loose.size() == 0) begin
+      fail($sformatf("%s: no copy edge can follow edge %0d inside edges %0d to %0d", what,
+                     copy_states[0].copy_edge, first, last));
+      copy_restart(last);
+      return 0;
+    end
+    if (fitting.size() == 0) begin
+      fail($sformatf("%s: copy reads %s, but from the clear at edge %0d a copy edge at %0d to %0d gives %s to %s",
+                     what, counts_text(copy), copy_states[0].clear_edge, first, last,
+                     counts_text(counts_between(copy_states[0].clear_edge, first)),
+                     counts_text(counts_between(copy_states[0].clear_edge, last))));
+      copy_states = loose;
+      return 0;
+    end
+    copy_states = fitting;
+    return 1;
+  endfunction
+
+  // Writes and polls, back to back
+  task automatic push_group(string kinds, int gap, logic [1:0] lane = 2'b00,
+                            logic [2:0] size = 3'd2);
+    logic [11:0] addr;
+    for (int k = 0; k < kinds.len(); k++) begin
+      addr = (kinds[k] == "C" ? ADDR_SNAPCLR : ADDR_SNAPSHOT) + 12'(lane);
+      group_writes[k] = ahb_push(addr, 1'b1, $urandom, size);
+      if (k == 0)
+        for (int g = 0; g < gap; g++) void'(ahb_push(ADDR_SNAPSHOT, 1'b0, 32'h0));
+    end
+    group_first_poll = ahb_tags;
+    for (int k = 0; k < POLLS; k++) void'(ahb_push(ADDR_SNAPSHOT, 1'b0, 32'h0));
+  endtask
+
+  // Bit 0 rising once
+  function automatic real valid_from(int first_tag, int count, string what);
+    logic [31:0] data;
+    real valid_time;
+    valid_time = -1.0;
+    for (int k = 0; k < count; k++) begin
+      data = read_data[first_tag + k];
+      if (data[31:1] != 0)
+        fail($sformatf("%s: SNAPSHOT reads %h", what, data));
+      if (k == 0 && data[0])
+        fail($sformatf("%s: bit 0 reads 1 in the data phase after the write", what));
+      if (data[0] && valid_time < 0.0)
+        valid_time = read_time[first_tag + k];
+      if (!data[0] && valid_time >= 0.0)
+        fail($sformatf("%s: bit 0 fell again with no write", what));
+    end
+    return valid_time;
+  endfunction
+
+  task automatic check_polls(real anchor, int limit, string what, output real valid_time);
+    valid_time = valid_from(group_first_poll, POLLS, what);
+    if (valid_time < 0.0) begin
+      fail($sformatf("%s: bit 0 still 0 %0d hclk cycles after the write", what,
+                     hclk_between(anchor, read_time[group_first_poll + POLLS - 1])));
+      wait_snapshot();
+      valid_time = $realtime;
+    end else if (hclk_between(anchor, valid_time) > limit) begin
+      fail($sformatf("%s: bit 0 reads 1 %0d hclk cycles after the write, limit %0d", what,
+                     hclk_between(anchor, valid_time), limit));
+    end
+    last_valid_time = valid_time;
+  endtask
+
+  task automatic read_copy(output logic [127:0] copy);
+    int first_tag;
+    first_tag = ahb_tags;
+    for (int k = 0; k < 4; k++) void'(ahb_push(ADDR_RECORDS + 12'(4 * k), 1'b0, 32'h0));
+    ahb_wait();
+    for (int k = 0; k < 4; k++) copy[32*k +: 32] = read_data[first_tag + k];
+  endtask
+
+  // Request with nothing queued
+  task automatic request_copy(bit clear, string what, logic [1:0] lane, logic [2:0] size,
+                              output logic [127:0] copy, output longint first,
+                              output longint last);
+    real write_time;
+    real anchor;
+    real valid_time;
+    bit idle;
+    push_group(clear ? "C" : "S", 0, lane, size);
+    ahb_wait();
+    write_time = read_time[group_writes[0]];
+    anchor = request_anchor(write_time);
+    idle = write_time - last_valid_time >= IDLE_HCLK * hclk_period;
+    check_polls(anchor, idle ? 8 : 16, what, valid_time);
+    read_copy(copy);
+    first = edge_after(anchor);
+    last = edge_until(valid_time);
+    if (idle)
+      last = min_edge(last, edge_until(anchor + hclk_period + 5 * clk_period));
+  endtask
+
+  task automatic single_request(bit clear, string what, output logic [127:0] copy,
+                                input logic [1:0] lane = 2'b00, input logic [2:0] size = 3'd2);
+    longint first;
+    longint last;
+    request_copy(clear, what, lane, size, copy, first, last);
+    void'(copy_step(first, last, int'(clear), 1, copy, 1, what));
+  endtask
+
+  // Writes while a request is in flight
+  task automatic overlap(string kinds, int gap);
+    real first_time;
+    real queued_time;
+    real last_time;
+    real early_valid;
+    real valid_time;
+    bit clear_rest;
+    string what;
+    logic [127:0] copy;
+    what = $sformatf("%s after %0d reads", kinds, gap);
+    hclk_cycles(IDLE_HCLK);
+    push_group(kinds, gap);
+    ahb_wait();
+    first_time = read_time[group_writes[0]];
+    queued_time = read_time[group_writes[1]];
+    last_time = read_time[group_writes[kinds.len() - 1]];
+    early_valid = gap > 0 ? valid_from(group_writes[0] + 1, gap, what) : -1.0;
+    if (early_valid >= 0.0 && hclk_between(first_time, early_valid) > 8)
+      fail($sformatf("%s: bit 0 reads 1 %0d hclk cycles after the first write", what,
+                     hclk_between(first_time, early_valid)));
+    check_polls(queued_time, 16, what, valid_time);
+    read_copy(copy);
+    clear_rest = 0;
+    for (int k = 1; k < kinds.len(); k++) clear_rest |= kinds[k] == "C";
+    void'(copy_step(edge_after(first_time),
+                    min_edge(edge_until(first_time + hclk_period + 5 * clk_period),
+                             edge_until(early_valid >= 0.0 ? early_valid : valid_time)),
+                    int'(kinds[0] == "C"), 0, '0, 1, {what, ", first copy"}));
+    void'(copy_step(edge_after(last_time), edge_until(valid_time), int'(clear_rest), 1, copy, 1,
+                    what));
+  endtask
+
+  // Stream rewind
+  task automatic rewind(int first);
+    int beat;
+    int packet;
+    if (packets_done != packets_allowed || beats_in_packet != 0)
+      fail("input stream rewound with a packet in progress");
+    beat = 0;
+    packet = 0;
+    while (packet < first) begin
+      if (stream_mem[beat][128])
+        packet++;
+      beat++;
+    end
+    stream_pointer = beat;
+    packets_done = first;
+    packets_allowed = first;
+  endtask
+
+  // Observation packets again
+  task automatic observation_round();
+    rewind(2);
+    expect_pointer = 0;
+    expect_limit = batch_end(3);
+    send(2);
+    start_acknowledged(2'b11);
+    wait_batch(0);
+    start_acknowledged(2'b01);
+    send(1);
+    wait_batch(1);
+    start_acknowledged(2'b10);
+    send(1);
+    wait_batch(3);
+  endtask
+
+  // Tables and batch 0 again
+  task automatic batch_after_reset();
+    wait_status(32'h81, 32'h0, 40, "compute reset before a new batch");
+    rewind(0);
+    send(3);
+    wait_packets(3);
+    start(2'b01);
+    expect_pointer = 0;
+    expect_limit = batch_end(0);
+    wait_beats(30);
+  endtask
+
+  // Group cut by rst_n
+  task automatic cut_by_compute_reset(string kinds, int delay);
+    copy_state_t saved[$];
+    logic [127:0] copy;
+    longint release_edge;
+    real first_time;
+    real last_time;
+    bit fits;
+    string what;
+    what = $sformatf("%s cut by a compute reset %0d clk cycles later", kinds, delay);
+    batch_after_reset();
+    hclk_cycles(IDLE_HCLK);
+    push_group(kinds, 1);
+    while (ahb_done <= group_writes[kinds.len() - 1]) @(posedge clk);
+    clk_cycles(delay);
+    compute_reset(10);
+    release_edge = edge_after($realtime);
+    ahb_wait();
+    wait_snapshot();
+    read_copy(copy);
+    first_time = read_time[group_writes[0]];
+    last_time = read_time[group_writes[kinds.len() - 1]];
+    saved = copy_states;
+    if (kinds.len() > 1)
+      void'(copy_step(edge_after(first_time), edge_until(first_time + hclk_period + 5 * clk_period),
+                      int'(kinds[0] == "C"), 0, '0, 1, what));
+    fits = copy_step(edge_after(last_time), release_edge, int'(kinds[kinds.len() - 1] == "C"), 1,
+                     copy, 0, what);
+    copy_states = saved;
+    if (!fits && copy != '0)
+      fail($sformatf("%s: copy reads %s, neither the counts before the reset nor zeros", what,
+                     counts_text(copy)));
+    $display("INFO %s: copy %s (%s)", what, counts_text(copy),
+             copy == '0 ? string'("requested again after the reset") : string'("taken before the reset"));
+    copy_restart(release_edge);
+  endtask
+
+  // Group cut by hresetn
+  // raised is 2 where the last request may or may not have risen before the reset.
+  task automatic cut_by_fabric_reset(string kinds, int edges, int raised);
+    copy_state_t saved[$];
+    logic [127:0] copy;
+    longint first;
+    longint last;
+    real first_time;
+    real last_time;
+    int first_tag;
+    int clear_cut;
+    int option;
+    bit fits[2];
+    string what;
+    what = $sformatf("%s cut by a fabric reset %0d hclk edges later", kinds, edges);
+    hclk_cycles(IDLE_HCLK);
+    push_group(kinds, 1);
+    while (ahb_done <= group_writes[kinds.len() - 1]) @(negedge hclk);
+    repeat (edges - 1) @(negedge hclk);
+    hresetn <= 1'b0;
+    first_tag = ahb_tags;
+    void'(ahb_push(ADDR_SNAPSHOT, 1'b0, 32'h0));
+    for (int k = 0; k < 4; k++) void'(ahb_push(ADDR_RECORDS + 12'(4 * k), 1'b0, 32'h0));
+    repeat (2) @(negedge hclk);
+    hresetn <= 1'b1;
+    ahb_wait();
+    first_time = read_time[group_writes[0]];
+    last_time = read_time[group_writes[kinds.len() - 1]];
+    if (hclk_between(last_time, fabric_low_time) != edges)
+      fail($sformatf("%s: hresetn sampled low %0d hclk edges after the write", what,
+                     hclk_between(last_time, fabric_low_time)));
+    for (int k = 0; k < 5; k++)
+      if (read_data[first_tag + k] !== 32'h0)
+        fail($sformatf("%s: %h reads %h right after the reset", what, read_addr[first_tag + k],
+                       read_data[first_tag + k]));
+
+    // Counters kept (option 0) or cleared by the cut request (option 1)
+    request_copy(0, {what, ", next SNAPSHOT"}, 2'b00, 3'd2, copy, first, last);
+    clear_cut = kinds[kinds.len() - 1] == "C" ? raised : 0;
+    saved = copy_states;
+    for (option = 0; option < 2; option++) begin
+      copy_states = saved;
+      if (kinds.len() > 1)
+        void'(copy_step(edge_after(first_time),
+                        edge_until(first_time + hclk_period + 5 * clk_period),
+                        int'(kinds[0] == "C"), 0, '0, 1, what));
+      if (option == 1)
+        void'(copy_step(edge_after(last_time), edge_until(last_time + hclk_period + 5 * clk_period),
+                        1, 0, '0, 1, what));
+      fits[option] = copy_step(first, last, 0, 1, copy, 0, what);
+    end
+    $display("INFO %s: next copy %s fits the counters %s", what, counts_text(copy),
+             fits[0] && fits[1] ? string'("kept or cleared") : fits[1] ? string'("cleared") :
+             fits[0] ? string'("kept") : string'("neither kept nor cleared"));
+    if ((clear_cut == 0 && !fits[0]) || (clear_cut == 1 && !fits[1]) || (!fits[0] && !fits[1]))
+      fail($sformatf("%s: next copy %s, expected the counters %s", what, counts_text(copy),
+                     clear_cut == 1 ? string'("cleared") :
+                     clear_cut == 0 ? string'("kept") : string'("kept or cleared")));
+
+    option = clear_cut == 1 || (clear_cut == 2 && fits[1]) ? 1 : 0;
+    copy_states = saved;
+    if (kinds.len() > 1)
+      void'(copy_step(edge_after(first_time), edge_until(first_time + hclk_period + 5 * clk_period),
+                      int'(kinds[0] == "C"), 0, '0, 1, what));
+    if (option == 1)
+      void'(copy_step(edge_after(last_time), edge_until(last_time + hclk_period + 5 * clk_period),
+                      1, 0, '0, 1, what));
+    void'(copy_step(first, last, 0, 1, copy, 1, what));
+  endtask
+
+  // Copy and clear, meeting requests, resets
+  task automatic run_snapclr();
+    logic [127:0] copy;
+    logic [127:0] held;
+    logic [127:0] sum;
+    logic [127:0] expected;
+    logic [11:0] unmapped[9];
+    logic [1:0] lane;
+    logic [2:0] size;
+    string what;
+    string pairs[3];
+    int first_tag;
+    int step;
+    int valid_at;
+    int out_at;
+    longint release_edge;
+    real write_time;
+    real valid_time;
+    load_case("workload");
+    reset_all();
+    copy_restart(edge_after($realtime));
+
+    // REGISTER MAP
+    unmapped = '{12'h024, 12'h028, 12'h02C, 12'h030, 12'h040, 12'h0FC, 12'h100, 12'h7FC, 12'hFFC};
+    first_tag = ahb_tags;
+    void'(ahb_push(ADDR_SNAPCLR, 1'b0, 32'h0));
+    for (int a = 0; a < 4; a++) void'(ahb_push(ADDR_SNAPCLR + 12'(a), 1'b0, 32'h0, 3'd0));
+    void'(ahb_push(ADDR_SNAPCLR + 12'd2, 1'b0, 32'h0, 3'd1));
+    for (int k = 0; k < 5; k++) void'(ahb_push(ADDR_SNAPSHOT + 12'(4 * k), 1'b0, 32'h0));
+    foreach (unmapped[k]) void'(ahb_push(unmapped[k], 1'b0, 32'h0));
+    ahb_wait();
+    for (int k = first_tag; k < ahb_tags; k++)
+      if (read_data[k] !== 32'h0)
+        fail($sformatf("read of %h after reset returns %h", read_addr[k], read_data[k]));
+
+    // SNAPCLR DURING THE WORKLOAD
+    // Every lane and size, each write later than the last by a varying number of
+    // hclk cycles, so that copy edges fall on every phase of the six-cycle record slot.
+    sum = '0;
+    step = 0;
+    fork
+      begin
+        send(2);
+        start_acknowledged(2'b11);
+        wait_packets(2);
+        expect_batches(0, 3);
+        send(2);
+        wait_batch(0);
+        start_acknowledged(2'b01);
+        send(1);
+        wait_batch(1);
+        start_acknowledged(2'b10);
+        send(1);
+        wait_batch(3);
+        clk_cycles(4);
+        traffic_done = 1;
+      end
+      begin
+        while (!traffic_done) begin
+          case (step % 8)
+            0: {lane, size} = {2'd0, 3'd2};
+            1: {lane, size} = {2'd0, 3'd0};
+            2: {lane, size} = {2'd1, 3'd0};
+            3: {lane, size} = {2'd2, 3'd0};
+            4: {lane, size} = {2'd3, 3'd0};
+            5: {lane, size} = {2'd0, 3'd1};
+            6: {lane, size} = {2'd2, 3'd1};
+            default: {lane, size} = {2'd0, 3'd3};
+          endcase
+          single_request(1, $sformatf("SNAPCLR %0d (size %0d, byte %0d)", step, size, lane), copy,
+                         lane, size);
+          for (int k = 0; k < 4; k++) sum[32*k +: 32] += copy[32*k +: 32];
+          hclk_cycles(step * 7 % 24);
+          step++;
+        end
+      end
+    join
+
+    // Copies against the model
+    single_request(0, "SNAPSHOT after the workload", copy);
+    for (int k = 0; k < 4; k++) sum[32*k +: 32] += copy[32*k +: 32];
+    expected = '0;
+    for (int b = 0; b < 4; b++)
+      for (int k = 0; k < 4; k++) expected[32*k +: 32] += batch_mem[b][32*k +: 32];
+    if (sum != expected)
+      fail($sformatf("%0d SNAPCLR copies and a SNAPSHOT add up to %s, the model counts %s", step,
+                     counts_text(sum), counts_text(expected)));
+    $display("INFO %0d SNAPCLR copies during the workload add up to %s", step, counts_text(sum));
+
+    // Unmapped writes start no snapshot and leave 0
+    held = copy;
+    foreach (unmapped[k]) void'(ahb_push(unmapped[k], 1'b1, 32'hFFFF_FFFF));
+    void'(ahb_push(12'h024, 1'b1, 32'hFFFF_FFFF, 3'd0));
+    void'(ahb_push(12'h027, 1'b1, 32'hFFFF_FFFF, 3'd0));
+    void'(ahb_push(12'h026, 1'b1, 32'hFFFF_FFFF, 3'd1));
+    first_tag = ahb_tags;
+    foreach (unmapped[k]) void'(ahb_push(unmapped[k], 1'b0, 32'h0));
+    void'(ahb_push(ADDR_SNAPCLR, 1'b0, 32'h0));
+    ahb_wait();
+    for (int k = first_tag; k < ahb_tags; k++)
+      if (read_data[k] !== 32'h0)
+        fail($sformatf("read of %h after writes to unmapped addresses returns %h", read_addr[k],
+                       read_data[k]));
+    expect_read(ADDR_SNAPSHOT, 32'h1);
+    read_copy(copy);
+    if (copy != held)
+      fail($sformatf("copy %s after writes to unmapped addresses, before them %s", counts_text(copy),
+                     counts_text(held)));
+
+    // REQUESTS THAT MEET
+    traffic_done = 0;
+    pairs = '{"CS", "SC", "CC"};
+    fork
+      begin
+        observation_round();
+        traffic_done = 1;
+      end
+      begin
+        overlap("SC", 1);
+        single_request(0, "SNAPSHOT after SNAPSHOT then SNAPCLR", copy);
+        overlap("CS", 1);
+        single_request(0, "SNAPSHOT after SNAPCLR then SNAPSHOT", copy);
+        overlap("CC", 1);
+        single_request(0, "SNAPSHOT after SNAPCLR then SNAPCLR", copy);
+        overlap("SSC", 1);
+        single_request(0, "SNAPSHOT after SNAPSHOT, SNAPSHOT, SNAPCLR", copy);
+        overlap("CCS", 1);
+        single_request(0, "SNAPSHOT after SNAPCLR, SNAPCLR, SNAPSHOT", copy);
+        overlap("SCS", 1);
+        overlap("CSS", 1);
+
+        // Second write swept across the end of the first request
+        for (int gap = 2; gap < 18; gap++) overlap(pairs[gap % 3], gap);
+        if (traffic_done)
+          fail("the batches ended before the requests that meet");
+      end
+    join
+
+    // FABRIC RESETS
+    // Batches 0 and 1 run again while hresetn cuts requests at each point.
+    rewind(2);
+    expect_pointer = 0;
+    expect_limit = batch_end(1);
+    send(2);
+    start_acknowledged(2'b11);
+    wait_beats(30);
+    for (int edges = 1; edges <= 5; edges++) cut_by_fabric_reset("C", edges, edges == 1 ? 2 : 1);
+    cut_by_fabric_reset("SC", 1, 0);
+    cut_by_fabric_reset("SC", 2, 0);
+
+    // SNAPCLR during hresetn
+    what = "SNAPCLR during a fabric reset";
+    hclk_cycles(IDLE_HCLK);
+    reset_write_addr = ADDR_SNAPCLR;
+    reset_write_data = $urandom;
+    reset_write = 1;
+    fabric_reset_begin();
+    first_tag = ahb_tags;
+    for (int k = 0; k < POLLS; k++) void'(ahb_push(ADDR_SNAPSHOT + 12'(4 * (k % 5)), 1'b0, 32'h0));
+    fabric_reset_end(4);
+    reset_write_addr = ADDR_START;
+    ahb_wait();
+    for (int k = first_tag; k < ahb_tags; k++)
+      if (read_data[k] !== 32'h0)
+        fail($sformatf("%s: read of %h returns %h", what, read_addr[k], read_data[k]));
+    single_request(0, {what, ", next SNAPSHOT"}, copy);
+
+    // SNAPCLR in the first cycle after hresetn
+    what = "SNAPCLR in the first cycle after a fabric reset";
+    hclk_cycles(IDLE_HCLK);
+    fabric_reset_begin();
+    push_group("C", 0);
+    fabric_reset_end(2);
+    ahb_wait();
+    write_time = read_time[group_writes[0]];
+    if (hclk_between(fabric_high_time, write_time) != 2)
+      fail($sformatf("%s: data phase ended %0d hclk edges after the reset", what,
+                     hclk_between(fabric_high_time, write_time)));
+    for (int k = 0; k < POLLS; k++)
+      if (read_time[group_first_poll + k] < fabric_high_time + 7.5 * hclk_period
+          && read_data[group_first_poll + k][0])
+        fail($sformatf("%s: bit 0 reads 1 %0d hclk edges after the reset", what,
+                       hclk_between(fabric_high_time, read_time[group_first_poll + k])));
+    check_polls(request_anchor(write_time), 8, what, valid_time);
+    read_copy(copy);
+    void'(copy_step(edge_after(request_anchor(write_time)),
+                    min_edge(edge_until(valid_time),
+                             edge_until(request_anchor(write_time) + hclk_period + 5 * clk_period)),
+                    1, 1, copy, 1, what));
+    wait_batch(1);
+
+    // COMPUTE RESETS
+    for (int delay = 0; delay <= 10; delay += 5) cut_by_compute_reset("C", delay);
+    cut_by_compute_reset("SC", 3);
+    cut_by_compute_reset("SC", 12);
+
+    // SNAPCLR while STATUS.compute_reset reads 1
+    what = "SNAPCLR during a compute reset";
+    @(posedge clk);
+    rst_n <= 1'b0;
+    wait_status(32'h80, 32'h80, 40, "compute_reset after rst_n falls");
+    first_tag = ahb_tags;
+    void'(ahb_push(ADDR_SNAPCLR, 1'b1, $urandom));
+    for (int k = 0; k < 10; k++) begin
+      void'(ahb_push(ADDR_SNAPSHOT, 1'b0, 32'h0));
+      void'(ahb_push(ADDR_STATUS, 1'b0, 32'h0));
+    end
+    ahb_wait();
+    for (int k = 0; k < 10; k++)
+      if (read_data[first_tag + 1 + 2 * k] !== 32'h0)
+        fail($sformatf("%s: SNAPSHOT reads %h in the reset", what, read_data[first_tag + 1 + 2 * k]));
+    @(posedge clk);
+    rst_n <= 1'b1;
+    release_edge = edge_after($realtime);
+    copy_restart(release_edge);
+    first_tag = ahb_tags;
+    for (int k = 0; k < 30; k++) begin
+      void'(ahb_push(ADDR_SNAPSHOT, 1'b0, 32'h0));
+      void'(ahb_push(ADDR_STATUS, 1'b0, 32'h0));
+    end
+    ahb_wait();
+    valid_at = -1;
+    out_at = -1;
+    for (int k = 0; k < 30; k++) begin
+      if (read_data[first_tag + 2 * k][0] && valid_at < 0)
+        valid_at = k;
+      if (!read_data[first_tag + 2 * k + 1][COMPUTE_RESET] && out_at < 0)
+        out_at = k;
+    end
+    if (valid_at < 0) begin
+      fail($sformatf("%s: bit 0 still 0 30 hclk cycles after the reset", what));
+      wait_snapshot();
+      valid_time = $realtime;
+    end else begin
+      valid_time = read_time[first_tag + 2 * valid_at];
+      if (out_at < 0 || valid_at <= out_at)
+        fail($sformatf("%s: bit 0 reads 1 before STATUS.compute_reset reads 0", what));
+      else
+        $display("INFO %s: bit 0 reads 1 %0d hclk cycles after STATUS.compute_reset reads 0", what,
+                 hclk_between(read_time[first_tag + 2 * out_at + 1], valid_time));
+    end
+    read_copy(copy);
+    void'(copy_step(release_edge, edge_until(valid_time), 1, 1, copy, 1, what));
+
+    // SNAPCLR in the first hclk cycle after rst_n is sampled high
+    what = "SNAPCLR in the first cycle after a compute reset";
+    @(posedge clk);
+    rst_n <= 1'b0;
+    clk_cycles(10);
+    rst_n <= 1'b1;
+    @(posedge clk);
+    release_edge = edge_until($realtime);
+    copy_restart(release_edge);
+    push_group("C", 0);
+    ahb_wait();
+    write_time = read_time[group_writes[0]];
+    check_polls(write_time, POLLS, what, valid_time);
+    $display("INFO %s: bit 0 reads 1 %0d hclk cycles after the write", what,
+             hclk_between(write_time, valid_time));
+    read_copy(copy);
+    void'(copy_step(edge_after(write_time), edge_until(valid_time), 1, 1, copy, 1, what));
+
+    // A whole batch after the resets
+    batch_after_reset();
+    wait_batch(0);
+    clk_cycles(4);
+    single_request(0, "SNAPSHOT after the last batch", copy);
+    expected = batch_mem[0][127:0];
+    if (copy != expected)
+      fail($sformatf("copy after the last batch %s, the model counts %s", counts_text(copy),
+                     counts_text(expected)));
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test));
@@ -1529,6 +2230,7 @@
       "corners": run_corners();
       "ahb": run_ahb();
       "packets": run_packets();
+      "snapclr": run_snapclr();
       default: fail({"unknown test ", test});
     endcase
     clk_cycles(20);
