diff -ruN a/rtl/ost.sv b/rtl/ost.sv
--- a/rtl/ost.sv
+++ b/rtl/ost.sv
@@ -27,6 +27,7 @@
   input  logic [47:0]  ring_in_data,
   output logic         ring_out_valid,
   output logic [47:0]  ring_out_data,
+  input  logic [1:0]   ring_node_select,
 
   input  logic         tck,
   input  logic         trst_n,
@@ -457,6 +458,7 @@
     .ring_in_data    (ring_in_data),
     .ring_out_valid  (ring_out_valid),
     .ring_out_data   (ring_out_data),
+    .node_select     (ring_node_select),
     .reg_request     (reg_request),
     .reg_write       (reg_write),
     .reg_number      (reg_number),
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -25,7 +25,7 @@
   input  logic [3:0]  forward_used
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4f53_5401;
+  localparam logic [31:0] ID_VALUE = 32'h4f53_5402;
 
   localparam int COUNTERS = 4;
 
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -6,6 +6,7 @@
   input  logic [47:0] ring_in_data,
   output logic        ring_out_valid,
   output logic [47:0] ring_out_data,
+  input  logic [1:0]  node_select,
 
   output logic        reg_request,
   output logic        reg_write,
@@ -17,6 +18,8 @@
 
   localparam logic [7:0] NODE_ADDRESS = 8'h2a;
 
+  logic [7:0]  address;
+
   logic        acknowledge;
   logic        busy_q;
   logic        request_q;
@@ -42,8 +45,9 @@
     .q   (acknowledge)
   );
 
-  // frame decode
-  assign for_node  = ring_in_valid && ring_in_data[47:40] == NODE_ADDRESS && !ring_in_data[38];
+  // frame decode, the select is tied at the chip
+  assign address   = NODE_ADDRESS ^ {6'd0, node_select};
+  assign for_node  = ring_in_valid && ring_in_data[47:40] == address && !ring_in_data[38];
   assign take      = for_node && !busy_q;
   assign refuse    = for_node && busy_q;
   assign slot_free = !ring_in_valid || take;
diff -ruN a/rtl/tap_controller.sv b/rtl/tap_controller.sv
--- a/rtl/tap_controller.sv
+++ b/rtl/tap_controller.sv
@@ -34,7 +34,7 @@
   localparam logic [3:0]  IDCODE      = 4'b0001;
   localparam logic [3:0]  BIST_CTRL   = 4'b0010;
   localparam logic [3:0]  BIST_STATUS = 4'b0011;
-  localparam logic [31:0] ID_VALUE    = 32'h1005_7001;
+  localparam logic [31:0] ID_VALUE    = 32'h2005_7001;
 
   tap_state_t  state_q;
   tap_state_t  state_next;
diff -ruN a/tb/ost_tb.sv b/tb/ost_tb.sv
--- a/tb/ost_tb.sv
+++ b/tb/ost_tb.sv
@@ -2,8 +2,8 @@
 
 module ost_tb;
 
-  localparam logic [31:0] ID_VALUE = 32'h4F535401;
-  localparam logic [31:0] IDCODE_VALUE = 32'h10057001;
+  localparam logic [31:0] ID_VALUE = 32'h4F535402;
+  localparam logic [31:0] IDCODE_VALUE = 32'h20057001;
   localparam logic [7:0] NODE = 8'h2A;
   localparam int INIT_CYCLES = 256;
 
@@ -124,6 +124,7 @@
     .ring_in_data(ring_in_data),
     .ring_out_valid(ring_out_valid),
     .ring_out_data(ring_out_data),
+    .ring_node_select(2'b00),
     .tck(tck),
     .trst_n(trst_n),
     .tms(tms),
diff -ruN a/tb/ring_chain_tb.sv b/tb/ring_chain_tb.sv
--- a/tb/ring_chain_tb.sv
+++ b/tb/ring_chain_tb.sv
@@ -0,0 +1,461 @@
+`timescale 1ns/1ps
+
+module ring_chain_tb;
+
+`ifdef RING_SELECT_ABSENT
+  localparam logic [31:0] ID_VALUE = 32'h4F535401;
+  localparam logic [31:0] IDCODE_VALUE = 32'h10057001;
+`else
+  localparam logic [31:0] ID_VALUE = 32'h4F535402;
+  localparam logic [31:0] IDCODE_VALUE = 32'h20057001;
+`endif
+
+  localparam int NODES = 4;
+  localparam logic [7:0] BASE_ADDRESS = 8'h2A;
+  localparam logic [4:0] R_ID = 5'd0;
+  localparam logic [4:0] R_CONTROL = 5'd1;
+
+  // ring cycles allowed for one access, far above the round trip through four nodes
+  localparam int ACCESS_CYCLES = 24;
+
+  // clocks
+  real core_period = 1.176;
+  logic core_clk = 1'b0;
+  logic ring_clk = 1'b0;
+  logic tck = 1'b0;
+
+  initial forever #(core_period / 2.0) core_clk = ~core_clk;
+  initial forever #2.5 ring_clk = ~ring_clk;
+  initial forever #20 tck = ~tck;
+
+  // per-instance pins
+  logic [NODES-1:0] core_rst_n = '0;
+  logic [NODES-1:0] ring_rst_n = '0;
+  logic [NODES-1:0] trst_n = '0;
+  logic [NODES-1:0] tms = '1;
+  logic [NODES-1:0] tdi = '0;
+  wire [NODES-1:0] tdo;
+  wire [NODES-1:0] cli_ready;
+  wire [NODES-1:0] exc_ready;
+  wire [NODES-1:0] rpt_valid;
+  wire [127:0] rpt_data [NODES];
+  wire [NODES-1:0] md_out_valid;
+  wire [255:0] md_out_data [NODES];
+  wire [15:0] scan_out [NODES];
+
+  // ring, hop n is the input of instance n and hop NODES the end of the chain
+  logic ring_in_valid = 1'b0;
+  logic [47:0] ring_in_data = '0;
+  wire [NODES:0] hop_valid;
+  wire [47:0] hop_data [NODES+1];
+
+  assign hop_valid[0] = ring_in_valid;
+  assign hop_data[0] = ring_in_data;
+
+  for (genvar node = 0; node < NODES; node++) begin : chain
+    ost dut (
+      .core_clk(core_clk),
+      .core_rst_n(core_rst_n[node]),
+      .cli_valid(1'b0),
+      .cli_ready(cli_ready[node]),
+      .cli_data(128'd0),
+      .exc_valid(1'b0),
+      .exc_ready(exc_ready[node]),
+      .exc_data(128'd0),
+      .rpt_valid(rpt_valid[node]),
+      .rpt_ready(1'b1),
+      .rpt_data(rpt_data[node]),
+      .md_in_valid(1'b0),
+      .md_in_data(256'd0),
+      .md_out_valid(md_out_valid[node]),
+      .md_out_data(md_out_data[node]),
+      .ring_clk(ring_clk),
+      .ring_rst_n(ring_rst_n[node]),
+      .ring_in_valid(hop_valid[node]),
+      .ring_in_data(hop_data[node]),
+      .ring_out_valid(hop_valid[node + 1]),
+      .ring_out_data(hop_data[node + 1]),
+`ifndef RING_SELECT_ABSENT
+      .ring_node_select(2'(node)),
+`endif
+      .tck(tck),
+      .trst_n(trst_n[node]),
+      .tms(tms[node]),
+      .tdi(tdi[node]),
+      .tdo(tdo[node]),
+      .scan_mode(1'b0),
+      .scan_en(1'b0),
+      .scan_in(16'd0),
+      .scan_out(scan_out[node])
+    );
+  end
+
+  // results
+  int failures = 0;
+  string first_failure = "";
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
+    #200us;
+    fail("watchdog: the bench ran past 200 us");
+    finish_bench();
+  end
+
+  function automatic logic [7:0] address_of(input int node);
+    return BASE_ADDRESS ^ 8'(node);
+  endfunction
+
+  // ring monitor, sampling every hop at the edge that its receiver uses
+  typedef struct {
+    int hop;
+    logic [47:0] data;
+    longint at;
+  } sighting_t;
+
+  sighting_t seen[$];
+  longint ring_cycle = 0;
+  bit judge_ring = 1'b0;
+
+  always @(posedge ring_clk) begin
+    sighting_t sighting;
+    for (int hop = 0; hop <= NODES; hop++) begin
+      if (hop_valid[hop] === 1'b1) begin
+        sighting.hop = hop;
+        sighting.data = hop_data[hop];
+        sighting.at = ring_cycle;
+        seen.push_back(sighting);
+      end else if (judge_ring && hop_valid[hop] !== 1'b0) begin
+        fail($sformatf("ring valid at hop %0d is %b", hop, hop_valid[hop]));
+      end
+    end
+    ring_cycle++;
+  end
+
+  function automatic int count_at(input int hop);
+    int count = 0;
+    foreach (seen[index]) if (seen[index].hop == hop) count++;
+    return count;
+  endfunction
+
+  function automatic int count_frame(input int hop, input logic [47:0] frame);
+    int count = 0;
+    foreach (seen[index]) if (seen[index].hop == hop && seen[index].data === frame) count++;
+    return count;
+  endfunction
+
+  function automatic bit is_response(input logic [47:0] frame, input logic [47:0] request);
+    return frame[47:39] === request[47:39] && frame[38] === 1'b1 && frame[36:32] === request[36:32];
+  endfunction
+
+  function automatic bit find_response(input int hop, input logic [47:0] request, output sighting_t found);
+    foreach (seen[index]) begin
+      if (seen[index].hop == hop && is_response(seen[index].data, request)) begin
+        found = seen[index];
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // frame sampled on hop 0 at ring edge at_edge, or at the next edge if that has passed
+  task automatic send_frame(input logic [47:0] frame, input longint at_edge, output longint sent_at);
+    @(negedge ring_clk);
+    while (ring_cycle < at_edge) @(negedge ring_clk);
+    sent_at = ring_cycle;
+    ring_in_valid = 1'b1;
+    ring_in_data = frame;
+    @(negedge ring_clk);
+    ring_in_valid = 1'b0;
+    ring_in_data = '0;
+  endtask
+
+  // which instance took a request off the ring, judged from every hop
+  int answered_by[NODES];
+  bit mapped[NODES];
+
+  task automatic judge_access(input int node, input logic [47:0] request, input longint sent_at, input string what,
+                              output logic [31:0] result, output bit good);
+    int reach;
+    int responder;
+    string outcome;
+    string label;
+    sighting_t response;
+    sighting_t previous;
+    sighting_t found;
+    good = 1'b0;
+    result = '0;
+    label = $sformatf("%s at address %02h", what, address_of(node));
+
+    reach = 0;
+    for (int hop = 0; hop <= NODES; hop++) if (count_frame(hop, request) != 0) reach = hop;
+    responder = -1;
+    if (reach == NODES) begin
+      outcome = "passed through all four instances unanswered";
+    end else if (find_response(reach + 1, request, found)) begin
+      responder = reach;
+      outcome = $sformatf("answered by instance %0d", reach);
+    end else begin
+      outcome = $sformatf("lost in instance %0d", reach);
+    end
+    if (!mapped[node]) begin
+      answered_by[node] = responder;
+      mapped[node] = 1'b1;
+    end
+    if (responder != node) begin
+      fail($sformatf("%s: %s, expected instance %0d (select %0d)", label, outcome, node, node));
+      return;
+    end
+
+    // the request up to its node, the response from there on, one frame per hop
+    for (int hop = 1; hop <= NODES; hop++) begin
+      if (count_at(hop) != 1) fail($sformatf("%s: %0d frames at the output of instance %0d", label, count_at(hop), hop - 1));
+    end
+    for (int hop = 1; hop <= node; hop++) begin
+      foreach (seen[index]) begin
+        if (seen[index].hop == hop && (seen[index].data !== request || seen[index].at != sent_at + hop))
+          fail($sformatf("%s: instance %0d forwarded %012h in ring cycle %0d, expected %012h in cycle %0d", label, hop - 1,
+                         seen[index].data, seen[index].at, request, sent_at + hop));
+      end
+    end
+    void'(find_response(node + 1, request, previous));
+    for (int hop = node + 2; hop <= NODES; hop++) begin
+      if (!find_response(hop, request, response) || response.data !== previous.data || response.at != previous.at + 1)
+        fail($sformatf("%s: response from instance %0d not forwarded unchanged by instance %0d", label, node, hop - 1));
+      previous = response;
+    end
+
+    response = previous;
+    if (response.data[37] !== 1'b0) fail($sformatf("%s: response %012h has the error bit set", label, response.data));
+    else if (request[39] && response.data[31:0] !== request[31:0])
+      fail($sformatf("%s: write response %012h changed the data", label, response.data));
+    else good = 1'b1;
+    result = response.data[31:0];
+  endtask
+
+  task automatic ring_access(input int node, input bit write, input logic [4:0] number, input logic [31:0] value,
+                             input string what, output logic [31:0] result, output bit good);
+    logic [47:0] request;
+    longint sent_at;
+    request = {address_of(node), write, 1'b0, 1'b0, number, value};
+    seen.delete();
+    send_frame(request, 0, sent_at);
+    while (ring_cycle < sent_at + ACCESS_CYCLES) @(negedge ring_clk);
+    judge_access(node, request, sent_at, what, result, good);
+  endtask
+
+  // registers, with the value each instance must hold
+  logic [1:0] control[NODES];
+
+  task automatic expect_register(input int node, input logic [4:0] number, input logic [31:0] value, input string what);
+    logic [31:0] result;
+    bit good;
+    ring_access(node, 1'b0, number, 32'h0, $sformatf("read %s", what), result, good);
+    if (good && result !== value)
+      fail($sformatf("read %s at address %02h: instance %0d returned %08h, expected %08h", what, address_of(node), node,
+                     result, value));
+  endtask
+
+  task automatic write_control(input int node, input logic [1:0] value);
+    logic [31:0] result;
+    bit good;
+    ring_access(node, 1'b1, R_CONTROL, {30'd0, value}, $sformatf("write CONTROL %0d", value), result, good);
+    control[node] = value;
+  endtask
+
+  task automatic check_controls(input string when);
+    for (int node = 0; node < NODES; node++) expect_register(node, R_CONTROL, {30'd0, control[node]}, "CONTROL");
+    repeat (20) @(negedge core_clk);
+    for (int node = 0; node < NODES; node++) begin
+      if (cli_ready[node] !== control[node][0] || exc_ready[node] !== control[node][1])
+        fail($sformatf("instance %0d %s: cli_ready %b exc_ready %b with CONTROL %0d", node, when, cli_ready[node],
+                       exc_ready[node], control[node]));
+    end
+  endtask
+
+  // TAP, one instance at a time while the others stay in Test-Logic-Reset
+  task automatic tap_step(input int node, input logic mode, input logic data, output logic sample);
+    @(negedge tck);
+    sample = tdo[node];
+    tms[node] = mode;
+    tdi[node] = data;
+  endtask
+
+  task automatic check_idcode(input int node);
+    logic sample;
+    logic [31:0] captured;
+
+    // Test-Logic-Reset, Run-Test/Idle, Select-DR-Scan, Capture-DR, Shift-DR
+    tap_step(node, 1'b0, 1'b0, sample);
+    tap_step(node, 1'b1, 1'b0, sample);
+    tap_step(node, 1'b0, 1'b0, sample);
+    tap_step(node, 1'b0, 1'b0, sample);
+    for (int index = 0; index < 32; index++) begin
+      tap_step(node, index == 31, 1'b0, sample);
+      captured[index] = sample;
+    end
+    tap_step(node, 1'b1, 1'b0, sample);
+    tap_step(node, 1'b0, 1'b0, sample);
+
+    if (captured !== IDCODE_VALUE)
+      fail($sformatf("instance %0d IDCODE from Test-Logic-Reset reads %08h, expected %08h", node, captured, IDCODE_VALUE));
+  endtask
+
+  // start-up
+  task automatic power_on();
+    longint waited;
+    repeat (11) @(negedge core_clk);
+    #(core_period * 0.3);
+    core_rst_n = '1;
+    #7.1;
+    ring_rst_n = '1;
+    #90;
+    trst_n = '1;
+
+    waited = 0;
+    while ((cli_ready & exc_ready) !== '1) begin
+      @(negedge core_clk);
+      if (++waited > 2000) begin
+        fail($sformatf("links still shut 2000 cycles after reset (cli_ready %b, exc_ready %b)", cli_ready, exc_ready));
+        finish_bench();
+      end
+    end
+    for (int node = 0; node < NODES; node++) control[node] = 2'b11;
+    repeat (2) @(negedge ring_clk);
+    judge_ring = 1'b1;
+  endtask
+
+  // unused addresses and responses, back to back
+  task automatic pass_through();
+    logic [47:0] frames[$];
+    longint first_at;
+    int count;
+
+    frames.push_back({8'h2C, 1'b1, 1'b0, 1'b0, R_CONTROL, 32'h0});
+    frames.push_back({8'h6A, 1'b0, 1'b0, 1'b0, R_ID, 32'h0});
+    frames.push_back({8'hD5, 1'b1, 1'b0, 1'b0, R_CONTROL, 32'h3});
+    for (int node = 0; node < NODES; node++) begin
+      frames.push_back({address_of(node), 1'b1, 1'b1, 1'b0, R_CONTROL, {30'd0, ~control[node]}});
+      frames.push_back({address_of(node), 1'b0, 1'b1, 1'b1, R_ID, 32'h5A00_0000 | 32'(node)});
+    end
+
+    seen.delete();
+    @(negedge ring_clk);
+    first_at = ring_cycle;
+    foreach (frames[index]) begin
+      ring_in_valid = 1'b1;
+      ring_in_data = frames[index];
+      @(negedge ring_clk);
+    end
+    ring_in_valid = 1'b0;
+    ring_in_data = '0;
+    repeat (NODES + 8) @(negedge ring_clk);
+
+    for (int hop = 1; hop <= NODES; hop++) begin
+      count = 0;
+      foreach (seen[index]) begin
+        if (seen[index].hop != hop) continue;
+        if (count >= frames.size() || seen[index].data !== frames[count] || seen[index].at != first_at + count + hop)
+          fail($sformatf("passing frames: instance %0d sent %012h in ring cycle %0d, expected %012h in cycle %0d", hop - 1,
+                         seen[index].data, seen[index].at, count < frames.size() ? frames[count] : 48'h0,
+                         first_at + count + hop));
+        count++;
+      end
+      if (count != frames.size())
+        fail($sformatf("passing frames: instance %0d sent %0d of %0d frames", hop - 1, count, frames.size()));
+    end
+    check_controls("after passing frames");
+  endtask
+
+  // A ring reset of one instance while the rest run. Its release is timed so that a request
+  // to that instance arrives in the first cycle after the node's reset synchronizer lets go,
+  // on the third ring edge after the release. The request is sent ahead by one cycle per hop.
+  task automatic ring_reset_access(input int node);
+    logic [47:0] request;
+    longint release_edge;
+    longint sent_at;
+    logic [31:0] result;
+    bit good;
+    bit on_time;
+
+    @(negedge ring_clk);
+    #1.3;
+    ring_rst_n[node] = 1'b0;
+
+    // a passing frame dies in the held node
+    seen.delete();
+    send_frame({8'h2C, 1'b0, 1'b0, 1'b0, R_ID, 32'h0}, 0, sent_at);
+    repeat (NODES + 4) @(negedge ring_clk);
+    for (int hop = node + 1; hop <= NODES; hop++)
+      if (count_at(hop) != 0) fail($sformatf("instance %0d sent a frame while in ring reset", hop - 1));
+
+    seen.delete();
+    @(negedge ring_clk);
+    release_edge = ring_cycle + 3;
+    request = {address_of(node), 1'b0, 1'b0, 1'b0, R_CONTROL, 32'h0};
+    fork
+      begin
+        while (ring_cycle < release_edge) @(negedge ring_clk);
+        #0.5;
+        ring_rst_n[node] = 1'b1;
+      end
+      send_frame(request, release_edge + 2 - node, sent_at);
+    join
+    while (ring_cycle < sent_at + ACCESS_CYCLES) @(negedge ring_clk);
+
+    on_time = 1'b0;
+    foreach (seen[index]) begin
+      if (seen[index].hop == node && seen[index].data === request && seen[index].at == release_edge + 2) on_time = 1'b1;
+    end
+    if (!on_time) fail($sformatf("ring reset of instance %0d: the request missed the first cycle out of reset", node));
+    judge_access(node, request, sent_at, $sformatf("read CONTROL right after the ring reset of instance %0d", node), result,
+                 good);
+    if (good && result !== {30'd0, control[node]})
+      fail($sformatf("instance %0d CONTROL reads %08h right after its ring reset, expected %08h", node, result,
+                     {30'd0, control[node]}));
+  endtask
+
+  initial begin
+    string map;
+    power_on();
+
+    for (int node = 0; node < NODES; node++) check_idcode(node);
+
+    for (int node = 0; node < NODES; node++) expect_register(node, R_ID, ID_VALUE, "ID");
+    for (int round = 0; round < 2; round++) begin
+      for (int node = 0; node < NODES; node++) begin
+        write_control(node, 2'(node + round));
+        check_controls($sformatf("after writing CONTROL at address %02h", address_of(node)));
+      end
+    end
+
+    pass_through();
+
+    for (int node = 0; node < NODES; node++) ring_reset_access(node);
+    check_controls("after the ring resets");
+
+    map = "ring map:";
+    for (int node = 0; node < NODES; node++) begin
+      if (answered_by[node] < 0) map = {map, $sformatf(" %02h unanswered", address_of(node))};
+      else map = {map, $sformatf(" %02h to instance %0d", address_of(node), answered_by[node])};
+      if (node < NODES - 1) map = {map, ","};
+    end
+    $display("%s", map);
+    finish_bench();
+  end
+
+endmodule
diff -ruN a/tb/tap_update_tb.sv b/tb/tap_update_tb.sv
--- a/tb/tap_update_tb.sv
+++ b/tb/tap_update_tb.sv
@@ -2,7 +2,7 @@
 
 module tap_update_tb;
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h10057001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h20057001;
   localparam logic [3:0] IDCODE = 4'b0001;
   localparam logic [3:0] BIST_CTRL = 4'b0010;
   localparam logic [3:0] BIST_STATUS = 4'b0011;
@@ -82,6 +82,7 @@
     .ring_in_data(ring_in_data),
     .ring_out_valid(ring_out_valid),
     .ring_out_data(ring_out_data),
+    .ring_node_select(2'b00),
     .tck(tck),
     .trst_n(trst_n),
     .tms(tms),
