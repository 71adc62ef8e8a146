diff -ruN a/rtl/link_skid.sv b/rtl/link_skid.sv
--- a/rtl/link_skid.sv
+++ b/rtl/link_skid.sv
@@ -1,5 +1,7 @@
 module link_skid #(
-  parameter int WIDTH = 128
+  parameter int WIDTH = 128,
+  // client link: a beat of type 2 (cancel-replace) is followed by a second beat
+  parameter bit PAIRED = 1'b0
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -23,6 +25,9 @@
   logic [1:0]       count;
   logic [1:0]       count_next;
   logic             ready_q;
+  logic             second_due_q;
+  logic             second_due_next;
+  logic             held;
   logic             push;
   logic             pop;
   logic             main_load;
@@ -48,13 +53,21 @@
       count_next = count - 2'd1;
   end
 
+  // Neither the BIST hold nor the stream enable falls between the two beats of
+  // an event, or a BIST run would forget the orders between them and the second
+  // beat would meet a stale first.
+  assign second_due_next = PAIRED & (push ? !second_due_q & (in_data[WIDTH-1:WIDTH-3] == 3'd2) : second_due_q);
+  assign held = hold & !second_due_next;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       count <= 2'd0;
       ready_q <= 1'b0;
+      second_due_q <= 1'b0;
     end else begin
       count <= count_next;
-      ready_q <= enable & !hold & !init_busy & (count_next != 2'd2);
+      ready_q <= (enable | second_due_next) & !held & !init_busy & (count_next != 2'd2);
+      second_due_q <= second_due_next;
     end
   end
 
diff -ruN a/rtl/mbist_controller.sv b/rtl/mbist_controller.sv
--- a/rtl/mbist_controller.sv
+++ b/rtl/mbist_controller.sv
@@ -46,6 +46,9 @@
   localparam logic [3:0] RELEASE_CYCLES = 4'd3;
 
   logic        start;
+  logic        start_seen;
+  logic        settled_q;
+  logic        settled;
   state_t      state_q;
   logic        armed_q;
   logic        aborted_q;
@@ -90,6 +93,22 @@
   assign invert_op = two_ops && (phase_q ^ !element_q[0]);
   assign down      = element_q == 3'd3 || element_q == 3'd4;
 
+  // The drain's idle is taken a cycle late, which keeps the core's idle tree
+  // off the sequencer's paths. The count is read again with it.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      settled_q <= 1'b0;
+    else
+      settled_q <= state_q == DRAIN && wait_q == 4'd0 && idle;
+  end
+
+  assign settled = settled_q && wait_q == 4'd0;
+
+  // A cleared start bit is seen in the drain only once the drain is complete,
+  // so that a cancel-replace whose first beat was taken finishes before an
+  // aborted run forgets the orders.
+  assign start_seen = start | (state_q == DRAIN && !settled);
+
   // sequencer
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -103,7 +122,7 @@
       phase_q      <= 1'b0;
       count_q      <= 8'd0;
     end else begin
-      if (!start)
+      if (!start_seen)
         armed_q <= 1'b1;
 
       if (wait_q != 4'd0)
@@ -111,7 +130,7 @@
 
       case (state_q)
         IDLE: begin
-          if (start && armed_q) begin
+          if (start_seen && armed_q) begin
             state_q   <= DRAIN;
             armed_q   <= 1'b0;
             aborted_q <= 1'b0;
@@ -125,11 +144,11 @@
           element_q    <= 3'd0;
           phase_q      <= 1'b0;
           count_q      <= 8'd0;
-          if (!start) begin
+          if (!start_seen) begin
             state_q   <= FLUSH;
             aborted_q <= 1'b1;
             wait_q    <= FLUSH_CYCLES;
-          end else if (wait_q == 4'd0 && idle) begin
+          end else if (settled) begin
             if (has_group_a || has_group_b) begin
               state_q <= MARCH;
             end else begin
@@ -140,7 +159,7 @@
         end
 
         MARCH: begin
-          if (!start) begin
+          if (!start_seen) begin
             state_q   <= FLUSH;
             aborted_q <= 1'b1;
             wait_q    <= FLUSH_CYCLES;
@@ -164,7 +183,7 @@
         end
 
         FLUSH: begin
-          if (!start)
+          if (!start_seen)
             aborted_q <= 1'b1;
           if (wait_q == 4'd0) begin
             state_q <= RELEASE;
@@ -178,7 +197,7 @@
         end
 
         FINISHED: begin
-          if (!start)
+          if (!start_seen)
             state_q <= IDLE;
         end
 
@@ -191,7 +210,7 @@
 
   // start and mask cross together, the mask held by the tap while start is high
   always_ff @(posedge clk) begin
-    if (state_q == IDLE && start && armed_q)
+    if (state_q == IDLE && start_seen && armed_q)
       mask_q <= mask_async;
   end
 
@@ -208,17 +227,17 @@
       done         <= 13'd0;
       fail         <= 13'd0;
     end else begin
-      bist_select  <= state_q == MARCH && start ? mask_q & (group_q ? GROUP_B : GROUP_A) : 13'd0;
-      bist_ce      <= state_q == MARCH && start;
+      bist_select  <= state_q == MARCH && start_seen ? mask_q & (group_q ? GROUP_B : GROUP_A) : 13'd0;
+      bist_ce      <= state_q == MARCH && start_seen;
       bist_we      <= state_q == MARCH && !read_op;
       bist_compare <= state_q == MARCH && read_op;
-      bist_clear   <= state_q == IDLE && start && armed_q;
+      bist_clear   <= state_q == IDLE && start_seen && armed_q;
       hold         <= state_q != IDLE && state_q != FINISHED && !(state_q == RELEASE && wait_q == 4'd0);
       forget       <= state_q == FLUSH && wait_q == 4'd0;
-      if (state_q == FLUSH && wait_q == 4'd0 && !aborted_q && start) begin
+      if (state_q == FLUSH && wait_q == 4'd0 && !aborted_q && start_seen) begin
         done <= mask_q;
         fail <= mask_q & bist_fail;
-      end else if (!start) begin
+      end else if (!start_seen) begin
         done <= 13'd0;
         fail <= 13'd0;
       end
diff -ruN a/rtl/ost.sv b/rtl/ost.sv
--- a/rtl/ost.sv
+++ b/rtl/ost.sv
@@ -185,7 +185,8 @@
   );
 
   link_skid #(
-    .WIDTH (128)
+    .WIDTH  (128),
+    .PAIRED (1'b1)
   ) u_client_link (
     .clk       (core_clk),
     .rst_n     (core_reset_n),
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -25,7 +25,7 @@
   input  logic [3:0]  forward_used
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4f53_5402;
+  localparam logic [31:0] ID_VALUE = 32'h4f53_5403;
 
   localparam int COUNTERS = 4;
 
diff -ruN a/rtl/tap_controller.sv b/rtl/tap_controller.sv
--- a/rtl/tap_controller.sv
+++ b/rtl/tap_controller.sv
@@ -34,7 +34,7 @@
   localparam logic [3:0]  IDCODE      = 4'b0001;
   localparam logic [3:0]  BIST_CTRL   = 4'b0010;
   localparam logic [3:0]  BIST_STATUS = 4'b0011;
-  localparam logic [31:0] ID_VALUE    = 32'h2005_7001;
+  localparam logic [31:0] ID_VALUE    = 32'h3005_7001;
 
   tap_state_t  state_q;
   tap_state_t  state_next;
diff -ruN a/tb/ost_tb.sv b/tb/ost_tb.sv
--- a/tb/ost_tb.sv
+++ b/tb/ost_tb.sv
@@ -2,8 +2,8 @@
 
 module ost_tb;
 
-  localparam logic [31:0] ID_VALUE = 32'h4F535402;
-  localparam logic [31:0] IDCODE_VALUE = 32'h20057001;
+  localparam logic [31:0] ID_VALUE = 32'h4F535403;
+  localparam logic [31:0] IDCODE_VALUE = 32'h30057001;
   localparam logic [7:0] NODE = 8'h2A;
   localparam int INIT_CYCLES = 256;
 
diff -ruN a/tb/pairs_tb.sv b/tb/pairs_tb.sv
--- a/tb/pairs_tb.sv
+++ b/tb/pairs_tb.sv
@@ -0,0 +1,965 @@
+`timescale 1ns/1ps
+
+module pairs_tb;
+
+  `include "ost_model.svh"
+
+  localparam real TCK_HALF = 20.0;
+  localparam longint WATCHDOG_CYCLES = 120000;
+  localparam longint GROUP_MARCH_CYCLES = 5120;
+  localparam longint INIT_CYCLES = 256;
+  localparam logic [7:0] NODE = 8'h2A;
+  localparam logic [4:0] R_CONTROL = 1;
+  localparam logic [4:0] R_STATUS = 2;
+
+  // clocks and resets
+  real core_period = 1.176;
+  logic core_clk = 1'b0;
+  logic ring_clk = 1'b0;
+  logic tck = 1'b0;
+
+  logic core_rst_n = 1'b0;
+  logic ring_rst_n = 1'b0;
+  logic trst_n = 1'b0;
+
+  logic cli_valid = 1'b0;
+  logic cli_ready;
+  logic [127:0] cli_data = '0;
+  logic exc_valid = 1'b0;
+  logic exc_ready;
+  logic [127:0] exc_data = '0;
+  logic rpt_valid;
+  logic rpt_ready = 1'b0;
+  logic [127:0] rpt_data;
+  logic md_out_valid;
+  logic [255:0] md_out_data;
+  logic ring_in_valid = 1'b0;
+  logic [47:0] ring_in_data = '0;
+  logic ring_out_valid;
+  logic [47:0] ring_out_data;
+  logic tms = 1'b1;
+  logic tdi = 1'b0;
+  logic tdo;
+  logic [15:0] scan_out;
+
+  ost dut (
+    .core_clk(core_clk),
+    .core_rst_n(core_rst_n),
+    .cli_valid(cli_valid),
+    .cli_ready(cli_ready),
+    .cli_data(cli_data),
+    .exc_valid(exc_valid),
+    .exc_ready(exc_ready),
+    .exc_data(exc_data),
+    .rpt_valid(rpt_valid),
+    .rpt_ready(rpt_ready),
+    .rpt_data(rpt_data),
+    .md_in_valid(1'b0),
+    .md_in_data(256'd0),
+    .md_out_valid(md_out_valid),
+    .md_out_data(md_out_data),
+    .ring_clk(ring_clk),
+    .ring_rst_n(ring_rst_n),
+    .ring_in_valid(ring_in_valid),
+    .ring_in_data(ring_in_data),
+    .ring_out_valid(ring_out_valid),
+    .ring_out_data(ring_out_data),
+    .ring_node_select(2'b00),
+    .tck(tck),
+    .trst_n(trst_n),
+    .tms(tms),
+    .tdi(tdi),
+    .tdo(tdo),
+    .scan_mode(1'b0),
+    .scan_en(1'b0),
+    .scan_in(16'd0),
+    .scan_out(scan_out)
+  );
+
+  longint cycle = 0;
+  int failures = 0;
+  longint reports = 0;
+  int runs_ended = 0;
+
+  initial begin
+    void'($value$plusargs("period_ns=%f", core_period));
+    forever #(core_period / 2.0) core_clk = ~core_clk;
+  end
+
+  initial forever #2.5 ring_clk = ~ring_clk;
+
+  always @(posedge core_clk) cycle <= cycle + 1;
+
+  function automatic void fail(input string message);
+    failures++;
+    if (failures <= 30) $display("BENCH ERROR at cycle %0d (%0t ps): %s", cycle, $time, message);
+  endfunction
+
+  task automatic finish_bench();
+    $display("run pairs: %0d cycles, %0d reports, %0d BIST runs ended", cycle, reports, runs_ended);
+    if (failures == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL (%0d failures)", failures);
+    $finish;
+  endtask
+
+  // a step that cannot go on ends the run, its message printed past the limit of fail
+  task automatic stop(input string message);
+    failures++;
+    $display("BENCH ERROR at cycle %0d (%0t ps): %s", cycle, $time, message);
+    finish_bench();
+  endtask
+
+  initial begin
+    wait (cycle > WATCHDOG_CYCLES);
+    stop("watchdog");
+  end
+
+  Model model = new;
+
+  typedef struct {
+    logic [127:0] first;
+    logic [127:0] second;
+    int beats;
+  } client_event_t;
+
+  // link traffic
+  logic [127:0] client_beats[$];
+  bit client_ends[$];
+  longint client_at[$];
+  logic [127:0] exchange_beats[$];
+  client_event_t client_flight[$];
+  logic [127:0] exchange_flight[$];
+  logic [127:0] first_beat = '0;
+  bit have_first = 1'b0;
+  bit due_reported = 1'b0;
+  longint first_taken = -1;
+  longint second_taken = -1;
+  bit cli_transfer = 1'b0;
+  bit exc_transfer = 1'b0;
+  bit judge = 1'b0;
+  bit in_core_reset = 1'b1;
+  bit rpt_stall = 1'b0;
+  bit rpt_held = 1'b0;
+  logic [127:0] rpt_last = '0;
+  logic [63:0] last_client_report = '0;
+  longint replace_report_cycle = -1;
+  longint beat_taken = -1;
+
+  // A full skid buffer may hold cli_ready low with a second beat due. It can fill only at a
+  // transfer that leaves two beats unreported, and once cli_ready rises it has popped.
+  int unreported_beats = 0;
+  bit skid_may_be_full = 1'b0;
+  longint skid_low_cycles = 0;
+
+  // BIST run seen at the ports: armed by a start write, closed while exc_ready is low
+  bit run_armed = 1'b0;
+  bit run_closed = 1'b0;
+  bit run_open_reported = 1'b0;
+  longint run_end_cycle = -1;
+  bit watch_fall = 1'b0;
+  longint fall_cycle = -1;
+
+  longint id_count = 0;
+
+  function automatic logic [63:0] fresh_client_id();
+    id_count++;
+    return Frame::id_in_set(8'(id_count * 37), {8'hC5, 16'h0, id_count[31:0]});
+  endfunction
+
+  function automatic logic [63:0] fresh_exchange_id();
+    id_count++;
+    return {8'hE5, 24'h0, id_count[31:0]};
+  endfunction
+
+  function automatic void push_client_at(input longint at, input logic [127:0] beat, input bit last);
+    client_beats.push_back(beat);
+    client_ends.push_back(last);
+    client_at.push_back(at);
+  endfunction
+
+  function automatic logic [127:0] new_beat(input logic [63:0] key, input logic [19:0] quantity);
+    return Frame::client_word(C_NEW, key, quantity, 32'(key[31:0] * 7));
+  endfunction
+
+  function automatic logic [127:0] first_of_replace(input logic [63:0] original);
+    return Frame::client_word(C_REPLACE, original, 20'd0, 32'h0);
+  endfunction
+
+  function automatic void check_report(input logic [63:0] seen);
+    bit client_stream;
+    logic [63:0] expected;
+    logic [5:0] sequence_before;
+    int occupancy_before;
+    client_event_t client_event;
+    logic [127:0] exchange_event;
+    client_stream = (seen[63:60] == ERROR) ? !seen[55] : (seen[63:60] <= REPLACE_SENT);
+    model.now = cycle;
+    reports++;
+    if (client_stream) begin
+      last_client_report = seen;
+      if (seen[63:60] == REPLACE_SENT) replace_report_cycle = cycle;
+      if (client_flight.size() == 0) begin
+        fail($sformatf("report %016h with no client event outstanding", seen));
+        return;
+      end
+      client_event = client_flight.pop_front();
+      unreported_beats -= client_event.beats;
+      sequence_before = model.sequence_counter;
+      occupancy_before = model.occupancy_max;
+      expected = model.apply_client(client_event.first, client_event.second);
+      if (seen != expected) begin
+        fail($sformatf("client event %032h %032h: expected %016h, seen %016h", client_event.first,
+                       client_event.second, expected, seen));
+
+        // follow the block's sequence numbers, so that later cases are judged on their own
+        if (expected[63:60] == ACCEPTED || expected[63:60] == REPLACE_SENT)
+          model.undo_acceptance(expected, sequence_before, occupancy_before);
+        if (seen[63:60] == expected[63:60] && (seen[63:60] == ACCEPTED || seen[63:60] == REPLACE_SENT))
+          model.apply_seen(client_event.first, client_event.second, seen);
+        else if (seen[63:60] == ACCEPTED || seen[63:60] == REPLACE_SENT)
+          model.sequence_counter = seen[49:44] + 6'd1;
+      end
+    end else begin
+      if (exchange_flight.size() == 0) begin
+        fail($sformatf("report %016h with no exchange event outstanding", seen));
+        return;
+      end
+      exchange_event = exchange_flight.pop_front();
+      expected = model.apply_exchange(exchange_event);
+      if (seen != expected)
+        fail($sformatf("exchange event %032h: expected %016h, seen %016h", exchange_event, expected, seen));
+    end
+  endfunction
+
+  always @(negedge core_clk) begin
+    logic [127:0] beat;
+    bit last;
+    client_event_t client_event;
+
+    // transfers at the edge just gone
+    if (cli_transfer) begin
+      beat = client_beats.pop_front();
+      last = client_ends.pop_front();
+      void'(client_at.pop_front());
+      beat_taken = cycle;
+      unreported_beats++;
+      if (unreported_beats >= 2) skid_may_be_full = 1'b1;
+      if (!last) begin
+        first_beat = beat;
+        have_first = 1'b1;
+        due_reported = 1'b0;
+        first_taken = cycle;
+      end else begin
+        if (have_first && run_closed && cli_ready !== 1'b0)
+          fail("cli_ready still high in the cycle after a second beat taken in a BIST run");
+        client_event.first = have_first ? first_beat : beat;
+        client_event.second = beat;
+        client_event.beats = have_first ? 2 : 1;
+        client_flight.push_back(client_event);
+        if (have_first) second_taken = cycle;
+        have_first = 1'b0;
+      end
+    end
+    if (exc_transfer) exchange_flight.push_back(exchange_beats.pop_front());
+    cli_transfer = 1'b0;
+    exc_transfer = 1'b0;
+
+    // core reset: the block forgets everything, a first beat included
+    if (!core_rst_n) begin
+      if (!in_core_reset) begin
+        have_first = 1'b0;
+        client_flight.delete();
+        exchange_flight.delete();
+        model.model_reset();
+      end
+      unreported_beats = 0;
+      skid_may_be_full = 1'b0;
+      in_core_reset = 1'b1;
+      rpt_held = 1'b0;
+    end else if (judge) begin
+      in_core_reset = 1'b0;
+
+      // the run ends when the links reopen, and the model forgets there
+      if (run_armed && exc_ready === 1'b0) run_closed = 1'b1;
+      if (run_closed && exc_ready === 1'b1) begin
+        run_armed = 1'b0;
+        run_closed = 1'b0;
+        runs_ended++;
+        run_end_cycle = cycle;
+        if (have_first) fail("links reopened after a BIST run with a second beat due");
+        if (client_flight.size() != 0 || exchange_flight.size() != 0)
+          fail("links reopened after a BIST run with events unreported");
+        client_flight.delete();
+        exchange_flight.delete();
+        model.model_forget();
+      end
+      if (watch_fall && fall_cycle < 0 && cli_ready === 1'b0) fall_cycle = cycle;
+
+      // the client link stays open for a due second beat, and shut otherwise in a run
+      if (have_first && cli_ready !== 1'b1) begin
+        if (skid_may_be_full) skid_low_cycles++;
+        else if (!due_reported) begin
+          fail("cli_ready low with a second beat due and the skid buffer not full");
+          due_reported = 1'b1;
+        end
+      end
+      if (cli_ready === 1'b1) skid_may_be_full = 1'b0;
+      if (run_closed && !have_first && cli_ready === 1'b1 && !run_open_reported) begin
+        fail("cli_ready high in a BIST run with no second beat due");
+        run_open_reported = 1'b1;
+      end
+      if (!run_closed) run_open_reported = 1'b0;
+
+      // reports
+      if (rpt_held && (rpt_valid !== 1'b1 || rpt_data !== rpt_last))
+        fail("report withdrawn or changed before its transfer");
+      rpt_ready = !rpt_stall;
+      if (rpt_valid === 1'b1 && rpt_ready) begin
+        if (rpt_data[63:60] == 0) fail($sformatf("report beat %032h with an empty first slot", rpt_data));
+        else begin
+          check_report(rpt_data[63:0]);
+          if (rpt_data[127:124] != 0) check_report(rpt_data[127:64]);
+        end
+      end
+      rpt_held = rpt_valid === 1'b1 && !rpt_ready;
+      rpt_last = rpt_data;
+    end
+
+    // next beats
+    cli_valid = client_beats.size() != 0 && cycle >= client_at[0];
+    cli_data = cli_valid ? client_beats[0] : '0;
+    exc_valid = exchange_beats.size() != 0;
+    exc_data = exc_valid ? exchange_beats[0] : '0;
+    cli_transfer = cli_valid && cli_ready === 1'b1 && core_rst_n;
+    exc_transfer = exc_valid && exc_ready === 1'b1 && core_rst_n;
+  end
+
+  // TAP, with tck running only during a scan
+
+  task automatic tap_cycle(input logic mode, input logic data, output logic sample);
+    sample = tdo;
+    tms = mode;
+    tdi = data;
+    #(TCK_HALF) tck = 1'b1;
+    #(TCK_HALF) tck = 1'b0;
+  endtask
+
+  longint update_cycle = -1;
+
+  // from Run-Test/Idle back to it, the register written at the falling edge in Update
+  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] value,
+                          output logic [63:0] captured);
+    logic sample;
+    captured = '0;
+    tap_cycle(1'b1, 1'b0, sample);
+    if (instruction) tap_cycle(1'b1, 1'b0, sample);
+    tap_cycle(1'b0, 1'b0, sample);
+    tap_cycle(1'b0, 1'b0, sample);
+    for (int index = 0; index < length; index++) begin
+      tap_cycle(index == length - 1, value[index], sample);
+      captured[index] = sample;
+    end
+    tap_cycle(1'b1, 1'b0, sample);
+    update_cycle = cycle;
+    tap_cycle(1'b0, 1'b0, sample);
+  endtask
+
+  task automatic tap_instruction(input logic [3:0] code);
+    logic [63:0] captured;
+    tap_scan(1'b1, 4, {60'd0, code}, captured);
+    if (captured[3:0] !== 4'b0001) fail($sformatf("Capture-IR gave %04b", captured[3:0]));
+  endtask
+
+  task automatic bist_write(input bit start, input logic [12:0] mask);
+    logic [63:0] captured;
+    tap_scan(1'b0, 14, {50'd0, start, mask}, captured);
+    if (start) run_armed = 1'b1;
+  endtask
+
+  task automatic bist_status(output logic [12:0] done, output logic [12:0] failed, output logic running);
+    logic [63:0] captured;
+    tap_instruction(4'b0011);
+    tap_scan(1'b0, 27, 64'd0, captured);
+    done = captured[12:0];
+    failed = captured[25:13];
+    running = captured[26];
+    tap_instruction(4'b0010);
+  endtask
+
+  task automatic expect_aborted(input string what);
+    logic [12:0] done;
+    logic [12:0] failed;
+    logic running;
+    bist_status(done, failed, running);
+    if (done !== 0 || running !== 0) fail($sformatf("%s: BIST done %04h, running %0d", what, done, running));
+  endtask
+
+  // Each aligned write starts on the same phase of core_clk, and tck runs only in scans, so
+  // the start bit reaches the core on the same cycle of every write.
+  task automatic align(output longint origin);
+    @(posedge core_clk);
+    #(core_period * 0.25);
+    origin = cycle;
+  endtask
+
+  // register ring
+
+  logic [47:0] ring_response = '0;
+  bit ring_answered = 1'b0;
+
+  always @(negedge ring_clk)
+    if (ring_rst_n && ring_out_valid === 1'b1 && ring_out_data[47:40] == NODE && ring_out_data[38]) begin
+      ring_response = ring_out_data;
+      ring_answered = 1'b1;
+    end
+
+  task automatic ring_access(input bit write, input logic [4:0] number, input logic [31:0] value,
+                             output logic [31:0] result);
+    logic [47:0] request;
+    request = {NODE, write, 2'b00, number, value};
+    ring_answered = 1'b0;
+    @(negedge ring_clk);
+    ring_in_valid = 1'b1;
+    ring_in_data = request;
+    @(negedge ring_clk);
+    ring_in_valid = 1'b0;
+    ring_in_data = '0;
+    repeat (16) begin
+      if (ring_answered) break;
+      @(negedge ring_clk);
+    end
+    result = 'x;
+    if (!ring_answered) fail($sformatf("no ring response to %012h", request));
+    else if (ring_response[39:32] != {write, 2'b10, number} || (write && ring_response[31:0] != value))
+      fail($sformatf("ring response %012h to request %012h", ring_response, request));
+    else result = ring_response[31:0];
+  endtask
+
+  task automatic read_register(input logic [4:0] number, output logic [31:0] value);
+    ring_access(1'b0, number, 32'h0, value);
+  endtask
+
+  task automatic write_register(input logic [4:0] number, input logic [31:0] value);
+    logic [31:0] result;
+    ring_access(1'b1, number, value, result);
+  endtask
+
+  // test steps
+
+  task automatic wait_cycles(input int count);
+    repeat (count) @(negedge core_clk);
+  endtask
+
+  task automatic settle();
+    longint start;
+    start = cycle;
+    while (client_beats.size() != 0 || exchange_beats.size() != 0 || client_flight.size() != 0 ||
+           exchange_flight.size() != 0 || have_first) begin
+      @(negedge core_clk);
+      if (cycle - start > 20000)
+        stop($sformatf("traffic did not settle: %0d client beats queued, %0d client events unreported",
+                       client_beats.size(), client_flight.size()));
+    end
+    wait_cycles(4);
+  endtask
+
+  task automatic wait_first_taken();
+    longint start;
+    start = cycle;
+    while (!have_first) begin
+      @(negedge core_clk);
+      if (cycle - start > 2000)
+        stop("first beat of a cancel-replace not taken on an open link");
+    end
+  endtask
+
+  task automatic wait_second_taken();
+    longint start;
+    start = cycle;
+    while (have_first || client_beats.size() != 0) begin
+      @(negedge core_clk);
+      if (cycle - start > 30000)
+        stop("second beat of a cancel-replace never taken");
+    end
+  endtask
+
+  task automatic wait_run_end();
+    longint start;
+    start = cycle;
+    while (run_armed) begin
+      @(negedge core_clk);
+      if (cycle - start > 30000)
+        stop("BIST run never ended");
+    end
+  endtask
+
+  task automatic wait_open();
+    longint start;
+    start = cycle;
+    while (cli_ready !== 1'b1 || exc_ready !== 1'b1) begin
+      @(negedge core_clk);
+      if (cycle - start > 2000)
+        stop("links never opened");
+    end
+  endtask
+
+  task automatic pulse_core_reset(input int length);
+    @(posedge core_clk);
+    #(core_period * 0.2);
+    core_rst_n = 1'b0;
+    wait_cycles(length);
+    #(core_period * 0.3);
+    core_rst_n = 1'b1;
+  endtask
+
+  task automatic expect_client_kind(input logic [3:0] kind, input string what);
+    if (last_client_report[63:60] != kind)
+      fail($sformatf("%s: last client report %016h, expected kind %0d", what, last_client_report, kind));
+  endtask
+
+  task automatic make_live(input logic [63:0] key);
+    push_client_at(0, new_beat(key, 20'd40), 1'b1);
+    settle();
+    exchange_beats.push_back(Frame::exchange_beat(X_ACK, 20'd0, model.handle_of(key), fresh_exchange_id()));
+    settle();
+    if (model.slot_of(key) < 0 || model.order_state[model.slot_of(key)] != LIVE) fail("order not live before the case");
+  endtask
+
+  // after a run the block must have forgotten both orders of the pair
+  task automatic probe_forgotten(input logic [63:0] original, input logic [63:0] replacement);
+    push_client_at(0, new_beat(replacement, 20'd9), 1'b1);
+    push_client_at(0, Frame::client_word(C_CANCEL, original, 20'd0, 32'h0), 1'b1);
+    settle();
+  endtask
+
+  // cases
+
+  longint edge_fall = 0;
+  longint update_offset = 0;
+
+  // cli_ready's fall for a run, counted in core edges from Update-DR, with no beat offered
+  task automatic calibrate();
+    longint origin;
+    fall_cycle = -1;
+    watch_fall = 1'b1;
+    align(origin);
+    bist_write(1'b1, 13'h0000);
+    update_offset = update_cycle - origin;
+    wait_run_end();
+    watch_fall = 1'b0;
+    bist_write(1'b0, 13'h0000);
+    if (fall_cycle < 0)
+      stop("cli_ready never fell for a BIST run");
+    edge_fall = fall_cycle - origin - update_offset;
+    $display("calibration: Update-DR falls %0d core edges after the aligned edge, cli_ready falls at edge %0d after it",
+             update_offset, edge_fall);
+  endtask
+
+  // A first beat taken at edges before and at cli_ready's fall, its second beat 24 edges after
+  // the fall; then one edge late, where the first beat waits for the reopen.
+  task automatic sweep_start();
+    logic [63:0] original;
+    logic [63:0] replacement;
+    longint origin;
+    longint planned;
+    int taken_at_fall;
+    taken_at_fall = 0;
+    for (longint offset = edge_fall - 8; offset <= edge_fall + 1; offset++) begin
+      original = fresh_client_id();
+      replacement = fresh_client_id();
+      make_live(original);
+      align(origin);
+      planned = origin + update_offset + offset;
+      push_client_at(planned - 1, first_of_replace(original), 1'b0);
+      push_client_at(origin + update_offset + edge_fall + 24, new_beat(replacement, 20'd12), 1'b1);
+      first_taken = -1;
+      bist_write(1'b1, 13'h0000);
+      if (update_cycle - origin != update_offset)
+        fail($sformatf("sweep edge %0d: Update-DR moved to %0d edges after the aligned edge", offset, update_cycle - origin));
+      wait_run_end();
+      settle();
+      if (offset <= edge_fall && first_taken != planned)
+        fail($sformatf("sweep edge %0d: first beat taken at cycle %0d, offered for %0d", offset, first_taken, planned));
+      if (offset > edge_fall && first_taken < run_end_cycle)
+        fail($sformatf("sweep edge %0d: first beat taken at cycle %0d, before the links reopened", offset, first_taken));
+      if (offset == edge_fall && first_taken == planned) taken_at_fall++;
+      if (offset <= edge_fall) expect_client_kind(REPLACE_SENT, $sformatf("sweep edge %0d", offset));
+      bist_write(1'b0, 13'h0000);
+      probe_forgotten(original, replacement);
+    end
+    if (taken_at_fall != 1) fail("sweep: no first beat taken in the cycle of cli_ready's fall");
+    $display("sweep: first beats at edges %0d to %0d of Update-DR, cli_ready's fall at %0d", edge_fall - 8,
+             edge_fall + 1, edge_fall);
+  endtask
+
+  // the second beat 400 cycles after the start, with the report link stalled throughout the drain
+  task automatic stalled_second();
+    logic [63:0] original;
+    logic [63:0] replacement;
+    longint origin;
+    longint start_cycle;
+    original = fresh_client_id();
+    replacement = fresh_client_id();
+    make_live(original);
+    rpt_stall = 1'b1;
+    push_client_at(0, first_of_replace(original), 1'b0);
+    wait_first_taken();
+    align(origin);
+    push_client_at(origin + update_offset + 400, new_beat(replacement, 20'd15), 1'b1);
+    bist_write(1'b1, 13'h0000);
+    start_cycle = update_cycle;
+    wait_second_taken();
+    wait_cycles(300);
+    if (rpt_valid !== 1'b1) fail("stalled report link: no report waiting for the pair");
+    if (exc_ready !== 1'b0 || !run_closed) fail("stalled report link: links reopened before the pair's report left");
+    rpt_stall = 1'b0;
+    wait_run_end();
+    settle();
+    expect_client_kind(REPLACE_SENT, "second beat behind a stalled report link");
+    bist_write(1'b0, 13'h0000);
+    probe_forgotten(original, replacement);
+    $display("stalled report link: second beat %0d cycles after Update-DR, links reopened %0d cycles after it",
+             second_taken - start_cycle, run_end_cycle - second_taken);
+  endtask
+
+  // start bit cleared, or trst_n pulsed, in the drain with a second beat due; the second beat
+  // follows 400 cycles later
+  task automatic abort_in_drain(input bit tap_reset);
+    logic [63:0] original;
+    logic [63:0] replacement;
+    logic [63:0] captured;
+    logic sample;
+    longint abort_cycle;
+    string what;
+    what = tap_reset ? "TAP reset in the drain" : "abort in the drain";
+    original = fresh_client_id();
+    replacement = fresh_client_id();
+    make_live(original);
+    push_client_at(0, first_of_replace(original), 1'b0);
+    wait_first_taken();
+    bist_write(1'b1, 13'h1FFF);
+    wait_cycles(50);
+    if (!run_closed) fail($sformatf("%s: links still open 50 cycles after the start", what));
+    if (tap_reset) begin
+      #3;
+      trst_n = 1'b0;
+      abort_cycle = cycle;
+      tap_cycle(1'b1, 1'b0, sample);
+      trst_n = 1'b1;
+      tap_cycle(1'b0, 1'b0, sample);
+      tap_instruction(4'b0010);
+    end else begin
+      bist_write(1'b0, 13'h1FFF);
+      abort_cycle = update_cycle;
+    end
+    wait_cycles(400);
+    push_client_at(0, new_beat(replacement, 20'd17), 1'b1);
+    wait_run_end();
+    settle();
+    expect_client_kind(REPLACE_SENT, what);
+    if (run_end_cycle < second_taken) fail($sformatf("%s: links reopened before the second beat", what));
+    if (tap_reset) begin
+      tap_scan(1'b0, 14, 64'd0, captured);
+      if (captured[13:0] !== 14'd0) fail($sformatf("%s: BIST_CTRL reads %04h", what, captured[13:0]));
+    end
+    expect_aborted(what);
+    probe_forgotten(original, replacement);
+    $display("%s: second beat %0d cycles after the abort, links reopened %0d cycles after it", what,
+             second_taken - abort_cycle, run_end_cycle - second_taken);
+  endtask
+
+  // start cleared in the drain and set again with another mask before the drain completes, so the clear is never seen
+  task automatic abort_and_restart();
+    logic [63:0] original;
+    logic [63:0] replacement;
+    logic [12:0] done;
+    logic [12:0] failed;
+    logic running;
+    original = fresh_client_id();
+    replacement = fresh_client_id();
+    make_live(original);
+    push_client_at(0, first_of_replace(original), 1'b0);
+    wait_first_taken();
+    bist_write(1'b1, 13'h0001);
+    wait_cycles(50);
+    bist_write(1'b0, 13'h0001);
+    bist_write(1'b1, 13'h0100);
+    wait_cycles(100);
+    push_client_at(0, new_beat(replacement, 20'd19), 1'b1);
+    wait_run_end();
+    settle();
+    expect_client_kind(REPLACE_SENT, "abort and restart");
+
+    // group A alone takes 5,120 cycles of March
+    if (run_end_cycle - second_taken < 5120)
+      fail($sformatf("abort and restart: links reopened %0d cycles after the second beat", run_end_cycle - second_taken));
+    bist_status(done, failed, running);
+    if (done !== 13'h0001 || failed !== 0 || running !== 0)
+      fail($sformatf("abort and restart: BIST done %04h fail %04h running %0d, expected the first mask's run",
+                     done, failed, running));
+    bist_write(1'b0, 13'h0000);
+    probe_forgotten(original, replacement);
+    $display("abort and restart: links reopened %0d cycles after the second beat", run_end_cycle - second_taken);
+  endtask
+
+  // a pair offered in the March elements waits at the port, and the abort leaves it whole
+  task automatic abort_in_march();
+    logic [63:0] original;
+    logic [63:0] replacement;
+    original = fresh_client_id();
+    replacement = fresh_client_id();
+    make_live(original);
+    bist_write(1'b1, 13'h000F);
+    wait_cycles(1500);
+    push_client_at(0, first_of_replace(original), 1'b0);
+    push_client_at(0, new_beat(replacement, 20'd21), 1'b1);
+    wait_cycles(20);
+    if (have_first || client_beats.size() != 2) fail("abort in March: first beat taken while the links were shut");
+    bist_write(1'b0, 13'h000F);
+    wait_run_end();
+    settle();
+    if (first_taken < run_end_cycle) fail("abort in March: first beat taken before the links reopened");
+    expect_client_kind(ERROR, "pair sent after an abort in March");
+    expect_aborted("abort in March");
+    probe_forgotten(original, replacement);
+  endtask
+
+  // a core reset between the beats; the next beat is read by its own type, then the pair is sent again
+  task automatic core_reset_between();
+    logic [63:0] original;
+    logic [63:0] replacement;
+    logic [63:0] other;
+    original = fresh_client_id();
+    replacement = fresh_client_id();
+    other = fresh_client_id();
+    make_live(original);
+    push_client_at(0, first_of_replace(original), 1'b0);
+    wait_first_taken();
+    wait_cycles(10);
+    pulse_core_reset(6);
+    wait_open();
+    push_client_at(0, new_beat(replacement, 20'd23), 1'b1);
+    settle();
+    expect_client_kind(ACCEPTED, "new order after a core reset between two beats");
+    make_live(original);
+    push_client_at(0, first_of_replace(original), 1'b0);
+    push_client_at(0, new_beat(other, 20'd25), 1'b1);
+    settle();
+    expect_client_kind(REPLACE_SENT, "cancel-replace sent again after a core reset");
+  endtask
+
+  // the pair's report must leave before a group's March and the initialisation that follow it
+  task automatic expect_pair_before_march(input string what);
+    if (replace_report_cycle < 0 || replace_report_cycle >= run_end_cycle)
+      fail($sformatf("%s: the pair's report did not leave before the links reopened", what));
+    else if (run_end_cycle - replace_report_cycle < GROUP_MARCH_CYCLES + INIT_CYCLES)
+      fail($sformatf("%s: the pair's report left %0d cycles before the reopen, inside the March", what,
+                     run_end_cycle - replace_report_cycle));
+  endtask
+
+  // Client stream enable cleared with a second beat due and a run started. The enable is set
+  // again in the drain before the second beat is offered, or left clear until after the run.
+  task automatic enable_cleared(input bit set_in_drain);
+    logic [63:0] original;
+    logic [63:0] replacement;
+    longint start_cycle;
+    string what;
+    what = set_in_drain ? "enable set again in the drain" : "enable clear at the second beat";
+    original = fresh_client_id();
+    replacement = fresh_client_id();
+    make_live(original);
+    push_client_at(0, first_of_replace(original), 1'b0);
+    wait_first_taken();
+    write_register(R_CONTROL, 32'h2);
+    wait_cycles(20);
+    bist_write(1'b1, 13'h000F);
+    start_cycle = update_cycle;
+    if (set_in_drain) write_register(R_CONTROL, 32'h3);
+    replace_report_cycle = -1;
+    push_client_at(cycle + 100, new_beat(replacement, 20'd27), 1'b1);
+    wait_second_taken();
+    wait_run_end();
+
+    // with the enable still clear the client link stays shut after the reopen
+    if (!set_in_drain) begin
+      wait_cycles(40);
+      if (cli_ready !== 1'b0) fail($sformatf("%s: cli_ready high after the reopen with the enable clear", what));
+      write_register(R_CONTROL, 32'h3);
+      wait_open();
+    end
+    settle();
+    expect_client_kind(REPLACE_SENT, what);
+    expect_pair_before_march(what);
+    bist_write(1'b0, 13'h0000);
+    probe_forgotten(original, replacement);
+    $display("%s: second beat %0d cycles after Update-DR, its report %0d cycles before the reopen", what,
+             second_taken - start_cycle, run_end_cycle - replace_report_cycle);
+  endtask
+
+  // enable set again only in the March elements, with no pair due and a new order waiting
+  task automatic enable_set_in_march();
+    logic [63:0] key;
+    logic [31:0] status;
+    longint start_cycle;
+    key = fresh_client_id();
+    write_register(R_CONTROL, 32'h2);
+    bist_write(1'b1, 13'h000F);
+    start_cycle = update_cycle;
+    wait_cycles(800);
+    write_register(R_CONTROL, 32'h3);
+    read_register(R_STATUS, status);
+    if (status[3:0] !== 4'b0010) fail($sformatf("enable set in March: STATUS reads %08h", status));
+    push_client_at(0, new_beat(key, 20'd29), 1'b1);
+    wait_run_end();
+    settle();
+    if (beat_taken <= run_end_cycle)
+      fail($sformatf("enable set in March: new order taken at cycle %0d, links reopened at %0d", beat_taken,
+                     run_end_cycle));
+    expect_client_kind(ACCEPTED, "new order offered in March");
+    bist_write(1'b0, 13'h0000);
+    $display("enable set in March: links reopened %0d cycles after Update-DR", run_end_cycle - start_cycle);
+  endtask
+
+  int link_capacity = 0;
+
+  // new orders that an idle block takes with the report link stalled, skid buffer included
+  task automatic measure_link_capacity();
+    int low_cycles;
+    rpt_stall = 1'b1;
+    for (int index = 0; index < 48; index++) push_client_at(0, new_beat(fresh_client_id(), 20'd5), 1'b1);
+    low_cycles = 0;
+    link_capacity = 0;
+    for (int index = 0; index < 2000 && low_cycles < 50; index++) begin
+      @(negedge core_clk);
+      if (cli_transfer) link_capacity++;
+      low_cycles = (cli_ready === 1'b0) ? low_cycles + 1 : 0;
+    end
+    if (low_cycles < 50 || client_beats.size() == 0) stop("stalled report link never filled the client link");
+    link_capacity = 48 - client_beats.size();
+    rpt_stall = 1'b0;
+    settle();
+    $display("link capacity: %0d new orders taken with the report link stalled", link_capacity);
+  endtask
+
+  // The skid buffer and the pipeline filled behind a stalled report link, the first beat of a
+  // cancel-replace taken last, then a run started with its second beat offered.
+  task automatic skid_full_pair();
+    logic [63:0] original;
+    logic [63:0] replacement;
+    longint low_before;
+    original = fresh_client_id();
+    replacement = fresh_client_id();
+    make_live(original);
+    rpt_stall = 1'b1;
+    low_before = skid_low_cycles;
+    for (int index = 0; index < link_capacity - 1; index++)
+      push_client_at(0, new_beat(fresh_client_id(), 20'd6), 1'b1);
+    push_client_at(0, first_of_replace(original), 1'b0);
+    wait_first_taken();
+    wait_cycles(2);
+    if (cli_ready !== 1'b0) fail("full skid buffer: cli_ready high after the first beat was taken last");
+    bist_write(1'b1, 13'h000F);
+    replace_report_cycle = -1;
+    push_client_at(0, new_beat(replacement, 20'd31), 1'b1);
+    wait_cycles(300);
+    if (!have_first) fail("full skid buffer: second beat taken with the report link stalled");
+    if (!run_closed) fail("full skid buffer: exc_ready high 300 cycles after the start");
+    rpt_stall = 1'b0;
+    wait_second_taken();
+    wait_run_end();
+    settle();
+    expect_client_kind(REPLACE_SENT, "full skid buffer");
+    if (skid_low_cycles == low_before) fail("full skid buffer: cli_ready never low with the second beat due");
+    expect_pair_before_march("full skid buffer");
+    bist_write(1'b0, 13'h0000);
+    probe_forgotten(original, replacement);
+    $display("full skid buffer: cli_ready low %0d cycles with the second beat due, report %0d cycles before the reopen",
+             skid_low_cycles - low_before, run_end_cycle - replace_report_cycle);
+  endtask
+
+  // trst_n pulsed in a drain held by a stalled report link; only a core reset ends the run
+  task automatic tap_reset_held_drain();
+    logic [63:0] original;
+    logic [63:0] replacement;
+    logic [63:0] captured;
+    logic [12:0] done;
+    logic [12:0] failed;
+    logic running;
+    logic sample;
+    longint release_cycle;
+    original = fresh_client_id();
+    replacement = fresh_client_id();
+    make_live(original);
+    rpt_stall = 1'b1;
+    push_client_at(0, first_of_replace(original), 1'b0);
+    push_client_at(0, new_beat(replacement, 20'd33), 1'b1);
+    wait_second_taken();
+    bist_write(1'b1, 13'h000F);
+    wait_cycles(50);
+    if (!run_closed) fail("held drain: links still open 50 cycles after the start");
+    #3;
+    trst_n = 1'b0;
+    tap_cycle(1'b1, 1'b0, sample);
+    trst_n = 1'b1;
+    tap_cycle(1'b0, 1'b0, sample);
+    tap_instruction(4'b0010);
+    tap_scan(1'b0, 14, 64'd0, captured);
+    if (captured[13:0] !== 14'd0) fail($sformatf("held drain: BIST_CTRL reads %04h after trst_n", captured[13:0]));
+    wait_cycles(300);
+    bist_status(done, failed, running);
+    if (running !== 1'b1 || done !== 0)
+      fail($sformatf("held drain: BIST done %04h, running %0d after trst_n", done, running));
+    if (exc_ready !== 1'b0 || cli_ready !== 1'b0) fail("held drain: links reopened with the report link stalled");
+    if (rpt_valid !== 1'b1 || client_flight.size() == 0) fail("held drain: no report waiting for the pair");
+
+    // the waiting report is dropped and the model forgets every order
+    pulse_core_reset(6);
+    rpt_stall = 1'b0;
+    release_cycle = cycle;
+    wait_open();
+    wait_cycles(1);
+    if (cycle - release_cycle <= INIT_CYCLES)
+      fail($sformatf("held drain: links opened %0d cycles after the core reset", cycle - release_cycle));
+    if (run_armed) fail("held drain: the run did not end at the reopen after the core reset");
+    expect_aborted("core reset after trst_n in a held drain");
+    probe_forgotten(original, replacement);
+    $display("held drain: links opened %0d cycles after the core reset", run_end_cycle - release_cycle);
+  endtask
+
+  initial begin
+    logic sample;
+    model.model_reset();
+    wait_cycles(3);
+    judge = 1'b1;
+
+    // the TAP's reset is synchronous to tck at power-on, where trst_n has had no falling edge
+    tap_cycle(1'b1, 1'b0, sample);
+    tap_cycle(1'b1, 1'b0, sample);
+    #(core_period * 0.3);
+    core_rst_n = 1'b1;
+    #7.1;
+    ring_rst_n = 1'b1;
+    #90;
+    trst_n = 1'b1;
+    wait_open();
+    tap_cycle(1'b0, 1'b0, sample);
+    tap_instruction(4'b0010);
+
+    calibrate();
+    sweep_start();
+    stalled_second();
+    abort_in_drain(1'b0);
+    abort_and_restart();
+    abort_in_drain(1'b1);
+    abort_in_march();
+    core_reset_between();
+    enable_cleared(1'b1);
+    enable_cleared(1'b0);
+    enable_set_in_march();
+    measure_link_capacity();
+    skid_full_pair();
+    tap_reset_held_drain();
+    finish_bench();
+  end
+
+endmodule
diff -ruN a/tb/ring_chain_tb.sv b/tb/ring_chain_tb.sv
--- a/tb/ring_chain_tb.sv
+++ b/tb/ring_chain_tb.sv
@@ -6,8 +6,8 @@
   localparam logic [31:0] ID_VALUE = 32'h4F535401;
   localparam logic [31:0] IDCODE_VALUE = 32'h10057001;
 `else
-  localparam logic [31:0] ID_VALUE = 32'h4F535402;
-  localparam logic [31:0] IDCODE_VALUE = 32'h20057001;
+  localparam logic [31:0] ID_VALUE = 32'h4F535403;
+  localparam logic [31:0] IDCODE_VALUE = 32'h30057001;
 `endif
 
   localparam int NODES = 4;
diff -ruN a/tb/tap_update_tb.sv b/tb/tap_update_tb.sv
--- a/tb/tap_update_tb.sv
+++ b/tb/tap_update_tb.sv
@@ -2,7 +2,7 @@
 
 module tap_update_tb;
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h20057001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h30057001;
   localparam logic [3:0] IDCODE = 4'b0001;
   localparam logic [3:0] BIST_CTRL = 4'b0010;
   localparam logic [3:0] BIST_STATUS = 4'b0011;
