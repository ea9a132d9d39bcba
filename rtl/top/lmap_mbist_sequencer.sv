module lmap_mbist_sequencer (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       core_sync_reset_n,
  input  logic       run_request,
  output logic       run_acknowledge,
  output logic       bist_mode,
  output logic [2:0] bist_command,
  input  logic       pass_chain,
  input  logic [7:0] fail_flags,
  output logic       done,
  output logic       pass,
  output logic [7:0] fail
);

  // run schedule in clk cycles from the first cycle of bist_mode
  localparam logic [11:0] FIRST_ELEMENT = 12'd4;
  localparam logic [11:0] ELEMENT_PERIOD = 12'd515;
  localparam logic [11:0] MODE_END = 12'd3130;
  localparam logic [11:0] RUN_END = 12'd3131;
  localparam logic [2:0]  COMMAND_CLEAR = 3'd7;

  logic        request_seen;
  logic [1:0]  settle;
  logic        armed;
  logic        start;
  logic        running;
  logic [11:0] run_count;
  logic [11:0] next_count;
  logic [2:0]  next_command;
  logic        pass_chain_q;
  logic [7:0]  fail_flags_q;

  // start request from tck
  lmap_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (run_request),
    .data_out (run_acknowledge)
  );

  // A request still up when rst_n ends is ignored until it has been seen low,
  // so a core reset during the handshake never starts a second run.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      settle <= 2'b00;
      armed <= 1'b0;
    end else begin
      request_seen <= run_acknowledge;
      settle <= {settle[0], 1'b1};
      if (settle[1] && !run_acknowledge) begin
        armed <= 1'b1;
      end
    end
  end

  assign start = armed && run_acknowledge && !request_seen && !running;

  // march schedule
  assign next_count = start ? 12'd0 : run_count + 12'd1;

  always_comb begin
    next_command = 3'd0;
    if (next_count == 12'd0) begin
      next_command = COMMAND_CLEAR;
    end
    for (int e = 0; e < 6; e++) begin
      if (next_count == FIRST_ELEMENT + 12'(e) * ELEMENT_PERIOD) begin
        next_command = 3'(e + 1);
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      run_count <= 12'd0;
      bist_mode <= 1'b0;
      bist_command <= 3'd0;
    end else if (start || running) begin
      running <= start || (run_count != RUN_END);
      run_count <= next_count;
      bist_mode <= (next_count < MODE_END);
      bist_command <= next_command;
    end
  end

  // results, read by aclk and tck
  always_ff @(posedge clk) begin
    if (!core_sync_reset_n) begin
      pass_chain_q <= 1'b0;
      fail_flags_q <= 8'd0;
      fail <= 8'd0;
      pass <= 1'b0;
      done <= 1'b0;
    end else begin
      pass_chain_q <= pass_chain;
      fail_flags_q <= fail_flags;
      fail <= (start || (running && (run_count < FIRST_ELEMENT))) ? 8'd0 : fail_flags_q;
      if (start) begin
        pass <= 1'b0;
        done <= 1'b0;
      end else if (running && (run_count == MODE_END)) begin
        pass <= pass_chain_q;
      end else if (running && (run_count == RUN_END)) begin
        done <= 1'b1;
      end
    end
  end

endmodule
