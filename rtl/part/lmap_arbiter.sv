module lmap_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [11:0]      channel_active,
  input  logic [11:0]      channel_e4,
  input  logic [11:0]      carry,
  output logic             grant_valid,
  output logic [3:0]       grant_channel,
  output logic [7:0]       grant_address,
  output logic [1:0]       grant_select,
  output logic [3:0]       grant_age,
  output logic [11:0][7:0] read_pointer,
  output logic [11:0][1:0] pending
);

  // requests
  logic [11:0] request;
  logic [11:0] fast_request;
  logic [11:0] slow_request;
  logic [11:0] upper_request;
  logic [11:0] upper_mask;
  logic [3:0]  rotation;
  logic        any_request;
  logic        any_fast;
  logic        any_upper;
  logic [3:0]  fast_pick;
  logic [3:0]  upper_pick;
  logic [3:0]  slow_pick;
  logic [3:0]  pick;
  logic [11:0] granted;

  always_comb begin
    for (int c = 0; c < 12; c++) begin
      request[c] = channel_active[c] & (carry[c] | (pending[c] != 2'd0));
      upper_mask[c] = 4'(c) >= rotation;
    end
  end

  assign fast_request = request & channel_e4;
  assign slow_request = request & ~channel_e4;
  assign upper_request = slow_request & upper_mask;
  assign any_request = request != '0;
  assign any_fast = fast_request != '0;
  assign any_upper = upper_request != '0;

  // e4 by lowest channel, the others in rotation
  always_comb begin
    fast_pick = '0;
    upper_pick = '0;
    slow_pick = '0;
    for (int c = 11; c >= 0; c--) begin
      if (fast_request[c]) begin
        fast_pick = 4'(c);
      end
      if (upper_request[c]) begin
        upper_pick = 4'(c);
      end
      if (slow_request[c]) begin
        slow_pick = 4'(c);
      end
    end
  end

  always_comb begin
    pick = slow_pick;
    if (any_fast) begin
      pick = fast_pick;
    end else if (any_upper) begin
      pick = upper_pick;
    end
  end

  always_comb begin
    for (int c = 0; c < 12; c++) begin
      granted[c] = any_request & (pick == 4'(c));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
    end else if (any_request && !any_fast) begin
      rotation <= (pick == 4'd11) ? 4'd0 : pick + 4'd1;
    end
  end

  // pending bytes and their ages
  // An age counts the cycles since the carry and saturates at 15. A carry
  // that finds two bytes pending is dropped, even when one of them is sent
  // in the same cycle.
  logic [3:0] age_first [12];
  logic [3:0] age_second [12];

  function automatic logic [3:0] older(input logic [3:0] age);
    older = (age == 4'd15) ? age : age + 4'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 12; c++) begin
        pending[c] <= '0;
        age_first[c] <= '0;
        age_second[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 12; c++) begin
        if (!channel_active[c]) begin
          pending[c] <= '0;
          age_first[c] <= '0;
          age_second[c] <= '0;
        end else if (granted[c]) begin
          if (pending[c] == 2'd2) begin
            age_first[c] <= older(age_second[c]);
            pending[c] <= 2'd1;
          end else begin
            age_first[c] <= 4'd1;
            pending[c] <= (carry[c] && pending[c] == 2'd1) ? 2'd1 : 2'd0;
          end
        end else begin
          age_first[c] <= (pending[c] == 2'd0) ? 4'd1 : older(age_first[c]);
          age_second[c] <= (pending[c] == 2'd1) ? 4'd1 : older(age_second[c]);
          if (carry[c] && pending[c] != 2'd2) begin
            pending[c] <= pending[c] + 2'd1;
          end
        end
      end
    end
  end

  // read pointers
  // A pointer counts bytes within the channel's region and moves at the
  // grant, so pointer plus pending is the number of bytes carried.
  function automatic logic [7:0] next_pointer(input logic [7:0] pointer, input logic wide);
    next_pointer = pointer + 8'd1;
    if (!wide) begin
      next_pointer[7:6] = 2'b00;
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      for (int c = 0; c < 12; c++) begin
        if (!channel_active[c]) begin
          read_pointer[c] <= '0;
        end else if (granted[c]) begin
          read_pointer[c] <= next_pointer(read_pointer[c], c % 3 == 0 && channel_e4[c]);
        end
      end
    end
  end

  // grant register
  // The grant leaves as the store read itself. An e4 pointer is two bits
  // wider than the others and its region has no channel offset.
  logic [7:0] region_base;
  logic [7:0] pick_pointer;

  assign pick_pointer = read_pointer[pick];

  always_comb begin
    case (pick)
      4'd1: region_base = 8'd16;
      4'd2: region_base = 8'd32;
      4'd3: region_base = 8'd64;
      4'd4: region_base = 8'd80;
      4'd5: region_base = 8'd96;
      4'd6: region_base = 8'd128;
      4'd7: region_base = 8'd144;
      4'd8: region_base = 8'd160;
      4'd9: region_base = 8'd192;
      4'd10: region_base = 8'd208;
      4'd11: region_base = 8'd224;
      default: region_base = 8'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_channel <= '0;
      grant_address <= '0;
      grant_select <= '0;
      grant_age <= '0;
    end else begin
      grant_valid <= any_request;
      grant_channel <= pick;
      grant_address <= region_base | {2'b00, pick_pointer[7:2]};
      grant_select <= pick_pointer[1:0];
      grant_age <= (pending[pick] == 2'd0) ? 4'd0 : age_first[pick];
    end
  end

endmodule
