`timescale 1ns/1ps

module lmap_tb_trib (
  input  logic        clk,
  input  int          part,
  input  int          seed,
  input  logic [11:0] source_enable,
  input  logic [23:0] channel_rate,
  input  int          ppm [12],
  input  logic [11:0] realign,
  input  logic [11:0] quiet,
  input  logic        measure,
  input  logic        check_nco,
  input  logic        checking,
  input  logic        given_stream,
  input  logic        record,
  input  int          wait_limit [3],
  output logic        trib_in_valid,
  output logic [3:0]  trib_in_channel,
  output logic [7:0]  trib_in_data,
  input  logic        trib_out_valid,
  input  logic [3:0]  trib_out_channel,
  input  logic [7:0]  trib_out_data,
  input  logic [3:0]  trib_out_wait
);

  localparam real frame_cycles = 16625.0;
  localparam int search_bytes = 8;
  localparam int skip_limit = 24;
  localparam int history_size = 8192;

  int errors = 0;
  longint cycle = 0;
  longint in_cycles = 0;
  longint out_cycles = 0;
  longint window_cycles = 0;

  real    phase [12];
  int     pending [12];
  logic [22:0] prbs [12];
  byte unsigned history [12][history_size];
  longint base [12];
  longint sent [12];
  longint mark [12];
  byte unsigned early [12][skip_limit];
  int     early_count [12];
  bit     aligned [12];
  longint pointer [12];
  longint compared [12];
  bit     gave_up [12];
  longint last_carry [12];
  longint last_send [12];
  int     worst_wait [12];
  int     interval_low [12];
  int     interval_high [12];
  int     residue_two [12][2];
  int     residue_three [12][3];
  int     next_channel = 0;
  longint start_at [12];
  int     skip_bytes [12];
  // sends of the output arbiter, each with the cycle from which its byte was eligible
  typedef struct {
    longint sent;
    longint eligible;
    int     channel;
  } send_t;

  send_t  sends [$];
  logic [11:0] pointers = '1;
  longint stop_from [12];
  longint stop_to [12];
  longint orders_checked = 0;
  longint last_output = 0;
  longint last_judged = -1;

  // send cycles with a byte at the pins, seen without a break since watched_from
  bit     busy [64];
  longint watched_from = 0;
  longint last_idle = -1;
  longint idles_checked = 0;

  // bytes carried since the channel's restart, and the latched errors that follow from them
  int     carried [12];
  longint recent_eligible [12][16];
  logic   watch_errors = 1'b0;
  real    error_sum [12];
  int     error_count [12];
  localparam int record_size = 4096;
  longint carry_time [12][record_size];
  int     carry_count [12];
  bit     started = 0;

  function automatic void fail(input string text);
    errors++;
    $error("trib %0d: %s", part, text);
  endfunction

  function automatic real bit_rate(input logic [1:0] rate);
    case (rate)
      2'd0: return 44736000.0;
      2'd1: return 34368000.0;
      2'd2: return 139264000.0;
      default: return 0.0;
    endcase
  endfunction

  // bytes per clk cycle, with the frame at 16,625 cycles
  function automatic real byte_rate(input int channel);
    return bit_rate(channel_rate[2*channel +: 2]) * (1.0 + ppm[channel] * 1.0e-6) / (8.0 * 8000.0 * frame_cycles);
  endfunction

  function automatic logic [7:0] next_byte(input int channel);
    logic [7:0] value;
    for (int b = 7; b >= 0; b--) begin
      value[b] = prbs[channel][22] ^ prbs[channel][17];
      prbs[channel] = {prbs[channel][21:0], value[b]};
    end
    return value;
  endfunction

  function automatic logic [7:0] send_byte(input int channel);
    logic [7:0] value;
    value = next_byte(channel);
    history[channel][int'(sent[channel] % history_size)] = value;
    if (sent[channel] - base[channel] >= history_size - 8)
      base[channel]++;
    sent[channel]++;
    pending[channel]--;
    return value;
  endfunction

  function automatic bit have_bits(input int channel, input longint bit_index);
    return (bit_index + 8) <= sent[channel] * 8;
  endfunction

  function automatic logic [7:0] stream_byte(input int channel, input longint bit_index);
    longint index;
    int offset;
    logic [15:0] pair;
    index = bit_index / 8;
    offset = int'(bit_index % 8);
    pair[15:8] = history[channel][int'(index % history_size)];
    pair[7:0] = (offset != 0) ? history[channel][int'((index + 1) % history_size)] : 8'h00;
    return pair[15 - offset -: 8];
  endfunction

  function automatic void trim(input int channel);
    if (base[channel] < pointer[channel] / 8 - 1)
      base[channel] = pointer[channel] / 8 - 1;
  endfunction

  // find the output bytes in the input stream, at any bit offset after the mark
  function automatic void align(input int channel);
    longint first_bit;
    longint last_bit;
    int count;
    bit match;
    count = early_count[channel];
    first_bit = (mark[channel] > base[channel] ? mark[channel] : base[channel]) * 8;
    for (int skip = 0; skip + search_bytes <= count && !(given_stream && skip > 0); skip++) begin
      if (given_stream)
        first_bit = 0;
      last_bit = sent[channel] * 8 - 8 * (count - skip) - 8;
      for (longint position = first_bit; position <= (given_stream ? 0 : last_bit); position++) begin
        if (stream_byte(channel, position) == early[channel][skip]) begin
          match = 1;
          for (int k = 1; k < count - skip && match; k++)
            if (stream_byte(channel, position + 8 * k) != early[channel][skip + k])
              match = 0;
          if (match) begin
            aligned[channel] = 1;
            pointer[channel] = position + 8 * (count - skip);
            early_count[channel] = 0;
            trim(channel);
            return;
          end
        end
      end
    end
  endfunction

  function automatic void restart(input int channel);
    carried[channel] = 0;
    mark[channel] = sent[channel];
    aligned[channel] = 0;
    early_count[channel] = 0;
    gave_up[channel] = 0;
    last_carry[channel] = -1;
  endfunction

  // expected bytes given by the bench instead of the source
  function automatic void load_reference(input int channel, input int index, input logic [7:0] value);
    history[channel][index % history_size] = value;
    if (index + 1 > sent[channel])
      sent[channel] = index + 1;
  endfunction

  // output phase against the tributary's own rate, averaged over windows of a fixed length
  function automatic void phase_windows(input int channel, input longint from, input int window, input int count,
                                        output real average [64]);
    real rate;
    real sum [64];
    int samples [64];
    int first;
    rate = byte_rate(channel);
    for (int w = 0; w < 64; w++) begin
      sum[w] = 0.0;
      samples[w] = 0;
      average[w] = 0.0;
    end
    first = -1;
    for (int i = 0; i < carry_count[channel]; i++) begin
      longint w;
      if (carry_time[channel][i] < from)
        continue;
      if (first < 0)
        first = i;
      w = (carry_time[channel][i] - from) / window;
      if (w < count && w < 64) begin
        sum[w] += 8.0 * ((i - first) - rate * real'(carry_time[channel][i] - carry_time[channel][first]));
        samples[w]++;
      end
    end
    for (int w = 0; w < count && w < 64; w++)
      if (samples[w] > 0)
        average[w] = sum[w] / samples[w];
  endfunction

  function automatic void resync(input int channel);
    aligned[channel] = 0;
    early_count[channel] = 0;
    last_carry[channel] = -1;
  endfunction

  function automatic void set_intervals(input int channel);
    real r;
    r = byte_rate(channel);
    if (r > 0.0) begin
      interval_low[channel] = int'($floor(0.96 / r));
      interval_high[channel] = int'($ceil(1.04 / r));
    end
  endfunction

  initial begin
    trib_in_valid = 1'b0;
    trib_in_channel = '0;
    trib_in_data = '0;
    for (int c = 0; c < 12; c++) begin
      phase[c] = 0.0;
      pending[c] = 0;
      base[c] = 0;
      sent[c] = 0;
      early_count[c] = 0;
      carry_count[c] = 0;
      carried[c] = 0;
      error_sum[c] = 0.0;
      error_count[c] = 0;
      residue_two[c] = '{0, 0};
      residue_three[c] = '{0, 0, 0};
      start_at[c] = 0;
      skip_bytes[c] = 0;
      mark[c] = 0;
      aligned[c] = 0;
      pointer[c] = 0;
      compared[c] = 0;
      gave_up[c] = 0;
      last_carry[c] = -1;
      last_send[c] = -1;
      worst_wait[c] = 0;
      stop_from[c] = -1;
      stop_to[c] = -1;
    end
  end

  // sources of a partition, also to give one partition the streams of another
  function automatic void seed_as(input int source);
    for (int c = 0; c < 12; c++) begin
      prbs[c] = 23'((seed * 7_654_321 + (source * 12 + c) * 1_234_567) ^ 23'h5a5a5a) | 23'd1;
      repeat (8)
        void'(next_byte(c));
      phase[c] = real'((seed * 7919 + c * 29) % 1000) / 1000.0;
    end
  endfunction

  // bytes of a channel eligible in or before a cycle, once all of them have been sent
  function automatic int carried_by(input int channel, input longint at);
    int count;
    count = carried[channel];
    for (int k = 0; k < 16 && k < carried[channel]; k++)
      if (recent_eligible[channel][(carried[channel] - 1 - k) % 16] > at)
        count--;
    return count;
  endfunction

  function automatic void add_error(input int channel, input real error);
    if (watch_errors) begin
      error_sum[channel] += error;
      error_count[channel]++;
    end
  endfunction

  function automatic void forget_sends();
    sends.delete();
    pointers = '1;
  endfunction

  // cycles in which a send of the channel may be cut off by its enable drop
  function automatic void stop_window(input int channel, input longint from, input longint to);
    if (stop_to[channel] < from)
      stop_from[channel] = from;
    if (to > stop_to[channel])
      stop_to[channel] = to;
  endfunction

  function automatic bit stopped(input longint at);
    for (int c = 0; c < 12; c++)
      if (stop_from[c] <= at && stop_to[c] >= at)
        return 1;
    return 0;
  endfunction

  // The arbiter sends a byte in every cycle in which one is pending. Only a send cut off by an enable drop
  // leaves such a cycle idle at the pins.
  function automatic void judge_idle(input send_t chosen);
    for (longint t = (chosen.eligible > watched_from ? chosen.eligible : watched_from); t < chosen.sent; t++) begin
      idles_checked++;
      if (!busy[t % 64] && !stopped(t) && t > last_idle) begin
        last_idle = t;
        arbiter_idle: assert (0)
          else fail($sformatf("arbiter idle in cycle %0d with channel %0d pending since cycle %0d",
                              t, chosen.channel, chosen.eligible));
      end
    end
  endfunction

  function automatic int first_at(input int pointer, input longint at);
    for (int k = 0; k < 12; k++) begin
      int c;
      c = (pointer + k) % 12;
      if (channel_rate[2*c +: 2] != 2'd2)
        foreach (sends[i])
          if (sends[i].channel == c && sends[i].eligible <= at && sends[i].sent >= at)
            return c;
    end
    return -1;
  endfunction

  // The arbiter sends the lowest E4 channel with a byte pending, else the first other channel at or after
  // the rotation pointer, which then moves past it. A send is judged once every byte that was pending in
  // its cycle has left, against each pointer that the sends seen so far leave possible. A disable can cut
  // off a send before the pins. With another byte pending this shows as a cycle without an output, and the
  // pointer is learnt again. With nothing else pending it leaves no trace at the ports, so an idle cycle
  // inside a channel's stop window also allows the pointer just past that channel.
  function automatic void judge_send(input send_t chosen);
    logic [11:0] allowed;
    int e4;
    if (last_judged < chosen.sent - 1) begin
      foreach (sends[i])
        if (sends[i].eligible < chosen.sent)
          pointers = '1;
      for (int c = 0; c < 12; c++)
        if (stop_from[c] <= chosen.sent - 1 && stop_to[c] > last_judged)
          pointers[(c + 1) % 12] = 1'b1;
    end
    last_judged = chosen.sent;
    judge_idle(chosen);

    e4 = -1;
    foreach (sends[i])
      if (channel_rate[2*sends[i].channel +: 2] == 2'd2 && sends[i].eligible <= chosen.sent
          && sends[i].sent >= chosen.sent && (e4 < 0 || sends[i].channel < e4))
        e4 = sends[i].channel;
    allowed = '0;
    if (e4 >= 0)
      allowed[e4] = 1'b1;
    else
      for (int p = 0; p < 12; p++)
        if (pointers[p] && first_at(p, chosen.sent) >= 0)
          allowed[first_at(p, chosen.sent)] = 1'b1;
    if (e4 >= 0 || pointers != '1) begin
      orders_checked++;
      arbiter_order: assert (allowed[chosen.channel])
        else fail($sformatf("arbiter sent channel %0d in cycle %0d, rule gives channels %03h (pointers %03h)",
                            chosen.channel, chosen.sent, allowed, pointers));
    end
    if (channel_rate[2*chosen.channel +: 2] != 2'd2)
      pointers = 12'(1) << ((chosen.channel + 1) % 12);
  endfunction

  function automatic void take_output(input int channel, input logic [7:0] data, input int wait_cycles);
    logic [1:0] rate;
    longint carry;
    int interval;
    if (channel > 11) begin
      fail($sformatf("byte on channel %0d", channel));
      return;
    end
    rate = channel_rate[2*channel +: 2];
    if (quiet[channel])
      fail($sformatf("byte on disabled channel %0d", channel));
    if (rate <= 2'd2 && wait_cycles > wait_limit[rate])
      fail($sformatf("channel %0d waited %0d cycles, limit %0d", channel, wait_cycles, wait_limit[rate]));
    if (wait_cycles > worst_wait[channel])
      worst_wait[channel] = wait_cycles;

    // No channel has two bytes pending in legal operation, so a byte can be eligible only from the cycle
    // in which the channel's previous byte was sent.
    single_pending: assert (wait_cycles >= 15 || last_send[channel] < 0
                            || cycle - 6 - wait_cycles >= last_send[channel])
      else fail($sformatf("channel %0d byte sent in cycle %0d with wait %0d, eligible before its previous byte left in cycle %0d",
                          channel, cycle - 6, wait_cycles, last_send[channel]));
    last_send[channel] = cycle - 6;

    // the byte was sent by the arbiter five cycles before the top's pins and waited from its eligible cycle
    if (cycle - last_output > 64)
      forget_sends();
    last_output = cycle;
    recent_eligible[channel][carried[channel] % 16] = cycle - 6 - wait_cycles;
    carried[channel]++;
    if (wait_cycles < 15) begin
      send_t item;
      item.sent = cycle - 6;
      item.eligible = cycle - 6 - wait_cycles;
      item.channel = channel;
      sends.push_back(item);
    end else begin
      forget_sends();
    end

    // carries of the channel's NCO, seen through the wait
    carry = cycle - wait_cycles;
    if (wait_cycles < 15 && last_carry[channel] >= 0) begin
      interval = int'(carry - last_carry[channel]);
      nco_rate: assert (!check_nco || (interval >= interval_low[channel] && interval <= interval_high[channel]))
        else fail($sformatf("channel %0d carries %0d cycles apart, expected %0d to %0d",
                            channel, interval, interval_low[channel], interval_high[channel]));
    end
    if (wait_cycles < 15 && check_nco) begin
      residue_two[channel][carry % 2]++;
      residue_three[channel][carry % 3]++;
    end
    last_carry[channel] = (wait_cycles < 15) ? carry : -1;
    if (record && carry_count[channel] < record_size)
      carry_time[channel][carry_count[channel]++] = carry;

    // stream comparison
    if (!aligned[channel]) begin
      if (early_count[channel] < skip_limit)
        early[channel][early_count[channel]++] = data;
      if (early_count[channel] % search_bytes == 0 && !gave_up[channel])
        align(channel);
      if (!aligned[channel] && early_count[channel] >= skip_limit && !gave_up[channel]) begin
        gave_up[channel] = 1;
        fail($sformatf("channel %0d output not found in its input", channel));
      end
    end else if (!have_bits(channel, pointer[channel])) begin
      fail($sformatf("channel %0d output runs ahead of its input", channel));
      resync(channel);
    end else if (stream_byte(channel, pointer[channel]) != data) begin
      fail($sformatf("channel %0d byte %0d is %02h, expected %02h", channel, compared[channel],
                     data, stream_byte(channel, pointer[channel])));
      resync(channel);
    end else begin
      pointer[channel] += 8;
      compared[channel]++;
      trim(channel);
    end
  endfunction

  always @(posedge clk) begin
    int channel;

    cycle++;
    if (!started) begin
      started = 1;
      seed_as(part);
    end

    for (int c = 0; c < 12; c++) begin
      if (realign[c])
        restart(c);
      set_intervals(c);
    end

    // tributary rates
    for (int c = 0; c < 12; c++) begin
      if (source_enable[c] && cycle >= start_at[c]) begin
        phase[c] += byte_rate(c);
        if (phase[c] >= 1.0) begin
          phase[c] -= 1.0;
          if (skip_bytes[c] > 0)
            skip_bytes[c]--;
          else
            pending[c]++;
        end
      end else begin
        pending[c] = 0;
      end
      if (pending[c] > 200) begin
        fail($sformatf("channel %0d source backlog", c));
        pending[c] = 0;
      end
    end

    // one byte a cycle, E4 first
    channel = -1;
    for (int k = 0; k < 12; k++) begin
      int c;
      c = (next_channel + k) % 12;
      if (channel < 0 && pending[c] > 0 && channel_rate[2*c +: 2] == 2'd2)
        channel = c;
    end
    for (int k = 0; k < 12; k++) begin
      int c;
      c = (next_channel + k) % 12;
      if (channel < 0 && pending[c] > 0)
        channel = c;
    end
    if (channel >= 0) begin
      logic [7:0] value;
      value = send_byte(channel);
      next_channel = (channel + 1) % 12;
      trib_in_valid <= 1'b1;
      trib_in_channel <= 4'(channel);
      trib_in_data <= value;
    end else begin
      trib_in_valid <= 1'b0;
      trib_in_channel <= 4'd0;
      trib_in_data <= 8'd0;
    end

    // received bytes
    busy[(cycle + 58) % 64] = trib_out_valid === 1'b1 && checking;
    if (!checking)
      watched_from = cycle - 5;
    if (trib_out_valid === 1'b1 && checking)
      take_output(int'(trib_out_channel), trib_out_data, int'(trib_out_wait));
    if (!checking)
      forget_sends();
    while (sends.size() > 0 && sends[0].sent < cycle - 6 - 16) begin
      judge_send(sends[0]);
      void'(sends.pop_front());
    end

    if (measure) begin
      window_cycles++;
      if (trib_in_valid)
        in_cycles++;
      if (trib_out_valid === 1'b1)
        out_cycles++;
    end
  end

  // An accumulator that adds its increment in every cycle carries in cycles of every residue; one that
  // takes k cycles for an addition carries only in cycles of one residue modulo k.
  function automatic void nco_residues(input logic [11:0] running);
    for (int c = 0; c < 12; c++)
      if (running[c] && residue_two[c][0] + residue_two[c][1] >= 24)
        nco_cycle: assert (residue_two[c][0] > 0 && residue_two[c][1] > 0 && residue_three[c][0] > 0
                           && residue_three[c][1] > 0 && residue_three[c][2] > 0)
          else fail($sformatf("channel %0d carries only in some cycles: %0d even %0d odd, %0d/%0d/%0d modulo 3", c,
                              residue_two[c][0], residue_two[c][1], residue_three[c][0], residue_three[c][1],
                              residue_three[c][2]));
  endfunction

endmodule
