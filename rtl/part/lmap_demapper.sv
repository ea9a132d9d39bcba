module lmap_demapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] channel_active,
  input  logic        byte_valid,
  input  logic [3:0]  byte_channel,
  input  logic [1:0]  byte_rate,
  input  logic [1:0]  byte_row,
  input  logic [8:0]  byte_column,
  input  logic [7:0]  byte_data,
  output logic        bits_valid,
  output logic [3:0]  bits_channel,
  output logic [3:0]  bits_count,
  output logic [7:0]  bits_data,
  output logic        evt_demap_valid,
  output logic [3:0]  evt_demap_channel,
  output logic        evt_demap_kind
);

  localparam logic [1:0] RATE_DS3 = 2'd0;
  localparam logic [1:0] RATE_E3 = 2'd1;

  // byte kind decode
  // Information bits leave this stage left-aligned with every other bit
  // cleared. The opportunity bit is kept apart until its vote is known.
  logic [6:0] column;
  logic [4:0] block;
  logic       block_head;
  logic       e3_stuff_byte;

  logic [7:0] info_data;
  logic [3:0] info_count;
  logic [1:0] vote_first;
  logic       vote_second;
  logic       vote_restart;
  logic       opportunity;
  logic       opportunity_second;
  logic       opportunity_head;
  logic       opportunity_bit;

  assign column = byte_column[6:0];
  assign block = byte_column[8:4];
  assign block_head = byte_column[3:0] == 4'd0;

  always_comb begin
    case (column)
      7'd0, 7'd4, 7'd8, 7'd12, 7'd16, 7'd17, 7'd21, 7'd25, 7'd29, 7'd33, 7'd37,
      7'd42, 7'd46, 7'd50, 7'd54, 7'd58, 7'd59, 7'd63, 7'd67, 7'd71, 7'd75, 7'd79:
        e3_stuff_byte = 1'b1;
      default:
        e3_stuff_byte = 1'b0;
    endcase
  end

  always_comb begin
    info_data = byte_data;
    info_count = 4'd8;
    vote_first = 2'd0;
    vote_second = 1'b0;
    vote_restart = 1'b0;
    opportunity = 1'b0;
    opportunity_second = 1'b0;
    opportunity_head = 1'b0;
    opportunity_bit = 1'b0;
    if (byte_rate == RATE_DS3) begin
      case (column)
        7'd0, 7'd1, 7'd28, 7'd56: begin
          info_count = 4'd0;
        end
        7'd2: begin
          info_data = {byte_data[4:0], 3'b000};
          info_count = 4'd5;
          vote_first = {1'b0, byte_data[5]};
          vote_restart = 1'b1;
        end
        7'd29: begin
          info_count = 4'd0;
          vote_first = {1'b0, byte_data[7]} + {1'b0, byte_data[6]};
        end
        7'd57: begin
          info_count = 4'd0;
          vote_first = {1'b0, byte_data[7]} + {1'b0, byte_data[6]};
          opportunity = 1'b1;
          opportunity_bit = byte_data[0];
        end
        default: begin
        end
      endcase
    end else if (byte_rate == RATE_E3) begin
      if (e3_stuff_byte) begin
        info_count = 4'd0;
      end else if (column == 7'd38 || (column == 7'd80 && byte_row != 2'd2)) begin
        info_count = 4'd0;
        vote_first = {1'b0, byte_data[1]};
        vote_second = byte_data[0];
        vote_restart = column == 7'd38 && byte_row == 2'd0;
      end else if (byte_row == 2'd2 && column == 7'd80) begin
        info_count = 4'd0;
      end else if (byte_row == 2'd2 && column == 7'd81) begin
        info_count = 4'd0;
        opportunity = 1'b1;
        opportunity_bit = byte_data[0];
      end else if (byte_row == 2'd2 && column == 7'd82) begin
        info_data = {byte_data[6:0], 1'b0};
        info_count = 4'd7;
        opportunity = 1'b1;
        opportunity_second = 1'b1;
        opportunity_head = 1'b1;
        opportunity_bit = byte_data[7];
      end
    end else if (block_head) begin
      case (block)
        5'd0: begin
        end
        5'd1, 5'd5, 5'd9, 5'd13, 5'd17: begin
          info_count = 4'd0;
          vote_first = {1'b0, byte_data[7]};
          vote_restart = block == 5'd1;
        end
        5'd19: begin
          info_data = {byte_data[7:2], 2'b00};
          info_count = 4'd6;
          opportunity = 1'b1;
          opportunity_bit = byte_data[1];
        end
        default: begin
          info_count = 4'd0;
        end
      endcase
    end
    if (info_count == 4'd0) begin
      info_data = 8'h00;
    end
  end

  // decoded byte
  // A byte of a channel whose enable is low is dropped here and again at
  // the vote, so that no stage carries it across a one-cycle drop.
  logic       kind_valid;
  logic [3:0] kind_channel;
  logic [7:0] kind_data;
  logic [3:0] kind_count;
  logic [1:0] kind_vote_first;
  logic       kind_vote_second;
  logic       kind_restart;
  logic       kind_opportunity;
  logic       kind_second;
  logic       kind_head;
  logic       kind_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_valid <= 1'b0;
      kind_channel <= '0;
      kind_data <= '0;
      kind_count <= '0;
      kind_vote_first <= '0;
      kind_vote_second <= 1'b0;
      kind_restart <= 1'b0;
      kind_opportunity <= 1'b0;
      kind_second <= 1'b0;
      kind_head <= 1'b0;
      kind_bit <= 1'b0;
    end else begin
      kind_valid <= byte_valid & channel_active[byte_channel];
      kind_channel <= byte_channel;
      kind_data <= info_data;
      kind_count <= info_count;
      kind_vote_first <= vote_first;
      kind_vote_second <= vote_second;
      kind_restart <= vote_restart;
      kind_opportunity <= opportunity;
      kind_second <= opportunity_second;
      kind_head <= opportunity_head;
      kind_bit <= opportunity_bit;
    end
  end

  // majority vote per channel
  // The ones among the five control bits are counted up to the opportunity
  // and the count restarts at the first control bit of the next unit.
  logic [2:0] ones_first [12];
  logic [2:0] ones_second [12];
  logic [2:0] total_first;
  logic [2:0] total_second;
  logic       live;
  logic       stuff;
  logic       carries_data;

  assign total_first = (kind_restart ? 3'd0 : ones_first[kind_channel]) + {1'b0, kind_vote_first};
  assign total_second = (kind_restart ? 3'd0 : ones_second[kind_channel]) + {2'b00, kind_vote_second};
  assign live = kind_valid & channel_active[kind_channel];
  assign stuff = kind_second ? total_second >= 3'd3 : total_first >= 3'd3;
  assign carries_data = kind_opportunity & !stuff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 12; c++) begin
        ones_first[c] <= '0;
        ones_second[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 12; c++) begin
        if (!channel_active[c]) begin
          ones_first[c] <= '0;
          ones_second[c] <= '0;
        end else if (kind_valid && kind_channel == 4'(c)) begin
          ones_first[c] <= total_first;
          ones_second[c] <= total_second;
        end
      end
    end
  end

  // opportunity bit insertion
  logic [7:0] merged_data;
  logic [7:0] tail_bit;

  assign tail_bit = {7'b0, kind_bit} << (3'd7 - kind_count[2:0]);

  always_comb begin
    merged_data = kind_data;
    if (carries_data) begin
      merged_data = kind_head ? {kind_bit, kind_data[7:1]} : kind_data | tail_bit;
    end
  end

  // information bits and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits_valid <= 1'b0;
      bits_channel <= '0;
      bits_count <= '0;
      bits_data <= '0;
      evt_demap_valid <= 1'b0;
      evt_demap_channel <= '0;
      evt_demap_kind <= 1'b0;
    end else begin
      bits_valid <= live;
      bits_channel <= kind_channel;
      bits_count <= kind_count + {3'b000, carries_data};
      bits_data <= merged_data;
      evt_demap_valid <= live & kind_opportunity;
      evt_demap_channel <= kind_channel;
      evt_demap_kind <= stuff;
    end
  end

endmodule
