`timescale 1ns/1ps

module lmap_tb_lane (
  input  logic        clk,
  input  int          lane,
  input  logic        run,
  input  int          start_delay,
  input  logic [11:0] channel_enable,
  input  logic [23:0] channel_rate,
  input  logic [11:0] restart,
  input  logic [11:0] ignore,
  input  logic        active,
  input  logic        expect_answers,
  input  logic        drift,
  input  logic        corrupt,
  input  logic [11:0] move,
  input  logic        keep_moves,
  input  logic        align_starts,
  input  logic        vector_mode,
  input  logic        measure,
  input  logic        trib_in_valid,
  input  logic [3:0]  trib_in_channel,
  input  logic [7:0]  trib_in_data,
  output logic        sdh_out_request,
  output logic        sdh_out_frame,
  input  logic        sdh_out_valid,
  input  logic        sdh_out_payload,
  input  logic        sdh_out_start,
  input  logic [7:0]  sdh_out_data,
  output logic        sdh_in_valid,
  output logic        sdh_in_payload,
  output logic        sdh_in_start,
  output logic        sdh_in_frame,
  output logic [7:0]  sdh_in_data
);

  localparam int latency = 10;
  localparam int slots = 9720;
  localparam int frame_cycles = 16625;
  localparam int ring = 4096;
  localparam int history_size = 4096;
  localparam int fifo_size = 8;
  localparam int vector_size = 131072;

  typedef struct packed {
    logic       container;
    logic [3:0] channel;
    logic [1:0] rate;
    logic [3:0] row;
    logic [8:0] index;
  } slot_t;

  typedef struct {
    logic [7:0] data;
    logic       start;
    logic [3:0] row;
    logic [8:0] index;
  } carried_t;

  typedef struct {
    longint request;
    int     channel;
    logic   first;
    logic   second;
    logic [1:0] rate;
  } decision_t;

  int errors = 0;
  longint cycle = 0;
  longint out_cycles = 0;
  longint in_cycles = 0;
  longint window_cycles = 0;
  longint decisions_checked = 0;
  longint bits_checked = 0;
  longint first_answer = -1;
  logic   answer_watch = 1'b0;
  int     tx_stuff [12];
  int     rx_stuff [12];
  int     drift_moves = 0;
  int     corrupted = 0;

  // request generator
  int     accumulator = 0;
  int     slot = 0;
  int     waited = 0;
  logic   request_history [16];
  logic   expect_history [16];
  int     accumulator_history [16];
  logic   frame_history [16];
  int     slot_history [16];

  // transmit state per channel
  logic   started [12];
  byte unsigned history [12][history_size];
  longint history_base [12];
  longint history_mark [12];
  longint first_byte [12];
  longint tx_pointer [12];
  logic   early_bits [12][64];
  int     early_count [12];
  int     c1_ones [12];
  int     c1_count [12];
  int     c2_ones [12];
  int     c2_count [12];
  logic   stuff1 [12];
  logic   stuff2 [12];
  int     bytes_until [12][ring];
  int     bits_until [12][ring];
  int     byte_total [12];
  int     bit_total [12];
  int     bit_start [12];
  int     last_fill [12];
  longint start_request [12];
  int     fills_seen [12];
  decision_t pending [$];

  // receive state per channel
  carried_t fifo [12][fifo_size];
  int     fifo_head [12];
  int     fifo_count [12];
  int     gap [12];
  int     rx_c1_ones [12];
  int     rx_c1_count [12];
  int     rx_c2_ones [12];
  int     rx_c2_count [12];
  logic [4:0] flip1 [12];
  logic [4:0] flip2 [12];

  // unit heads seen on transmit, for timing register accesses against events
  longint head_request [12];
  int     head_accumulator [12];
  int     heads [12];
  longint opportunity_answer [12];
  logic   opportunity_stuff [12];

  // opportunities sent to the receive side, with the information bits of the channel's containers up to
  // and including the byte that holds S
  typedef struct {
    longint at;
    int     channel;
    int     written;
  } latch_t;

  latch_t latches [$];
  int     rx_bits [12];

  // Payload bytes put on sdh_in, by the cycle in which they are on the pins: those of the last 16 cycles, and
  // for each channel since its restart the first start byte and the first 16 bytes that hold S.
  typedef struct {
    int         channel;
    logic [8:0] index;
  } relay_t;

  relay_t relay_history [16];
  longint first_start_relay [12];
  longint opportunity_relays [12][16];
  int     opportunity_relay_count [12];

  // received lane of empty containers, with start marks where the bench places them
  logic   blank = 1'b0;
  longint start_marks [$];

  // received lane from the model's vectors
  logic [11:0] vector_memory [vector_size];
  int     vector_length = 0;
  int     vector_index = 0;

  function automatic void fail(input string text);
    errors++;
    $error("lane %0d: %s", lane, text);
  endfunction

  // bits of container byte b of a row (row 0..8): information, control of S1, control of S2, S1, S2
  function automatic void byte_kind(input logic [1:0] rate, input int row, input int b,
                                    output logic [7:0] info, output logic [7:0] control1,
                                    output logic [7:0] control2, output logic [7:0] opportunity1,
                                    output logic [7:0] opportunity2);
    info = 8'h00;
    control1 = 8'h00;
    control2 = 8'h00;
    opportunity1 = 8'h00;
    opportunity2 = 8'h00;
    case (rate)
      2'd0: begin
        if (b == 2) begin
          info = 8'b0001_1111;
          control1 = 8'b0010_0000;
        end else if (b == 29) begin
          control1 = 8'b1100_0000;
        end else if (b == 57) begin
          control1 = 8'b1100_0000;
          opportunity1 = 8'b0000_0001;
        end else if (b != 0 && b != 1 && b != 28 && b != 56) begin
          info = 8'hff;
        end
      end
      2'd1: begin
        int sub_row;
        sub_row = row % 3;
        if (b inside {0, 4, 8, 12, 16, 17, 21, 25, 29, 33, 37, 42, 46, 50, 54, 58, 59, 63, 67, 71, 75, 79}) begin
          info = 8'h00;
        end else if (b == 38 || (b == 80 && sub_row != 2)) begin
          control1 = 8'b0000_0010;
          control2 = 8'b0000_0001;
        end else if (b == 80) begin
          info = 8'h00;
        end else if (b == 81 && sub_row == 2) begin
          opportunity1 = 8'b0000_0001;
        end else if (b == 82 && sub_row == 2) begin
          opportunity2 = 8'b1000_0000;
          info = 8'b0111_1111;
        end else begin
          info = 8'hff;
        end
      end
      2'd2: begin
        int block;
        block = b / 13;
        if (b % 13 != 0) begin
          info = 8'hff;
        end else if (block == 0) begin
          info = 8'hff;
        end else if (block inside {1, 5, 9, 13, 17}) begin
          control1 = 8'b1000_0000;
        end else if (block == 19) begin
          info = 8'b1111_1100;
          opportunity1 = 8'b0000_0010;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic logic unit_head(input logic [1:0] rate, input int row, input int b);
    case (rate)
      2'd0: return b == 2;
      2'd1: return b == 38 && row % 3 == 0;
      2'd2: return b == 13;
      default: return 1'b0;
    endcase
  endfunction

  function automatic int threshold(input logic [1:0] rate, input logic second);
    if (rate == 2'd2)
      return 1024;
    return second ? 248 : 256;
  endfunction

  function automatic logic group_e4(input int group);
    return channel_enable[3*group] && channel_rate[6*group +: 2] == 2'd2;
  endfunction

  // channel, row and container byte of a lane slot
  function automatic slot_t position(input int slot_index);
    slot_t s;
    int row;
    int column;
    int group;
    int n;
    s = '0;
    s.channel = 4'hf;
    row = slot_index / 1080;
    column = slot_index % 1080 + 1;
    s.row = 4'(row);
    if (column <= 36)
      return s;
    group = (column - 37) % 4;
    n = (column - 37) / 4 + 1;
    if (group_e4(group)) begin
      s.channel = 4'(3 * group);
      s.rate = 2'd2;
      if (n >= 2) begin
        s.container = 1'b1;
        s.index = 9'(n - 2);
      end else begin
        s.index = 9'h1ff;
      end
    end else begin
      int t;
      int m;
      if (n < 4) begin
        s.channel = 4'hf;
        return s;
      end
      t = (n - 4) % 3;
      m = (n - 4) / 3 + 1;
      s.channel = 4'(3 * group + t);
      s.rate = channel_rate[2*(3*group+t) +: 2];
      if (m >= 3) begin
        s.container = 1'b1;
        s.index = 9'(m - 3);
      end else begin
        s.index = 9'h1ff;
      end
    end
    return s;
  endfunction

  function automatic logic [7:0] stream_bit(input int channel, input longint bit_index);
    longint index;
    index = bit_index / 8;
    if (index < history_base[channel] || index >= byte_total[channel])
      return 8'hff;
    return {7'd0, history[channel][int'(index % history_size)][7 - int'(bit_index % 8)]};
  endfunction

  function automatic void push_fifo(input int channel, input carried_t item);
    if (fifo_count[channel] == fifo_size) begin
      fail($sformatf("channel %0d receive buffer full", channel));
      return;
    end
    fifo[channel][(fifo_head[channel] + fifo_count[channel]) % fifo_size] = item;
    fifo_count[channel]++;
  endfunction

  function automatic carried_t pop_fifo(input int channel);
    carried_t item;
    item = fifo[channel][fifo_head[channel]];
    fifo_head[channel] = (fifo_head[channel] + 1) % fifo_size;
    fifo_count[channel]--;
    return item;
  endfunction

  function automatic void restart_channel(input int channel);
    started[channel] = 1'b0;
    start_request[channel] = -1;
    first_byte[channel] = -1;
    history_mark[channel] = byte_total[channel];
    early_count[channel] = 0;
    c1_count[channel] = 0;
    c2_count[channel] = 0;
    c1_ones[channel] = 0;
    c2_ones[channel] = 0;
    fifo_count[channel] = 0;
    gap[channel] = 0;
    fills_seen[channel] = 0;
    rx_c1_count[channel] = 0;
    rx_c2_count[channel] = 0;
    rx_c1_ones[channel] = 0;
    rx_c2_ones[channel] = 0;
    rx_bits[channel] = 0;
    first_start_relay[channel] = -1;
    opportunity_relay_count[channel] = 0;
    for (int k = pending.size() - 1; k >= 0; k--)
      if (pending[k].channel == channel)
        pending.delete(k);
  endfunction

  // first information bits of a channel located in its tributary bytes
  function automatic void find_first_byte(input int channel);
    longint low;
    longint high;
    bit match;
    low = history_mark[channel] > history_base[channel] ? history_mark[channel] : history_base[channel];
    high = byte_total[channel] - 8;
    for (longint k = low; k <= high; k++) begin
      match = 1;
      for (int i = 0; i < 64 && match; i++)
        if (stream_bit(channel, 8 * k + i) != {7'd0, early_bits[channel][i]})
          match = 0;
      if (match) begin
        first_byte[channel] = k;
        tx_pointer[channel] = 8 * k;
        for (int i = 0; i < early_count[channel]; i++)
          if (stream_bit(channel, tx_pointer[channel]++) != {7'd0, early_bits[channel][i]})
            fail($sformatf("channel %0d container bit %0d differs from its tributary", channel, i));
        early_count[channel] = 0;
        return;
      end
    end
    fail($sformatf("channel %0d first container bits are not a tributary byte sequence", channel));
    first_byte[channel] = -2;
  endfunction

  function automatic void check_bit(input int channel, input logic value);
    if (first_byte[channel] == -1) begin
      early_bits[channel][early_count[channel]++] = value;
      if (early_count[channel] == 64)
        find_first_byte(channel);
    end else if (first_byte[channel] >= 0) begin
      logic [7:0] expected;
      expected = stream_bit(channel, tx_pointer[channel]);
      if (expected == 8'hff) begin
        fail($sformatf("channel %0d sends bits it has not received", channel));
        first_byte[channel] = -2;
      end else if (expected[0] != value) begin
        fail($sformatf("channel %0d information bit %0d wrong", channel, tx_pointer[channel] - 8 * first_byte[channel]));
        first_byte[channel] = -2;
      end else begin
        bits_checked++;
      end
      tx_pointer[channel]++;
      if (history_base[channel] < tx_pointer[channel] / 8 - 64)
        history_base[channel] = tx_pointer[channel] / 8 - 64;
    end
  endfunction

  function automatic int fill(input int channel, input longint at);
    return 8 * (bytes_until[channel][int'((at - 2) % ring)] - int'(first_byte[channel]))
           - (bits_until[channel][int'((at - 2) % ring)] - bit_start[channel]);
  endfunction

  // a decision agrees when the rule holds for the fill of some cycle of the window
  function automatic logic decision_known(input decision_t d);
    return first_byte[d.channel] >= 0 && cycle >= d.request + 20;
  endfunction

  // a channel starts at the first row 1 whose first byte finds the fill at the threshold, and the fill
  // stays within a byte of the threshold while the channel waits
  function automatic void check_start(input int channel, input logic [1:0] rate);
    logic agree;
    int value;
    agree = 0;
    for (longint s = start_request[channel] + 3; s <= start_request[channel] + 8; s++) begin
      value = fill(channel, s);
      if (value >= threshold(rate, 0) && value <= threshold(rate, 0) + 8)
        agree = 1;
    end
    start_fill: assert (agree)
      else fail($sformatf("channel %0d started with fill %0d, threshold %0d", channel,
                          fill(channel, start_request[channel] + 3), threshold(rate, 0)));
    start_request[channel] = -1;
  endfunction

  function automatic void check_decision(input decision_t d);
    logic agree;
    int low;
    int high;
    int value;
    if (start_request[d.channel] >= 0)
      check_start(d.channel, d.rate);
    agree = 0;
    low = 1 << 30;
    high = -(1 << 30);
    for (longint s = d.request + 3; s <= d.request + 8; s++) begin
      value = fill(d.channel, s);
      if (value < low)
        low = value;
      if (value > high)
        high = value;
      if (d.first == (value < threshold(d.rate, 0)) && (d.rate != 2'd1 || d.second == (value < threshold(d.rate, 1))))
        agree = 1;
    end
    decisions_checked++;
    last_fill[d.channel] = low;
    fills_seen[d.channel]++;
    stuff_loop: assert (agree)
      else fail($sformatf("channel %0d decided %s%s with fill %0d to %0d in the six cycles before its control byte",
                     d.channel, d.first ? "stuff" : "data", d.rate == 2'd1 ? (d.second ? "/stuff" : "/data") : "",
                     low, high));
  endfunction

  // one answered slot of the transmit side
  function automatic void transmit(input slot_t s, input longint request, input logic valid,
                                   input logic payload, input logic start, input logic [7:0] data,
                                   output logic emit_payload, output logic emit_start);
    logic [7:0] info;
    logic [7:0] control1;
    logic [7:0] control2;
    logic [7:0] opportunity1;
    logic [7:0] opportunity2;
    int channel;
    int bits;
    logic check;
    emit_payload = 1'b0;
    emit_start = 1'b0;
    channel = int'(s.channel);
    check = valid && (channel > 11 || !ignore[channel]);

    if (!s.container || channel > 11 || !channel_enable[channel] || s.rate == 2'd3) begin
      if (check && (payload || start || data != 8'h00))
        fail($sformatf("slot %0d (row %0d) answers payload %b start %b data %02h outside a container",
                       slot_history[request % 16], s.row + 1, payload, start, data));
      return;
    end

    if (!started[channel] && valid && payload && !ignore[channel]) begin
      if (!(start && s.row == 0 && s.index == 0))
        fail($sformatf("channel %0d begins at row %0d byte %0d without a start", channel, s.row + 1, s.index));
      else begin
        started[channel] = 1'b1;
        bit_start[channel] = bit_total[channel];
        start_request[channel] = request;
        if (align_starts)
          gap[channel] = aligning_moves(channel, s.rate);
      end
    end

    if (!started[channel]) begin
      if (check && (payload || start || data != 8'h00))
        fail($sformatf("channel %0d answers payload %b data %02h before it starts", channel, payload, data));
      return;
    end

    if (check) begin
      if (!payload)
        fail($sformatf("channel %0d row %0d byte %0d lost its payload mark", channel, s.row + 1, s.index));
      if (start != (s.row == 0 && s.index == 0))
        fail($sformatf("channel %0d start %b at row %0d byte %0d", channel, start, s.row + 1, s.index));
    end
    emit_payload = 1'b1;
    emit_start = (s.row == 0 && s.index == 0);

    byte_kind(s.rate, int'(s.row), int'(s.index), info, control1, control2, opportunity1, opportunity2);
    if (unit_head(s.rate, int'(s.row), int'(s.index))) begin
      decision_t d;
      c1_ones[channel] = 0;
      c1_count[channel] = 0;
      c2_ones[channel] = 0;
      c2_count[channel] = 0;
      stuff1[channel] = |(data & control1);
      stuff2[channel] = |(data & control2);
      d.request = request;
      d.channel = channel;
      d.first = stuff1[channel];
      d.second = stuff2[channel];
      d.rate = s.rate;
      if (check)
        pending.push_back(d);
      head_request[channel] = request;
      head_accumulator[channel] = accumulator_history[int'(request % 16)];
      heads[channel]++;
    end

    bits = 0;
    for (int b = 7; b >= 0; b--) begin
      if (info[b]) begin
        bits++;
        if (check)
          check_bit(channel, data[b]);
      end else if (control1[b] || control2[b]) begin
        if (control1[b]) begin
          c1_count[channel]++;
          c1_ones[channel] += data[b];
          if (check && c1_count[channel] == 5 && c1_ones[channel] != 0 && c1_ones[channel] != 5)
            fail($sformatf("channel %0d control bits of one opportunity differ", channel));
        end else begin
          c2_count[channel]++;
          c2_ones[channel] += data[b];
          if (check && c2_count[channel] == 5 && c2_ones[channel] != 0 && c2_ones[channel] != 5)
            fail($sformatf("channel %0d C2 bits of one subframe differ", channel));
        end
        if (check && data[b] != (control1[b] ? stuff1[channel] : stuff2[channel]))
          fail($sformatf("channel %0d control bit row %0d byte %0d is %b", channel, s.row + 1, s.index, data[b]));
      end else if (opportunity1[b] || opportunity2[b]) begin
        logic stuff;
        stuff = opportunity1[b] ? stuff1[channel] : stuff2[channel];
        opportunity_answer[channel] = request + latency;
        opportunity_stuff[channel] = stuff;
        if (stuff)
          tx_stuff[channel]++;
        if (stuff) begin
          if (check && data[b])
            fail($sformatf("channel %0d stuffed S bit is 1", channel));
        end else begin
          bits++;
          if (check)
            check_bit(channel, data[b]);
        end
      end else if (check && data[b]) begin
        fail($sformatf("channel %0d fixed bit %0d of row %0d byte %0d is 1", channel, b, s.row + 1, s.index));
      end
    end
    bit_total[channel] += bits;
  endfunction

  // majority count of what the receive side is given
  function automatic void receive_count(input int channel, input logic [1:0] rate, input int row, input int b,
                                        input logic [7:0] data);
    logic [7:0] info;
    logic [7:0] control1;
    logic [7:0] control2;
    logic [7:0] opportunity1;
    logic [7:0] opportunity2;
    byte_kind(rate, row, b, info, control1, control2, opportunity1, opportunity2);
    if (unit_head(rate, row, b)) begin
      rx_c1_ones[channel] = 0;
      rx_c1_count[channel] = 0;
      rx_c2_ones[channel] = 0;
      rx_c2_count[channel] = 0;
    end
    for (int k = 7; k >= 0; k--) begin
      if (control1[k]) begin
        rx_c1_count[channel]++;
        rx_c1_ones[channel] += data[k];
      end
      if (control2[k]) begin
        rx_c2_count[channel]++;
        rx_c2_ones[channel] += data[k];
      end
      if (info[k])
        rx_bits[channel]++;
      if (opportunity1[k]) begin
        if (rx_c1_count[channel] == 5 && rx_c1_ones[channel] >= 3)
          rx_stuff[channel]++;
        else
          rx_bits[channel]++;
      end
      if (opportunity2[k]) begin
        if (rx_c2_count[channel] == 5 && rx_c2_ones[channel] >= 3)
          rx_stuff[channel]++;
        else
          rx_bits[channel]++;
      end
    end
    if (opportunity1 != 8'h00 || opportunity2 != 8'h00) begin
      latch_t item;
      if (opportunity_relay_count[channel] < 16)
        opportunity_relays[channel][opportunity_relay_count[channel]++] = cycle;
      item.at = cycle;
      item.channel = channel;
      item.written = rx_bits[channel];
      latches.push_back(item);
    end
  endfunction

  // one or two of the five control bits of an opportunity inverted
  function automatic logic [4:0] flip_mask();
    int count;
    int first;
    int second;
    logic [4:0] mask;
    count = $urandom_range(0, 2);
    mask = '0;
    first = $urandom_range(0, 4);
    second = (first + $urandom_range(1, 4)) % 5;
    if (count >= 1)
      mask[first] = 1'b1;
    if (count == 2)
      mask[second] = 1'b1;
    return mask;
  endfunction

  function automatic logic [7:0] corrupt_byte(input int channel, input logic [1:0] rate, input int row, input int b,
                                               input logic [7:0] data);
    logic [7:0] info;
    logic [7:0] control1;
    logic [7:0] control2;
    logic [7:0] opportunity1;
    logic [7:0] opportunity2;
    logic [7:0] result;
    byte_kind(rate, row, b, info, control1, control2, opportunity1, opportunity2);
    if (unit_head(rate, row, b)) begin
      flip1[channel] = flip_mask();
      flip2[channel] = flip_mask();
    end
    result = data;
    for (int k = 7; k >= 0; k--) begin
      if (control1[k]) begin
        if (flip1[channel][0]) begin
          result[k] = ~result[k];
          corrupted++;
        end
        flip1[channel] = flip1[channel] >> 1;
      end
      if (control2[k]) begin
        if (flip2[channel][0]) begin
          result[k] = ~result[k];
          corrupted++;
        end
        flip2[channel] = flip2[channel] >> 1;
      end
    end
    return result;
  endfunction

  initial begin
    sdh_out_request = 1'b0;
    sdh_out_frame = 1'b0;
    sdh_in_valid = 1'b0;
    sdh_in_payload = 1'b0;
    sdh_in_start = 1'b0;
    sdh_in_frame = 1'b0;
    sdh_in_data = 8'h00;
    for (int k = 0; k < 16; k++) begin
      relay_history[k].channel = -1;
      request_history[k] = 1'b0;
      expect_history[k] = 1'b1;
      accumulator_history[k] = 0;
      frame_history[k] = 1'b0;
      slot_history[k] = 0;
    end
    for (int c = 0; c < 12; c++) begin
      started[c] = 1'b0;
      history_base[c] = 0;
      history_mark[c] = 0;
      first_byte[c] = -1;
      tx_pointer[c] = 0;
      byte_total[c] = 0;
      bit_total[c] = 0;
      bit_start[c] = 0;
      last_fill[c] = 0;
      start_request[c] = -1;
      fills_seen[c] = 0;
      tx_stuff[c] = 0;
      rx_stuff[c] = 0;
      heads[c] = 0;
      head_request[c] = -1;
      opportunity_answer[c] = -1;
      opportunity_stuff[c] = 1'b0;
      gap[c] = 0;
      early_count[c] = 0;
      fifo_head[c] = 0;
      fifo_count[c] = 0;
      c1_count[c] = 0;
      c2_count[c] = 0;
      rx_c1_count[c] = 0;
      rx_c2_count[c] = 0;
      rx_bits[c] = 0;
      first_start_relay[c] = -1;
      opportunity_relay_count[c] = 0;
      flip1[c] = '0;
      flip2[c] = '0;
      for (int k = 0; k < ring; k++) begin
        bytes_until[c][k] = 0;
        bits_until[c][k] = 0;
      end
    end
  end

  always @(posedge clk) begin
    longint request;
    slot_t s;
    logic emit_payload;
    logic emit_start;
    logic requested;

    cycle++;

    for (int c = 0; c < 12; c++) begin
      if (restart[c])
        restart_channel(c);
      if (move[c] && gap[c] == 0)
        gap[c] = 1;
    end

    // tributary bytes of the cycle before, counted from the cycle after the partition pin
    if (trib_in_valid && trib_in_channel < 12) begin
      history[trib_in_channel][byte_total[trib_in_channel] % history_size] = trib_in_data;
      byte_total[trib_in_channel]++;
      if (byte_total[trib_in_channel] - history_base[trib_in_channel] > history_size - 8)
        history_base[trib_in_channel]++;
    end
    for (int c = 0; c < 12; c++)
      bytes_until[c][int'((cycle - 1) % ring)] = byte_total[c];

    // answer to the request of cycle - 11
    request = cycle - latency - 1;
    requested = request >= 0 && request_history[int'(request % 16)];
    if (request >= 0 && active) begin
      if (sdh_out_valid !== requested && (requested ? expect_history[int'(request % 16)] : 1'b1))
        fail($sformatf("sdh_out_valid %b for the request of cycle %0d (%0s)", sdh_out_valid, request,
                       requested ? "made" : "not made"));
      if (requested && sdh_out_valid === 1'b1 && answer_watch && first_answer < 0)
        first_answer = request;
    end
    sdh_in_valid <= 1'b0;
    sdh_in_payload <= 1'b0;
    sdh_in_start <= 1'b0;
    sdh_in_frame <= 1'b0;
    sdh_in_data <= 8'h00;
    relay_history[int'(cycle % 16)].channel = -1;
    if (requested) begin
      int channel;
      logic [7:0] data;
      logic [7:0] sent;
      logic sent_payload;
      logic sent_start;
      carried_t item;
      s = position(slot_history[int'(request % 16)]);
      data = (sdh_out_valid === 1'b1) ? sdh_out_data : 8'h00;
      transmit(s, request, sdh_out_valid === 1'b1, sdh_out_payload === 1'b1, sdh_out_start === 1'b1, data,
               emit_payload, emit_start);
      channel = int'(s.channel);
      sent = data;
      sent_payload = 1'b0;
      sent_start = 1'b0;
      if (emit_payload) begin
        item.data = corrupt ? corrupt_byte(channel, s.rate, int'(s.row), int'(s.index), data) : data;
        item.start = emit_start;
        item.row = s.row;
        item.index = s.index;
        push_fifo(channel, item);
      end

      // positive moves leave a container slot empty, negative ones fill a spare slot
      if (channel < 12 && channel_enable[channel] && started[channel]) begin
        logic send;
        send = emit_payload;
        if (emit_payload && gap[channel] > 0) begin
          gap[channel]--;
          send = 0;
          drift_moves++;
        end else if (!emit_payload && s.index == 9'h1ff && gap[channel] < 0 && fifo_count[channel] > 0) begin
          gap[channel]++;
          send = 1;
          drift_moves++;
        end
        if (send && fifo_count[channel] > 0) begin
          item = pop_fifo(channel);
          sent = item.data;
          sent_payload = 1'b1;
          sent_start = item.start;
          receive_count(channel, s.rate, int'(item.row), int'(item.index), item.data);
        end else if (!send) begin
          sent = 8'h00;
        end
      end
      if (blank) begin
        logic marked;
        while (start_marks.size() > 0 && start_marks[0] < request)
          void'(start_marks.pop_front());
        marked = start_marks.size() > 0 && start_marks[0] == request;
        sdh_in_valid <= 1'b1;
        sdh_in_payload <= s.container && channel < 12;
        sdh_in_start <= s.container && channel < 12 && marked;
        sdh_in_frame <= frame_history[int'(request % 16)];
        sdh_in_data <= 8'h00;
      end else if (!vector_mode) begin
        sdh_in_valid <= 1'b1;
        sdh_in_payload <= sent_payload;
        sdh_in_start <= sent_start;
        sdh_in_frame <= frame_history[int'(request % 16)];
        sdh_in_data <= sent;
        if (sent_payload) begin
          relay_history[int'(cycle % 16)] = '{channel, item.index};
          if (sent_start && first_start_relay[channel] < 0)
            first_start_relay[channel] = cycle;
        end
        if (measure)
          in_cycles++;
      end
    end
    if (vector_mode && vector_index < vector_length) begin
      logic [11:0] word;
      word = vector_memory[vector_index++];
      sdh_in_valid <= word[11];
      sdh_in_payload <= word[10];
      sdh_in_start <= word[9];
      sdh_in_frame <= word[8];
      sdh_in_data <= word[7:0];
    end
    if (measure) begin
      window_cycles++;
      if (sdh_out_valid === 1'b1)
        out_cycles++;
    end

    // information bits of the request of cycle - 11, counted from two cycles after it
    for (int c = 0; c < 12; c++)
      if (request >= 0)
        bits_until[c][int'(request % ring)] = bit_total[c];

    // decisions whose window is complete
    while (pending.size() > 0 && decision_known(pending[0]))
      check_decision(pending.pop_front());
    if (pending.size() > 64) begin
      fail("decisions left unchecked, first container never matched its tributary");
      pending.delete();
    end

    // slot requests at the STM-4 rate, a frame finished before stopping
    requested = 1'b0;
    if (run && waited < start_delay) begin
      waited++;
    end else if (run || slot != 0) begin
      accumulator += slots;
      if (accumulator >= frame_cycles) begin
        accumulator -= frame_cycles;
        requested = 1'b1;
      end
    end
    request_history[int'(cycle % 16)] = requested;
    expect_history[int'(cycle % 16)] = expect_answers;
    accumulator_history[int'(cycle % 16)] = accumulator;
    frame_history[int'(cycle % 16)] = requested && slot == 0;
    slot_history[int'(cycle % 16)] = slot;
    sdh_out_request <= requested;
    sdh_out_frame <= requested && slot == 0;
    if (requested) begin
      if (slot == 0) begin
        frame_request = cycle;
        frame_accumulator = accumulator;
      end
      slot = (slot + 1) % slots;
      if (slot == 0)
        plan_moves();
    end
  end

  // A move delays a channel's container by one of its slots (12 lane slots for a C-3, 4 for a C-4). Moves
  // before the receive side's NCO starts shift its byte timing, and this choice brings the carries of the
  // lane's channels of one rate within about two cycles of each other, so that the output arbiter sees
  // its worst queues.
  function automatic int aligning_moves(input int channel, input logic [1:0] rate);
    real slot_cycles;
    real period;
    real offset;
    real best;
    int moves;
    int spacing;
    slot_cycles = real'(frame_cycles) / real'(slots);
    period = 8.0 * 8000.0 * frame_cycles / (rate == 2'd2 ? 139264000.0 : (rate == 2'd1 ? 34368000.0 : 44736000.0));
    offset = slot_cycles * (rate == 2'd2 ? channel / 3 : 4 * (channel % 3) + channel / 3);
    spacing = (rate == 2'd2) ? 4 : 12;
    best = period;
    moves = 0;
    for (int m = 0; m < 7; m++) begin
      real phase;
      phase = offset + spacing * slot_cycles * m;
      phase = phase - period * $floor(phase / period);
      if (phase > period / 2.0)
        phase = period - phase;
      if (phase < best) begin
        best = phase;
        moves = m;
      end
    end
    return moves;
  endfunction

  // requests cut by a reset are not owed an answer
  function automatic void forgive_answers();
    for (int k = 0; k < 16; k++)
      expect_history[k] = 1'b0;
  endfunction

  // request cycle of a channel's row 1 start byte in the first frame after a given cycle
  longint frame_request = -1;
  int     frame_accumulator = 0;

  function automatic longint start_byte_request(input int channel, input longint after);
    int column;
    longint frame;
    if (frame_request < 0)
      return -1;
    if (group_e4(channel / 3))
      column = 41 + channel / 3;
    else
      column = 73 + 4 * (channel % 3) + channel / 3;
    frame = frame_request;
    while (slot_request(frame, frame_accumulator, column - 1) <= after)
      frame += frame_cycles;
    return slot_request(frame, frame_accumulator, column - 1);
  endfunction

  function automatic void load_vector(input string file);
    for (int k = 0; k < vector_size; k++)
      vector_memory[k] = 12'hfff;
    $readmemh(file, vector_memory);
    vector_length = 0;
    while (vector_length < vector_size && vector_memory[vector_length] != 12'hfff)
      vector_length++;
    vector_index = 0;
  endfunction

  // request cycle of C-3 byte q of a channel, counted over the rows from a recorded frame
  function automatic longint container_request(input longint frame, input int channel, input longint q);
    longint row;
    int column;
    row = q / 84;
    column = 73 + 12 * int'(q % 84) + 4 * (channel % 3) + channel / 3;
    return slot_request(frame + (row / 9) * frame_cycles, frame_accumulator, int'(row % 9) * 1080 + column - 1);
  endfunction

  // cycle of the request that comes a number of slots after a recorded one
  function automatic longint slot_request(input longint request, input int accumulator_after, input int ahead);
    return request + (longint'(ahead) * frame_cycles - accumulator_after + slots - 1) / slots;
  endfunction

  // one move a frame on a random running channel, holding each within two bytes
  function automatic void plan_moves();
    int channel;
    if (!drift) begin
      for (int c = 0; c < 12 && !keep_moves; c++)
        if (fifo_count[c] > 0 && gap[c] == 0)
          gap[c] = -1;
      return;
    end
    channel = $urandom_range(0, 11);
    if (!channel_enable[channel] || !started[channel])
      return;
    if (gap[channel] != 0)
      return;
    if (fifo_count[channel] >= 2)
      gap[channel] = -1;
    else if (fifo_count[channel] == 0)
      gap[channel] = 1;
    else
      gap[channel] = $urandom_range(0, 1) ? 1 : -1;
  endfunction

endmodule
