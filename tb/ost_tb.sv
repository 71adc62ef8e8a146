`timescale 1ns/1ps

module ost_tb;

  localparam logic [31:0] ID_VALUE = 32'h4F535401;
  localparam logic [31:0] IDCODE_VALUE = 32'h10057001;
  localparam logic [7:0] NODE = 8'h2A;
  localparam int INIT_CYCLES = 256;

  `include "ost_model.svh"

  // fates in the exchange's own book
  localparam int FATE_CANCEL = 0;
  localparam int FATE_FILL = 1;
  localparam int FATE_REPLACE = 2;
  localparam int FATE_NONE = 3;

  // registers
  localparam logic [4:0] R_ID = 0;
  localparam logic [4:0] R_CONTROL = 1;
  localparam logic [4:0] R_STATUS = 2;
  localparam logic [4:0] R_CLIENT_EVENTS = 3;
  localparam logic [4:0] R_EXCHANGE_EVENTS = 4;
  localparam logic [4:0] R_REPORTS = 5;
  localparam logic [4:0] R_ERRORS = 6;
  localparam logic [4:0] R_OCCUPANCY = 7;
  localparam logic [4:0] R_OCCUPANCY_MAX = 8;
  localparam logic [4:0] R_FORWARD_MAX = 9;

  // clocks
  real core_period = 1.176;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  bit tck_run = 1'b1;

  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;

  logic cli_valid = 1'b0;
  logic cli_ready;
  logic [127:0] cli_data = '0;
  logic exc_valid = 1'b0;
  logic exc_ready;
  logic [127:0] exc_data = '0;
  logic rpt_valid;
  logic rpt_ready = 1'b0;
  logic [127:0] rpt_data;
  logic md_in_valid = 1'b0;
  logic [255:0] md_in_data = '0;
  logic md_out_valid;
  logic [255:0] md_out_data;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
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
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .md_in_valid(md_in_valid),
    .md_in_data(md_in_data),
    .md_out_valid(md_out_valid),
    .md_out_data(md_out_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test = "workload";
  bit trace = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;
  int failures = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial forever #2.5 ring_clk = ~ring_clk;

  initial forever begin
    #20;
    if (tck_run) tck = ~tck;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // edges of core_clk seen inside a core reset
  int reset_edges = 0;
  always @(posedge core_clk) reset_edges = core_rst_n ? 0 : reset_edges + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 30) $display("BENCH ERROR at cycle %0d (%0t ps): %s", cycle, $time, message);
  endfunction

  // stimulus random numbers, independent of the simulator's seed
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic logic [63:0] rand64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic logic [31:0] rand32();
    logic [63:0] value;
    value = rand64();
    return value[31:0];
  endfunction

  function automatic int below(input int limit);
    return int'(rand64() % 64'(limit));
  endfunction

  Model model = new;

  int seen_kind[16];
  int seen_reason[16];

  // link traffic: queues, flight and scoreboard

  typedef struct {
    logic [127:0] first;
    logic [127:0] second;
    longint cycle;
  } client_event_t;

  typedef struct {
    logic [127:0] data;
    longint cycle;
  } exchange_event_t;

  logic [127:0] client_beats[$];
  bit client_ends[$];
  int client_gaps[$];
  logic [127:0] exchange_beats[$];
  int exchange_gaps[$];
  client_event_t client_flight[$];
  exchange_event_t exchange_flight[$];
  logic [127:0] first_beat = '0;
  bit have_first = 1'b0;
  int reserving = 0;
  int occupancy_bound = 0;
  longint client_kinds[8];
  longint exchange_kinds[8];
  bit cli_transfer = 1'b0;
  bit exc_transfer = 1'b0;
  bit judge = 1'b0;
  bit in_core_reset = 1'b1;
  longint core_release_cycle = 0;
  bit awaiting_open = 1'b0;
  bit forget_at_open = 1'b0;
  longint last_report_cycle = 0;
  logic [63:0] last_report = '0;
  longint events_done = 0;
  bit rpt_held = 1'b0;
  logic [127:0] rpt_last = '0;
  int ready_policy = 0;
  int ready_stretch = 0;
  bit ready_level = 1'b1;
  bit watch_latency = 1'b0;
  logic [63:0] latency_key = '0;
  longint latency_start = 0;
  longint latency_cycles = -1;

  // exchange's own book, by slot
  int book_fate[1024];
  logic [19:0] book_quantity[1024];
  logic [19:0] book_filled[1024];
  logic [63:0] book_client_id[1024];
  bit responder_on = 1'b0;
  int fill_percent = 20;
  int replace_percent = 10;
  longint exchange_id_count = 0;
  longint client_id_count = 0;

  typedef struct {
    logic [2:0] kind;
    logic [63:0] key;
    logic [63:0] new_key;
    logic [19:0] quantity;
  } action_t;
  action_t client_actions[$];

  // stimulus shaping
  bit generator_on = 1'b0;
  int live_target = 256;
  bit one_bank = 1'b0;
  int avoid_set = -1;

  function automatic logic [63:0] fresh_client_id();
    logic [7:0] set;
    client_id_count++;
    set = rand32()[7:0];
    if (one_bank) set[1:0] = 2'b00;
    if (avoid_set >= 0 && set == avoid_set[7:0]) set = set + 8'd4;
    return Frame::id_in_set(set, {8'hC1, rand32()[15:0], client_id_count[31:0]});
  endfunction

  function automatic logic [63:0] fresh_exchange_id();
    exchange_id_count++;
    return {8'hE7, exchange_id_count[23:0], rand32()};
  endfunction

  function automatic logic [127:0] client_beat(input logic [2:0] kind, input logic [63:0] key, input logic [19:0] quantity);
    return Frame::client_word(kind, key, quantity, rand32());
  endfunction

  // a gap of g idle cycles puts the beat's transfer g + 1 cycles after the one before it
  function automatic void push_client_after(input int gap, input logic [127:0] beat);
    client_beats.push_back(beat);
    client_ends.push_back(1'b1);
    client_gaps.push_back(gap);
  endfunction

  function automatic void push_client(input logic [127:0] beat);
    push_client_after(0, beat);
  endfunction

  function automatic void push_replace(input logic [63:0] original, input logic [63:0] key, input logic [19:0] quantity);
    client_beats.push_back(client_beat(C_REPLACE, original, 20'd0));
    client_ends.push_back(1'b0);
    client_gaps.push_back(0);
    client_beats.push_back(client_beat(C_NEW, key, quantity));
    client_ends.push_back(1'b1);
    client_gaps.push_back(0);
  endfunction

  function automatic void push_exchange_after(input int gap, input logic [127:0] beat);
    exchange_beats.push_back(beat);
    exchange_gaps.push_back(gap);
  endfunction

  function automatic void push_exchange(input logic [127:0] beat);
    push_exchange_after(0, beat);
  endfunction

  function automatic logic [19:0] order_size();
    return 20'(2 + below(2000));
  endfunction

  function automatic void respond(input logic [63:0] seen);
    int slot;
    int original;
    logic [15:0] handle;
    logic [19:0] first_part;
    int draw;
    action_t action;
    handle = seen[59:44];
    slot = int'(seen[59:50]);
    case (seen[63:60])
      ACCEPTED: begin
        book_quantity[slot] = seen[43:24];
        book_filled[slot] = 0;
        book_client_id[slot] = model.order_client_id[slot];
        draw = below(100);
        if (draw < fill_percent) book_fate[slot] = FATE_FILL;
        else if (draw < fill_percent + replace_percent) book_fate[slot] = FATE_REPLACE;
        else book_fate[slot] = FATE_CANCEL;
        push_exchange(Frame::exchange_beat(X_ACK, 20'd0, handle, fresh_exchange_id()));
      end
      ACKED: begin
        if (book_fate[slot] == FATE_FILL) begin
          if (below(2) == 0) begin
            push_exchange(Frame::exchange_beat(X_FILL, book_quantity[slot], 16'd0, model.order_exchange_id[slot]));
          end else begin
            first_part = book_quantity[slot] / 2;
            push_exchange(Frame::exchange_beat(X_FILL, first_part, 16'd0, model.order_exchange_id[slot]));
            push_exchange(Frame::exchange_beat(X_FILL, book_quantity[slot] - first_part, 16'd0, model.order_exchange_id[slot]));
          end
          book_filled[slot] = book_quantity[slot];
        end else if (book_fate[slot] != FATE_NONE) begin
          action.kind = (book_fate[slot] == FATE_REPLACE) ? C_REPLACE : C_CANCEL;
          action.key = book_client_id[slot];
          action.new_key = fresh_client_id();
          action.quantity = order_size();
          client_actions.push_back(action);
        end
      end
      CANCEL_SENT: begin
        if (book_filled[slot] >= book_quantity[slot]) push_exchange(Frame::exchange_beat(X_REJECT, 20'd0, handle, 64'd0));
        else push_exchange(Frame::exchange_beat(X_CANCEL_ACK, 20'd0, handle, 64'd0));
      end
      REPLACE_SENT: begin
        original = int'(seen[15:6]);
        book_quantity[slot] = seen[43:24];
        book_filled[slot] = 0;
        book_client_id[slot] = model.order_client_id[slot];
        book_fate[slot] = FATE_CANCEL;
        if (book_filled[original] >= book_quantity[original]) push_exchange(Frame::exchange_beat(X_REJECT, 20'd0, handle, 64'd0));
        else push_exchange(Frame::exchange_beat(X_REPLACE_ACK, 20'd0, handle, fresh_exchange_id()));
      end
      REPLACED: begin
        action.kind = C_CANCEL;
        action.key = book_client_id[slot];
        action.new_key = '0;
        action.quantity = '0;
        client_actions.push_back(action);
      end
      default: ;
    endcase
  endfunction

  // one draw a statement, since simulators evaluate arguments in different orders
  function automatic void generate_client();
    logic [63:0] key;
    action_t action;
    if (client_beats.size() != 0) return;

    // new orders up to the live target, then the oldest orders' cancels and replaces
    if (client_actions.size() != 0 && model.allocated + client_flight.size() >= live_target) begin
      action = client_actions.pop_front();
      if (action.kind == C_REPLACE) push_replace(action.key, action.new_key, action.quantity);
      else push_client(client_beat(C_CANCEL, action.key, 20'd0));
    end else begin
      key = fresh_client_id();
      push_client(client_beat(C_NEW, key, order_size()));
    end
  endfunction

  function automatic void check_report(input logic [63:0] seen);
    bit client_stream;
    logic [63:0] expected;
    logic [5:0] sequence_before;
    int occupancy_before;
    string problem;
    client_event_t client_event;
    exchange_event_t exchange_event;
    int target;
    int target_state;
    client_stream = (seen[63:60] == ERROR) ? !seen[55] : (seen[63:60] <= REPLACE_SENT);
    seen_kind[seen[63:60]]++;
    if (seen[63:60] == ERROR) seen_reason[seen[59:56]]++;
    last_report = seen;
    last_report_cycle = cycle;
    model.now = cycle;
    sequence_before = model.sequence_counter;
    occupancy_before = model.occupancy_max;
    if (client_stream) begin
      if (client_flight.size() == 0) begin
        if (trace) $display("trace cycle %0d report %016h expected none", cycle, seen);
        fail($sformatf("report %016h with no client event outstanding", seen));
        return;
      end
      client_event = client_flight.pop_front();
      if (client_event.first[127:125] <= C_REPLACE && client_event.first[127:125] != C_CANCEL) reserving--;
      target = model.slot_of(client_event.first[63:0]);
      if (target >= 0) target_state = model.order_state[target];
      expected = model.apply_client(client_event.first, client_event.second);
      if (trace) $display("trace cycle %0d report %016h expected %016h", cycle, seen, expected);
      if (seen != expected) begin
        if (expected[63:60] == ACCEPTED || expected[63:60] == REPLACE_SENT)
          model.undo_acceptance(expected, sequence_before, occupancy_before);
        problem = model.freedom(client_event.first, client_event.second, expected, seen, client_event.cycle);
        if (problem != "") fail($sformatf("client event %032h %032h: expected %016h, seen %016h (%s)",
                                          client_event.first, client_event.second, expected, seen, problem));

        // after a miss, follow the block where it is clear what it did, so that one fault is reported once
        if (problem == "" || problem == "not the lowest free way" || problem == "sequence number")
          model.apply_seen(client_event.first, client_event.second, seen);
        else if (expected[63:60] == CANCEL_SENT && seen[63:60] == ERROR && target >= 0)
          model.order_state[target] = target_state;
      end
      count_client++;
    end else begin
      if (exchange_flight.size() == 0) begin
        if (trace) $display("trace cycle %0d report %016h expected none", cycle, seen);
        fail($sformatf("report %016h with no exchange event outstanding", seen));
        return;
      end
      exchange_event = exchange_flight.pop_front();
      expected = model.apply_exchange(exchange_event.data);
      if (trace) $display("trace cycle %0d report %016h expected %016h", cycle, seen, expected);
      if (seen != expected) begin
        problem = model.freedom(exchange_event.data, '0, expected, seen, exchange_event.cycle);
        if (problem != "") fail($sformatf("exchange event %032h: expected %016h, seen %016h",
                                          exchange_event.data, expected, seen));
      end
      // the cycle that begins with the transfer edge counts as the first
      if (watch_latency && seen[63:60] == FILLED && exchange_event.data[63:0] == latency_key) begin
        latency_cycles = cycle - latency_start + 1;
        watch_latency = 1'b0;
      end
      count_exchange++;
    end
    count_reports++;
    if (seen[63:60] == ERROR) count_errors++;
    events_done++;
    if (responder_on) respond(seen);
  endfunction

  function automatic void check_beat(input logic [127:0] beat);
    if (beat[63:60] == 0) begin
      fail($sformatf("report beat %032h with an empty first slot", beat));
      return;
    end
    check_report(beat[63:0]);
    if (beat[127:124] != 0) check_report(beat[127:64]);
  endfunction

  function automatic bit next_ready();
    case (ready_policy)
      1: begin
        if (ready_stretch == 0) begin
          ready_level = !ready_level;
          ready_stretch = ready_level ? 20 + below(200) : 20 + below(300);
        end
        ready_stretch--;
        return ready_level;
      end
      2: return below(4) != 0;
      3: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  // link statistics over the workload window
  bit measure = 1'b0;
  bit cli_transfer_seen = 1'b0;
  bit exc_transfer_seen = 1'b0;
  int client_bank;
  int exchange_bank;
  int client_banks[3] = '{-1, -1, -1};
  int exchange_banks[3] = '{-1, -1, -1};
  longint window_cycles;
  longint client_transfers;
  longint exchange_transfers;
  longint client_valid_cycles;
  longint client_ready_cycles;
  longint exchange_valid_cycles;
  longint exchange_ready_cycles;
  longint exchange_owed_idle;
  longint report_stall_cycles;
  longint offered[2][4];
  longint refused[2][4];
  bit exchange_shared[3] = '{0, 0, 0};
  bit exchange_into_shared;
  longint exchange_offered[4];
  longint exchange_refused[4];
  longint half_events;
  int live_low;
  int live_high;

  function automatic int bank_of_client(input logic [127:0] beat, input bit second);
    int slot;
    if (second || beat[127:125] == C_NEW) return int'(Frame::id_set(beat[63:0]) & 8'h03);
    slot = model.slot_of(beat[63:0]);
    return (slot < 0) ? -1 : slot % 4;
  endfunction

  function automatic int bank_of_exchange(input logic [127:0] beat);
    if (beat[127:125] != X_FILL) return int'(beat[71:70]);
    if (!model.exchange_index.exists(beat[63:0])) return -1;
    return model.exchange_index[beat[63:0]] % 4;
  endfunction

  function automatic void clear_window();
    window_cycles = 0;
    client_transfers = 0;
    exchange_transfers = 0;
    client_valid_cycles = 0;
    client_ready_cycles = 0;
    exchange_valid_cycles = 0;
    exchange_ready_cycles = 0;
    exchange_owed_idle = 0;
    report_stall_cycles = 0;
    foreach (offered[conflict, count]) begin
      offered[conflict][count] = 0;
      refused[conflict][count] = 0;
    end
    foreach (exchange_offered[count]) begin
      exchange_offered[count] = 0;
      exchange_refused[count] = 0;
    end
    foreach (client_kinds[kind]) begin
      client_kinds[kind] = 0;
      exchange_kinds[kind] = 0;
    end
    live_low = model.allocated;
    live_high = model.allocated;
  endfunction

  // client offers split by exchange transfers in the last three cycles, and by a shared record bank among them
  function automatic void note_links();
    int busy;
    int shared;
    bit conflict;
    for (int age = 2; age > 0; age--) begin
      client_banks[age] = client_banks[age - 1];
      exchange_banks[age] = exchange_banks[age - 1];
      exchange_shared[age] = exchange_shared[age - 1];
    end
    client_banks[0] = cli_transfer_seen ? client_bank : -1;
    exchange_shared[0] = exc_transfer_seen && exchange_into_shared;
    exchange_banks[0] = !exc_transfer_seen ? -1 : (exchange_bank < 0) ? 4 : exchange_bank;
    busy = 0;
    conflict = 1'b0;
    shared = 0;
    foreach (exchange_banks[age]) begin
      if (exchange_banks[age] >= 0) busy++;
      if (exchange_banks[age] >= 0 && exchange_banks[age] == client_banks[age]) conflict = 1'b1;
      if (exchange_shared[age]) shared++;
    end
    window_cycles++;
    if (cli_transfer_seen) client_transfers++;
    if (exc_transfer_seen) exchange_transfers++;
    if (cli_valid) client_valid_cycles++;
    if (cli_ready === 1'b1) client_ready_cycles++;
    if (exc_valid) exchange_valid_cycles++;
    if (exc_ready === 1'b1) exchange_ready_cycles++;
    if (!exc_valid && exchange_beats.size() != 0) exchange_owed_idle++;
    if (rpt_valid === 1'b1 && !rpt_ready) report_stall_cycles++;
    if (cli_valid) begin
      offered[conflict][busy]++;
      if (cli_ready !== 1'b1) refused[conflict][busy]++;
    end
    if (exc_valid) begin
      exchange_offered[shared]++;
      if (exc_ready !== 1'b1) exchange_refused[shared]++;
    end
    if (model.allocated < live_low) live_low = model.allocated;
    if (model.allocated > live_high) live_high = model.allocated;
  endfunction

  // market-data reference stages
  logic md_stage1_valid = 1'b0;
  logic [255:0] md_stage1_data = '0;
  bit md_data_known = 1'b0;
  int md_mode = 1;
  int md_quiet = 8;

  always @(negedge core_clk) begin
    logic [127:0] beat;
    bit last;
    client_event_t client_event;
    exchange_event_t exchange_event;

    // transfers at the edge just gone
    client_bank = -1;
    exchange_bank = -1;
    cli_transfer_seen = cli_transfer;
    exc_transfer_seen = exc_transfer;
    exchange_into_shared = 1'b0;
    if (cli_transfer) begin
      beat = client_beats.pop_front();
      last = client_ends.pop_front();
      void'(client_gaps.pop_front());
      client_bank = bank_of_client(beat, last && have_first);
      if (!last) begin
        first_beat = beat;
        have_first = 1'b1;
      end else begin
        client_event.first = have_first ? first_beat : beat;
        client_event.second = beat;
        client_event.cycle = cycle;
        client_flight.push_back(client_event);
        if (client_event.first[127:125] <= C_REPLACE && client_event.first[127:125] != C_CANCEL) reserving++;
        client_kinds[client_event.first[127:125]]++;
        if (trace) begin
          if (have_first) $display("trace cycle %0d client %032h %032h", cycle, first_beat, beat);
          else $display("trace cycle %0d client %032h", cycle, beat);
        end
        have_first = 1'b0;
      end
    end
    if (exc_transfer) begin
      exchange_event.data = exchange_beats.pop_front();
      void'(exchange_gaps.pop_front());
      exchange_bank = bank_of_exchange(exchange_event.data);
      exchange_into_shared = exchange_event.data[127:125] <= X_REPLACE_ACK &&
                             model.exchange_ways_used[Frame::id_set(exchange_event.data[63:0])] != 0;
      exchange_event.cycle = cycle;
      exchange_kinds[exchange_event.data[127:125]]++;
      exchange_flight.push_back(exchange_event);
      if (trace) $display("trace cycle %0d exchange %032h", cycle, exchange_event.data);
      if (watch_latency && exchange_event.data[127:125] == X_FILL && exchange_event.data[63:0] == latency_key)
        latency_start = cycle;
    end
    cli_transfer = 1'b0;
    exc_transfer = 1'b0;

    // core reset: everything in flight is lost
    if (!core_rst_n) begin
      if (!in_core_reset) begin
        if (trace) $display("trace cycle %0d reset core", cycle);
        if (have_first && client_beats.size() != 0) begin
          void'(client_beats.pop_front());
          void'(client_ends.pop_front());
          void'(client_gaps.pop_front());
        end
        have_first = 1'b0;
        client_flight.delete();
        exchange_flight.delete();
        reserving = 0;
        occupancy_bound = 0;
        model.model_reset();
      end
      in_core_reset = 1'b1;
      rpt_held = 1'b0;

      // outputs may still be high until the first edge of the reset
      if (judge && reset_edges > 0) begin
        if (cli_ready !== 1'b0) fail("cli_ready high during core reset");
        if (exc_ready !== 1'b0) fail("exc_ready high during core reset");
        if (rpt_valid !== 1'b0) fail("rpt_valid high during core reset");
        if (md_out_valid !== 1'b0) fail("md_out_valid high during core reset");
      end
      md_stage1_valid = 1'b0;
      md_data_known = 1'b0;
      md_quiet = 8;
    end else begin
      if (in_core_reset) begin
        in_core_reset = 1'b0;
        core_release_cycle = cycle;
        awaiting_open = 1'b1;
      end

      // links stay shut for the record initialisation
      if (awaiting_open && judge && (cli_ready === 1'b1 || exc_ready === 1'b1)) begin
        awaiting_open = 1'b0;
        if (cycle - core_release_cycle < INIT_CYCLES)
          fail($sformatf("link open %0d cycles after core reset, before the record initialisation", cycle - core_release_cycle));
        if (cycle - core_release_cycle > INIT_CYCLES + 12)
          fail($sformatf("link open only %0d cycles after core reset", cycle - core_release_cycle));
      end
      if (forget_at_open && (cli_ready === 1'b1 || exc_ready === 1'b1)) begin
        forget_at_open = 1'b0;
        if (client_flight.size() != 0 || exchange_flight.size() != 0)
          fail("events without a report when the links reopened after BIST");
        client_flight.delete();
        exchange_flight.delete();
        model.model_forget();
        if (trace) $display("trace cycle %0d forget", cycle);
      end

      // reports
      if (judge) begin
        if (rpt_held && (rpt_valid !== 1'b1 || rpt_data !== rpt_last))
          fail("report withdrawn or changed before its transfer");
        rpt_ready = next_ready();
        if (rpt_valid === 1'b1 && rpt_ready) check_beat(rpt_data);
        rpt_held = (rpt_valid === 1'b1) && !rpt_ready;
        rpt_last = rpt_data;
      end
      if (model.allocated + reserving > occupancy_bound) occupancy_bound = model.allocated + reserving;

      // market data two cycles later
      if (judge) begin
        if (md_out_valid !== md_stage1_valid) fail("md_out_valid differs from md_in_valid two cycles before");
        if (md_data_known && md_out_data !== md_stage1_data) fail("md_out_data differs from the last valid input");
      end

      // sampled here, this input shows at the output after the next edge but one
      if (md_in_valid) begin
        md_stage1_data = md_in_data;
        md_data_known = 1'b1;
      end
      md_stage1_valid = md_in_valid;
    end

    // next market-data word, held off while the reset synchronizer releases
    if (md_quiet > 0 && core_rst_n) md_quiet--;
    case (md_quiet > 0 ? 0 : md_mode)
      1: begin
        md_in_valid = 1'b1;
        for (int word = 0; word < 4; word++) md_in_data[word * 64 +: 64] = md_in_data[word * 64 +: 64] ^ rand64();
      end
      2: begin
        md_in_valid = below(2) == 0;
        for (int word = 0; word < 4; word++) md_in_data[word * 64 +: 64] = rand64();
      end
      default: md_in_valid = 1'b0;
    endcase

    // next beats
    if (generator_on && core_rst_n) generate_client();
    cli_valid = client_beats.size() != 0;
    if (cli_valid && client_gaps[0] > 0) begin
      client_gaps[0]--;
      cli_valid = 1'b0;
    end
    cli_data = cli_valid ? client_beats[0] : '0;
    exc_valid = exchange_beats.size() != 0;
    if (exc_valid && exchange_gaps[0] > 0) begin
      exchange_gaps[0]--;
      exc_valid = 1'b0;
    end
    exc_data = exc_valid ? exchange_beats[0] : '0;
    cli_transfer = cli_valid && cli_ready === 1'b1 && core_rst_n;
    exc_transfer = exc_valid && exc_ready === 1'b1 && core_rst_n;
    if (measure) note_links();
  end

  // ring node

  typedef struct {
    logic [47:0] data;
    longint cycle;
  } frame_t;

  frame_t ring_seen[$];
  bit ring_judge = 1'b0;

  always @(negedge ring_clk) begin
    frame_t frame;
    if (!ring_rst_n) begin
      if (ring_judge && ring_out_valid !== 1'b0) fail("ring_out_valid high during ring reset");
    end else if (ring_out_valid === 1'b1) begin
      frame.data = ring_out_data;
      frame.cycle = ring_cycle;
      ring_seen.push_back(frame);
    end
  end

  task automatic ring_send(input logic [47:0] frame);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = frame;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // one process performs every ring access, to keep the callers small
  bit ring_go = 1'b0;
  bit ring_busy = 1'b0;
  logic [47:0] ring_request = '0;
  logic [31:0] ring_result = '0;
  bit ring_ok = 1'b0;

  initial forever begin
    wait (ring_go);
    ring_busy = 1'b1;
    ring_ok = 1'b0;
    ring_result = '0;
    ring_seen.delete();
    ring_send(ring_request);
    repeat (16) begin
      @(negedge ring_clk);
      foreach (ring_seen[index]) begin
        if (ring_seen[index].data[47:40] == NODE && ring_seen[index].data[38]) begin
          if (ring_seen[index].data[37]) fail($sformatf("ring access %012h answered with the error bit", ring_request));
          if (ring_seen[index].data[39:32] != {ring_request[39], 1'b1, 1'b0, ring_request[36:32]})
            fail($sformatf("ring response %012h to request %012h", ring_seen[index].data, ring_request));
          if (ring_request[39] && ring_seen[index].data[31:0] != ring_request[31:0])
            fail($sformatf("ring write response %012h changed the data", ring_seen[index].data));
          ring_result = ring_seen[index].data[31:0];
          ring_ok = 1'b1;
        end
      end
      if (ring_ok) break;
    end
    if (!ring_ok) fail($sformatf("no ring response to %012h", ring_request));
    ring_go = 1'b0;
    ring_busy = 1'b0;
  end

  task automatic ring_access(input bit write, input logic [4:0] number, input logic [31:0] value,
                             output logic [31:0] result, output bit ok);
    ring_request = {NODE, write, 1'b0, 1'b0, number, value};
    ring_go = 1'b1;
    #0.001;
    wait (!ring_busy);
    result = ring_result;
    ok = ring_ok;
  endtask

  task automatic read_register(input logic [4:0] number, output logic [31:0] value);
    bit ok;
    ring_access(1'b0, number, 32'h0, value, ok);
  endtask

  task automatic write_register(input logic [4:0] number, input logic [31:0] value);
    logic [31:0] result;
    bit ok;
    ring_access(1'b1, number, value, result, ok);
  endtask

  task automatic expect_register(input logic [4:0] number, input logic [31:0] value, input string what);
    logic [31:0] result;
    read_register(number, result);
    if (result !== value) fail($sformatf("register %0d (%s) reads %08h, expected %08h", number, what, result, value));
  endtask

  // TAP

  task automatic tap_step(input logic mode, input logic data, output logic sample);
    @(negedge tck);
    sample = tdo;
    tms = mode;
    tdi = data;
  endtask

  task automatic tap_idle();
    logic sample;
    tap_step(1'b0, 1'b0, sample);
  endtask

  task automatic tap_logic_reset();
    logic sample;
    repeat (5) tap_step(1'b1, 1'b0, sample);
    tap_step(1'b0, 1'b0, sample);
  endtask

  // one process performs every TAP scan, from Run-Test/Idle back to Run-Test/Idle
  bit tap_go = 1'b0;
  bit tap_busy = 1'b0;
  bit tap_is_instruction = 1'b0;
  int tap_length = 0;
  logic [63:0] tap_value = '0;
  logic [63:0] tap_captured = '0;
  int tap_pause_at = -1;

  initial forever begin
    logic sample;
    wait (tap_go);
    tap_busy = 1'b1;
    tap_captured = '0;
    tap_step(1'b1, 1'b0, sample);
    if (tap_is_instruction) tap_step(1'b1, 1'b0, sample);
    tap_step(1'b0, 1'b0, sample);
    tap_step(tap_length == 0, 1'b0, sample);
    for (int bit_index = 0; bit_index < tap_length; bit_index++) begin
      tap_step(bit_index == tap_length - 1 || bit_index == tap_pause_at, tap_value[bit_index], sample);
      tap_captured[bit_index] = sample;

      // through Exit1, Pause and Exit2 back into Shift
      if (bit_index == tap_pause_at && bit_index != tap_length - 1) begin
        tap_step(1'b0, 1'b0, sample);
        tap_step(1'b0, 1'b0, sample);
        tap_step(1'b1, 1'b0, sample);
        tap_step(1'b0, 1'b0, sample);
      end
    end
    tap_step(1'b1, 1'b0, sample);
    tap_step(1'b0, 1'b0, sample);
    tap_go = 1'b0;
    tap_busy = 1'b0;
  end

  task automatic tap_shift(input bit instruction, input int length, input logic [63:0] value,
                           output logic [63:0] captured);
    tap_is_instruction = instruction;
    tap_length = length;
    tap_value = value;
    tap_go = 1'b1;
    #0.001;
    wait (!tap_busy);
    captured = tap_captured;
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1'b1, 4, {60'd0, code}, captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("Capture-IR gave %04b", captured[3:0]));
  endtask

  task automatic tap_data(input int length, input logic [63:0] value, output logic [63:0] captured);
    tap_shift(1'b0, length, value, captured);
  endtask

  task automatic check_idcode(input string when);
    logic [63:0] captured;
    tap_data(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %s reads %08h", when, captured[31:0]));
  endtask

  task automatic bist_status(output logic [12:0] done, output logic [12:0] failed, output logic running);
    logic [63:0] captured;
    tap_instruction(4'b0011);
    tap_data(27, 64'h0, captured);
    done = captured[12:0];
    failed = captured[25:13];
    running = captured[26];
  endtask

  task automatic bist_control(input bit start, input logic [12:0] mask);
    logic [63:0] captured;
    tap_instruction(4'b0010);
    tap_data(14, {50'd0, start, mask}, captured);
  endtask

  // test steps

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic settle(input int limit = 20000);
    longint start;
    start = cycle;
    while (client_beats.size() != 0 || exchange_beats.size() != 0 || client_flight.size() != 0 ||
           exchange_flight.size() != 0 || have_first) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not settle: %0d client and %0d exchange events without a report",
                       client_flight.size(), exchange_flight.size()));
        $display("BENCH FAIL");
        $finish;
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_open();
    longint start;
    start = cycle;
    while (cli_ready !== 1'b1 || exc_ready !== 1'b1) begin
      @(negedge core_clk);
      if (cycle - start > 40000) begin
        fail("links never opened");
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic pulse_core_reset(input int length, input real phase = 0.2);
    @(posedge core_clk);
    #(core_period * phase);
    core_rst_n = 1'b0;
    wait_cycles(length);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_waiting_report();
    longint start;
    start = cycle;
    while (rpt_valid !== 1'b1 || client_beats.size() != 0) begin
      @(negedge core_clk);
      if (cycle - start > 200) begin
        fail("no report beat waiting");
        break;
      end
    end
  endtask

  task automatic new_order(input logic [63:0] key, input logic [19:0] quantity);
    push_client(client_beat(C_NEW, key, quantity));
  endtask

  task automatic expect_last(input logic [3:0] kind, input string what);
    if (last_report[63:60] != kind) fail($sformatf("%s: last report %016h, expected kind %0d", what, last_report, kind));
  endtask

  task automatic expect_state(input logic [63:0] key, input int state, input string what);
    int slot;
    slot = model.slot_of(key);
    if (slot < 0 && state != CLOSED) fail($sformatf("%s: order %016h is not live", what, key));
    else if (slot >= 0 && model.order_state[slot] != state)
      fail($sformatf("%s: order %016h in state %0d, expected %0d", what, key, model.order_state[slot], state));
  endtask

  // a live order: new, acked, settled
  task automatic make_live(input logic [63:0] key, input logic [19:0] quantity, input logic [63:0] exchange_key);
    new_order(key, quantity);
    settle();
    push_exchange(Frame::exchange_beat(X_ACK, 20'd0, model.handle_of(key), exchange_key));
    settle();
    expect_state(key, LIVE, "make_live");
  endtask

  task automatic run_traffic(input int cycles);
    generator_on = 1'b1;
    responder_on = 1'b1;
    wait_cycles(cycles);
  endtask

  task automatic stop_traffic();
    generator_on = 1'b0;
    settle();
  endtask

  // close every order that the responder left open
  task automatic close_all();
    logic [63:0] key;
    int slot;
    responder_on = 1'b0;
    client_actions.delete();
    for (int pass = 0; pass < 3; pass++) begin
      foreach (model.order_state[slot_index]) begin
        slot = slot_index;
        case (model.order_state[slot])
          NEW: push_exchange(Frame::exchange_beat(X_REJECT, 20'd0, model.handle_at(slot), 64'd0));
          LIVE: push_exchange(Frame::exchange_beat(X_FILL, model.order_leaves[slot], 16'd0, model.order_exchange_id[slot]));
          CANCEL_PENDING: push_exchange(Frame::exchange_beat(X_CANCEL_ACK, 20'd0, model.handle_at(slot), 64'd0));
          REPLACE_NEW: push_exchange(Frame::exchange_beat(X_REJECT, 20'd0, model.handle_at(slot), 64'd0));
          FILLED_HELD: push_exchange(Frame::exchange_beat(X_REJECT, 20'd0, model.handle_at(slot), 64'd0));
          default: ;
        endcase
      end
      settle();
    end
    if (model.allocated != 0) fail($sformatf("%0d orders still model.allocated after closing all", model.allocated));
  endtask

  // event counters include the events reported as errors
  task automatic check_counters(input string when);
    logic [31:0] value;
    expect_register(R_CLIENT_EVENTS, count_client[31:0], {"CLIENT_EVENTS ", when});
    expect_register(R_EXCHANGE_EVENTS, count_exchange[31:0], {"EXCHANGE_EVENTS ", when});
    expect_register(R_REPORTS, count_reports[31:0], {"REPORTS ", when});
    expect_register(R_ERRORS, count_errors[31:0], {"ERRORS ", when});
    expect_register(R_OCCUPANCY, model.allocated, {"OCCUPANCY ", when});
    check_occupancy_max(when);
  endtask

  // a slot counts from its reservation in the index, so new orders in flight can raise the mark
  task automatic check_occupancy_max(input string when);
    logic [31:0] value;
    read_register(R_OCCUPANCY_MAX, value);
    if (value < model.occupancy_max || value > occupancy_bound)
      fail($sformatf("OCCUPANCY_MAX %s reads %0d, expected %0d to %0d", when, value, model.occupancy_max,
                     occupancy_bound));
  endtask

  // start-up: all three resets from power-on
  task automatic power_on(input bit run_tck);
    tck_run = run_tck;
    model.model_reset();
    for (int slot = 0; slot < 1024; slot++) book_fate[slot] = FATE_NONE;
    wait_cycles(3);
    judge = 1'b1;
    wait_cycles(8);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    #7.1;
    ring_rst_n = 1'b1;
    if (run_tck) begin
      #90;
      trst_n = 1'b1;
    end
    ring_judge = 1'b1;
    wait_open();
    if (run_tck) tap_idle();
  endtask

  // tests

  function automatic real percent(input longint part, input longint whole);
    return (whole == 0) ? 0.0 : 100.0 * real'(part) / real'(whole);
  endfunction

  task automatic test_workload();
    longint start_cycle;
    longint start_events;
    real rate;
    logic [31:0] value;
    md_mode = 1;
    run_traffic(3000);
    start_cycle = cycle;
    start_events = events_done;
    clear_window();
    measure = 1'b1;
    wait_cycles(4000);
    half_events = events_done - start_events;
    wait_cycles(4000);
    measure = 1'b0;
    rate = real'(events_done - start_events) / real'(cycle - start_cycle);
    $display("FIGURE events_per_cycle %0.3f", rate);
    $display("events a cycle in the two halves of the window: %.3f, %.3f", real'(half_events) / 4000.0,
             real'(events_done - start_events - half_events) / real'(cycle - start_cycle - 4000));

    // what the ports show over the window
    $display("window: %0d cycles, %0d to %0d orders allocated, report link stalled in %0d cycles", window_cycles,
             live_low, live_high, report_stall_cycles);
    $display("client link: %.3f transfers a cycle, valid %.1f%%, ready %.1f%%", real'(client_transfers) / real'(window_cycles),
             percent(client_valid_cycles, window_cycles), percent(client_ready_cycles, window_cycles));
    $display("exchange link: %.3f transfers a cycle, valid %.1f%%, ready %.1f%%, idle with an answer owed in %0d cycles",
             real'(exchange_transfers) / real'(window_cycles), percent(exchange_valid_cycles, window_cycles),
             percent(exchange_ready_cycles, window_cycles), exchange_owed_idle);
    $display("client events: %0d new, %0d cancels, %0d cancel-replaces; exchange events: %0d acks, %0d replace acks, %0d cancel acks, %0d rejects, %0d fills",
             client_kinds[C_NEW], client_kinds[C_CANCEL], client_kinds[C_REPLACE], exchange_kinds[X_ACK],
             exchange_kinds[X_REPLACE_ACK], exchange_kinds[X_CANCEL_ACK], exchange_kinds[X_REJECT], exchange_kinds[X_FILL]);
    for (int conflict = 0; conflict < 2; conflict++)
      for (int busy = 0; busy < 4; busy++)
        $display("client offers after %0d exchange transfers in 3 cycles, %s: %0d, not ready %.1f%%", busy,
                 conflict ? "one on the bank of a client event of the same cycle" : "no shared bank",
                 offered[conflict][busy], percent(refused[conflict][busy], offered[conflict][busy]));
    for (int shared = 0; shared < 4; shared++)
      $display("exchange offers after %0d acks into an occupied exchange set in 3 cycles: %0d, not ready %.1f%%", shared,
               exchange_offered[shared], percent(exchange_refused[shared], exchange_offered[shared]));
    stop_traffic();
    read_register(R_FORWARD_MAX, value);
    $display("forwarding buffer high-water mark (FORWARD_MAX): %0d entries", value);
    close_all();
    check_counters("after the workload");
  endtask

  task automatic test_latency();
    logic [63:0] key;
    logic [63:0] exchange_key;
    md_mode = 2;
    key = fresh_client_id();
    exchange_key = fresh_exchange_id();
    make_live(key, 20'd100, exchange_key);
    wait_cycles(20);
    latency_key = exchange_key;
    watch_latency = 1'b1;
    push_exchange(Frame::exchange_beat(X_FILL, 20'd10, 16'd0, exchange_key));
    settle();
    $display("FIGURE fill_latency_cycles %0d", latency_cycles);
    if (latency_cycles != 7) fail($sformatf("fill latency %0d cycles on an idle block", latency_cycles));

    // the final fill, also uncontended
    wait_cycles(20);
    watch_latency = 1'b1;
    push_exchange(Frame::exchange_beat(X_FILL, 20'd90, 16'd0, exchange_key));
    settle();
    if (latency_cycles != 7) fail($sformatf("final fill latency %0d cycles on an idle block", latency_cycles));
    expect_state(key, CLOSED, "final fill");
  endtask

  task automatic run_bist(input logic [12:0] mask, output longint cycles, output logic [12:0] done,
                          output logic [12:0] failed);
    logic [31:0] status;
    logic running;
    longint start;
    longint limit;
    bit seen_running;
    bist_control(1'b0, mask);
    bist_control(1'b1, mask);
    start = cycle;
    forget_at_open = 1'b1;
    seen_running = 1'b0;
    cycles = -1;
    limit = cycle + 40000;
    while (cycle < limit) begin
      read_register(R_STATUS, status);
      if (status[1]) begin
        seen_running = 1'b1;
        if (cli_ready !== 1'b0 || exc_ready !== 1'b0) fail("link open during BIST");
      end else if (seen_running) begin
        cycles = cycle - start;
        break;
      end
    end
    if (!seen_running) fail("STATUS never showed BIST running");
    if (cycles < 0) fail("BIST did not finish");
    bist_status(done, failed, running);
    if (running !== 1'b0) fail("BIST_STATUS shows running after the end");
    wait_open();
  endtask

  task automatic test_bist(input bit fault);
    logic [63:0] captured;
    logic [12:0] done;
    logic [12:0] failed;
    logic running;
    longint cycles;
    logic [31:0] status;
    logic [3:0] unlisted[12] = '{4'b0000, 4'b0100, 4'b0101, 4'b0110, 4'b0111, 4'b1000, 4'b1001, 4'b1010, 4'b1011,
                                 4'b1100, 4'b1101, 4'b1110};
    longint reopen[4];
    md_mode = 2;
    if (fault) avoid_set = 70;

    // IDCODE from Test-Logic-Reset, then by instruction, then BYPASS
    tap_idle();
    check_idcode("after TAP reset");
    tap_instruction(4'b0001);
    check_idcode("by instruction");
    tap_pause_at = 1;
    tap_instruction(4'b0001);
    tap_pause_at = 13;
    check_idcode("across Pause-DR");
    tap_pause_at = -1;
    tap_instruction(4'b1111);
    tap_data(8, 64'hA5, captured);
    if (captured[7:0] !== 8'h4A) fail($sformatf("BYPASS gave %02h for a5 shifted in", captured[7:0]));
    foreach (unlisted[index]) begin
      tap_instruction(unlisted[index]);
      tap_data(8, 64'hA5, captured);
      if (captured[7:0] !== 8'h4A) fail($sformatf("unlisted instruction %04b gave %02h for a5 shifted in", unlisted[index],
                                                 captured[7:0]));
    end
    bist_status(done, failed, running);
    if (done !== 0 || failed !== 0 || running !== 0) fail("BIST_STATUS not clear before any run");

    // Capture straight to Exit1, so that Update loads what was captured
    tap_instruction(4'b1111);
    tap_shift(1'b1, 0, 64'h0, captured);
    check_idcode("after an instruction scan with nothing shifted");
    bist_control(1'b0, 13'h0ABC);
    tap_instruction(4'b0010);
    tap_data(0, 64'h0, captured);
    tap_data(14, 64'h0, captured);
    if (captured[13:0] !== 14'h0ABC) fail($sformatf("BIST_CTRL reads %04h after a scan with nothing shifted", captured[13:0]));

    // a full run in mid-traffic
    run_traffic(600);
    run_bist(13'h1FFF, cycles, done, failed);
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles > 49999) fail("BIST slower than 50,000 cycles");
    if (done !== 13'h1FFF) fail($sformatf("BIST done %04h", done));
    if (!fault && failed !== 0) fail($sformatf("BIST fail %04h with no fault", failed));
    if (fault && failed !== 13'h0800) fail($sformatf("BIST fail %04h, expected macro 11 alone", failed));
    tap_instruction(4'b0010);
    tap_data(14, {50'd0, 1'b1, 13'h1FFF}, captured);
    if (captured[13:0] !== {1'b1, 13'h1FFF}) fail($sformatf("BIST_CTRL reads %04h", captured[13:0]));
    bist_control(1'b0, 13'h1FFF);
    bist_status(done, failed, running);
    if (done !== 0 || failed !== 0) fail("clearing start left done or fail bits");
    run_traffic(600);
    stop_traffic();

    // group B alone, macro 8
    run_bist(13'h0100, cycles, done, failed);
    if (done !== 13'h0100 || failed !== 0) fail($sformatf("BIST of macro 8: done %04h fail %04h", done, failed));
    if (cycles > 7000) fail($sformatf("BIST of one group took %0d cycles", cycles));
    bist_control(1'b0, 13'h0100);

    // an aborted run: start cleared half way
    run_traffic(300);
    bist_control(1'b0, 13'h000F);
    bist_control(1'b1, 13'h000F);
    forget_at_open = 1'b1;
    wait_cycles(2500);
    bist_control(1'b0, 13'h000F);
    bist_status(done, failed, running);
    if (done !== 0) fail($sformatf("aborted BIST shows done %04h", done));
    wait_open();
    run_traffic(600);
    stop_traffic();

    // no macro selected: the run still forgets every order
    bist_control(1'b0, 13'h0000);
    bist_control(1'b1, 13'h0000);
    forget_at_open = 1'b1;
    wait_open();
    bist_status(done, failed, running);
    if (done !== 0 || failed !== 0 || running !== 0) fail($sformatf("BIST with no macro: done %04h fail %04h", done, failed));
    bist_control(1'b0, 13'h0000);
    if (forget_at_open) fail("links open before the end of a BIST run with no macro");

    // start cleared while the drain waits on the report link
    responder_on = 1'b0;
    ready_policy = 3;
    for (int index = 0; index < 3; index++) new_order(fresh_client_id(), 20'd10);
    wait_waiting_report();
    bist_control(1'b1, 13'h1FFF);
    forget_at_open = 1'b1;
    bist_control(1'b0, 13'h1FFF);
    ready_policy = 0;
    wait_open();
    bist_status(done, failed, running);
    if (done !== 0 || running !== 0) fail($sformatf("BIST aborted in its drain: done %04h running %0d", done, running));
    run_traffic(600);
    stop_traffic();

    // Runs with no macro, each after a drain of another length. What follows the drain is
    // fixed, so the links must reopen the same number of cycles after the drain's last report.
    responder_on = 1'b0;
    foreach (reopen[round]) begin
      ready_policy = 3;
      for (int index = 0; index < 3; index++) new_order(fresh_client_id(), 20'd10);
      wait_waiting_report();
      bist_control(1'b1, 13'h0000);
      forget_at_open = 1'b1;
      wait_cycles(150 + 3 * round);
      ready_policy = 0;
      wait_open();
      reopen[round] = cycle - last_report_cycle;
      bist_control(1'b0, 13'h0000);
      if (reopen[round] < INIT_CYCLES || reopen[round] > INIT_CYCLES + 40)
        fail($sformatf("links reopen %0d cycles after the drain of a run with no macro", reopen[round]));
      if (reopen[round] > reopen[0] + 1 || reopen[round] + 1 < reopen[0])
        fail($sformatf("links reopen %0d cycles after a longer drain, against %0d after the first", reopen[round],
                       reopen[0]));
    end
    $display("links reopen %0d, %0d, %0d and %0d cycles after the drain of a run with no macro", reopen[0], reopen[1],
             reopen[2], reopen[3]);
    close_all();
  endtask

  task automatic test_resets();
    logic [63:0] key;
    logic [63:0] exchange_key;
    logic [15:0] old_handle;
    logic [31:0] value;
    logic [63:0] captured;
    logic [12:0] done;
    logic [12:0] failed;
    logic running;
    md_mode = 2;

    // an order with a cancel outstanding across the core reset
    run_traffic(200);
    generator_on = 1'b0;
    responder_on = 1'b0;
    settle();

    // the order must not take sequence 0, so another order goes first where it would
    while (model.sequence_counter == 0) begin
      new_order(fresh_client_id(), 20'd5);
      settle();
    end
    key = Frame::id_in_set(8'h33, 56'h5E_0000_0000_0001);
    make_live(key, 20'd50, fresh_exchange_id());
    push_client(client_beat(C_CANCEL, key, 20'd0));
    settle();
    old_handle = model.handle_of(key);
    if (old_handle[5:0] == 0) fail("order before the reset has sequence 0");
    run_traffic(400);

    // core reset alone
    pulse_core_reset(6);
    wait_cycles(100);
    read_register(R_STATUS, value);
    if (value[0] !== 1'b1 || value[3:2] !== 2'b00) fail($sformatf("STATUS during initialisation reads %08h", value));
    wait_open();
    run_traffic(400);
    generator_on = 1'b0;
    responder_on = 1'b0;
    settle();

    // the late cancel ack, also once the slot is in use again
    push_exchange(Frame::exchange_beat(X_CANCEL_ACK, 20'd0, old_handle, 64'd0));
    settle();
    if (last_report[63:60] == CANCELED) fail("late cancel ack applied after a core reset");
    new_order(Frame::id_in_set(8'h33, 56'h5E_0000_0000_0002), 20'd10);
    settle();
    push_exchange(Frame::exchange_beat(X_CANCEL_ACK, 20'd0, old_handle, 64'd0));
    settle();
    if (last_report[63:60] == CANCELED) fail("late cancel ack applied to a new order");

    // a report beat waiting at the first edge of a reset is dropped, in both phases of the clock
    for (int round = 0; round < 2; round++) begin
      ready_policy = 3;
      for (int index = 0; index < 3; index++) new_order(fresh_client_id(), 20'd10);
      wait_waiting_report();
      pulse_core_reset(4 + round, round == 0 ? 0.2 : 0.7);
      ready_policy = 0;
      wait_open();
      wait_cycles(40);
    end

    // ring reset alone, in mid-traffic, with an access right after
    run_traffic(300);
    ring_send({NODE, 1'b1, 1'b0, 1'b0, R_CONTROL, 32'h3});
    #1.3;
    ring_rst_n = 1'b0;
    ring_send({NODE, 1'b0, 1'b0, 1'b0, R_ID, 32'h0});
    repeat (3) @(negedge ring_clk);
    #1.7;
    ring_rst_n = 1'b1;

    // the node leaves reset on the third edge after the release
    @(posedge ring_clk);
    @(posedge ring_clk);
    expect_register(R_ID, ID_VALUE, "ID right after a ring reset");
    expect_register(R_CONTROL, 32'h3, "CONTROL after a ring reset");

    // TAP reset alone, in mid-traffic, with an access right after
    tap_instruction(4'b0011);
    @(negedge tck);
    #3;
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    tap_idle();
    check_idcode("right after a TAP reset");

    // TAP reset aborts BIST
    bist_control(1'b0, 13'h0001);
    bist_control(1'b1, 13'h0001);
    forget_at_open = 1'b1;
    wait_cycles(2000);
    @(negedge tck);
    #3;
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    tap_idle();
    bist_status(done, failed, running);
    if (done !== 0 || running !== 0) fail($sformatf("BIST after a TAP reset: done %04h running %0d", done, running));
    tap_instruction(4'b0010);
    tap_data(14, 64'h0, captured);
    wait_open();
    run_traffic(400);
    stop_traffic();
    close_all();
    check_counters("after the resets");
  endtask

  task automatic test_backpressure();
    md_mode = 2;
    ready_policy = 1;
    ready_level = 1'b1;
    ready_stretch = 100;
    run_traffic(9000);
    ready_policy = 2;
    run_traffic(2000);
    ready_policy = 0;
    stop_traffic();
    close_all();
    check_counters("after back-pressure");
  endtask

  // an order with its cancel-replace outstanding, then completely filled
  task automatic hold_replace(output logic [63:0] original, output logic [63:0] replacement,
                              output logic [63:0] exchange_key);
    original = fresh_client_id();
    replacement = fresh_client_id();
    exchange_key = fresh_exchange_id();
    make_live(original, 20'd4, exchange_key);
    push_replace(original, replacement, 20'd4);
    settle();
    expect_last(REPLACE_SENT, "cancel-replace of an order about to be filled");
    push_exchange(Frame::exchange_beat(X_FILL, 20'd4, 16'd0, exchange_key));
    settle();
    expect_state(original, FILLED_HELD, "final fill with a cancel-replace outstanding");
  endtask

  // Every held order has dropped its exchange ID, so an ack of a new order may take the
  // ID again. Four orders are held at once, one is answered, and a fifth is held.
  task automatic held_replaces();
    logic [63:0] originals[5];
    logic [63:0] replacements[5];
    logic [63:0] exchange_keys[5];
    logic [63:0] key;
    for (int index = 0; index < 4; index++) hold_replace(originals[index], replacements[index], exchange_keys[index]);
    push_exchange(Frame::exchange_beat(X_REJECT, 20'd0, model.handle_of(replacements[1]), 64'd0));
    settle();
    expect_last(REPLACE_REJECTED, "reject of a replace whose original is held");
    expect_state(originals[1], CLOSED, "held original after its replace reject");
    hold_replace(originals[4], replacements[4], exchange_keys[4]);

    foreach (exchange_keys[index]) begin
      if (index == 1) continue;
      key = fresh_client_id();
      new_order(key, 20'd6);
      settle();
      push_exchange(Frame::exchange_beat(X_ACK, 20'd0, model.handle_of(key), exchange_keys[index]));
      settle();
      if (last_report[63:60] != ACKED)
        fail($sformatf("ack reusing the exchange ID of held order %0d: %016h, expected ACKED", index, last_report));
    end
    close_all();
  endtask

  // Held orders keep their overflow entries out of use until their answers, and the acks in
  // between reach entries of their own. The held entries are 12, 13 and 11, in parked places 0 to 2.
  task automatic parked_overflow_entries();
    logic [7:0] set;
    logic [63:0] orders[14];
    logic [63:0] exchange_keys[14];
    logic [63:0] replacements[3];
    logic [63:0] later[2];
    logic [63:0] exchange_later[2];
    int held[3] = '{12, 13, 11};
    set = 8'h5B;

    // four ways, then overflow entries 0 to 13
    for (int way = 0; way < 4; way++)
      make_live(fresh_client_id(), 20'd10, Frame::id_in_set(set, {48'hAB_0000_0000_00, 8'(way)}));
    foreach (orders[index]) begin
      orders[index] = fresh_client_id();
      exchange_keys[index] = Frame::id_in_set(set, {48'hAB_0000_0000_00, 8'h10 + 8'(index)});
      make_live(orders[index], 20'd4, exchange_keys[index]);
    end

    foreach (held[index]) begin
      replacements[index] = fresh_client_id();
      push_replace(orders[held[index]], replacements[index], 20'd4);
      settle();
      push_exchange(Frame::exchange_beat(X_FILL, 20'd4, 16'd0, exchange_keys[held[index]]));
      settle();
      expect_state(orders[held[index]], FILLED_HELD, "final fill of an overflow order with a replace outstanding");
    end

    foreach (later[index]) begin
      later[index] = fresh_client_id();
      exchange_later[index] = Frame::id_in_set(set, {48'hAB_0000_0000_00, 8'h20 + 8'(index)});
      make_live(later[index], 20'd10, exchange_later[index]);
    end
    foreach (held[index]) begin
      push_exchange(Frame::exchange_beat(X_REJECT, 20'd0, model.handle_of(replacements[index]), 64'd0));
      settle();
      expect_state(orders[held[index]], CLOSED, "held overflow order after its replace reject");
    end
    foreach (later[index]) begin
      push_exchange(Frame::exchange_beat(X_FILL, 20'd3, 16'd0, exchange_later[index]));
      settle();
      expect_last(FILLED, "fill of an overflow order acked while others were held");
    end
    close_all();
  endtask

  // a held order's exchange way is taken by a new ack before the cancel's reject arrives
  task automatic held_cancel_way();
    logic [63:0] held;
    logic [63:0] later;
    logic [63:0] exchange_held;
    logic [63:0] exchange_later;
    logic [15:0] handle;
    held = fresh_client_id();
    later = fresh_client_id();
    exchange_held = Frame::id_in_set(8'h6D, 56'hAC_0000_0000_0001);
    exchange_later = Frame::id_in_set(8'h6D, 56'hAC_0000_0000_0002);
    make_live(held, 20'd6, exchange_held);
    push_client(client_beat(C_CANCEL, held, 20'd0));
    settle();
    handle = model.handle_of(held);
    push_exchange(Frame::exchange_beat(X_FILL, 20'd6, 16'd0, exchange_held));
    settle();
    expect_state(held, FILLED_HELD, "final fill with a cancel outstanding");
    make_live(later, 20'd6, exchange_later);
    push_exchange(Frame::exchange_beat(X_REJECT, 20'd0, handle, 64'd0));
    settle();
    expect_last(CANCEL_REJECTED, "reject of the held order's cancel");
    push_exchange(Frame::exchange_beat(X_FILL, 20'd2, 16'd0, exchange_later));
    settle();
    expect_last(FILLED, "fill of the order that took the held order's exchange way");
    close_all();
  endtask

  // A cancel waits for report space behind a number of new orders, with no exchange event
  // since its order's ack. Each count puts it at another place in the stalled pipeline.
  task automatic queued_cancel();
    logic [63:0] key;
    for (int ahead = 0; ahead < 15; ahead++) begin
      key = fresh_client_id();
      make_live(key, 20'd10, fresh_exchange_id());
      ready_policy = 3;
      for (int index = 0; index < ahead; index++) new_order(fresh_client_id(), 20'd10);
      push_client(client_beat(C_CANCEL, key, 20'd0));
      wait_cycles(60);
      ready_policy = 0;
      settle();
      expect_state(key, CANCEL_PENDING, "cancel held behind a stalled report link");
    end
    close_all();
  endtask

  // a new order right behind a refused duplicate, in its set and in another, for each way it reserved
  task automatic released_way_follower();
    logic [7:0] set;
    logic [7:0] follower_set;
    logic [63:0] holders[$];
    logic [63:0] follower;
    int used;
    for (int reserved = 1; reserved < 4; reserved++) begin
      for (int other = 0; other < 2; other++) begin
        set = 8'h4C + 8'(reserved * 32 + other * 16);
        follower_set = other ? set ^ 8'h08 : set;
        holders.delete();
        for (int way = 0; way < reserved; way++) holders.push_back(Frame::id_in_set(set, {48'hAD_0000_0000_00, 8'(way)}));
        used = other ? reserved + 1 : reserved;
        for (int way = 0; way < used && other; way++)
          holders.push_back(Frame::id_in_set(follower_set, {48'hAE_0000_0000_00, 8'(way)}));
        foreach (holders[index]) new_order(holders[index], 20'd5);
        settle();
        follower = Frame::id_in_set(follower_set, {40'hAF_0000_0000, 8'(reserved), 8'(other)});
        new_order(holders[0], 20'd5);
        new_order(follower, 20'd5);
        settle();
        if (used < 4 && model.slot_of(follower) != used * 256 + int'(follower_set))
          fail($sformatf("new order behind a duplicate that reserved way %0d: slot %0d, expected %0d", reserved,
                         model.slot_of(follower), used * 256 + int'(follower_set)));
        close_all();
      end
    end
  endtask

  task automatic test_errors();
    logic [63:0] key_a;
    logic [63:0] key_b;
    logic [63:0] key_c;
    logic [63:0] key_d;
    logic [63:0] exchange_a;
    logic [63:0] exchange_b;
    logic [63:0] keys[$];
    logic [63:0] exchange_keys[$];
    logic [15:0] handle;
    md_mode = 2;

    // reserved types
    for (int kind = 3; kind < 8; kind++) push_client(client_beat(3'(kind), 64'h7777_0000_0000_0100 + 64'(kind), 20'd5));
    for (int kind = 5; kind < 8; kind++) push_exchange(Frame::exchange_beat(3'(kind), 20'd5, 16'h1234, 64'h7777_0000_0000_0200 + 64'(kind)));
    settle();

    // a live order A and a new order B
    key_a = Frame::id_in_set(8'h11, 56'hA0_0000_0000_0001);
    key_b = Frame::id_in_set(8'h12, 56'hA0_0000_0000_0002);
    exchange_a = fresh_exchange_id();
    make_live(key_a, 20'd100, exchange_a);
    new_order(key_b, 20'd40);
    settle();

    // stale handles
    push_exchange(Frame::exchange_beat(X_CANCEL_ACK, 20'd0, {10'd5, 6'd0}, 64'd0));
    handle = model.handle_of(key_a);
    push_exchange(Frame::exchange_beat(X_ACK, 20'd0, {handle[15:6], handle[5:0] + 6'd1}, fresh_exchange_id()));
    push_exchange(Frame::exchange_beat(X_REJECT, 20'd0, {handle[15:6], handle[5:0] + 6'd9}, 64'd0));
    settle();

    // unknown IDs
    push_client(client_beat(C_CANCEL, 64'h0BAD_0000_0000_0001, 20'd0));
    push_replace(64'h0BAD_0000_0000_0002, 64'h0BAD_0000_0000_0003, 20'd10);
    push_exchange(Frame::exchange_beat(X_FILL, 20'd1, 16'd0, 64'h0BAD_0000_0000_0004));
    settle();

    // events that the state does not expect
    push_client(client_beat(C_CANCEL, key_b, 20'd0));
    push_replace(key_b, 64'h0BAD_0000_0000_0005, 20'd10);
    push_exchange(Frame::exchange_beat(X_ACK, 20'd0, model.handle_of(key_a), fresh_exchange_id()));
    push_exchange(Frame::exchange_beat(X_CANCEL_ACK, 20'd0, model.handle_of(key_a), 64'd0));
    push_exchange(Frame::exchange_beat(X_REJECT, 20'd0, model.handle_of(key_a), 64'd0));
    push_exchange(Frame::exchange_beat(X_REPLACE_ACK, 20'd0, model.handle_of(key_a), fresh_exchange_id()));
    push_exchange(Frame::exchange_beat(X_REPLACE_ACK, 20'd0, model.handle_of(key_b), fresh_exchange_id()));
    settle();

    // duplicates
    new_order(key_a, 20'd7);
    push_replace(key_a, key_b, 20'd7);
    push_exchange(Frame::exchange_beat(X_ACK, 20'd0, model.handle_of(key_b), exchange_a));
    settle();

    // precedence
    push_exchange(Frame::exchange_beat(3'd6, 20'd0, {10'd5, 6'd0}, 64'd0));
    push_exchange(Frame::exchange_beat(X_REPLACE_ACK, 20'd0, {10'd6, 6'd3}, 64'd0));
    push_replace(64'h0BAD_0000_0000_0006, key_a, 20'd7);
    push_replace(key_b, key_a, 20'd7);
    push_client(client_beat(3'd5, key_a, 20'd1));
    settle();

    // a full client set
    for (int way = 0; way < 4; way++) begin
      key_c = Frame::id_in_set(8'h21, {48'hF0_0000_0000_00, 8'(way)});
      new_order(key_c, 20'd9);
    end
    new_order(Frame::id_in_set(8'h21, 56'hF0_0000_0000_0009), 20'd9);
    new_order(Frame::id_in_set(8'h21, 56'hF0_0000_0000_0002), 20'd9);
    push_replace(key_a, Frame::id_in_set(8'h21, 56'hF0_0000_0000_000A), 20'd9);
    settle();
    if (seen_reason[SET_FULL] < 2) fail("no SET_FULL seen for a full set");

    // a full exchange set and a full overflow table
    for (int index = 0; index < 22; index++) begin
      keys.push_back(Frame::id_in_set(8'h40 + 8'(index), {48'hB0_0000_0000_00, 8'(index)}));
      new_order(keys[index], 20'd30);
      exchange_keys.push_back(Frame::id_in_set(8'h77, {48'hEE_0000_0000_00, 8'(index)}));
    end
    settle();
    for (int index = 0; index < 20; index++)
      push_exchange(Frame::exchange_beat(X_ACK, 20'd0, model.handle_of(keys[index]), exchange_keys[index]));
    settle();
    push_exchange(Frame::exchange_beat(X_ACK, 20'd0, model.handle_of(keys[20]), exchange_keys[20]));
    push_exchange(Frame::exchange_beat(X_ACK, 20'd0, model.handle_of(keys[21]), exchange_keys[3]));
    settle();
    if (seen_reason[OVERFLOW] != 1) fail("no OVERFLOW for an ack into a full set and overflow table");

    // fills on overflow entries, then the freed entries reused
    for (int index = 4; index < 20; index++)
      push_exchange(Frame::exchange_beat(X_FILL, 20'd10, 16'd0, exchange_keys[index]));
    for (int index = 4; index < 20; index++)
      push_exchange(Frame::exchange_beat(X_FILL, 20'd20, 16'd0, exchange_keys[index]));
    push_exchange(Frame::exchange_beat(X_ACK, 20'd0, model.handle_of(keys[0]), Frame::id_in_set(8'h77, 56'hEF_0000_0000_0001)));
    push_exchange(Frame::exchange_beat(X_FILL, 20'd1, 16'd0, Frame::id_in_set(8'h77, 56'hEF_0000_0000_0001)));
    push_exchange(Frame::exchange_beat(X_ACK, 20'd0, model.handle_of(keys[21]), exchange_keys[0]));
    push_exchange(Frame::exchange_beat(X_FILL, 20'd1, 16'd0, exchange_keys[0]));
    push_exchange(Frame::exchange_beat(X_ACK, 20'd0, model.handle_of(keys[20]), exchange_keys[20]));
    push_exchange(Frame::exchange_beat(X_FILL, 20'd5, 16'd0, exchange_keys[20]));
    for (int index = 0; index < 4; index++)
      push_exchange(Frame::exchange_beat(X_FILL, 20'd30, 16'd0, exchange_keys[index]));
    push_exchange(Frame::exchange_beat(X_FILL, 20'd30, 16'd0, exchange_keys[20]));
    settle();

    // rejects of each request
    key_c = Frame::id_in_set(8'h55, 56'hD0_0000_0000_0001);
    new_order(key_c, 20'd12);
    settle();
    push_exchange(Frame::exchange_beat(X_REJECT, 20'd0, model.handle_of(key_c), 64'd0));
    settle();
    expect_last(REJECTED, "reject of a new order");
    make_live(key_c, 20'd12, fresh_exchange_id());
    push_client(client_beat(C_CANCEL, key_c, 20'd0));
    settle();
    push_exchange(Frame::exchange_beat(X_REJECT, 20'd0, model.handle_of(key_c), 64'd0));
    settle();
    expect_last(CANCEL_REJECTED, "reject of a cancel");
    key_d = Frame::id_in_set(8'h56, 56'hD0_0000_0000_0002);
    push_replace(key_c, key_d, 20'd14);
    settle();
    push_exchange(Frame::exchange_beat(X_REJECT, 20'd0, model.handle_of(key_d), 64'd0));
    settle();
    expect_last(REPLACE_REJECTED, "reject of a cancel-replace");
    expect_state(key_c, LIVE, "original after a replace reject");

    // a cancel ack for a filled order holds nothing back
    exchange_b = model.order_exchange_id[model.slot_of(key_c)];
    push_client(client_beat(C_CANCEL, key_c, 20'd0));
    settle();
    handle = model.handle_of(key_c);
    push_exchange(Frame::exchange_beat(X_FILL, 20'd12, 16'd0, exchange_b));
    settle();
    expect_state(key_c, FILLED_HELD, "final fill with a cancel outstanding");
    push_exchange(Frame::exchange_beat(X_CANCEL_ACK, 20'd0, handle, 64'd0));
    push_exchange(Frame::exchange_beat(X_FILL, 20'd1, 16'd0, exchange_b));
    push_client(client_beat(C_CANCEL, key_c, 20'd0));
    new_order(key_c, 20'd3);
    settle();
    push_exchange(Frame::exchange_beat(X_REJECT, 20'd0, handle, 64'd0));
    settle();
    expect_last(CANCEL_REJECTED, "reject of a cancel after the final fill");

    // a new order right behind a refused insert into its set still takes the lowest free way
    for (int round = 0; round < 12; round++) begin
      logic [7:0] set;
      logic [63:0] key_e;
      int way;
      set = 8'hE0 + 8'(round);
      key_c = Frame::id_in_set(set, {48'hC0_0000_0000_00, 8'(round)});
      key_d = Frame::id_in_set(set, {48'hC1_0000_0000_00, 8'(round)});
      way = 0;
      case (round % 3)
        0: push_replace(Frame::id_in_set(8'h01, {48'hC2_0000_0000_00, 8'(round)}), key_d, 20'd4);
        1: begin
          new_order(key_d, 20'd4);
          settle();
          new_order(key_d, 20'd4);
          way = 1;
        end
        default: begin
          key_e = Frame::id_in_set(8'h02, {48'hC3_0000_0000_00, 8'(round)});
          new_order(key_e, 20'd4);
          settle();
          push_replace(key_e, key_d, 20'd4);
        end
      endcase
      push_client_after(round / 3, client_beat(C_NEW, key_c, 20'd4));
      settle();
      if (model.slot_of(key_c) >= 0 && model.slot_of(key_c) != way * 256 + int'(set))
        fail($sformatf("new order behind a refused insert (round %0d) in slot %03h, expected %03h", round,
                       model.slot_of(key_c), way * 256 + int'(set)));
    end

    // held orders and the index entries they leave
    close_all();
    held_cancel_way();
    held_replaces();
    parked_overflow_entries();
    queued_cancel();
    released_way_follower();

    for (int reason = 1; reason < 8; reason++)
      if (seen_reason[reason] == 0) fail($sformatf("error reason %0d never reported", reason));
    close_all();
    check_counters("after the errors");
  endtask

  // a fill right behind a second ack of one order, refused as STATE or STALE
  task automatic refused_ack_fill();
    logic [63:0] key;
    logic [63:0] exchange_x;
    logic [63:0] exchange_y;
    logic [15:0] handle;
    logic [15:0] second_handle;
    int slot;
    for (int round = 0; round < 18; round++) begin
      key = Frame::id_in_set(8'hD0 + 8'(round), {48'h93_0000_0000_00, 8'(round)});
      exchange_x = Frame::id_in_set(8'h60 + 8'(round), {48'h94_0000_0000_00, 8'(round)});
      exchange_y = Frame::id_in_set(8'h60 + 8'(round), {48'h95_0000_0000_00, 8'(round)});
      new_order(key, 20'd2);
      settle();
      handle = model.handle_of(key);
      second_handle = (round < 9) ? handle : {handle[15:6], handle[5:0] + 6'd1};
      push_exchange(Frame::exchange_beat(X_ACK, 20'd0, handle, exchange_x));
      push_exchange_after(round % 3, Frame::exchange_beat(X_ACK, 20'd0, second_handle, exchange_y));
      push_exchange_after((round / 3) % 3, Frame::exchange_beat(X_FILL, 20'd1, 16'd0, exchange_y));
      settle();
      if (last_report != Frame::make_error(UNKNOWN, 4'd12, exchange_y[39:0]))
        fail($sformatf("fill behind a refused ack (round %0d): %016h, expected ERROR UNKNOWN", round, last_report));
      slot = model.slot_of(key);
      if (slot < 0 || model.order_state[slot] != LIVE || model.order_leaves[slot] != 20'd2)
        fail($sformatf("order after a fill behind a refused ack (round %0d) is not live with leaves 2", round));

      // the refused ID stays unknown, and the acked one still reaches the order
      push_exchange(Frame::exchange_beat(X_FILL, 20'd1, 16'd0, exchange_y));
      push_exchange(Frame::exchange_beat(X_FILL, 20'd1, 16'd0, exchange_x));
      settle();
      expect_last(FILLED, "fill of the acked ID after a refused ack");
      push_exchange(Frame::exchange_beat(X_FILL, 20'd1, 16'd0, exchange_x));
      settle();
      expect_state(key, CLOSED, "final fill after a refused ack");
    end
  endtask

  task automatic test_directed_index();
    logic [63:0] key_x;
    logic [63:0] key_y;
    logic [63:0] key_v;
    logic [63:0] key_e1;
    logic [63:0] key_e2;
    logic [63:0] exchange_v;
    logic [63:0] exchange_e1;
    logic [63:0] exchange_e2;
    logic [63:0] others[$];
    logic [63:0] other_exchange[$];
    md_mode = 2;

    // a freed way reused by a key whose bits clear
    key_x = 64'hFFFF_FFFF_FFFF_FF3C;
    key_y = Frame::id_in_set(Frame::id_set(key_x), 56'h00_0000_0000_0000);
    exchange_v = 64'hFFFF_FFFF_FFFF_FF01;
    exchange_e1 = Frame::id_in_set(Frame::id_set(exchange_v), 56'h00_0000_0000_0000);
    make_live(key_x, 20'd10, exchange_v);
    push_client(client_beat(C_CANCEL, key_x, 20'd0));
    settle();
    push_exchange(Frame::exchange_beat(X_CANCEL_ACK, 20'd0, model.handle_of(key_x), 64'd0));
    settle();
    make_live(key_y, 20'd10, exchange_e1);
    if (model.slot_of(key_y) != int'(Frame::id_set(key_y))) fail("reused key did not take way 0");
    push_exchange(Frame::exchange_beat(X_FILL, 20'd1, 16'd0, exchange_e1));
    push_exchange(Frame::exchange_beat(X_FILL, 20'd1, 16'd0, exchange_v));
    push_client(client_beat(C_CANCEL, key_y, 20'd0));
    new_order(key_x, 20'd10);
    settle();
    expect_state(key_y, CANCEL_PENDING, "cancel of the reused way");
    expect_state(key_x, NEW, "new order with the old key");
    push_exchange(Frame::exchange_beat(X_CANCEL_ACK, 20'd0, model.handle_of(key_y), 64'd0));
    push_exchange(Frame::exchange_beat(X_ACK, 20'd0, model.handle_of(key_x), exchange_v));
    push_exchange(Frame::exchange_beat(X_FILL, 20'd10, 16'd0, exchange_v));
    settle();
    expect_state(key_x, CLOSED, "fill after ack on a reused exchange way");

    // an ack followed at once by a fill and a cancel ack
    key_x = fresh_client_id();
    new_order(key_x, 20'd50);
    settle();
    exchange_v = fresh_exchange_id();
    push_exchange(Frame::exchange_beat(X_ACK, 20'd0, model.handle_of(key_x), exchange_v));
    push_exchange(Frame::exchange_beat(X_FILL, 20'd5, 16'd0, exchange_v));
    settle();
    expect_last(FILLED, "fill right behind its ack");
    push_client(client_beat(C_CANCEL, key_x, 20'd0));
    settle();
    key_y = fresh_client_id();
    new_order(key_y, 20'd50);
    settle();
    exchange_e1 = fresh_exchange_id();
    push_exchange(Frame::exchange_beat(X_ACK, 20'd0, model.handle_of(key_y), exchange_e1));
    push_exchange(Frame::exchange_beat(X_FILL, 20'd5, 16'd0, exchange_e1));
    push_exchange(Frame::exchange_beat(X_CANCEL_ACK, 20'd0, model.handle_of(key_x), 64'd0));
    push_exchange(Frame::exchange_beat(X_FILL, 20'd5, 16'd0, exchange_v));
    settle();
    expect_state(key_x, CLOSED, "cancel ack behind an ack and a fill");

    // two acks into one exchange set back to back, then fills of both
    key_v = fresh_client_id();
    key_e1 = fresh_client_id();
    new_order(key_v, 20'd20);
    new_order(key_e1, 20'd20);
    settle();
    exchange_v = Frame::id_in_set(8'h9A, 56'h51_0000_0000_0001);
    exchange_e1 = Frame::id_in_set(8'h9A, 56'h51_0000_0000_0002);
    push_exchange(Frame::exchange_beat(X_ACK, 20'd0, model.handle_of(key_v), exchange_v));
    push_exchange(Frame::exchange_beat(X_ACK, 20'd0, model.handle_of(key_e1), exchange_e1));
    push_exchange(Frame::exchange_beat(X_FILL, 20'd1, 16'd0, exchange_v));
    push_exchange(Frame::exchange_beat(X_FILL, 20'd1, 16'd0, exchange_e1));
    settle();
    push_exchange(Frame::exchange_beat(X_FILL, 20'd19, 16'd0, exchange_v));
    push_exchange(Frame::exchange_beat(X_FILL, 20'd19, 16'd0, exchange_e1));
    settle();

    // a queued back-pointer write against a newer direct write to the same set
    for (int index = 0; index < 6; index++) begin
      others.push_back(fresh_client_id());
      other_exchange.push_back(Frame::id_in_set(8'hA0 + 8'(index), {48'h52_0000_0000_00, 8'(index)}));
      make_live(others[index], 20'd500, other_exchange[index]);
    end
    for (int gap = 0; gap < 4; gap++) begin
      key_v = fresh_client_id();
      key_e1 = fresh_client_id();
      key_e2 = fresh_client_id();
      exchange_v = Frame::id_in_set(8'hC4 + 8'(gap), {48'h53_0000_0000_00, 8'(gap)});
      exchange_e1 = Frame::id_in_set(8'hC4 + 8'(gap), {48'h54_0000_0000_00, 8'(gap)});
      exchange_e2 = Frame::id_in_set(8'hC4 + 8'(gap), {48'h55_0000_0000_00, 8'(gap)});
      make_live(key_v, 20'd8, exchange_v);
      new_order(key_e1, 20'd8);
      new_order(key_e2, 20'd8);
      settle();
      push_exchange(Frame::exchange_beat(X_ACK, 20'd0, model.handle_of(key_e1), exchange_e1));
      push_exchange(Frame::exchange_beat(X_FILL, 20'd8, 16'd0, exchange_v));
      push_exchange(Frame::exchange_beat(X_FILL, 20'd8, 16'd0, exchange_e1));
      for (int index = 0; index < gap; index++)
        push_exchange(Frame::exchange_beat(X_FILL, 20'd1, 16'd0, other_exchange[index]));
      push_exchange(Frame::exchange_beat(X_ACK, 20'd0, model.handle_of(key_e2), exchange_e2));
      push_exchange(Frame::exchange_beat(X_FILL, 20'd3, 16'd0, exchange_e2));
      settle();
      expect_last(FILLED, "fill of the newer direct write");
      push_exchange(Frame::exchange_beat(X_FILL, 20'd5, 16'd0, exchange_e2));
      settle();
      expect_state(key_e2, CLOSED, "final fill of the newer direct write");
    end

    // a refused duplicate followed at once by a cancel of the live order
    key_x = fresh_client_id();
    make_live(key_x, 20'd10, fresh_exchange_id());
    new_order(key_x, 20'd11);
    push_client(client_beat(C_CANCEL, key_x, 20'd0));
    settle();
    expect_last(CANCEL_SENT, "cancel right behind a refused duplicate");
    push_replace(key_x, key_x, 20'd11);
    settle();

    refused_ack_fill();

    // runs of acks into occupied exchange sets, long enough to fill the back-pointer queue
    for (int length = 2; length < 8; length += 2) begin
      logic [63:0] held[$];
      logic [63:0] held_exchange[$];
      logic [63:0] fresh[$];
      logic [63:0] fresh_exchange[$];
      for (int index = 0; index < length; index++) begin
        held.push_back(fresh_client_id());
        held_exchange.push_back(Frame::id_in_set(8'h20 + 8'(length * 8 + index), {48'h56_0000_0000_00, 8'(index)}));
        make_live(held[index], 20'd50, held_exchange[index]);
        fresh.push_back(fresh_client_id());
        fresh_exchange.push_back(Frame::id_in_set(8'h20 + 8'(length * 8 + index), {48'h57_0000_0000_00, 8'(index)}));
        new_order(fresh[index], 20'd50);
      end
      settle();
      for (int index = 0; index < length; index++)
        push_exchange(Frame::exchange_beat(X_ACK, 20'd0, model.handle_of(fresh[index]), fresh_exchange[index]));
      for (int index = 0; index < length; index++) begin
        push_exchange(Frame::exchange_beat(X_FILL, 20'd1, 16'd0, fresh_exchange[index]));
        push_exchange(Frame::exchange_beat(X_FILL, 20'd1, 16'd0, held_exchange[index]));
      end
      settle();
      for (int index = 0; index < length; index++) begin
        push_exchange(Frame::exchange_beat(X_FILL, 20'd49, 16'd0, held_exchange[index]));
        push_exchange(Frame::exchange_beat(X_FILL, 20'd49, 16'd0, fresh_exchange[index]));
      end
      settle();
      foreach (fresh[index]) expect_state(fresh[index], CLOSED, "order acked in a run into occupied sets");
    end

    // a busy mix of the same shapes
    run_traffic(3000);
    stop_traffic();
    close_all();
    check_counters("after the index cases");
  endtask

  task automatic test_directed_records();
    logic [63:0] keys[$];
    logic [63:0] exchange_keys[$];
    logic [63:0] key;
    int count;
    md_mode = 2;

    // orders on record bank 1: set bits [1:0] equal
    for (int index = 0; index < 24; index++) begin
      keys.push_back(Frame::id_in_set(8'(index * 4 + 1), {48'h61_0000_0000_00, 8'(index)}));
      exchange_keys.push_back(fresh_exchange_id());
      new_order(keys[index], 20'd1000);
    end
    settle();
    for (int index = 0; index < 24; index++)
      push_exchange(Frame::exchange_beat(X_ACK, 20'd0, model.handle_of(keys[index]), exchange_keys[index]));
    settle();

    // back-to-back fills on one order across bank conflicts, and with gaps
    for (int gap = 0; gap < 8; gap++) begin
      for (int index = 0; index < 6; index++)
        push_client(client_beat(C_NEW, Frame::id_in_set(8'(index * 4 + 1), {40'h62_0000_0000, 8'(gap), 8'(index)}), 20'd5));
      push_exchange(Frame::exchange_beat(X_FILL, 20'd3, 16'd0, exchange_keys[gap]));
      for (int index = 0; index < gap; index++)
        push_exchange(Frame::exchange_beat(X_FILL, 20'd1, 16'd0, exchange_keys[8 + index]));
      push_exchange(Frame::exchange_beat(X_FILL, 20'd4, 16'd0, exchange_keys[gap]));
      push_exchange(Frame::exchange_beat(X_FILL, 20'd5, 16'd0, exchange_keys[gap]));
      for (int index = 0; index < 4; index++)
        push_client(client_beat(C_CANCEL, keys[16 + (index + gap) % 8], 20'd0));
      settle();
      if (model.order_leaves[model.slot_of(keys[gap])] != 20'd988) fail("fills on one order lost a quantity");
    end

    // same slot written at every distance from a drain
    for (int gap = 0; gap < 10; gap++) begin
      push_exchange(Frame::exchange_beat(X_FILL, 20'd2, 16'd0, exchange_keys[8]));
      for (int index = 0; index < gap; index++)
        push_exchange(Frame::exchange_beat(X_FILL, 20'd1, 16'd0, exchange_keys[9 + index % 6]));
      push_exchange(Frame::exchange_beat(X_FILL, 20'd2, 16'd0, exchange_keys[8]));
      push_client(client_beat(C_CANCEL, keys[8], 20'd0));
      settle();
      if (model.order_state[model.slot_of(keys[8])] == CANCEL_PENDING)
        push_exchange(Frame::exchange_beat(X_REJECT, 20'd0, model.handle_of(keys[8]), 64'd0));
      settle();
    end

    // new orders and fills all on one record bank
    close_all();
    one_bank = 1'b1;
    fill_percent = 60;
    replace_percent = 10;
    run_traffic(4000);
    stop_traffic();
    close_all();
    one_bank = 1'b0;

    // client and exchange streams meeting on one bank with the report link stalling
    ready_policy = 2;
    fill_percent = 20;
    live_target = 64;
    one_bank = 1'b1;
    run_traffic(3000);
    ready_policy = 0;
    stop_traffic();
    one_bank = 1'b0;
    close_all();
    check_counters("after the record cases");
  endtask

  // a cancel of the original at every distance from the reject of its cancel-replace
  task automatic replace_restore_window();
    logic [63:0] key_a;
    logic [63:0] key_b;
    logic [63:0] exchange_x;
    bit held;
    for (int lead = 0; lead < 14; lead++) begin
      for (int variant = 0; variant < 2; variant++) begin
        held = variant == 1;
        key_a = Frame::id_in_set(8'h30 + 8'(lead), {40'h91_0000_0000, 8'(variant), 8'(lead)});
        key_b = Frame::id_in_set(8'hB0 + 8'(lead), {40'h92_0000_0000, 8'(variant), 8'(lead)});
        exchange_x = fresh_exchange_id();
        make_live(key_a, 20'd2, exchange_x);
        push_replace(key_a, key_b, 20'd1);
        settle();
        expect_last(REPLACE_SENT, "cancel-replace ahead of the reject");
        if (held) begin
          push_exchange(Frame::exchange_beat(X_FILL, 20'd2, 16'd0, exchange_x));
          settle();
          expect_state(key_a, FILLED_HELD, "final fill of a replaced order");
        end

        // the reject's report leaves 6 cycles after its transfer
        push_exchange(Frame::exchange_beat(X_REJECT, 20'd0, model.handle_of(key_b), 64'd0));
        push_client_after(lead, client_beat(C_CANCEL, key_a, 20'd0));
        settle();
        if (lead >= 6 && !held && last_report[63:60] != CANCEL_SENT)
          fail($sformatf("cancel %0d cycles after the replace reject: %016h, expected CANCEL_SENT", lead, last_report));
        if (lead >= 6 && held && last_report != Frame::make_error(UNKNOWN, 4'd1, key_a[39:0]))
          fail($sformatf("cancel %0d cycles after the replace reject of a filled order: %016h, expected ERROR UNKNOWN",
                         lead, last_report));
      end
    end
    close_all();
  endtask

  // A late answer and an answer whose handle matches a new order of the same slot, sent with
  // that new order. Either order of application is allowed, and the reports must show it.
  task automatic answer_beside_new_order();
    logic [63:0] key;
    logic [7:0] set;
    logic [15:0] handle;
    for (int round = 0; round < 4; round++) begin
      set = 8'hF4 + 8'(round);
      key = Frame::id_in_set(set, {48'h78_0000_0000_00, 8'(round)});
      handle = {2'd0, set, model.sequence_counter};
      push_client_after(round / 2, client_beat(C_NEW, key, 20'd8));
      push_exchange(Frame::exchange_beat(X_REJECT, 20'd0, {handle[15:6], handle[5:0] + 6'd1}, 64'd0));
      push_exchange_after(round % 2, Frame::exchange_beat(X_ACK, 20'd0, handle, fresh_exchange_id()));
      settle();
    end
    close_all();
  endtask

  task automatic test_races();
    logic [63:0] key;
    logic [63:0] key_b;
    logic [63:0] key_n;
    logic [63:0] exchange_key;
    logic [15:0] handle;
    md_mode = 2;

    replace_restore_window();

    // a final fill racing a cancel-replace whose new order is a duplicate
    for (int lead = 0; lead < 8; lead++) begin
      key = Frame::id_in_set(8'h90 + 8'(lead), {48'h76_0000_0000_00, 8'(lead)});
      key_b = Frame::id_in_set(8'h98 + 8'(lead), {48'h77_0000_0000_00, 8'(lead)});
      exchange_key = fresh_exchange_id();
      make_live(key, 20'd6, exchange_key);
      new_order(key_b, 20'd6);
      settle();
      push_replace(key, key_b, 20'd6);
      push_exchange_after(lead, Frame::exchange_beat(X_FILL, 20'd6, 16'd0, exchange_key));
      settle();
      expect_state(key, CLOSED, "original after a final fill and a refused cancel-replace");
    end
    close_all();
    held_replaces();
    answer_beside_new_order();

    for (int round = 0; round < 12; round++) begin
      // a final fill racing a cancel
      key = Frame::id_in_set(8'h70 + 8'(round), {48'h71_0000_0000_00, 8'(round)});
      exchange_key = fresh_exchange_id();
      make_live(key, 20'd40, exchange_key);
      handle = model.handle_of(key);
      for (int lead = 0; lead < round % 4; lead++) push_exchange(Frame::exchange_beat(X_FILL, 20'd1, 16'd0, exchange_key));
      push_exchange(Frame::exchange_beat(X_FILL, 20'd40, 16'd0, exchange_key));
      push_client(client_beat(C_CANCEL, key, 20'd0));
      key_n = Frame::id_in_set(8'h70 + 8'(round), {48'h72_0000_0000_00, 8'(round)});
      new_order(key_n, 20'd9);
      settle();
      push_exchange(Frame::exchange_beat(X_REJECT, 20'd0, handle, 64'd0));
      settle();
      expect_state(key, CLOSED, "answer after a final fill");
      expect_state(key_n, NEW, "newer order in the same set");

      // a final fill racing a cancel-replace
      key = Frame::id_in_set(8'h80 + 8'(round), {48'h73_0000_0000_00, 8'(round)});
      key_b = Frame::id_in_set(8'h80 + 8'(round), {48'h74_0000_0000_00, 8'(round)});
      exchange_key = fresh_exchange_id();
      make_live(key, 20'd40, exchange_key);
      for (int lead = 0; lead < round % 3; lead++) push_exchange(Frame::exchange_beat(X_FILL, 20'd1, 16'd0, exchange_key));
      push_exchange(Frame::exchange_beat(X_FILL, 20'd40, 16'd0, exchange_key));
      push_replace(key, key_b, 20'd15);
      settle();
      if (model.slot_of(key_b) >= 0) begin
        if (round % 2 == 0) push_exchange(Frame::exchange_beat(X_REJECT, 20'd0, model.handle_of(key_b), 64'd0));
        else push_exchange(Frame::exchange_beat(X_REPLACE_ACK, 20'd0, model.handle_of(key_b), fresh_exchange_id()));
        new_order(Frame::id_in_set(8'h80 + 8'(round), {48'h75_0000_0000_00, 8'(round)}), 20'd3);
        settle();
      end
      expect_state(key, CLOSED, "original after a replace answer");

      // an ack racing a cancel, and a fill racing a cancel ack
      key = fresh_client_id();
      exchange_key = fresh_exchange_id();
      new_order(key, 20'd30);
      settle();
      push_exchange(Frame::exchange_beat(X_ACK, 20'd0, model.handle_of(key), exchange_key));
      repeat (round % 4) push_exchange(Frame::exchange_beat(X_FILL, 20'd1, 16'd0, 64'h0BAD_0000_0000_0009));
      push_client(client_beat(C_CANCEL, key, 20'd0));
      settle();
      if (model.slot_of(key) >= 0 && model.order_state[model.slot_of(key)] == CANCEL_PENDING) begin
        push_exchange(Frame::exchange_beat(X_CANCEL_ACK, 20'd0, model.handle_of(key), 64'd0));
        push_exchange(Frame::exchange_beat(X_FILL, 20'd2, 16'd0, exchange_key));
        settle();
        expect_last(ERROR, "fill after the cancel ack");
      end
    end

    // the same races at random in a busy mix
    fill_percent = 40;
    run_traffic(3000);
    stop_traffic();
    close_all();
    check_counters("after the races");
  endtask

  task automatic test_ring();
    logic [31:0] value;
    longint count_before;
    longint count_after;
    logic [31:0] result;
    bit ok;
    int found;
    md_mode = 2;

    // reset values
    expect_register(R_ID, ID_VALUE, "ID");
    expect_register(R_CONTROL, 32'h3, "CONTROL");
    expect_register(R_STATUS, 32'hC, "STATUS");
    for (int number = 3; number < 10; number++) expect_register(5'(number), 32'h0, "counter after reset");
    for (int number = 10; number < 32; number++) expect_register(5'(number), 32'h0, "unlisted");
    write_register(R_ID, 32'h1234_5678);
    write_register(5'd17, 32'hFFFF_FFFF);
    expect_register(R_ID, ID_VALUE, "ID after a write");
    expect_register(5'd17, 32'h0, "unlisted after a write");

    // frames for other nodes and responses pass unchanged
    ring_seen.delete();
    ring_send({8'h11, 1'b1, 1'b0, 1'b0, 5'd3, 32'hDEAD_BEEF});
    ring_send({NODE, 1'b0, 1'b1, 1'b0, 5'd2, 32'h0BAD_F00D});
    ring_send({NODE, 1'b0, 1'b1, 1'b1, 5'd9, 32'h1357_9BDF});
    repeat (4) @(negedge ring_clk);
    found = 0;
    foreach (ring_seen[index]) begin
      if (ring_seen[index].data == {8'h11, 1'b1, 1'b0, 1'b0, 5'd3, 32'hDEAD_BEEF}) found++;
      if (ring_seen[index].data == {NODE, 1'b0, 1'b1, 1'b0, 5'd2, 32'h0BAD_F00D}) found++;
      if (ring_seen[index].data == {NODE, 1'b0, 1'b1, 1'b1, 5'd9, 32'h1357_9BDF}) found++;
    end
    if (found != 3 || ring_seen.size() != 3) fail($sformatf("%0d of 3 passing frames forwarded, %0d frames seen", found, ring_seen.size()));

    // a response waits for the first cycle in which no frame is forwarded
    ring_seen.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {NODE, 1'b0, 1'b0, 1'b0, R_ID, 32'h0};
    for (int index = 0; index < 12; index++) begin
      @(negedge ring_clk);
      ring_in_data = {8'h12, 1'b0, 1'b0, 1'b0, 5'(index), 32'(index)};
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (8) @(negedge ring_clk);
    if (ring_seen.size() != 13) fail($sformatf("%0d ring frames seen for 12 forwarded and one response", ring_seen.size()));
    else begin
      for (int index = 0; index < 12; index++)
        if (ring_seen[index].data != {8'h12, 1'b0, 1'b0, 1'b0, 5'(index), 32'(index)} ||
            (index > 0 && ring_seen[index].cycle != ring_seen[index - 1].cycle + 1))
          fail($sformatf("forwarded ring frame %0d reads %012h", index, ring_seen[index].data));
      if (ring_seen[12].data != {NODE, 1'b0, 1'b1, 1'b0, R_ID, ID_VALUE} || ring_seen[12].cycle != ring_seen[11].cycle + 1)
        fail($sformatf("held ring response %012h, %0d cycles after the last forwarded frame", ring_seen[12].data,
                       ring_seen[12].cycle - ring_seen[11].cycle));
    end

    // a request while another is performed is refused in place
    ring_seen.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {NODE, 1'b0, 1'b0, 1'b0, R_ID, 32'h0};
    @(negedge ring_clk);
    ring_in_data = {NODE, 1'b0, 1'b0, 1'b0, R_CONTROL, 32'h0000_5555};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (12) @(negedge ring_clk);
    found = 0;
    foreach (ring_seen[index]) begin
      if (ring_seen[index].data == {NODE, 1'b0, 1'b1, 1'b1, R_CONTROL, 32'h0000_5555}) found |= 1;
      if (ring_seen[index].data == {NODE, 1'b0, 1'b1, 1'b0, R_ID, ID_VALUE}) found |= 2;
    end
    if (found != 3) fail($sformatf("busy refusal and first response: %0d of 3", found));
    expect_register(R_CONTROL, 32'h3, "CONTROL after a refused write");

    // stream enables
    write_register(R_CONTROL, 32'h0);
    wait_cycles(10);
    new_order(fresh_client_id(), 20'd10);
    push_exchange(Frame::exchange_beat(X_FILL, 20'd1, 16'd0, 64'h0BAD_0000_0000_0011));
    repeat (60) begin
      @(negedge core_clk);
      if (cli_ready !== 1'b0 || exc_ready !== 1'b0) fail("link open with its stream disabled");
    end
    expect_register(R_STATUS, 32'h0, "STATUS with both streams disabled");
    expect_register(R_CONTROL, 32'h0, "CONTROL after a write");
    write_register(R_CONTROL, 32'h1);
    wait_cycles(20);
    if (cli_ready !== 1'b1 || exc_ready !== 1'b0) fail("CONTROL 1 does not open the client link alone");
    expect_register(R_STATUS, 32'h4, "STATUS with the client stream alone");
    write_register(R_CONTROL, 32'h2);
    wait_cycles(20);
    expect_register(R_STATUS, 32'h8, "STATUS with the exchange stream alone");
    write_register(R_CONTROL, 32'h3);
    settle();

    // counters follow traffic, and clear on write
    run_traffic(1500);
    stop_traffic();
    check_counters("after traffic");
    read_register(R_FORWARD_MAX, value);
    if (value == 0 || value > 16) fail($sformatf("FORWARD_MAX reads %0d after traffic", value));
    write_register(R_OCCUPANCY, 32'h0);
    expect_register(R_OCCUPANCY, model.allocated, "OCCUPANCY after a write");
    close_all();
    check_counters("after closing every order");
    for (int number = 3; number < 10; number++) begin
      if (number == 7) continue;
      write_register(5'(number), 32'h0);
      expect_register(5'(number), 32'h0, "counter after a clear");
    end
    count_client = 0;
    count_exchange = 0;
    count_reports = 0;
    count_errors = 0;
    model.occupancy_max = model.allocated;
    occupancy_bound = model.allocated;
    run_traffic(800);
    stop_traffic();
    close_all();
    check_counters("after a clear and more traffic");

    // a clear in mid-traffic counts from some point inside the access
    run_traffic(500);
    count_before = count_reports;
    write_register(R_REPORTS, 32'h0);
    count_after = count_reports;
    stop_traffic();
    read_register(R_REPORTS, value);
    if (value > count_reports - count_before || value < count_reports - count_after)
      fail($sformatf("REPORTS %0d after a clear in mid-traffic, expected %0d to %0d", value,
                     count_reports - count_after, count_reports - count_before));
  endtask

  task automatic test_powerup();
    logic [31:0] value;
    md_mode = 1;
    expect_register(R_STATUS, 32'hC, "STATUS with the TAP held in reset");
    expect_register(R_CONTROL, 32'h3, "CONTROL");
    run_traffic(3000);
    read_register(R_STATUS, value);
    if (value[1] !== 1'b0) fail("BIST running with trst_n low");
    stop_traffic();
    if (cli_ready !== 1'b1 || exc_ready !== 1'b1) fail("links closed with the TAP held in reset");
    close_all();
    check_counters("with the TAP held in reset");
  endtask

  longint watchdog_cycles = 120000;

  initial begin
    trace = $test$plusargs("trace");
    void'($value$plusargs("test=%s", test));
    begin
      longint seed;
      if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (64'(seed) * 64'hD1B54A32D192ED03);
    end
    foreach (seen_kind[index]) begin
      seen_kind[index] = 0;
      seen_reason[index] = 0;
    end
    power_on(test != "powerup");
    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "bist": test_bist(1'b0);
      "bist_fault": test_bist(1'b1);
      "resets": test_resets();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "directed_index": test_directed_index();
      "directed_records": test_directed_records();
      "races": test_races();
      "ring": test_ring();
      "powerup": test_powerup();
      default: fail({"unknown test ", test});
    endcase
    settle();
    $display("run %s: %0d cycles, %0d events, %0d client and %0d exchange reports", test, cycle, events_done,
             count_client, count_exchange);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d failures)", failures);
    $finish;
  end

  initial begin
    wait (cycle > watchdog_cycles);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  function automatic longint oldest_event();
    longint oldest;
    oldest = cycle;
    if (client_flight.size() != 0 && client_flight[0].cycle < oldest) oldest = client_flight[0].cycle;
    if (exchange_flight.size() != 0 && exchange_flight[0].cycle < oldest) oldest = exchange_flight[0].cycle;
    return oldest;
  endfunction

  // deadlock guard: events outstanding and no report for a long time
  always @(negedge core_clk) begin
    if (judge && core_rst_n && (client_flight.size() != 0 || exchange_flight.size() != 0) &&
        cycle - last_report_cycle > 5000 && cycle - oldest_event() > 5000 && !forget_at_open) begin
      fail("no report for 5,000 cycles with events outstanding");
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
