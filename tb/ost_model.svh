// order states
localparam int CLOSED = 0;
localparam int NEW = 1;
localparam int LIVE = 2;
localparam int CANCEL_PENDING = 3;
localparam int REPLACE_PENDING = 4;
localparam int REPLACE_NEW = 5;
localparam int FILLED_HELD = 6;

// report kinds
localparam logic [3:0] ACCEPTED = 1;
localparam logic [3:0] CANCEL_SENT = 2;
localparam logic [3:0] REPLACE_SENT = 3;
localparam logic [3:0] ACKED = 4;
localparam logic [3:0] FILLED = 5;
localparam logic [3:0] CANCELED = 6;
localparam logic [3:0] REPLACED = 7;
localparam logic [3:0] REJECTED = 8;
localparam logic [3:0] CANCEL_REJECTED = 9;
localparam logic [3:0] REPLACE_REJECTED = 10;
localparam logic [3:0] ERROR = 15;

// error reasons
localparam logic [3:0] DUPLICATE = 1;
localparam logic [3:0] SET_FULL = 2;
localparam logic [3:0] UNKNOWN = 3;
localparam logic [3:0] STATE = 4;
localparam logic [3:0] STALE = 5;
localparam logic [3:0] OVERFLOW = 6;
localparam logic [3:0] TYPE = 7;

// event types
localparam logic [2:0] C_NEW = 0;
localparam logic [2:0] C_CANCEL = 1;
localparam logic [2:0] C_REPLACE = 2;
localparam logic [2:0] X_ACK = 0;
localparam logic [2:0] X_REPLACE_ACK = 1;
localparam logic [2:0] X_CANCEL_ACK = 2;
localparam logic [2:0] X_REJECT = 3;
localparam logic [2:0] X_FILL = 4;

class Frame;

  static function logic [7:0] id_set(input logic [63:0] key);
    return key[7:0] ^ key[15:8] ^ key[23:16] ^ key[31:24] ^ key[39:32] ^ key[47:40] ^ key[55:48] ^ key[63:56];
  endfunction

  // an ID with the given upper bytes whose set is the one asked for
  static function logic [63:0] id_in_set(input logic [7:0] set, input logic [55:0] upper);
    logic [63:0] key;
    key = {upper, 8'h00};
    key[7:0] = set ^ id_set(key);
    return key;
  endfunction

  static function logic [63:0] make_report(input logic [3:0] kind, input logic [15:0] handle,
                                               input logic [19:0] quantity, input logic [23:0] detail);
    return {kind, handle, quantity, detail};
  endfunction

  static function logic [63:0] make_error(input logic [3:0] reason, input logic [3:0] code,
                                              input logic [39:0] key);
    return {ERROR, reason, code, 12'h000, key};
  endfunction

  static function logic [127:0] exchange_beat(input logic [2:0] kind, input logic [19:0] quantity,
                                                  input logic [15:0] handle, input logic [63:0] key);
    return {kind, quantity, 25'd0, handle, key};
  endfunction

  static function logic [127:0] client_word(input logic [2:0] kind, input logic [63:0] key,
                                            input logic [19:0] quantity, input logic [31:0] price);
    return {kind, price[31], quantity, 8'h00, price, key};
  endfunction

endclass

longint count_client = 0;
longint count_exchange = 0;
longint count_reports = 0;
longint count_errors = 0;

// reference model: order table and both indices
class Model;

  longint now = 0;

  int order_state[1024];
  logic [5:0] order_sequence[1024];
  logic [63:0] order_client_id[1024];
  logic [19:0] order_quantity[1024];
  logic [19:0] order_leaves[1024];
  logic [63:0] order_exchange_id[1024];
  bit order_has_exchange[1024];
  bit order_in_overflow[1024];
  int order_original[1024];
  bit client_way_used[256][4];
  int client_index[logic [63:0]];
  int exchange_ways_used[256];
  int exchange_index[logic [63:0]];
  int overflow_used = 0;
  logic [5:0] sequence_counter = '0;
  int allocated = 0;
  int occupancy_max = 0;
  longint last_close_id[logic [63:0]];
  longint last_close_set[256];

  function void model_forget();
    foreach (order_state[slot]) begin
      order_state[slot] = CLOSED;
      order_has_exchange[slot] = 1'b0;
      order_in_overflow[slot] = 1'b0;
      order_original[slot] = -1;
    end
    for (int set = 0; set < 256; set++)
      for (int way = 0; way < 4; way++) client_way_used[set][way] = 1'b0;
    foreach (exchange_ways_used[set]) begin
      exchange_ways_used[set] = 0;
      last_close_set[set] = -1;
    end
    client_index.delete();
    exchange_index.delete();
    last_close_id.delete();
    overflow_used = 0;
    allocated = 0;
  endfunction

  function void model_reset();
    model_forget();
    sequence_counter = '0;
    occupancy_max = 0;
    count_client = 0;
    count_exchange = 0;
    count_reports = 0;
    count_errors = 0;
  endfunction

  function logic [15:0] handle_at(input int slot);
    return {slot[9:0], order_sequence[slot]};
  endfunction

  function void free_slot(input int slot, input bit record);
    client_way_used[slot[7:0]][slot[9:8]] = 1'b0;
    client_index.delete(order_client_id[slot]);
    if (record) begin
      last_close_id[order_client_id[slot]] = now;
      last_close_set[slot[7:0]] = now;
    end
    order_state[slot] = CLOSED;
    order_original[slot] = -1;
    allocated--;
  endfunction

  function void drop(input int slot);
    if (!order_has_exchange[slot]) return;
    exchange_index.delete(order_exchange_id[slot]);
    if (order_in_overflow[slot]) overflow_used--;
    else exchange_ways_used[Frame::id_set(order_exchange_id[slot])]--;
    order_has_exchange[slot] = 1'b0;
    order_in_overflow[slot] = 1'b0;
  endfunction

  function int lowest_way(input logic [63:0] key);
    logic [7:0] set;
    set = Frame::id_set(key);
    for (int way = 0; way < 4; way++) if (!client_way_used[set][way]) return way;
    return -1;
  endfunction

  function int allocate(input logic [63:0] key, input logic [19:0] quantity, input int state,
                                  input int way);
    int slot;
    slot = way * 256 + int'(Frame::id_set(key));
    client_way_used[slot[7:0]][way] = 1'b1;
    client_index[key] = slot;
    order_state[slot] = state;
    order_sequence[slot] = sequence_counter;
    order_client_id[slot] = key;
    order_quantity[slot] = quantity;
    order_leaves[slot] = quantity;
    order_has_exchange[slot] = 1'b0;
    order_in_overflow[slot] = 1'b0;
    order_original[slot] = -1;
    sequence_counter++;
    allocated++;
    if (allocated > occupancy_max) occupancy_max = allocated;
    return slot;
  endfunction

  function logic [3:0] new_order_fault(input logic [63:0] key);
    if (client_index.exists(key)) return DUPLICATE;
    if (lowest_way(key) < 0) return SET_FULL;
    return 4'd0;
  endfunction

  function logic [63:0] apply_client(input logic [127:0] first, input logic [127:0] second);
    logic [2:0] kind;
    logic [63:0] key;
    logic [3:0] fault;
    int slot;
    int new_slot;
    kind = first[127:125];
    key = first[63:0];
    if (kind > C_REPLACE) return Frame::make_error(TYPE, {1'b0, kind}, key[39:0]);
    if (kind == C_NEW) begin
      fault = new_order_fault(key);
      if (fault != 0) return Frame::make_error(fault, 4'd0, key[39:0]);
      slot = allocate(key, first[123:104], NEW, lowest_way(key));
      return Frame::make_report(ACCEPTED, handle_at(slot), order_quantity[slot], key[23:0]);
    end
    if (!client_index.exists(key)) return Frame::make_error(UNKNOWN, {1'b0, kind}, key[39:0]);
    slot = client_index[key];
    if (order_state[slot] != LIVE) return Frame::make_error(STATE, {1'b0, kind}, key[39:0]);
    if (kind == C_CANCEL) begin
      order_state[slot] = CANCEL_PENDING;
      return Frame::make_report(CANCEL_SENT, handle_at(slot), order_leaves[slot], 24'd0);
    end
    fault = new_order_fault(second[63:0]);
    if (fault != 0) return Frame::make_error(fault, 4'd2, second[39:0]);
    new_slot = allocate(second[63:0], second[123:104], REPLACE_NEW, lowest_way(second[63:0]));
    order_original[new_slot] = slot;
    order_state[slot] = REPLACE_PENDING;
    return Frame::make_report(REPLACE_SENT, handle_at(new_slot), order_quantity[new_slot], {8'd0, handle_at(slot)});
  endfunction

  function logic [63:0] apply_fill(input logic [127:0] data);
    logic [63:0] key;
    logic [19:0] quantity;
    logic [15:0] handle;
    int slot;
    key = data[63:0];
    quantity = data[124:105];
    if (!exchange_index.exists(key)) return Frame::make_error(UNKNOWN, 4'd12, key[39:0]);
    slot = exchange_index[key];
    if (order_state[slot] != LIVE && order_state[slot] != CANCEL_PENDING && order_state[slot] != REPLACE_PENDING)
      return Frame::make_error(STATE, 4'd12, key[39:0]);
    order_leaves[slot] = (quantity >= order_leaves[slot]) ? 20'd0 : order_leaves[slot] - quantity;
    handle = handle_at(slot);
    if (order_leaves[slot] == 0) begin
      drop(slot);
      if (order_state[slot] == LIVE) free_slot(slot, 1'b1);
      else order_state[slot] = FILLED_HELD;
    end
    return Frame::make_report(FILLED, handle, quantity, {4'd0, order_leaves[slot]});
  endfunction

  function logic [63:0] apply_exchange(input logic [127:0] data);
    logic [2:0] kind;
    logic [3:0] code;
    logic [15:0] handle;
    logic [63:0] key;
    logic [7:0] key_set;
    int slot;
    int original;
    logic [15:0] original_handle;
    kind = data[127:125];
    code = {1'b1, kind};
    handle = data[79:64];
    key = data[63:0];
    if (kind > X_FILL) return Frame::make_error(TYPE, code, {24'd0, handle});
    if (kind == X_FILL) return apply_fill(data);
    slot = int'(handle[15:6]);
    if (order_state[slot] == CLOSED || order_sequence[slot] != handle[5:0])
      return Frame::make_error(STALE, code, {24'd0, handle});

    if (kind == X_ACK || kind == X_REPLACE_ACK) begin
      if (order_state[slot] != ((kind == X_ACK) ? NEW : REPLACE_NEW)) return Frame::make_error(STATE, code, {24'd0, handle});
      if (exchange_index.exists(key)) return Frame::make_error(DUPLICATE, code, {24'd0, handle});
      key_set = Frame::id_set(key);
      if (exchange_ways_used[key_set] == 4 && overflow_used == 16) return Frame::make_error(OVERFLOW, code, {24'd0, handle});
      if (exchange_ways_used[key_set] < 4) begin
        exchange_ways_used[key_set]++;
        order_in_overflow[slot] = 1'b0;
      end else begin
        overflow_used++;
        order_in_overflow[slot] = 1'b1;
      end
      order_exchange_id[slot] = key;
      order_has_exchange[slot] = 1'b1;
      exchange_index[key] = slot;
      order_state[slot] = LIVE;
      if (kind == X_ACK) return Frame::make_report(ACKED, handle, order_leaves[slot], 24'd0);
      original = order_original[slot];
      original_handle = handle_at(original);
      drop(original);
      free_slot(original, 1'b1);
      order_original[slot] = -1;
      order_leaves[slot] = order_quantity[slot];
      return Frame::make_report(REPLACED, handle, order_quantity[slot], {8'd0, original_handle});
    end

    if (kind == X_CANCEL_ACK) begin
      if (order_state[slot] != CANCEL_PENDING) return Frame::make_error(STATE, code, {24'd0, handle});
      drop(slot);
      free_slot(slot, 1'b1);
      return Frame::make_report(CANCELED, handle, order_leaves[slot], 24'd0);
    end

    case (order_state[slot])
      NEW: begin
        free_slot(slot, 1'b1);
        return Frame::make_report(REJECTED, handle, order_quantity[slot], 24'd0);
      end
      CANCEL_PENDING: begin
        order_state[slot] = LIVE;
        return Frame::make_report(CANCEL_REJECTED, handle, order_leaves[slot], 24'd0);
      end
      FILLED_HELD: begin
        free_slot(slot, 1'b1);
        return Frame::make_report(CANCEL_REJECTED, handle, order_leaves[slot], 24'd0);
      end
      REPLACE_NEW: begin
        original = order_original[slot];
        original_handle = handle_at(original);
        if (order_state[original] == FILLED_HELD) free_slot(original, 1'b1);
        else order_state[original] = LIVE;
        free_slot(slot, 1'b1);
        return Frame::make_report(REPLACE_REJECTED, handle, order_quantity[slot], {8'd0, original_handle});
      end
      default: return Frame::make_error(STATE, code, {24'd0, handle});
    endcase
  endfunction

  // take back an acceptance that the block was free to refuse or place elsewhere
  function void undo_acceptance(input logic [63:0] expected, input logic [5:0] sequence_before,
                                          input int occupancy_before);
    int slot;
    slot = int'(expected[59:50]);
    if (expected[63:60] == REPLACE_SENT) order_state[int'(expected[15:6])] = LIVE;
    free_slot(slot, 1'b0);
    sequence_counter = sequence_before;
    occupancy_max = occupancy_before;
  endfunction

  function string freedom(input logic [127:0] first, input logic [127:0] second,
                                    input logic [63:0] expected, input logic [63:0] seen,
                                    input longint event_cycle);
    logic [63:0] key;
    logic [7:0] set;
    logic [3:0] reason;
    int way;
    if (first[127:125] != C_NEW && first[127:125] != C_REPLACE) return "mismatch";
    if (expected[63:60] != ACCEPTED && expected[63:60] != REPLACE_SENT) return "mismatch";
    key = (first[127:125] == C_NEW) ? first[63:0] : second[63:0];
    set = Frame::id_set(key);
    if (seen[63:60] == ERROR) begin
      reason = seen[59:56];
      if (seen != Frame::make_error(reason, {1'b0, first[127:125]}, key[39:0])) return "mismatch";
      if (reason == SET_FULL && last_close_set[set] > event_cycle) return "";
      if (reason == DUPLICATE && last_close_id.exists(key) && last_close_id[key] > event_cycle) return "";
      return "refused without a close in its window";
    end
    if (seen[63:60] != expected[63:60]) return "mismatch";
    way = int'(seen[59:58]);
    if (seen[57:50] != set || client_way_used[set][way]) return "slot is not a free way of its set";
    if (way != lowest_way(key) && last_close_set[set] <= event_cycle) return "not the lowest free way";
    if (seen[49:44] != sequence_counter) return "sequence number";
    if (seen[43:0] != expected[43:0]) return "mismatch";
    return "";
  endfunction

  function void apply_seen(input logic [127:0] first, input logic [127:0] second, input logic [63:0] seen);
    int slot;
    int original;
    if (seen[63:60] != ACCEPTED && seen[63:60] != REPLACE_SENT) return;
    sequence_counter = seen[49:44];
    if (first[127:125] == C_NEW) begin
      slot = allocate(first[63:0], first[123:104], NEW, int'(seen[59:58]));
      return;
    end
    original = client_index[first[63:0]];
    slot = allocate(second[63:0], second[123:104], REPLACE_NEW, int'(seen[59:58]));
    order_original[slot] = original;
    order_state[original] = REPLACE_PENDING;
  endfunction

  function int slot_of(input logic [63:0] key);
    if (!client_index.exists(key)) return -1;
    return client_index[key];
  endfunction

  function logic [15:0] handle_of(input logic [63:0] key);
    int slot;
    slot = slot_of(key);
    if (slot < 0) return 16'hFFFF;
    return handle_at(slot);
  endfunction

endclass
