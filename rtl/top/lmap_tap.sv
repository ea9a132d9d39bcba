module lmap_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       jtag_tms,
  input  logic       jtag_tdi,
  output logic       jtag_tdo,
  output logic       jtag_tdo_enable,
  output logic       run_request,
  input  logic       run_acknowledge,
  input  logic       mbist_done,
  input  logic       mbist_pass,
  input  logic [7:0] mbist_fail
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'h1;
  localparam logic [3:0] SELECT_DR = 4'h2;
  localparam logic [3:0] CAPTURE_DR = 4'h3;
  localparam logic [3:0] SHIFT_DR = 4'h4;
  localparam logic [3:0] EXIT1_DR = 4'h5;
  localparam logic [3:0] PAUSE_DR = 4'h6;
  localparam logic [3:0] EXIT2_DR = 4'h7;
  localparam logic [3:0] UPDATE_DR = 4'h8;
  localparam logic [3:0] SELECT_IR = 4'h9;
  localparam logic [3:0] CAPTURE_IR = 4'hA;
  localparam logic [3:0] SHIFT_IR = 4'hB;
  localparam logic [3:0] EXIT1_IR = 4'hC;
  localparam logic [3:0] PAUSE_IR = 4'hD;
  localparam logic [3:0] EXIT2_IR = 4'hE;
  localparam logic [3:0] UPDATE_IR = 4'hF;

  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [3:0] IR_MBIST_CONTROL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic        bypass_bit;
  logic        control_bit;
  logic [9:0]  status_shift;
  logic        dr_out;
  logic        update_start;
  logic        start_wanted;
  logic        start_pending;
  logic        launch;
  logic        acknowledge_tck;
  logic        done_tck;
  logic        pass_tck;
  logic [7:0]  fail_tck;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {jtag_tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_BYPASS;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_BYPASS;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // mbist status from clk
  lmap_sync #(
    .WIDTH (10)
  ) u_status_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .data_in  ({mbist_fail, mbist_pass, mbist_done}),
    .data_out ({fail_tck, pass_tck, done_tck})
  );

  // data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass_bit <= 1'b0;
      control_bit <= 1'b0;
      status_shift <= 10'd0;
    end else if (state == CAPTURE_DR) begin
      bypass_bit <= 1'b0;
      control_bit <= 1'b0;
      status_shift <= {fail_tck, pass_tck && done_tck, done_tck};
    end else if (state == SHIFT_DR) begin
      bypass_bit <= jtag_tdi;
      control_bit <= jtag_tdi;
      status_shift <= {jtag_tdi, status_shift[9:1]};
    end
  end

  always_comb begin
    case (instruction)
      IR_MBIST_CONTROL: dr_out = control_bit;
      IR_MBIST_STATUS:  dr_out = status_shift[0];
      default:          dr_out = bypass_bit;
    endcase
  end

  // tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      jtag_tdo <= 1'b0;
      jtag_tdo_enable <= 1'b0;
    end else begin
      jtag_tdo_enable <= (state == SHIFT_IR) || (state == SHIFT_DR);
      if (state == SHIFT_IR) begin
        jtag_tdo <= ir_shift[0];
      end else if (state == SHIFT_DR) begin
        jtag_tdo <= dr_out;
      end
    end
  end

  // Run request as a four-phase handshake with clk. The request rises at the
  // edge that leaves Update-DR, so that a core reset just after it sees the
  // request up when rst_n ends and ignores it. A request that arrives while
  // the previous one is still up waits in start_pending.
  lmap_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .data_in  (run_acknowledge),
    .data_out (acknowledge_tck)
  );

  assign update_start = (state == UPDATE_DR) && (instruction == IR_MBIST_CONTROL) && control_bit;
  assign start_wanted = update_start || start_pending;
  assign launch = start_wanted && !run_request && !acknowledge_tck;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_pending <= 1'b0;
      run_request <= 1'b0;
    end else begin
      start_pending <= start_wanted && !launch;
      run_request <= launch || (run_request && !acknowledge_tck);
    end
  end

endmodule
