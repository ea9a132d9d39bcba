`timescale 1ns/1ps

module lmap_tb_tap (
  input  logic tck,
  input  logic trst_n,
  output logic jtag_tms,
  output logic jtag_tdi,
  input  logic jtag_tdo,
  input  logic jtag_tdo_enable
);

  localparam logic [3:0] ir_capture = 4'b0101;

  int errors = 0;

  initial begin
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
  end

  function automatic void fail(input string text);
    errors++;
    $error("tap: %s", text);
  endfunction

  // state machine model, to check tdo_enable
  typedef enum logic [3:0] {
    test_logic_reset, run_idle, select_dr, capture_dr, shift_dr, exit1_dr, pause_dr, exit2_dr, update_dr,
    select_ir, capture_ir, shift_ir, exit1_ir, pause_ir, exit2_ir, update_ir
  } tap_state_t;

  tap_state_t state = test_logic_reset;
  logic entering_update_dr;
  logic leaving_update_dr;

  assign entering_update_dr = (state == exit1_dr || state == exit2_dr) && jtag_tms;
  assign leaving_update_dr = state == update_dr;

  function automatic tap_state_t next_state(input tap_state_t now, input logic tms);
    case (now)
      test_logic_reset: return tms ? test_logic_reset : run_idle;
      run_idle:         return tms ? select_dr : run_idle;
      select_dr:        return tms ? select_ir : capture_dr;
      capture_dr:       return tms ? exit1_dr : shift_dr;
      shift_dr:         return tms ? exit1_dr : shift_dr;
      exit1_dr:         return tms ? update_dr : pause_dr;
      pause_dr:         return tms ? exit2_dr : pause_dr;
      exit2_dr:         return tms ? update_dr : shift_dr;
      update_dr:        return tms ? select_dr : run_idle;
      select_ir:        return tms ? test_logic_reset : capture_ir;
      capture_ir:       return tms ? exit1_ir : shift_ir;
      shift_ir:         return tms ? exit1_ir : shift_ir;
      exit1_ir:         return tms ? update_ir : pause_ir;
      pause_ir:         return tms ? exit2_ir : pause_ir;
      exit2_ir:         return tms ? update_ir : shift_ir;
      default:          return tms ? select_dr : run_idle;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= test_logic_reset;
    end else begin
      if (jtag_tdo_enable !== (state == shift_dr || state == shift_ir))
        fail($sformatf("tdo_enable %b in state %s", jtag_tdo_enable, state.name()));
      state <= next_state(state, jtag_tms);
    end
  end

  always @(posedge tck) begin
    if (!trst_n && jtag_tdo_enable)
      fail("tdo_enable high during trst_n");
  end

  task automatic step(input logic tms, input logic tdi);
    @(negedge tck);
    #5;
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
  endtask

  task automatic logic_reset();
    repeat (5) step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  // from and back to run-test/idle
  task automatic shift(input bit instruction, input logic [63:0] data_in, input int length,
                       output logic [63:0] data_out);
    data_out = '0;
    step(1'b1, 1'b0);
    if (instruction)
      step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      @(negedge tck);
      #5;
      jtag_tms = (i == length - 1);
      jtag_tdi = data_in[i];
      @(posedge tck);
      data_out[i] = jtag_tdo;
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  task automatic shift_bits(input logic [63:0] data_in, input int from, input int to, inout logic [63:0] data_out);
    for (int i = from; i < to; i++) begin
      @(negedge tck);
      #5;
      jtag_tms = (i == to - 1);
      jtag_tdi = data_in[i];
      @(posedge tck);
      data_out[i] = jtag_tdo;
    end
  endtask

  // the same scan through Pause: split 0 goes from Capture to Exit1 without shifting, others pause after
  // that many bits and once more before Update
  task automatic shift_paused(input bit instruction, input logic [63:0] data_in, input int length, input int split,
                              output logic [63:0] data_out);
    data_out = '0;
    step(1'b1, 1'b0);
    if (instruction)
      step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    if (split == 0) begin
      step(1'b1, 1'b0);
      step(1'b0, 1'b0);
      step(1'b0, 1'b0);
      step(1'b1, 1'b0);
      step(1'b0, 1'b0);
      shift_bits(data_in, 0, length, data_out);
      step(1'b1, 1'b0);
    end else begin
      step(1'b0, 1'b0);
      shift_bits(data_in, 0, split, data_out);
      step(1'b0, 1'b0);
      step(1'b1, 1'b0);
      step(1'b0, 1'b0);
      shift_bits(data_in, split, length, data_out);
      step(1'b0, 1'b0);
      step(1'b0, 1'b0);
      step(1'b1, 1'b0);
      step(1'b1, 1'b0);
    end
    step(1'b0, 1'b0);
  endtask

  task automatic instruction(input logic [3:0] code);
    logic [63:0] captured;
    shift(1'b1, {60'd0, code}, 4, captured);
    if (captured[3:0] !== ir_capture)
      fail($sformatf("instruction register captured %b", captured[3:0]));
  endtask

  task automatic data(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    shift(1'b0, data_in, length, data_out);
  endtask

endmodule
