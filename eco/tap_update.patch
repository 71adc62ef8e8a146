diff -ruN a/rtl/tap_controller.sv b/rtl/tap_controller.sv
--- a/rtl/tap_controller.sv
+++ b/rtl/tap_controller.sv
@@ -74,10 +74,11 @@
     endcase
   end
 
-  // registers update on the rising edge into Update-IR or Update-DR, half a cycle ahead of the
-  // falling edge that IEEE 1149.1 names, so that the whole TAP runs on one edge
-  assign update_ir = state_next == UPDATE_IR;
-  assign update_dr = state_next == UPDATE_DR;
+  // instruction and bist registers update on the falling edge of tck in Update-IR, Update-DR and
+  // Test-Logic-Reset, as IEEE 1149.1 names it; the shift stages and tdo stay on the rising edge,
+  // so every path between the two has half a tck period
+  assign update_ir = state_q == UPDATE_IR;
+  assign update_dr = state_q == UPDATE_DR;
 
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n)
@@ -99,7 +100,7 @@
     ir_shift_q <= ir_next;
   end
 
-  always_ff @(posedge tck or negedge trst_n) begin
+  always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n)
       instruction_q <= IDCODE;
     else if (state_q == TEST_LOGIC_RESET)
@@ -146,7 +147,7 @@
   end
 
   // bist control, start cleared even with tck stopped
-  always_ff @(posedge tck or negedge trst_n) begin
+  always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n)
       start_q <= 1'b0;
     else if (state_q == TEST_LOGIC_RESET)
@@ -155,7 +156,7 @@
       start_q <= dr_shift_q[13];
   end
 
-  always_ff @(posedge tck) begin
+  always_ff @(negedge tck) begin
     if (state_q == TEST_LOGIC_RESET)
       mask_q <= 13'd0;
     else if (update_dr && instruction_q == BIST_CTRL)
diff -ruN a/tb/ost_tb.sv b/tb/ost_tb.sv
--- a/tb/ost_tb.sv
+++ b/tb/ost_tb.sv
@@ -1296,10 +1296,17 @@
     running = captured[26];
   endtask
 
+  // The core takes a new start bit a few cycles after the falling edge of tck in Update-DR,
+  // where the scan ends, so the links may still be open then. The wait keeps the link monitor
+  // from taking their closing for a reopen, and the run is timed from the write.
+  longint start_written = 0;
+
   task automatic bist_control(input bit start, input logic [12:0] mask);
     logic [63:0] captured;
     tap_instruction(4'b0010);
     tap_data(14, {50'd0, start, mask}, captured);
+    start_written = cycle;
+    if (start) repeat (20) @(negedge core_clk);
   endtask
 
   // test steps
@@ -1543,7 +1550,7 @@
     bit seen_running;
     bist_control(1'b0, mask);
     bist_control(1'b1, mask);
-    start = cycle;
+    start = start_written;
     forget_at_open = 1'b1;
     seen_running = 1'b0;
     cycles = -1;
diff -ruN a/tb/tap_update_bind.sv b/tb/tap_update_bind.sv
--- a/tb/tap_update_bind.sv
+++ b/tb/tap_update_bind.sv
@@ -0,0 +1 @@
+bind tap_controller tap_update_probe u_update_probe (.*);
diff -ruN a/tb/tap_update_probe.sv b/tb/tap_update_probe.sv
--- a/tb/tap_update_probe.sv
+++ b/tb/tap_update_probe.sv
@@ -0,0 +1,88 @@
+`timescale 1ns/1ps
+
+module tap_update_probe (
+  input logic        tck,
+  input logic        trst_n,
+  input logic        tms,
+  input logic [3:0]  state_q,
+  input logic [3:0]  instruction_q,
+  input logic        start_q,
+  input logic [12:0] mask_q,
+  input logic [3:0]  ir_shift_q,
+  input logic [31:0] dr_shift_q
+);
+
+  localparam logic [3:0] TEST_LOGIC_RESET = 4'hf;
+  localparam logic [3:0] UPDATE_DR = 4'h5;
+  localparam logic [3:0] UPDATE_IR = 4'hd;
+  localparam logic [3:0] IDCODE = 4'b0001;
+  localparam logic [3:0] BIST_CTRL = 4'b0010;
+
+  // Registers settle by nonblocking assignment, so each comparison waits this long after
+  // its edge. It is far below half a tck period.
+  localparam realtime SETTLE = 0.01;
+
+  int violations = 0;
+
+  // Checks start at the first trst_n low seen, because the bench may hold trst_n low from
+  // time zero without an edge.
+  bit armed = 1'b0;
+
+  // expected update registers
+  logic [3:0] instruction;
+  logic start;
+  logic [12:0] mask;
+
+  function automatic void violation(input string message);
+    violations++;
+    if (violations <= 20) $error("tap_update_probe: %s (violation %0d)", message, violations);
+  endfunction
+
+  task automatic compare(input string when);
+    if (!armed) return;
+    if (instruction_q !== instruction)
+      violation($sformatf("%s: instruction_q %04b, expected %04b", when, instruction_q, instruction));
+    if (start_q !== start) violation($sformatf("%s: start_q %b, expected %b", when, start_q, start));
+    if (!$isunknown(mask) && mask_q !== mask)
+      violation($sformatf("%s: mask_q %04h, expected %04h", when, mask_q, mask));
+  endtask
+
+  // asynchronous clear
+  always @(negedge trst_n) begin
+    instruction = IDCODE;
+    start = 1'b0;
+    if (!armed) mask = 'x;
+    armed = 1'b1;
+    #(SETTLE);
+    if (!trst_n) compare("trst_n low");
+  end
+
+  // rising edge: no change
+  always @(posedge tck) begin
+    #(SETTLE);
+    compare($sformatf("rising tck edge into state %h", state_q));
+  end
+
+  // falling edge: the table, from the state and shift stages before the edge
+  always @(negedge tck) begin
+    if (!trst_n || state_q == TEST_LOGIC_RESET) begin
+      instruction = IDCODE;
+      start = 1'b0;
+      mask = '0;
+      armed = armed || !trst_n;
+    end else if (state_q == UPDATE_IR) begin
+      instruction = ir_shift_q;
+    end else if (state_q == UPDATE_DR && instruction == BIST_CTRL) begin
+      start = dr_shift_q[13];
+      mask = dr_shift_q[12:0];
+    end
+    #(SETTLE);
+    compare($sformatf("falling tck edge in state %h", state_q));
+  end
+
+  final begin
+    if (!armed) $error("tap_update_probe %m: trst_n never seen low, nothing checked");
+    if (violations != 0) $display("tap_update_probe %m: %0d violations", violations);
+  end
+
+endmodule
diff -ruN a/tb/tap_update_tb.sv b/tb/tap_update_tb.sv
--- a/tb/tap_update_tb.sv
+++ b/tb/tap_update_tb.sv
@@ -0,0 +1,523 @@
+`timescale 1ns/1ps
+
+module tap_update_tb;
+
+  localparam logic [31:0] IDCODE_VALUE = 32'h10057001;
+  localparam logic [3:0] IDCODE = 4'b0001;
+  localparam logic [3:0] BIST_CTRL = 4'b0010;
+  localparam logic [3:0] BIST_STATUS = 4'b0011;
+  localparam logic [3:0] BYPASS = 4'b1111;
+
+  // macros 0 and 5 of group A, 8 and 11 of group B
+  localparam logic [12:0] RUN_MASK = 13'h0921;
+
+  // The start bit crosses a two-flop synchronizer, up to three core edges after the falling
+  // edge of tck, and on an idle block the run controller and the ready flops add a few more.
+  // Twelve cycles leaves margin for that and is still under half a tck period (17 cycles).
+  localparam int START_BOUND = 12;
+
+  // run of two groups, drain, overhead and record initialisation, with margin
+  localparam int RUN_BOUND = 10240 + 256 + 2000;
+
+  // TAP states, as far as the bench follows them
+  typedef enum int {
+    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_SELECT_IR, TAP_CAPTURE, TAP_SHIFT, TAP_EXIT1, TAP_UPDATE_DR,
+    TAP_UPDATE_IR
+  } tap_phase_t;
+
+  // clocks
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
+  logic rpt_ready = 1'b1;
+  logic [127:0] rpt_data;
+  logic md_in_valid = 1'b0;
+  logic [255:0] md_in_data = '0;
+  logic md_out_valid;
+  logic [255:0] md_out_data;
+  logic ring_in_valid = 1'b0;
+  logic [47:0] ring_in_data = '0;
+  logic ring_out_valid;
+  logic [47:0] ring_out_data;
+  logic tms = 1'b1;
+  logic tdi = 1'b0;
+  logic tdo;
+  logic scan_mode = 1'b0;
+  logic scan_en = 1'b0;
+  logic [15:0] scan_in = '0;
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
+    .md_in_valid(md_in_valid),
+    .md_in_data(md_in_data),
+    .md_out_valid(md_out_valid),
+    .md_out_data(md_out_data),
+    .ring_clk(ring_clk),
+    .ring_rst_n(ring_rst_n),
+    .ring_in_valid(ring_in_valid),
+    .ring_in_data(ring_in_data),
+    .ring_out_valid(ring_out_valid),
+    .ring_out_data(ring_out_data),
+    .tck(tck),
+    .trst_n(trst_n),
+    .tms(tms),
+    .tdi(tdi),
+    .tdo(tdo),
+    .scan_mode(scan_mode),
+    .scan_en(scan_en),
+    .scan_in(scan_in),
+    .scan_out(scan_out)
+  );
+
+  longint cycle = 0;
+  int failures = 0;
+  string first_failure = "";
+
+  initial begin
+    void'($value$plusargs("period_ns=%f", core_period));
+    forever #(core_period / 2.0) core_clk = ~core_clk;
+  end
+
+  initial forever #2.5 ring_clk = ~ring_clk;
+
+  bit tck_run = 1'b1;
+
+  initial forever begin
+    #20;
+    if (tck_run) tck = ~tck;
+  end
+
+  always @(posedge core_clk) cycle <= cycle + 1;
+
+  function automatic void fail(input string message);
+    failures++;
+    if (first_failure == "") first_failure = message;
+    $display("BENCH ERROR at %0t ps: %s", $time, message);
+  endfunction
+
+  task automatic finish_bench();
+    if (failures == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL %s (%0d failures)", first_failure, failures);
+      $error("%0d checks failed", failures);
+    end
+    $finish;
+  endtask
+
+  initial begin
+    #400us;
+    fail("watchdog: the bench ran past 400 us");
+    finish_bench();
+  end
+
+  // link watch
+  bit watch_links = 1'b0;
+  realtime link_fall_time = -1.0;
+
+  always @(cli_ready or exc_ready) begin
+    if (watch_links && link_fall_time < 0.0 && (cli_ready !== 1'b1 || exc_ready !== 1'b1)) link_fall_time = $realtime;
+  end
+
+  task automatic arm_link_watch();
+    link_fall_time = -1.0;
+    watch_links = 1'b1;
+  endtask
+
+  // falling edge in Update-DR, for case c
+  bit note_update_fall = 1'b0;
+  realtime update_fall = -1.0;
+
+  always @(negedge tck) begin
+    if (note_update_fall) begin
+      update_fall = $realtime;
+      note_update_fall = 1'b0;
+    end
+  end
+
+  // reports
+  logic [63:0] reports[$];
+
+  always @(posedge core_clk) begin
+    if (rpt_valid === 1'b1 && rpt_ready) begin
+      if (rpt_data[63:60] != 4'd0) reports.push_back(rpt_data[63:0]);
+      if (rpt_data[127:124] != 4'd0) reports.push_back(rpt_data[127:64]);
+    end
+  end
+
+  task automatic wait_cycles(input int count);
+    repeat (count) @(negedge core_clk);
+  endtask
+
+  task automatic wait_open(input int limit);
+    longint start;
+    start = cycle;
+    while (cli_ready !== 1'b1 || exc_ready !== 1'b1) begin
+      @(negedge core_clk);
+      if (cycle - start > limit) begin
+        fail($sformatf("links still shut %0d cycles on", limit));
+        finish_bench();
+      end
+    end
+  endtask
+
+  task automatic send_client(input logic [127:0] beat);
+    @(negedge core_clk);
+    cli_data = beat;
+    cli_valid = 1'b1;
+    @(posedge core_clk);
+    while (cli_ready !== 1'b1) @(posedge core_clk);
+    @(negedge core_clk);
+    cli_valid = 1'b0;
+  endtask
+
+  task automatic send_exchange(input logic [127:0] beat);
+    @(negedge core_clk);
+    exc_data = beat;
+    exc_valid = 1'b1;
+    @(posedge core_clk);
+    while (exc_ready !== 1'b1) @(posedge core_clk);
+    @(negedge core_clk);
+    exc_valid = 1'b0;
+  endtask
+
+  task automatic next_report(input string what, output logic [63:0] report);
+    longint start;
+    start = cycle;
+    while (reports.size() == 0) begin
+      @(negedge core_clk);
+      if (cycle - start > 200) begin
+        fail($sformatf("no report for %s", what));
+        finish_bench();
+      end
+    end
+    report = reports.pop_front();
+  endtask
+
+  // TAP driver
+  tap_phase_t tap_state = TAP_RESET;
+  bit tap_in_ir = 1'b0;
+
+  task automatic tap_step(input logic mode, input logic data, output logic sample);
+    @(negedge tck);
+    sample = tdo;
+    tms = mode;
+    tdi = data;
+    case (tap_state)
+      TAP_RESET: tap_state = mode ? TAP_RESET : TAP_IDLE;
+      TAP_IDLE: tap_state = mode ? TAP_SELECT_DR : TAP_IDLE;
+      TAP_SELECT_DR: begin
+        tap_in_ir = mode;
+        tap_state = mode ? TAP_SELECT_IR : TAP_CAPTURE;
+      end
+      TAP_SELECT_IR: tap_state = mode ? TAP_RESET : TAP_CAPTURE;
+      TAP_CAPTURE: tap_state = mode ? TAP_EXIT1 : TAP_SHIFT;
+      TAP_SHIFT: tap_state = mode ? TAP_EXIT1 : TAP_SHIFT;
+      TAP_EXIT1: tap_state = tap_in_ir ? TAP_UPDATE_IR : TAP_UPDATE_DR;
+      default: tap_state = mode ? TAP_SELECT_DR : TAP_IDLE;
+    endcase
+  endtask
+
+  task automatic tap_idle();
+    logic sample;
+    tap_step(1'b0, 1'b0, sample);
+  endtask
+
+  // One scan, entered from Run-Test/Idle, Update-IR or Update-DR, and left at the negedge
+  // before the rising edge that enters Update. The caller then goes on to Run-Test/Idle
+  // with tap_idle, or straight into another scan.
+  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] value,
+                          output logic [31:0] captured);
+    logic sample;
+    if (tap_state != TAP_IDLE && tap_state != TAP_UPDATE_DR && tap_state != TAP_UPDATE_IR) begin
+      fail("scan started from an unexpected TAP state");
+      finish_bench();
+    end
+    captured = '0;
+    tap_step(1'b1, 1'b0, sample);
+    if (instruction) tap_step(1'b1, 1'b0, sample);
+    tap_step(1'b0, 1'b0, sample);
+    tap_step(1'b0, 1'b0, sample);
+    for (int index = 0; index < length; index++) begin
+      tap_step(index == length - 1, value[index], sample);
+      captured[index] = sample;
+    end
+    tap_step(1'b1, 1'b0, sample);
+  endtask
+
+  task automatic tap_instruction(input logic [3:0] code);
+    logic [31:0] captured;
+    tap_scan(1'b1, 4, {28'd0, code}, captured);
+    if (captured[3:0] !== 4'b0001) fail($sformatf("Capture-IR gave %04b", captured[3:0]));
+  endtask
+
+  task automatic check_capture(input int length, input logic [31:0] expected, input string what);
+    logic [31:0] captured;
+    logic [31:0] keep;
+    keep = (length == 32) ? 32'hFFFFFFFF : ((32'd1 << length) - 1);
+    tap_scan(1'b0, length, expected, captured);
+    if ((captured & keep) !== (expected & keep))
+      fail($sformatf("%s: captured %08h, expected %08h", what, captured & keep, expected & keep));
+  endtask
+
+  task automatic read_status(output logic [12:0] done, output logic [12:0] failed, output logic running);
+    logic [31:0] captured;
+    tap_instruction(BIST_STATUS);
+    tap_idle();
+    tap_scan(1'b0, 27, 32'h0, captured);
+    tap_idle();
+    done = captured[12:0];
+    failed = captured[25:13];
+    running = captured[26];
+  endtask
+
+  task automatic write_control(input bit start, input logic [12:0] mask);
+    logic [31:0] captured;
+    tap_instruction(BIST_CTRL);
+    tap_idle();
+    tap_scan(1'b0, 14, {18'd0, start, mask}, captured);
+    tap_idle();
+  endtask
+
+  // power-up, as the full-chip bench does it
+  task automatic power_on();
+    wait_cycles(11);
+    #(core_period * 0.3);
+    core_rst_n = 1'b1;
+    #7.1;
+    ring_rst_n = 1'b1;
+    #90;
+    trst_n = 1'b1;
+    wait_open(2000);
+    tap_idle();
+  endtask
+
+  // a: an instruction is in force at a Capture-DR reached straight from Update-IR
+  task automatic case_instruction_to_capture();
+    logic [31:0] captured;
+    write_control(1'b0, 13'h1A5C);
+
+    tap_instruction(BIST_CTRL);
+    check_capture(14, 32'h1A5C, "case a, BIST_CTRL straight after Update-IR");
+    tap_instruction(IDCODE);
+    check_capture(32, IDCODE_VALUE, "case a, IDCODE straight after Update-IR");
+    tap_instruction(BIST_STATUS);
+    check_capture(27, 32'h0, "case a, BIST_STATUS straight after Update-IR");
+    tap_instruction(BYPASS);
+    tap_scan(1'b0, 8, 32'hA5, captured);
+    if (captured[7:0] !== 8'h4A) fail($sformatf("case a, BYPASS straight after Update-IR gave %02h", captured[7:0]));
+    tap_instruction(BIST_CTRL);
+    check_capture(14, 32'h1A5C, "case a, BIST_CTRL after BYPASS");
+    tap_instruction(IDCODE);
+    check_capture(32, IDCODE_VALUE, "case a, IDCODE after BIST_CTRL");
+    tap_idle();
+  endtask
+
+  // b: a value written by Update-DR is in force at a Capture-DR reached straight through Select-DR-Scan
+  task automatic case_update_to_capture();
+    logic [31:0] captured;
+    tap_instruction(BIST_CTRL);
+    tap_idle();
+    tap_scan(1'b0, 14, 32'h0333, captured);
+    tap_scan(1'b0, 14, 32'h1CCC, captured);
+    if (captured[13:0] !== 14'h0333) fail($sformatf("case b, BIST_CTRL reads %04h after writing 0333", captured[13:0]));
+    tap_scan(1'b0, 14, {18'd0, 1'b0, RUN_MASK}, captured);
+    if (captured[13:0] !== 14'h1CCC) fail($sformatf("case b, BIST_CTRL reads %04h after writing 1ccc", captured[13:0]));
+    tap_scan(1'b0, 14, {18'd0, 1'b0, RUN_MASK}, captured);
+    if (captured[13:0] !== {1'b0, RUN_MASK})
+      fail($sformatf("case b, BIST_CTRL reads %04h after writing %04h", captured[13:0], {1'b0, RUN_MASK}));
+    tap_idle();
+  endtask
+
+  // c: a start written by Update-DR takes effect after the falling edge in Update-DR
+  task automatic case_start_timing();
+    logic [31:0] captured;
+    logic [12:0] done;
+    logic [12:0] failed;
+    logic running;
+    wait_open(2000);
+    tap_instruction(BIST_CTRL);
+    tap_idle();
+    arm_link_watch();
+    tap_scan(1'b0, 14, {18'd0, 1'b1, RUN_MASK}, captured);
+
+    // The capture scan starts at the falling edge in Update-DR and goes straight to
+    // Select-DR-Scan. A process of its own notes that edge, and the links are judged
+    // against it once the scan is done, far past the bound.
+    @(posedge tck);
+    if (link_fall_time >= 0.0) fail("case c, links shut before the rising edge that enters Update-DR");
+    note_update_fall = 1'b1;
+    check_capture(14, {18'd0, 1'b1, RUN_MASK}, "case c, BIST_CTRL straight after the start");
+    if (link_fall_time >= 0.0 && link_fall_time <= update_fall)
+      fail($sformatf("case c, links shut %.3f ns before the falling edge in Update-DR", update_fall - link_fall_time));
+    else if (link_fall_time < 0.0 || link_fall_time - update_fall > START_BOUND * core_period)
+      fail($sformatf("case c, links still open %0d core cycles after the falling edge in Update-DR", START_BOUND));
+    else
+      $display("case c: links shut %.3f ns (%.1f core cycles) after the falling edge in Update-DR",
+               link_fall_time - update_fall, (link_fall_time - update_fall) / core_period);
+    watch_links = 1'b0;
+    tap_idle();
+
+    // the run ends with the links open again
+    wait_cycles(50);
+    if (cli_ready !== 1'b0 || exc_ready !== 1'b0) fail("case c, links open while BIST runs");
+    wait_open(RUN_BOUND);
+    read_status(done, failed, running);
+    if (done !== RUN_MASK) fail($sformatf("case c, BIST_STATUS done %04h, expected %04h", done, RUN_MASK));
+    if (failed !== 13'h0) fail($sformatf("case c, BIST_STATUS fail %04h with fault-free macros", failed));
+    if (running !== 1'b0) fail("case c, BIST_STATUS shows running after the links reopened");
+
+    // clearing start clears done
+    write_control(1'b0, RUN_MASK);
+    read_status(done, failed, running);
+    if (done !== 13'h0 || failed !== 13'h0) fail($sformatf("case c, clearing start left done %04h fail %04h", done, failed));
+  endtask
+
+  // d: a TAP reset between the rising edge into Update-DR and the falling edge after it
+  task automatic case_reset_in_update();
+    logic [63:0] report;
+    logic [63:0] client_id;
+    logic [63:0] exchange_id;
+    logic [15:0] handle;
+    logic [31:0] captured;
+    logic [12:0] done;
+    logic [12:0] failed;
+    logic running;
+    logic sample;
+    realtime update_rise;
+    client_id = 64'h0123_4567_89AB_CDEF;
+    exchange_id = 64'hFEDC_0000_0000_0042;
+
+    // a live order
+    wait_open(2000);
+    reports.delete();
+    send_client({3'd0, 1'b0, 20'd100, 8'd0, 32'd5000, client_id});
+    next_report("case d, new order", report);
+    if (report[63:60] != 4'd1) fail($sformatf("case d, new order reported %016h", report));
+    handle = report[59:44];
+    send_exchange({3'd0, 20'd0, 25'd0, handle, exchange_id});
+    next_report("case d, ack", report);
+    if (report[63:60] != 4'd4) fail($sformatf("case d, ack reported %016h", report));
+
+    // start written, then trst_n low before the falling edge in Update-DR
+    tap_instruction(BIST_CTRL);
+    tap_idle();
+    arm_link_watch();
+    tap_scan(1'b0, 14, {18'd0, 1'b1, RUN_MASK}, captured);
+    @(posedge tck);
+    update_rise = $realtime;
+    #10;
+    trst_n = 1'b0;
+    @(negedge tck);
+    #5;
+    trst_n = 1'b1;
+    tap_state = TAP_RESET;
+
+    // Two ones on tms (the one still set and one more) keep Test-Logic-Reset but would take
+    // Run-Test/Idle or Update-DR to Select-IR-Scan, so the IDCODE capture below also shows
+    // that the reset left the controller in Test-Logic-Reset.
+    tap_step(1'b1, 1'b0, sample);
+    tap_step(1'b0, 1'b0, sample);
+    check_capture(32, IDCODE_VALUE, "case d, IDCODE after the TAP reset");
+    tap_idle();
+    tap_instruction(BIST_CTRL);
+    check_capture(14, 32'h0, "case d, BIST_CTRL after the TAP reset");
+    tap_idle();
+    read_status(done, failed, running);
+    if (done !== 13'h0 || failed !== 13'h0 || running !== 1'b0)
+      fail($sformatf("case d, BIST_STATUS done %04h fail %04h running %0d after the TAP reset", done, failed, running));
+
+    if (link_fall_time >= 0.0)
+      fail($sformatf("case d, links shut %.3f ns after the rising edge that entered Update-DR", link_fall_time - update_rise));
+    watch_links = 1'b0;
+
+    // the order is still live
+    reports.delete();
+    wait_open(RUN_BOUND);
+    send_exchange({3'd4, 20'd10, 25'd0, 16'd0, exchange_id});
+    next_report("case d, fill", report);
+    if (report[63:60] != 4'd5 || report[43:24] != 20'd10 || report[23:0] != 24'd90)
+      fail($sformatf("case d, fill after the TAP reset reported %016h, the order was forgotten", report));
+  endtask
+
+  // e: trst_n alone clears the start bit, with tck stopped
+  task automatic case_reset_without_tck();
+    logic [12:0] done;
+    logic [12:0] failed;
+    logic running;
+    longint start;
+    write_control(1'b0, RUN_MASK);
+    write_control(1'b1, RUN_MASK);
+    start = cycle;
+    while (cli_ready === 1'b1 || exc_ready === 1'b1) begin
+      @(negedge core_clk);
+      if (cycle - start > 2000) begin
+        fail("case e, BIST did not start");
+        finish_bench();
+      end
+    end
+    wait_cycles(200);
+
+    @(negedge tck);
+    tck_run = 1'b0;
+    #50;
+    start = cycle;
+    trst_n = 1'b0;
+    #30;
+    trst_n = 1'b1;
+
+    // abort, record initialisation and margin
+    while (cli_ready !== 1'b1 || exc_ready !== 1'b1) begin
+      @(negedge core_clk);
+      if (cycle - start > 1000) begin
+        fail("case e, links still shut 1000 cycles after trst_n with tck stopped");
+        break;
+      end
+    end
+    if (cycle - start < 256) fail($sformatf("case e, links open %0d cycles after the abort, before the record initialisation",
+                                            cycle - start));
+    $display("case e: links open %0d core cycles after trst_n fell with tck stopped", cycle - start);
+    if (tck !== 1'b0) fail("case e, tck moved while stopped");
+    tck_run = 1'b1;
+    tap_state = TAP_RESET;
+    tap_idle();
+    read_status(done, failed, running);
+    if (done !== 13'h0 || running !== 1'b0)
+      fail($sformatf("case e, BIST_STATUS done %04h running %0d after a TAP reset with tck stopped", done, running));
+  endtask
+
+  initial begin
+    power_on();
+    case_instruction_to_capture();
+    case_update_to_capture();
+    case_start_timing();
+    case_reset_in_update();
+    case_reset_without_tck();
+    finish_bench();
+  end
+
+endmodule
