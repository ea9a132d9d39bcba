module lmap_distributor (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         core_sync_reset_n,
  input  logic         axi_sync_reset_n,
  input  logic [143:0] channel_config,
  input  logic [7:0]   filter_gains,
  input  logic         config_strobe,
  input  logic [5:0]   config_index,
  output logic         cfg_write,
  output logic [1:0]   cfg_partition,
  output logic [5:0]   cfg_address,
  output logic [7:0]   cfg_data,
  output logic         busy
);

  localparam logic [5:0] GAINS_ADDRESS = 6'h10;
  localparam logic [5:0] GAINS_INDEX = 6'd48;
  localparam logic [3:0] LAST_ENTRY = 4'd12;
  localparam logic [1:0] LAST_PARTITION = 2'd3;

  logic        strobe_seen;
  logic        strobe_pulse;
  logic [47:0] pending_channel;
  logic [3:0]  pending_gains;
  logic [1:0]  slot_partition;
  logic [3:0]  slot_entry;
  logic [5:0]  slot_channel;
  logic        slot_gains;
  logic        slot_send;
  logic        slot_last;
  logic [2:0]  slot_config;

  // change requests from aclk
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strobe_seen <= 1'b0;
    end else begin
      strobe_seen <= config_strobe;
    end
  end

  assign strobe_pulse = config_strobe && !strobe_seen;

  // Slots run partition by partition, the gains first and then channels 0 to
  // 11, one slot a cycle. A slot is sent when its entry changed or while a
  // full rewrite is in progress.
  assign slot_gains = (slot_entry == 4'd0);
  assign slot_last = (slot_partition == LAST_PARTITION) && (slot_entry == LAST_ENTRY);
  assign slot_send = busy || (slot_gains ? pending_gains[slot_partition] : pending_channel[slot_channel]);

  // The slot's entry is read by index from the configuration padded to 64
  // entries, which synthesis maps as a balanced mux tree of six levels; the
  // slot pointer never passes 47, and the padding reads 0 as before.
  logic [191:0] padded_config;
  assign padded_config = {48'd0, channel_config};
  assign slot_config = padded_config[3*slot_channel +: 3];

  // slot pointer
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_partition <= 2'd0;
      slot_entry <= 4'd0;
      slot_channel <= 6'd0;
    end else if (!axi_sync_reset_n) begin
      slot_partition <= 2'd0;
      slot_entry <= 4'd0;
      slot_channel <= 6'd0;
    end else begin
      if (slot_entry == LAST_ENTRY) begin
        slot_entry <= 4'd0;
        slot_partition <= slot_partition + 2'd1;
      end else begin
        slot_entry <= slot_entry + 4'd1;
      end
      if (!slot_gains) begin
        slot_channel <= slot_last ? 6'd0 : slot_channel + 6'd1;
      end
    end
  end

  // pending changes, a new request wins over the slot that sends it
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_channel <= '0;
      pending_gains <= '0;
    end else if (!axi_sync_reset_n) begin
      pending_channel <= '0;
      pending_gains <= '0;
    end else begin
      for (int c = 0; c < 48; c++) begin
        if (strobe_pulse && (config_index == 6'(c))) begin
          pending_channel[c] <= 1'b1;
        end else if (!slot_gains && (slot_channel == 6'(c))) begin
          pending_channel[c] <= 1'b0;
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (strobe_pulse && (config_index == GAINS_INDEX)) begin
          pending_gains[k] <= 1'b1;
        end else if (slot_gains && (slot_partition == 2'(k))) begin
          pending_gains[k] <= 1'b0;
        end
      end
    end
  end

  // full rewrite after either reset
  always_ff @(posedge clk) begin
    if (!core_sync_reset_n || !axi_sync_reset_n) begin
      busy <= 1'b1;
    end else if (slot_last) begin
      busy <= 1'b0;
    end
  end

  // shadow write port
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_write <= 1'b0;
      cfg_partition <= 2'd0;
      cfg_address <= 6'd0;
      cfg_data <= 8'd0;
    end else begin
      cfg_write <= slot_send && axi_sync_reset_n;
      cfg_partition <= slot_partition;
      cfg_address <= slot_gains ? GAINS_ADDRESS : {2'd0, slot_entry - 4'd1};
      cfg_data <= slot_gains ? filter_gains : {5'd0, slot_config};
    end
  end

endmodule
