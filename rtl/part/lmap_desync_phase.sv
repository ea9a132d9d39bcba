module lmap_desync_phase (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [11:0]       channel_active,
  input  logic [11:0]       channel_e4,
  input  logic [11:0][10:0] write_position,
  input  logic [11:0][7:0]  read_pointer,
  input  logic [11:0][1:0]  pending,
  input  logic [11:0]       carry,
  input  logic [11:0][2:0]  phase_top,
  input  logic              evt_demap_valid,
  input  logic [3:0]        evt_demap_channel,
  output logic [11:0]       channel_run,
  output logic [11:0]       channel_locked,
  output logic [11:0][11:0] phase_error
);

  // nco start
  // Before the nco runs nothing is read, so the fill is the write position
  // and reaching the target is its top bit.
  logic [11:0] target_reached;

  always_comb begin
    for (int c = 0; c < 12; c++) begin
      target_reached[c] = |(write_position[c] & (channel_e4[c] ? 11'h400 : 11'h100));
    end
  end

  logic [11:0] run_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_state <= '0;
    end else begin
      for (int c = 0; c < 12; c++) begin
        if (!channel_active[c]) begin
          run_state[c] <= 1'b0;
        end else if (target_reached[c]) begin
          run_state[c] <= 1'b1;
        end
      end
    end
  end

  // The enable also stops the nco in the cycle in which it falls, so that
  // no carry of the old stream reaches a channel that restarts at once.
  assign channel_run = run_state & channel_active;

  // event delay
  // The sample waits two cycles, so that the write position already holds
  // the event's byte and the nco state is that of the cycle after it. Every
  // stage drops the event of a channel whose enable is low, so that a
  // channel that restarts at once never takes an event of the old stream.
  logic       event_seen;
  logic [3:0] event_channel;
  logic       event_due;
  logic [3:0] due_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_seen <= 1'b0;
      event_channel <= '0;
      event_due <= 1'b0;
      due_channel <= '0;
    end else begin
      event_seen <= evt_demap_valid & channel_active[evt_demap_channel];
      event_channel <= evt_demap_channel;
      event_due <= event_seen & channel_active[event_channel];
      due_channel <= event_channel;
    end
  end

  // channel sample
  logic        sample_valid;
  logic [3:0]  sample_channel;
  logic        sample_e4;
  logic [10:0] sample_written;
  logic [7:0]  sample_pointer;
  logic [1:0]  sample_pending;
  logic        sample_carry;
  logic [2:0]  sample_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_channel <= '0;
      sample_e4 <= 1'b0;
      sample_written <= '0;
      sample_pointer <= '0;
      sample_pending <= '0;
      sample_carry <= 1'b0;
      sample_phase <= '0;
    end else begin
      sample_valid <= event_due & channel_run[due_channel];
      sample_channel <= due_channel;
      sample_e4 <= channel_e4[due_channel];
      sample_written <= write_position[due_channel];
      sample_pointer <= read_pointer[due_channel];
      sample_pending <= pending[due_channel];
      sample_carry <= carry[due_channel] & (pending[due_channel] != 2'd2);
      sample_phase <= phase_top[due_channel];
    end
  end

  // bytes carried
  // The carry flop has not reached the pending count yet, so it is added
  // here unless it is dropped.
  logic        count_valid;
  logic [3:0]  count_channel;
  logic        count_e4;
  logic [10:0] count_written;
  logic [7:0]  count_bytes;
  logic [2:0]  count_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      count_channel <= '0;
      count_e4 <= 1'b0;
      count_written <= '0;
      count_bytes <= '0;
      count_phase <= '0;
    end else begin
      count_valid <= sample_valid & channel_active[sample_channel];
      count_channel <= sample_channel;
      count_e4 <= sample_e4;
      count_written <= sample_written;
      count_bytes <= sample_pointer + {6'd0, sample_pending} + {7'd0, sample_carry};
      count_phase <= sample_phase;
    end
  end

  // latched error
  // The fill is taken modulo the store, so subtracting the target is an
  // inversion of its top bit.
  logic [10:0] fill;
  logic [11:0] error;

  assign fill = count_written - {count_bytes, count_phase};
  assign error = count_e4 ? {{2{~fill[10]}}, fill[9:0]} : {{4{~fill[8]}}, fill[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_locked <= '0;
      phase_error <= '0;
    end else begin
      for (int c = 0; c < 12; c++) begin
        if (!channel_active[c]) begin
          channel_locked[c] <= 1'b0;
          phase_error[c] <= '0;
        end else if (count_valid && count_channel == 4'(c)) begin
          channel_locked[c] <= 1'b1;
          phase_error[c] <= error;
        end
      end
    end
  end

endmodule
