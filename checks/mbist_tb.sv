`timescale 1ns/1ps

module mbist_tb;

  localparam real clk_period = 7.518;
  localparam logic [3:0] ir_mbist_control = 4'h8;
  localparam logic [3:0] ir_mbist_status = 4'h9;
  localparam int poll_limit = 40;

  `include "bench_ports.svh"

  // aclk is clk divided by two, rising with it; tck is asynchronous
  always #(clk_period / 2.0) clk = ~clk;
  always @(posedge clk) aclk <= ~aclk;
  initial begin
    #13.1;
    forever #50.0 tck = ~tck;
  end

  // one tck cycle: tms and tdi change on the falling edge, tdo is read at the rising one
  task automatic jtag_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic tdo;
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    for (int k = 0; k < 4; k++) jtag_step(k == 3, code[k], tdo);
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
  endtask

  task automatic scan_data(input int length, input logic [15:0] data_in, output logic [15:0] data_out);
    logic tdo;
    data_out = '0;
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    for (int k = 0; k < length; k++) begin
      jtag_step(k == length - 1, data_in[k], tdo);
      data_out[k] = tdo;
    end
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
  endtask

  string check_name;
  string run_name;
  logic [7:0] expect_fail;
  logic [15:0] status;
  logic [15:0] ignored;
  logic tdo;
  bit finished;

  initial begin
    check_name = "sim-mbist-netlist";
    run_name = "pass";
    void'($value$plusargs("check=%s", check_name));
    expect_fail = 8'h00;
    void'($value$plusargs("run=%s", run_name));
    void'($value$plusargs("expect_fail=%h", expect_fail));

    repeat (40) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    aresetn = 1'b1;
    trst_n = 1'b1;
    repeat (100) @(posedge clk);

    // Test-Logic-Reset, then Run-Test/Idle
    for (int k = 0; k < 5; k++) jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);

    // no result before a run
    load_instruction(ir_mbist_status);
    scan_data(10, 16'h0000, status);
    if (status[1:0] !== 2'b00) begin
      $display("%s: FAIL %s: status %b before any run, expected done and pass low", check_name, run_name, status[9:0]);
      $fatal(1);
    end

    // start at Update-DR of MBIST_CONTROL
    load_instruction(ir_mbist_control);
    scan_data(1, 16'h0001, ignored);

    load_instruction(ir_mbist_status);
    finished = 1'b0;
    for (int poll = 0; poll < poll_limit && !finished; poll++) begin
      repeat (500) @(posedge clk);
      scan_data(10, 16'h0000, status);
      finished = status[0] === 1'b1;
    end

    if (!finished) begin
      $display("%s: FAIL %s: no done after %0d polls, status %b", check_name, run_name, poll_limit, status[9:0]);
      $fatal(1);
    end
    if (status[1] !== (expect_fail == 8'h00) || status[9:2] !== expect_fail) begin
      $display("%s: FAIL %s: pass %b, fail flags %b, expected pass %b, fail flags %b", check_name, run_name,
               status[1], status[9:2], expect_fail == 8'h00, expect_fail);
      $fatal(1);
    end
    $display("%s: PASS %s: done, pass %b, fail flags %b", check_name, run_name, status[1], status[9:2]);
    $finish;
  end

  // back-annotated delays of the top and of each partition
  string sdf_top;
  string sdf_part;
  initial begin
    if ($value$plusargs("sdf_top=%s", sdf_top)) $sdf_annotate(sdf_top, dut);
    if ($value$plusargs("sdf_part=%s", sdf_part)) begin
      $sdf_annotate(sdf_part, dut.u_part0);
      $sdf_annotate(sdf_part, dut.u_part1);
      $sdf_annotate(sdf_part, dut.u_part2);
      $sdf_annotate(sdf_part, dut.u_part3);
    end
  end

  // watchdog
  initial begin
    #400000.0;
    $display("%s: FAIL %s: watchdog at 400 us", check_name, run_name);
    $fatal(1);
  end

endmodule
