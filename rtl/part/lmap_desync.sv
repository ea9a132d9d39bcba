module lmap_desync #(
  parameter int FILTER_ENGINES = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [11:0]       channel_active,
  input  logic [11:0]       channel_e4,
  input  logic [23:0]       channel_rate,
  input  logic [3:0]        gain_proportional,
  input  logic [3:0]        gain_integral,
  input  logic [11:0][10:0] write_position,
  input  logic              evt_demap_valid,
  input  logic [3:0]        evt_demap_channel,
  output logic              store_read_enable,
  output logic [7:0]        store_read_address,
  input  logic [31:0]       store_read_data,
  output logic              trib_out_valid,
  output logic [3:0]        trib_out_channel,
  output logic [7:0]        trib_out_data,
  output logic [3:0]        trib_out_wait
);

  localparam int SLOTS = (12 + FILTER_ENGINES - 1) / FILTER_ENGINES;

  logic [11:0]                    channel_run;
  logic [11:0]                    channel_locked;
  logic [11:0][11:0]              phase_error;
  logic [11:0]                    carry;
  logic [11:0][2:0]               phase_top;
  logic [11:0][7:0]               read_pointer;
  logic [11:0][1:0]               pending;
  logic [11:0]                    increment_write;
  logic [11:0][25:0]              increment_data;
  logic [3:0]                     step;
  logic [FILTER_ENGINES-1:0][11:0] engine_error;
  logic [FILTER_ENGINES-1:0]       engine_locked;
  logic [FILTER_ENGINES-1:0][1:0]  engine_rate;
  logic [FILTER_ENGINES-1:0][25:0] engine_increment;

  // nco per channel
  lmap_nco_bank u_nco_bank (
    .clk             (clk),
    .rst_n           (rst_n),
    .channel_run     (channel_run),
    .increment_write (increment_write),
    .increment_data  (increment_data),
    .carry           (carry),
    .phase_top       (phase_top)
  );

  // byte arbiter and store read
  logic       grant_valid;
  logic [3:0] grant_channel;
  logic [1:0] grant_select;
  logic [3:0] grant_age;

  lmap_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .channel_active (channel_active),
    .channel_e4     (channel_e4),
    .carry          (carry),
    .grant_valid    (grant_valid),
    .grant_channel  (grant_channel),
    .grant_address  (store_read_address),
    .grant_select   (grant_select),
    .grant_age      (grant_age),
    .read_pointer   (read_pointer),
    .pending        (pending)
  );

  assign store_read_enable = grant_valid;

  // phase detector
  lmap_desync_phase u_phase (
    .clk               (clk),
    .rst_n             (rst_n),
    .channel_active    (channel_active),
    .channel_e4        (channel_e4),
    .write_position    (write_position),
    .read_pointer      (read_pointer),
    .pending           (pending),
    .carry             (carry),
    .phase_top         (phase_top),
    .evt_demap_valid   (evt_demap_valid),
    .evt_demap_channel (evt_demap_channel),
    .channel_run       (channel_run),
    .channel_locked    (channel_locked),
    .phase_error       (phase_error)
  );

  // filter engines
  lmap_filter_scheduler #(
    .ENGINES (FILTER_ENGINES),
    .SLOTS   (SLOTS)
  ) u_scheduler (
    .clk             (clk),
    .rst_n           (rst_n),
    .channel_rate    (channel_rate),
    .channel_e4      (channel_e4),
    .channel_locked  (channel_locked),
    .phase_error     (phase_error),
    .step            (step),
    .engine_error    (engine_error),
    .engine_locked   (engine_locked),
    .engine_rate     (engine_rate),
    .increment_write (increment_write)
  );

  for (genvar e = 0; e < FILTER_ENGINES; e++) begin : g_engine
    lmap_filter_engine #(
      .SLOTS (SLOTS)
    ) u_engine (
      .clk               (clk),
      .rst_n             (rst_n),
      .step              (step),
      .error             (engine_error[e]),
      .locked            (engine_locked[e]),
      .rate              (engine_rate[e]),
      .gain_proportional (gain_proportional),
      .gain_integral     (gain_integral),
      .increment         (engine_increment[e])
    );
  end

  always_comb begin
    for (int c = 0; c < 12; c++) begin
      increment_data[c] = engine_increment[c % FILTER_ENGINES];
    end
  end

  // read data alignment
  // The store answers two cycles after the read, so the byte's channel,
  // select and wait follow it through two stages. Each stage drops a byte
  // whose channel's enable is low, even for one cycle.
  logic       fetch_valid;
  logic [3:0] fetch_channel;
  logic [1:0] fetch_select;
  logic [3:0] fetch_wait;
  logic       answer_valid;
  logic [3:0] answer_channel;
  logic [1:0] answer_select;
  logic [3:0] answer_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_channel <= '0;
      fetch_select <= '0;
      fetch_wait <= '0;
      answer_valid <= 1'b0;
      answer_channel <= '0;
      answer_select <= '0;
      answer_wait <= '0;
    end else begin
      fetch_valid <= grant_valid & channel_active[grant_channel];
      fetch_channel <= grant_channel;
      fetch_select <= grant_select;
      fetch_wait <= grant_age;
      answer_valid <= fetch_valid & channel_active[fetch_channel];
      answer_channel <= fetch_channel;
      answer_select <= fetch_select;
      answer_wait <= fetch_wait;
    end
  end

  // tributary output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trib_out_valid <= 1'b0;
      trib_out_channel <= '0;
      trib_out_data <= '0;
      trib_out_wait <= '0;
    end else begin
      trib_out_valid <= answer_valid & channel_active[answer_channel];
      trib_out_channel <= answer_channel;
      trib_out_wait <= answer_wait;
      case (answer_select)
        2'd0: trib_out_data <= store_read_data[31:24];
        2'd1: trib_out_data <= store_read_data[23:16];
        2'd2: trib_out_data <= store_read_data[15:8];
        default: trib_out_data <= store_read_data[7:0];
      endcase
    end
  end

endmodule
