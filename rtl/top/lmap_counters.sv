module lmap_counters (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_sync_reset_n,
  input  logic        test_mode,
  input  logic [3:0]  map_valid,
  input  logic [15:0] map_channel,
  input  logic [3:0]  map_kind,
  input  logic [3:0]  demap_valid,
  input  logic [15:0] demap_channel,
  input  logic [3:0]  demap_kind,
  input  logic        clear_strobe,
  input  logic [6:0]  clear_index,
  input  logic [6:0]  read_index,
  output logic [31:0] read_data
);

  logic        port_valid [8];
  logic [3:0]  port_channel [8];
  logic [11:0] increment [8];
  logic [31:0] count [96];
  logic [95:0] zero;
  logic [95:0] clear_match;
  logic [95:0] clear_hit;
  logic        clear_seen;
  logic        clear_pulse;
  logic [31:0] selected_count [8];
  logic        selected_cleared [8];
  logic        selected_match [8];
  logic [11:0] update [8];
  logic [31:0] update_count [8];
  logic [2:0]  update_carry [8];
  logic        update_cleared [8];
  logic        update_clear_match [8];
  logic [31:0] next_count [8];
  logic [6:0]  sample_index;
  logic [31:0] group_value [8];
  logic [31:0] group_count [8];
  logic [31:0] read_value;

  // ports 0 to 3 map, 4 to 7 demap
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      port_valid[k] = map_valid[k] && map_kind[k];
      port_channel[k] = map_channel[4*k +: 4];
      port_valid[4 + k] = demap_valid[k] && demap_kind[k];
      port_channel[4 + k] = demap_channel[4*k +: 4];
    end
  end

  // stuff opportunities, one-hot a port
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int p = 0; p < 8; p++) begin
        increment[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        for (int i = 0; i < 12; i++) begin
          increment[p][i] <= port_valid[p] && (port_channel[p] == 4'(i));
        end
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_seen <= 1'b0;
      clear_pulse <= 1'b0;
    end else begin
      clear_seen <= clear_strobe;
      clear_pulse <= clear_strobe && !clear_seen;
    end
  end

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < 48; c++) begin
        clear_match[48*d + c] = clear_index == {1'(d), 6'(c)};
      end
    end
    clear_hit = {96{clear_pulse}} & clear_match;
  end

  // select the count to increment
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      selected_count[p] = '0;
      selected_cleared[p] = 1'b0;
      selected_match[p] = |(increment[p] & clear_match[48*(p / 4) + 12*(p % 4) +: 12]);
      for (int i = 0; i < 12; i++) begin
        if (increment[p][i]) begin
          selected_count[p] = selected_count[p] | count[48*(p / 4) + 12*(p % 4) + i];
          selected_cleared[p] = selected_cleared[p] || zero[48*(p / 4) + 12*(p % 4) + i] || clear_hit[48*(p / 4) + 12*(p % 4) + i];
        end
      end
    end
  end

  // The carries into bytes 1 to 3 are registered with the selected count, so
  // the write back has no carry chain longer than one byte. The clear index is
  // compared a cycle ahead as well, which is safe because it is written one
  // cycle before its pulse and held until well after it.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int p = 0; p < 8; p++) begin
        update[p] <= '0;
        update_count[p] <= '0;
        update_carry[p] <= '0;
        update_cleared[p] <= 1'b0;
        update_clear_match[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        update[p] <= increment[p];
        update_count[p] <= selected_count[p];
        update_carry[p][0] <= &selected_count[p][7:0];
        update_carry[p][1] <= &selected_count[p][15:0];
        update_carry[p][2] <= &selected_count[p][23:0];
        update_cleared[p] <= selected_cleared[p];
        update_clear_match[p] <= selected_match[p];
      end
    end
  end

  // The count was read one cycle before its write back, so a second increment
  // of the same counter in between would be lost. Events of one channel and
  // direction are at least seven cycles apart.
  // The check runs on the falling edge under core_rst_n, the reset of the
  // registers it reads. From a random start the reset's own flops can give no
  // edge, and the counters are then cleared only at the first rising edge.
  always_ff @(negedge clk) begin
    if (core_rst_n) begin
      for (int p = 0; p < 8; p++) begin
        assert ((increment[p] & update[p]) == 12'd0)
          else $error("lmap_counters: port %0d counter %b incremented during its own update", p, increment[p] & update[p]);
      end
    end
  end

  // write back, 1 after a clear in any stage
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      next_count[p][7:0] = update_count[p][7:0] + 8'd1;
      for (int k = 1; k < 4; k++) begin
        next_count[p][8*k +: 8] = update_count[p][8*k +: 8] + {7'd0, update_carry[p][k - 1]};
      end
      if (update_cleared[p] || (clear_pulse && update_clear_match[p])) begin
        next_count[p] = 32'd1;
      end
    end
  end

  // counters, each on its own clock gate
  for (genvar p = 0; p < 8; p++) begin : g_port
    for (genvar i = 0; i < 12; i++) begin : g_counter
      localparam int INDEX = 48*(p / 4) + 12*(p % 4) + i;
      logic        counter_load;
      logic        counter_clock;
      logic [31:0] value;
      logic        value_zero;

      assign counter_load = update[p][i] || clear_hit[INDEX];

      lmap_clock_gate u_counter_gate (
        .clk_in      (clk),
        .enable      (counter_load),
        .test_enable (test_mode),
        .clk_out     (counter_clock)
      );

      // A clear alone loads whatever the port writes back and sets the zero
      // flag, which saves a clear gate on every bit.
      always_ff @(posedge counter_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
          value <= 32'd0;
          value_zero <= 1'b0;
        end else begin
          value <= next_count[p];
          value_zero <= clear_hit[INDEX] && !update[p][i];
        end
      end

      assign count[INDEX] = value;
      assign zero[INDEX] = value_zero;
    end
  end

  // The read takes three clk stages (index, one count of each group of
  // twelve, the group) so that no stage selects more than twelve ways. The
  // slave takes read_data at the second aclk edge after the address, the
  // fourth clk edge, and the counts are sampled at the second.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_index <= 7'd0;
    end else begin
      sample_index <= read_index;
    end
  end

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_value[g] = '0;
      for (int i = 0; i < 12; i++) begin
        if (sample_index == {1'(g / 4), 6'(12*(g % 4) + i)} && !zero[12*g + i]) begin
          group_value[g] = group_value[g] | count[12*g + i];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int g = 0; g < 8; g++) begin
        group_count[g] <= '0;
      end
    end else begin
      for (int g = 0; g < 8; g++) begin
        group_count[g] <= group_value[g];
      end
    end
  end

  // at most one group holds the addressed count
  always_comb begin
    read_value = '0;
    for (int g = 0; g < 8; g++) begin
      read_value = read_value | group_count[g];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_sync_reset_n) begin
      read_data <= 32'd0;
    end else begin
      read_data <= read_value;
    end
  end

endmodule
