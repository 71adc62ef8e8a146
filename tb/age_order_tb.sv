`timescale 1ns/1ps

module age_order_tb;

  `include "ost_model.svh"

  localparam longint WATCHDOG_CYCLES = 40000;

  real core_period = 1.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b1;

  logic cli_valid = 1'b0;
  logic cli_ready;
  logic [127:0] cli_data = '0;
  logic exc_valid = 1'b0;
  logic exc_ready;
  logic [127:0] exc_data = '0;
  logic rpt_valid;
  logic [127:0] rpt_data;
  logic md_out_valid;
  logic [255:0] md_out_data;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic tdo;
  logic [15:0] scan_out;

  ost dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cli_valid(cli_valid),
    .cli_ready(cli_ready),
    .cli_data(cli_data),
    .exc_valid(exc_valid),
    .exc_ready(exc_ready),
    .exc_data(exc_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(1'b1),
    .rpt_data(rpt_data),
    .md_in_valid(1'b0),
    .md_in_data(256'd0),
    .md_out_valid(md_out_valid),
    .md_out_data(md_out_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_data(48'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_node_select(2'b00),
    .tck(1'b0),
    .trst_n(trst_n),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  longint cycle = 0;
  int failures = 0;
  longint reports = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial forever #2.5 ring_clk = ~ring_clk;

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 30) $display("BENCH ERROR at cycle %0d (%0t ps): %s", cycle, $time, message);
  endfunction

  task automatic finish_bench();
    $display("run age_order: %0d cycles, %0d reports", cycle, reports);
    if (failures == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d failures)", failures);
      $error("%0d checks failed", failures);
    end
    $finish;
  endtask

  task automatic stop(input string message);
    failures++;
    $display("BENCH ERROR at cycle %0d (%0t ps): %s", cycle, $time, message);
    finish_bench();
  endtask

  initial begin
    wait (cycle > WATCHDOG_CYCLES);
    stop("watchdog");
  end

  Model model = new;

  // link traffic, one beat an event
  logic [127:0] client_beats[$];
  longint client_at[$];
  logic [127:0] exchange_beats[$];
  longint exchange_at[$];
  logic [127:0] client_flight[$];
  logic [127:0] exchange_flight[$];
  bit cli_transfer = 1'b0;
  bit exc_transfer = 1'b0;

  function automatic void push_client(input longint at, input logic [127:0] beat);
    client_beats.push_back(beat);
    client_at.push_back(at);
  endfunction

  function automatic void push_exchange(input longint at, input logic [127:0] beat);
    exchange_beats.push_back(beat);
    exchange_at.push_back(at);
  endfunction

  function automatic void check_report(input logic [63:0] seen);
    bit client_stream;
    logic [127:0] beat;
    logic [63:0] expected;
    client_stream = (seen[63:60] == ERROR) ? !seen[55] : (seen[63:60] <= REPLACE_SENT);
    model.now = cycle;
    reports++;
    if (client_stream ? client_flight.size() == 0 : exchange_flight.size() == 0) begin
      fail($sformatf("report %016h with no event outstanding", seen));
      return;
    end
    if (client_stream) begin
      beat = client_flight.pop_front();
      expected = model.apply_client(beat, beat);
    end else begin
      beat = exchange_flight.pop_front();
      expected = model.apply_exchange(beat);
    end
    if (seen != expected)
      fail($sformatf("%s event %032h: expected %016h, seen %016h", client_stream ? "client" : "exchange",
                     beat, expected, seen));
  endfunction

  always @(negedge core_clk) begin
    if (cli_transfer) begin
      client_flight.push_back(client_beats.pop_front());
      void'(client_at.pop_front());
    end
    if (exc_transfer) begin
      exchange_flight.push_back(exchange_beats.pop_front());
      void'(exchange_at.pop_front());
    end

    if (core_rst_n && rpt_valid === 1'b1) begin
      if (rpt_data[63:60] == 0) fail($sformatf("report beat %032h with an empty first slot", rpt_data));
      else begin
        check_report(rpt_data[63:0]);
        if (rpt_data[127:124] != 0) check_report(rpt_data[127:64]);
      end
    end

    cli_valid = client_beats.size() != 0 && cycle >= client_at[0];
    cli_data = cli_valid ? client_beats[0] : '0;
    exc_valid = exchange_beats.size() != 0 && cycle >= exchange_at[0];
    exc_data = exc_valid ? exchange_beats[0] : '0;
    cli_transfer = cli_valid && cli_ready === 1'b1 && core_rst_n;
    exc_transfer = exc_valid && exc_ready === 1'b1 && core_rst_n;
  end

  // orders of record bank 0, which is set[1:0] of the client ID
  longint id_count = 0;

  function automatic logic [63:0] bank_zero_id();
    id_count++;
    return Frame::id_in_set({id_count[5:0], 2'b00}, {8'hA9, 16'h0, id_count[31:0]});
  endfunction

  function automatic logic [127:0] new_beat(input logic [63:0] key);
    return Frame::client_word(C_NEW, key, 20'd30, 32'(key[31:0] * 5));
  endfunction

  function automatic logic [127:0] cancel_beat(input logic [63:0] key);
    return Frame::client_word(C_CANCEL, key, 20'd0, 32'h0);
  endfunction

  function automatic logic [127:0] ack_beat(input logic [63:0] key);
    id_count++;
    return Frame::exchange_beat(X_ACK, 20'd0, model.handle_of(key), {8'hE5, 24'h0, id_count[31:0]});
  endfunction

  // the idle tail lets every bank drain the forwarding buffer
  task automatic settle();
    longint start;
    start = cycle;
    while (client_beats.size() != 0 || exchange_beats.size() != 0 || client_flight.size() != 0 ||
           exchange_flight.size() != 0) begin
      @(negedge core_clk);
      if (cycle - start > 5000) stop("traffic did not settle");
    end
    repeat (40) @(negedge core_clk);
  endtask

  task automatic wait_open();
    longint start;
    start = cycle;
    while (cli_ready !== 1'b1 || exc_ready !== 1'b1) begin
      @(negedge core_clk);
      if (cycle - start > 2000) stop("links never opened");
    end
  endtask

  // Nine cancels on bank 0 take buffer entries 11 down to 3, and their reads keep the bank
  // from draining. The new order then meets the ack in stage 3, so the client takes entry 2 and
  // the exchange entry 0 in one cycle. The tenth cancel holds the drain for one more cycle, or
  // entry 11 would be free when they are taken. The ack is also offered up to two cycles either
  // side of the new order, so that a change in either pipeline's latency still leaves one case
  // aligned.
  task automatic age_case(input int offset);
    logic [63:0] live[10];
    logic [63:0] acked;
    logic [63:0] fresh;
    longint start;

    foreach (live[k]) begin
      live[k] = bank_zero_id();
      push_client(0, new_beat(live[k]));
    end
    acked = bank_zero_id();
    fresh = bank_zero_id();
    push_client(0, new_beat(acked));
    settle();
    foreach (live[k]) push_exchange(0, ack_beat(live[k]));
    settle();

    start = cycle + 2;
    for (int k = 0; k < 9; k++) push_client(start + k, cancel_beat(live[k]));
    push_client(start + 9, new_beat(fresh));
    push_client(start + 10, cancel_beat(live[9]));
    push_exchange(start + 9 + offset, ack_beat(acked));
    settle();

    // both orders read back from the bank after the drain
    push_client(0, cancel_beat(acked));
    push_exchange(0, ack_beat(fresh));
    settle();
  endtask

  initial begin
    model.model_reset();
    #1 trst_n = 1'b0;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_open();

    for (int offset = -2; offset <= 2; offset++) age_case(offset);
    finish_bench();
  end

endmodule
