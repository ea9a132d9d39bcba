`timescale 1ns/1ps

module lmap_tb;

  localparam int frame_cycles = 16625;
  localparam logic [11:0] filter_gains = 12'h300;
  localparam logic [11:0] status = 12'h304;
  localparam logic [11:0] mbist_status = 12'h308;

  // Loop bounds are variables, so that the simulator keeps the loops over partitions and channels
  // as loops instead of unrolling every access to the checkers.
  int parts = 4;
  int channels = 12;
  int registers = 48;

  // clocks
  real period_ns = 7.518;
  bit  aclk_divided = 1'b0;
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    aclk_divided = $test$plusargs("aclk_divided");
    #1;
    forever begin
      // In test_mode the chip bypasses the aclk divider, so aclk is clk.
      clk = 1'b1;
      aclk = (test_mode && !aclk_divided) ? 1'b1 : ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
      if (test_mode && !aclk_divided)
        aclk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    #37.3;
    forever #50.0 tck = ~tck;
  end

  // ports
  logic        rst_n = 1'b1;
  logic        aresetn = 1'b1;
  logic        trst_n = 1'b1;
  logic [31:0] sdh_in_data;
  logic [3:0]  sdh_in_valid;
  logic [3:0]  sdh_in_payload;
  logic [3:0]  sdh_in_start;
  logic [3:0]  sdh_in_frame;
  logic [3:0]  sdh_out_request;
  logic [3:0]  sdh_out_frame;
  logic [31:0] sdh_out_data;
  logic [3:0]  sdh_out_valid;
  logic [3:0]  sdh_out_payload;
  logic [3:0]  sdh_out_start;
  logic [31:0] trib_in_data;
  logic [15:0] trib_in_channel;
  logic [3:0]  trib_in_valid;
  logic [31:0] trib_out_data;
  logic [15:0] trib_out_channel;
  logic [3:0]  trib_out_valid;
  logic [15:0] trib_out_wait;
  logic [11:0] axi_awaddr;
  logic [2:0]  axi_awprot;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [11:0] axi_araddr;
  logic [2:0]  axi_arprot;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready;
  logic        jtag_tms;
  logic        jtag_tdi;
  logic        jtag_tdo;
  logic        jtag_tdo_enable;
  logic        test_mode = 1'b0;
  logic        scan_enable = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  lmap_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .aclk             (aclk),
    .aresetn          (aresetn),
    .sdh_in_data      (sdh_in_data),
    .sdh_in_valid     (sdh_in_valid),
    .sdh_in_payload   (sdh_in_payload),
    .sdh_in_start     (sdh_in_start),
    .sdh_in_frame     (sdh_in_frame),
    .sdh_out_request  (sdh_out_request),
    .sdh_out_frame    (sdh_out_frame),
    .sdh_out_data     (sdh_out_data),
    .sdh_out_valid    (sdh_out_valid),
    .sdh_out_payload  (sdh_out_payload),
    .sdh_out_start    (sdh_out_start),
    .trib_in_data     (trib_in_data),
    .trib_in_channel  (trib_in_channel),
    .trib_in_valid    (trib_in_valid),
    .trib_out_data    (trib_out_data),
    .trib_out_channel (trib_out_channel),
    .trib_out_valid   (trib_out_valid),
    .trib_out_wait    (trib_out_wait),
    .axi_awaddr       (axi_awaddr),
    .axi_awprot       (axi_awprot),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_araddr       (axi_araddr),
    .axi_arprot       (axi_arprot),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .tck              (tck),
    .trst_n           (trst_n),
    .jtag_tms         (jtag_tms),
    .jtag_tdi         (jtag_tdi),
    .jtag_tdo         (jtag_tdo),
    .jtag_tdo_enable  (jtag_tdo_enable),
    .test_mode        (test_mode),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // bench controls
  string test_name = "workload";
  int    seed = 1;
  int    errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 400000;

  logic [2:0]  config_word [48];
  logic [11:0] lane_enable [4];
  logic [23:0] lane_rate [4];
  logic        lane_run [4];
  int          lane_delay [4];
  logic [11:0] lane_restart [4];
  logic [11:0] lane_ignore [4];
  logic        expect_answers = 1'b1;
  logic [3:0]  drift = '0;
  logic [3:0]  corrupt = '0;
  logic [11:0] lane_move [4];
  logic [3:0]  vector_mode = '0;
  logic        record = 1'b0;
  logic        keep_moves = 1'b0;
  logic        align_starts = 1'b0;
  logic        lanes_in_step = 1'b0;
  logic        measure = 1'b0;
  logic [11:0] source_enable [4];
  int          ppm [4][12];
  logic [11:0] realign [4];
  logic [11:0] quiet [4];
  logic        check_nco = 1'b0;
  int          wait_limit [3];
  logic [3:0]  trib_checking = '0;
  logic        judging = 1'b0;

  // worst waits of the arbiter per rate (DS3, E3, E4), twelve or four carries in one cycle
  initial begin
    wait_limit[0] = 11;
    wait_limit[1] = 11;
    wait_limit[2] = 3;
  end

  initial begin
    for (int k = 0; k < parts; k++) begin
      lane_enable[k] = '0;
      lane_rate[k] = '0;
      lane_run[k] = 1'b0;
      lane_delay[k] = 0;
      lane_restart[k] = '0;
      lane_ignore[k] = '0;
      lane_move[k] = '0;
      source_enable[k] = '0;
      realign[k] = '0;
      quiet[k] = '0;
      for (int c = 0; c < channels; c++)
        ppm[k][c] = 0;
    end
    for (int c = 0; c < registers; c++)
      config_word[c] = '0;
  end

  // checkers
  lmap_tb_axi u_axi (
    .aclk        (aclk),
    .aresetn     (aresetn),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (axi_arprot),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  lmap_tb_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .jtag_tms        (jtag_tms),
    .jtag_tdi        (jtag_tdi),
    .jtag_tdo        (jtag_tdo),
    .jtag_tdo_enable (jtag_tdo_enable)
  );

  for (genvar k = 0; k < 4; k++) begin : g_part
    lmap_tb_lane u_lane (
      .clk             (clk),
      .lane            (k),
      .run             (lane_run[k]),
      .start_delay     (lane_delay[k]),
      .channel_enable  (lane_enable[k]),
      .channel_rate    (lane_rate[k]),
      .restart         (lane_restart[k]),
      .ignore          (lane_ignore[k]),
      .active          (judging),
      .expect_answers  (expect_answers),
      .drift           (drift[k]),
      .corrupt         (corrupt[k]),
      .move            (lane_move[k]),
      .keep_moves      (keep_moves),
      .align_starts    (align_starts),
      .vector_mode     (vector_mode[k]),
      .measure         (measure),
      .trib_in_valid   (trib_in_valid[k]),
      .trib_in_channel (trib_in_channel[4*k +: 4]),
      .trib_in_data    (trib_in_data[8*k +: 8]),
      .sdh_out_request (sdh_out_request[k]),
      .sdh_out_frame   (sdh_out_frame[k]),
      .sdh_out_valid   (sdh_out_valid[k]),
      .sdh_out_payload (sdh_out_payload[k]),
      .sdh_out_start   (sdh_out_start[k]),
      .sdh_out_data    (sdh_out_data[8*k +: 8]),
      .sdh_in_valid    (sdh_in_valid[k]),
      .sdh_in_payload  (sdh_in_payload[k]),
      .sdh_in_start    (sdh_in_start[k]),
      .sdh_in_frame    (sdh_in_frame[k]),
      .sdh_in_data     (sdh_in_data[8*k +: 8])
    );

    lmap_tb_trib u_trib (
      .clk              (clk),
      .part             (k),
      .seed             (seed),
      .source_enable    (source_enable[k]),
      .channel_rate     (lane_rate[k]),
      .ppm              (ppm[k]),
      .realign          (realign[k]),
      .quiet            (quiet[k]),
      .measure          (measure),
      .check_nco        (check_nco),
      .checking         (trib_checking[k]),
      .given_stream     (vector_mode[k]),
      .record           (record),
      .wait_limit       (wait_limit),
      .trib_in_valid    (trib_in_valid[k]),
      .trib_in_channel  (trib_in_channel[4*k +: 4]),
      .trib_in_data     (trib_in_data[8*k +: 8]),
      .trib_out_valid   (trib_out_valid[k]),
      .trib_out_channel (trib_out_channel[4*k +: 4]),
      .trib_out_data    (trib_out_data[8*k +: 8]),
      .trib_out_wait    (trib_out_wait[4*k +: 4])
    );

    // The phase detector latches e = W - 8K - acc[27:25] - target for each received opportunity. W is what
    // the lane sent up to the S byte, and K the bytes eligible by eight cycles after that byte was on the
    // top's pins, known once they have all left. The accumulator's top bits average 3.5.
    always @(posedge clk)
      while (u_lane.latches.size() > 0 && u_lane.latches[0].at + 40 < u_lane.cycle) begin
        int channel;
        real target;
        channel = u_lane.latches[0].channel;
        target = (lane_rate[k][2*channel +: 2] == 2'd2) ? 1024.0 : 256.0;
        u_trib.add_error(channel, u_lane.latches[0].written - 8.0 * u_trib.carried_by(channel, u_lane.latches[0].at + 8)
                                  - 3.5 - target);
        void'(u_lane.latches.pop_front());
      end
  end

  function automatic void fail(input string text);
    errors++;
    $error("bench: %s", text);
  endfunction

  // an answer only ever follows a request by exactly ten cycles
  for (genvar k = 0; k < 4; k++) begin : g_answer
    answer_latency: assert property (@(posedge clk) disable iff (!judging) sdh_out_valid[k] |-> $past(sdh_out_request[k], 10))
      else fail($sformatf("lane %0d answered without a request ten cycles before", k));
  end

  // a cycle without an answer carries nothing on the other sdh_out pins
  for (genvar k = 0; k < 4; k++) begin : g_idle_answer
    idle_answer: assert property (@(posedge clk) disable iff (!judging)
                                  sdh_out_valid[k] !== 1'b1
                                  |-> {sdh_out_payload[k], sdh_out_start[k], sdh_out_data[8*k +: 8]} === 10'h000)
      else fail($sformatf("lane %0d gives payload %b start %b data %02h without an answer", k, sdh_out_payload[k],
                          sdh_out_start[k], sdh_out_data[8*k +: 8]));
  end

  // Partitions 0 and 3 are given the same lane, sources and settings in some runs. Identical
  // partitions must then send the same bytes in the same cycles. Between bytes the other trib_out
  // pins carry nothing defined, so they are compared only with a byte.
  logic   twins = 1'b0;
  longint twin_bytes = 0;
  longint twin_mismatches = 0;

  always @(posedge clk)
    if (twins) begin
      if (trib_out_valid[3] !== trib_out_valid[0]
          || (trib_out_valid[0] === 1'b1
              && {trib_out_channel[15:12], trib_out_data[31:24], trib_out_wait[15:12]}
                 !== {trib_out_channel[3:0], trib_out_data[7:0], trib_out_wait[3:0]})) begin
        if (twin_mismatches == 0)
          fail($sformatf("trib_out of partitions 0 and 3 differ in cycle %0d: %b %0d %02h %0d against %b %0d %02h %0d",
                         cycle, trib_out_valid[0], trib_out_channel[3:0], trib_out_data[7:0], trib_out_wait[3:0],
                         trib_out_valid[3], trib_out_channel[15:12], trib_out_data[31:24], trib_out_wait[15:12]));
        twin_mismatches++;
      end else if (trib_out_valid[0] === 1'b1) begin
        twin_bytes++;
      end
    end

  // checker state, by partition
  function automatic int checker_errors();
    return errors + u_axi.errors + u_tap.errors
           + g_part[0].u_lane.errors + g_part[1].u_lane.errors + g_part[2].u_lane.errors + g_part[3].u_lane.errors
           + g_part[0].u_trib.errors + g_part[1].u_trib.errors + g_part[2].u_trib.errors + g_part[3].u_trib.errors;
  endfunction

  function automatic int tx_stuff(input int k, input int c);
    case (k)
      0: return g_part[0].u_lane.tx_stuff[c];
      1: return g_part[1].u_lane.tx_stuff[c];
      2: return g_part[2].u_lane.tx_stuff[c];
      default: return g_part[3].u_lane.tx_stuff[c];
    endcase
  endfunction

  function automatic int rx_stuff(input int k, input int c);
    case (k)
      0: return g_part[0].u_lane.rx_stuff[c];
      1: return g_part[1].u_lane.rx_stuff[c];
      2: return g_part[2].u_lane.rx_stuff[c];
      default: return g_part[3].u_lane.rx_stuff[c];
    endcase
  endfunction

  function automatic int lane_slot(input int k);
    case (k)
      0: return g_part[0].u_lane.slot;
      1: return g_part[1].u_lane.slot;
      2: return g_part[2].u_lane.slot;
      default: return g_part[3].u_lane.slot;
    endcase
  endfunction

  function automatic longint lane_first_answer(input int k);
    case (k)
      0: return g_part[0].u_lane.first_answer;
      1: return g_part[1].u_lane.first_answer;
      2: return g_part[2].u_lane.first_answer;
      default: return g_part[3].u_lane.first_answer;
    endcase
  endfunction

  function automatic void lane_watch(input logic on);
    g_part[0].u_lane.answer_watch = on;
    g_part[1].u_lane.answer_watch = on;
    g_part[2].u_lane.answer_watch = on;
    g_part[3].u_lane.answer_watch = on;
    if (on) begin
      g_part[0].u_lane.first_answer = -1;
      g_part[1].u_lane.first_answer = -1;
      g_part[2].u_lane.first_answer = -1;
      g_part[3].u_lane.first_answer = -1;
    end
  endfunction

  function automatic bit channel_aligned(input int k, input int c, input int bytes);
    case (k)
      0: return g_part[0].u_trib.aligned[c] && g_part[0].u_trib.compared[c] >= bytes;
      1: return g_part[1].u_trib.aligned[c] && g_part[1].u_trib.compared[c] >= bytes;
      2: return g_part[2].u_trib.aligned[c] && g_part[2].u_trib.compared[c] >= bytes;
      default: return g_part[3].u_trib.aligned[c] && g_part[3].u_trib.compared[c] >= bytes;
    endcase
  endfunction

  function automatic longint compared(input int k, input int c);
    case (k)
      0: return g_part[0].u_trib.compared[c];
      1: return g_part[1].u_trib.compared[c];
      2: return g_part[2].u_trib.compared[c];
      default: return g_part[3].u_trib.compared[c];
    endcase
  endfunction

  function automatic int worst_wait(input int k, input int c);
    case (k)
      0: return g_part[0].u_trib.worst_wait[c];
      1: return g_part[1].u_trib.worst_wait[c];
      2: return g_part[2].u_trib.worst_wait[c];
      default: return g_part[3].u_trib.worst_wait[c];
    endcase
  endfunction

  function automatic real trib_in_pct(input int k);
    case (k)
      0: return 100.0 * g_part[0].u_trib.in_cycles / g_part[0].u_trib.window_cycles;
      1: return 100.0 * g_part[1].u_trib.in_cycles / g_part[1].u_trib.window_cycles;
      2: return 100.0 * g_part[2].u_trib.in_cycles / g_part[2].u_trib.window_cycles;
      default: return 100.0 * g_part[3].u_trib.in_cycles / g_part[3].u_trib.window_cycles;
    endcase
  endfunction

  function automatic real trib_out_pct(input int k);
    case (k)
      0: return 100.0 * g_part[0].u_trib.out_cycles / g_part[0].u_trib.window_cycles;
      1: return 100.0 * g_part[1].u_trib.out_cycles / g_part[1].u_trib.window_cycles;
      2: return 100.0 * g_part[2].u_trib.out_cycles / g_part[2].u_trib.window_cycles;
      default: return 100.0 * g_part[3].u_trib.out_cycles / g_part[3].u_trib.window_cycles;
    endcase
  endfunction

  function automatic real sdh_in_pct(input int k);
    case (k)
      0: return 100.0 * g_part[0].u_lane.in_cycles / g_part[0].u_lane.window_cycles;
      1: return 100.0 * g_part[1].u_lane.in_cycles / g_part[1].u_lane.window_cycles;
      2: return 100.0 * g_part[2].u_lane.in_cycles / g_part[2].u_lane.window_cycles;
      default: return 100.0 * g_part[3].u_lane.in_cycles / g_part[3].u_lane.window_cycles;
    endcase
  endfunction

  function automatic real sdh_out_pct(input int k);
    case (k)
      0: return 100.0 * g_part[0].u_lane.out_cycles / g_part[0].u_lane.window_cycles;
      1: return 100.0 * g_part[1].u_lane.out_cycles / g_part[1].u_lane.window_cycles;
      2: return 100.0 * g_part[2].u_lane.out_cycles / g_part[2].u_lane.window_cycles;
      default: return 100.0 * g_part[3].u_lane.out_cycles / g_part[3].u_lane.window_cycles;
    endcase
  endfunction

  function automatic longint decisions_checked();
    return g_part[0].u_lane.decisions_checked + g_part[1].u_lane.decisions_checked
           + g_part[2].u_lane.decisions_checked + g_part[3].u_lane.decisions_checked;
  endfunction

  function automatic longint bits_checked();
    return g_part[0].u_lane.bits_checked + g_part[1].u_lane.bits_checked
           + g_part[2].u_lane.bits_checked + g_part[3].u_lane.bits_checked;
  endfunction

  // AXI handshakes by the clk edge that takes them
  longint read_taken = -1;
  longint response_rose = -1;
  logic   response_seen = 1'b0;
  longint ready_rose = -1;
  logic   ready_seen = 1'b0;

  // A CHANNEL_CONFIG write can drop the enable of its channel, and an E4 write to channel 3g that of
  // 3g + 1 and 3g + 2, within 56 cycles of its response. A send in the 3 cycles before the drop does not
  // reach the pins.
  logic [11:0] write_address = '0;
  logic [2:0]  write_field = '0;
  logic        write_byte = 1'b0;

  always @(posedge aclk) begin
    if (axi_awvalid && axi_awready)
      write_address <= axi_awaddr;
    if (axi_wvalid && axi_wready) begin
      write_field <= axi_wdata[2:0];
      write_byte <= axi_wstrb[0];
    end
  end

  function automatic void note_stop(input int index, input logic [2:0] field, input longint response);
    int k;
    int n;
    k = index / 12;
    n = index % 12;
    for (int c = n; c <= ((n % 3 == 0 && field[2:1] == 2'd2) ? n + 2 : n); c++)
      case (k)
        0: g_part[0].u_trib.stop_window(c, response - 4, response + 60);
        1: g_part[1].u_trib.stop_window(c, response - 4, response + 60);
        2: g_part[2].u_trib.stop_window(c, response - 4, response + 60);
        default: g_part[3].u_trib.stop_window(c, response - 4, response + 60);
      endcase
  endfunction

  // After aresetn the distributor's rewrite with the defaults drops the enable of every running channel, so a
  // send can be cut off until the rewrite has ended.
  longint axi_reset_from = 0;

  always @(negedge aresetn)
    axi_reset_from = cycle;

  always @(posedge aresetn)
    for (int c = 0; c < 12; c++) begin
      g_part[0].u_trib.stop_window(c, axi_reset_from - 4, cycle + 160);
      g_part[1].u_trib.stop_window(c, axi_reset_from - 4, cycle + 160);
      g_part[2].u_trib.stop_window(c, axi_reset_from - 4, cycle + 160);
      g_part[3].u_trib.stop_window(c, axi_reset_from - 4, cycle + 160);
    end

  // cycle count and watchdog
  always @(posedge clk) begin
    cycle++;
    if (axi_arvalid && axi_arready)
      read_taken = cycle;
    if (axi_bvalid && !response_seen) begin
      response_rose = cycle - 1;
      if (write_address < 12'h0c0 && write_byte)
        note_stop(int'(write_address[11:2]), write_field, response_rose);
    end
    response_seen = axi_bvalid;
    if (axi_awready && !ready_seen)
      ready_rose = cycle - 1;
    ready_seen = axi_awready;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));
      finish();
    end
    if (cycle % 1024 == 0 && checker_errors() > 40) begin
      $display("bench: stopping after %0d errors", checker_errors());
      finish();
    end
  end

  task automatic finish();
    int total;
    total = checker_errors();
    $display("bench: %0d arbiter choices checked against the rotation rule",
             g_part[0].u_trib.orders_checked + g_part[1].u_trib.orders_checked + g_part[2].u_trib.orders_checked
             + g_part[3].u_trib.orders_checked);
    $display("bench: %0d cycles of a pending byte checked for a send",
             g_part[0].u_trib.idles_checked + g_part[1].u_trib.idles_checked + g_part[2].u_trib.idles_checked
             + g_part[3].u_trib.idles_checked);
    $display("bench: %s seed %0d, %0d cycles, %0d decisions and %0d container bits checked, %0d errors",
             test_name, seed, cycle, decisions_checked(), bits_checked(), total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // bench drives change shortly after a clock edge
  task automatic clk_edge(input int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic aclk_edge(input int count = 1);
    repeat (count) @(posedge aclk);
    #1;
  endtask

  // pulses to checkers, one cycle long
  task automatic pulse_restart(input int k, input logic [11:0] channels);
    clk_edge();
    lane_restart[k] = channels;
    realign[k] = channels;
    clk_edge();
    lane_restart[k] = '0;
    realign[k] = '0;
  endtask

  task automatic restart_all();
    clk_edge();
    for (int k = 0; k < parts; k++) begin
      lane_restart[k] = '1;
      realign[k] = '1;
    end
    clk_edge();
    for (int k = 0; k < parts; k++) begin
      lane_restart[k] = '0;
      realign[k] = '0;
    end
  endtask

  // registers
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf,
                           input int order = 0, input logic [1:0] expected = 2'b00);
    logic [1:0] response;
    u_axi.write(address, data, strobe, order, response);
    if (response !== expected)
      fail($sformatf("write to 0x%03h answered %b, expected %b", address, response, expected));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = 2'b00);
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (response !== expected)
      fail($sformatf("read of 0x%03h answered %b, expected %b", address, response, expected));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic wait_idle(input int limit = 2000);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(status, data);
      polls++;
      if (polls > limit) begin
        fail("STATUS busy does not clear");
        return;
      end
    end while (data[0]);
  endtask

  // channel configuration, through the registers and into the checkers
  function automatic void plan_channels();
    for (int k = 0; k < parts; k++) begin
      for (int c = 0; c < channels; c++) begin
        logic [2:0] word;
        word = config_word[12 * k + c];
        lane_enable[k][c] = word[0] && word[2:1] != 2'd3;
        lane_rate[k][2*c +: 2] = word[2:1];
      end
      for (int g = 0; g < parts; g++)
        if (lane_enable[k][3*g] && lane_rate[k][6*g +: 2] == 2'd2) begin
          lane_enable[k][3*g+1] = 1'b0;
          lane_enable[k][3*g+2] = 1'b0;
        end
      quiet[k] = ~lane_enable[k];
    end
  endfunction

  // channels whose setting changes are not judged while the writes reach them, and start afresh after
  task automatic configure(input int order = 0);
    logic [11:0] old_enable [4];
    logic [23:0] old_rate [4];
    logic [11:0] changed [4];
    for (int k = 0; k < parts; k++) begin
      old_enable[k] = lane_enable[k];
      old_rate[k] = lane_rate[k];
    end
    plan_channels();
    for (int k = 0; k < parts; k++) begin
      changed[k] = '0;
      for (int c = 0; c < channels; c++)
        if (lane_enable[k][c] != old_enable[k][c]
            || (lane_enable[k][c] && lane_rate[k][2*c +: 2] != old_rate[k][2*c +: 2]))
          changed[k][c] = 1'b1;
      lane_enable[k] = old_enable[k];
      lane_rate[k] = old_rate[k];
      quiet[k] = ~old_enable[k] & ~changed[k];
      lane_ignore[k] = lane_ignore[k] | changed[k];
    end
    for (int c = 0; c < registers; c++)
      reg_write(12'(4 * c), {29'd0, config_word[c]}, 4'hf, order);
    wait_idle();
    clk_edge(64);
    plan_channels();
    for (int k = 0; k < parts; k++) begin
      lane_restart[k] = changed[k];
      realign[k] = changed[k];
    end
    clk_edge();
    for (int k = 0; k < parts; k++) begin
      lane_restart[k] = '0;
      realign[k] = '0;
      lane_ignore[k] = lane_ignore[k] & ~changed[k];
    end
  endtask

  function automatic void sources_from_config();
    for (int k = 0; k < parts; k++)
      source_enable[k] = lane_enable[k];
  endfunction

  function automatic longint start_byte(input int k, input int c, input longint after);
    case (k)
      0: return g_part[0].u_lane.start_byte_request(c, after);
      1: return g_part[1].u_lane.start_byte_request(c, after);
      2: return g_part[2].u_lane.start_byte_request(c, after);
      default: return g_part[3].u_lane.start_byte_request(c, after);
    endcase
  endfunction

  function automatic void set_start(input int k, input int c, input longint at);
    case (k)
      0: g_part[0].u_trib.start_at[c] = at;
      1: g_part[1].u_trib.start_at[c] = at;
      2: g_part[2].u_trib.start_at[c] = at;
      default: g_part[3].u_trib.start_at[c] = at;
    endcase
  endfunction

  // each tributary starts so that its map store reaches the threshold just before a row 1,
  // and every channel of a lane starts in the same frame
  task automatic schedule_sources();
    longint after;
    while (lane_run[0] && g_part[0].u_lane.frame_request < 0 || lane_run[1] && g_part[1].u_lane.frame_request < 0
           || lane_run[2] && g_part[2].u_lane.frame_request < 0 || lane_run[3] && g_part[3].u_lane.frame_request < 0)
      clk_edge();
    after = cycle + 1200;
    for (int k = 0; k < parts; k++)
      for (int c = 0; c < channels; c++)
        if (lane_enable[k][c]) begin
          real r;
          int bytes;
          r = g_part[0].u_trib.bit_rate(lane_rate[k][2*c +: 2]) * (1.0 + ppm[k][c] * 1.0e-6)
              / (8.0 * 8000.0 * frame_cycles);
          bytes = (lane_rate[k][2*c +: 2] == 2'd2) ? 129 : 33;
          set_start(k, c, start_byte(k, c, after) - longint'(bytes / r) - 10);
        end
    sources_from_config();
    trim_fills();
  endtask

  function automatic int lane_fill(input int k, input int c, output int seen);
    case (k)
      0: begin seen = g_part[0].u_lane.fills_seen[c]; return g_part[0].u_lane.last_fill[c]; end
      1: begin seen = g_part[1].u_lane.fills_seen[c]; return g_part[1].u_lane.last_fill[c]; end
      2: begin seen = g_part[2].u_lane.fills_seen[c]; return g_part[2].u_lane.last_fill[c]; end
      default: begin seen = g_part[3].u_lane.fills_seen[c]; return g_part[3].u_lane.last_fill[c]; end
    endcase
  endfunction

  function automatic void skip(input int k, input int c, input int bytes);
    case (k)
      0: g_part[0].u_trib.skip_bytes[c] = bytes;
      1: g_part[1].u_trib.skip_bytes[c] = bytes;
      2: g_part[2].u_trib.skip_bytes[c] = bytes;
      default: g_part[3].u_trib.skip_bytes[c] = bytes;
    endcase
  endfunction

  // A channel starts with its fill up to 64 bits over the threshold, and all-data rows take it down
  // by under one bit a row. A short pause of each tributary after its first decision brings the fill to
  // the threshold, so that justification runs from the first frame.
  task automatic trim_fills();
    bit done [4][12];
    int remaining;
    longint deadline;
    for (int k = 0; k < parts; k++)
      for (int c = 0; c < channels; c++)
        done[k][c] = !lane_enable[k][c];
    deadline = cycle + 3 * frame_cycles;
    do begin
      clk_edge(16);
      remaining = 0;
      for (int k = 0; k < parts; k++)
        for (int c = 0; c < channels; c++)
          if (!done[k][c]) begin
            int seen;
            int fill;
            int threshold;
            fill = lane_fill(k, c, seen);
            threshold = (lane_rate[k][2*c +: 2] == 2'd2) ? 1024 : 256;
            if (seen > 0) begin
              if (fill >= threshold)
                skip(k, c, (fill - threshold) / 8 + 1);
              done[k][c] = 1;
            end else begin
              remaining++;
            end
          end
    end while (remaining > 0 && cycle < deadline);
  endtask

  function automatic void set_ppm(input int magnitude);
    for (int k = 0; k < parts; k++)
      for (int c = 0; c < channels; c++)
        ppm[k][c] = ((12 * k + c) % 2 == 0) ? magnitude : -magnitude;
  endfunction

  // The resets fall shortly after time 0, as at power-up, so that their
  // asynchronous clears act on whatever state a netlist's flops start in; a
  // reset that is low from the start gives no edge.
  task automatic power_on();
    #0.5;
    rst_n = 1'b0;
    aresetn = 1'b0;
    trst_n = 1'b0;

    // From a random start the core reset's own registers may already be low,
    // and the flops that they clear then see no edge. A short release lets
    // them rise, and the second assertion clears everything behind them.
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    judging = 1'b1;
    trib_checking = '1;
    aclk_edge();
    aresetn = 1'b1;
    clk_edge();
    rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    clk_edge(8);
    wait_idle();
  endtask

  task automatic start_lanes(input int spacing);
    clk_edge();
    lanes_in_step = spacing == 0;
    for (int k = 0; k < parts; k++) begin
      lane_delay[k] = (twins && k == 3) ? 0 : spacing * k;
      lane_run[k] = 1'b1;
    end
  endtask

  task automatic wait_aligned(input int bytes, input longint limit);
    longint deadline;
    bit done;
    deadline = cycle + limit;
    do begin
      clk_edge(256);
      done = 1;
      for (int k = 0; k < parts; k++)
        for (int c = 0; c < channels; c++)
          if (lane_enable[k][c] && !channel_aligned(k, c, bytes))
            done = 0;
    end while (!done && cycle < deadline);
    if (!done)
      for (int k = 0; k < parts; k++)
        for (int c = 0; c < channels; c++)
          if (lane_enable[k][c] && !channel_aligned(k, c, bytes))
            fail($sformatf("partition %0d channel %0d: %0d bytes out after %0d cycles", k, c, compared(k, c), cycle));
  endtask

  // stop at a frame boundary, so that every opportunity sent is complete
  task automatic park_lanes();
    bit parked;
    clk_edge();
    trib_checking = '0;
    for (int k = 0; k < parts; k++)
      lane_run[k] = 1'b0;
    do begin
      clk_edge();
      parked = 1;
      for (int k = 0; k < parts; k++)
        if (lane_slot(k) != 0)
          parked = 0;
    end while (!parked);
    for (int k = 0; k < parts; k++)
      source_enable[k] = '0;
    clk_edge(200);
  endtask

  int map_base [48];
  int demap_base [48];

  function automatic void counter_base();
    for (int c = 0; c < registers; c++) begin
      map_base[c] = tx_stuff(c / 12, c % 12);
      demap_base[c] = rx_stuff(c / 12, c % 12);
    end
  endfunction

  // After a channel is stopped in mid-row, its last opportunity may or may not have been counted.
  // Read just after rst_n, the counts must all be the model's 0: no channel has started again, since its
  // first opportunity needs a full store and a row 1, about 2,000 cycles after the release at the
  // earliest. An event of kind 1 in the first cycles after the reset then leaves a count of 1.
  task automatic check_counters(input int slack = 0, input string when = "");
    logic [31:0] data;
    int expected;
    for (int c = 0; c < registers; c++) begin
      reg_read(12'(12'h100 + 4 * c), data);
      expected = tx_stuff(c / 12, c % 12) - map_base[c];
      if (int'(data) > expected || int'(data) < expected - slack)
        fail($sformatf("MAP_JUSTIFICATION[%0d] is %0d%s, %0d opportunities carried stuff", c, data, when, expected));
      map_base[c] += expected - int'(data);
      reg_read(12'(12'h200 + 4 * c), data);
      expected = rx_stuff(c / 12, c % 12) - demap_base[c];
      if (int'(data) > expected || int'(data) < expected - slack)
        fail($sformatf("DEMAP_JUSTIFICATION[%0d] is %0d%s, %0d received opportunities carried stuff", c, data,
                       when, expected));
      demap_base[c] += expected - int'(data);
    end
  endtask

  task automatic report_waits();
    for (int r = 0; r < 3; r++) begin
      int worst;
      worst = -1;
      for (int k = 0; k < parts; k++)
        for (int c = 0; c < channels; c++)
          if (lane_enable[k][c] && lane_rate[k][2*c +: 2] == 2'(r) && worst_wait(k, c) > worst)
            worst = worst_wait(k, c);
      if (worst >= 0)
        $display("bench: worst trib_out_wait %s %0d (limit %0d)", r == 0 ? "DS3" : (r == 1 ? "E3" : "E4"),
                 worst, wait_limit[r]);
    end
  endtask

  task automatic measure_window(input int window);
    real lowest [4];
    for (int i = 0; i < parts; i++)
      lowest[i] = 1000.0;
    clk_edge();
    measure = 1'b1;
    clk_edge(window);
    measure = 1'b0;
    clk_edge();
    for (int k = 0; k < parts; k++) begin
      if (trib_in_pct(k) < lowest[0])
        lowest[0] = trib_in_pct(k);
      if (trib_out_pct(k) < lowest[1])
        lowest[1] = trib_out_pct(k);
      if (sdh_in_pct(k) < lowest[2])
        lowest[2] = sdh_in_pct(k);
      if (sdh_out_pct(k) < lowest[3])
        lowest[3] = sdh_out_pct(k);
    end
    $display("FIGURE trib_in_pct %0.3f", lowest[0]);
    $display("FIGURE trib_out_pct %0.3f", lowest[1]);
    $display("FIGURE sdh_in_pct %0.3f", lowest[2]);
    $display("FIGURE sdh_out_pct %0.3f", lowest[3]);
  endtask

  // reset windows seen at the ports
  longint core_quiet_from = -1;
  longint core_quiet_to = -1;
  logic   request_in_reset [4][16];

  initial
    for (int k = 0; k < parts; k++)
      for (int i = 0; i < 16; i++)
        request_in_reset[k][i] = 1'b0;

  function automatic bit core_quiet(input longint at);
    return core_quiet_from >= 0 && at >= core_quiet_from && (core_quiet_to < 0 || at <= core_quiet_to);
  endfunction

  // This block keeps its own count of clk edges. Reading cycle here would race
  // with its increment, and an order in which this block runs first judges every
  // request against the window one cycle late.
  longint quiet_cycle = 0;

  always @(posedge clk) begin
    quiet_cycle++;
    for (int k = 0; k < parts; k++) begin
      request_in_reset[k][int'((quiet_cycle - 1) % 16)] = sdh_out_request[k] && core_quiet(quiet_cycle - 1);
      if (quiet_cycle > 11 && request_in_reset[k][int'((quiet_cycle - 11) % 16)] && sdh_out_valid[k])
        fail($sformatf("lane %0d answered a request made while rst_n held the partitions", k));
    end
    if (core_quiet(quiet_cycle - 1)) begin
      if (trib_out_valid !== '0 || trib_out_channel !== '0 || trib_out_data !== '0 || trib_out_wait !== '0)
        fail("trib_out not quiet during rst_n");
      if (sdh_out_valid !== '0 || sdh_out_payload !== '0 || sdh_out_start !== '0 || sdh_out_data !== '0)
        fail("sdh_out not quiet during rst_n");
    end
  end

  // Reset pulses in test_mode. There rst_n reaches the partitions straight from its port, so a
  // pulse between two clk edges clears every register that has a reset at once. The registers
  // of the answer paths are then empty: trib_out and sdh_out carry nothing from the pulse's own
  // cycle to the third edge after it, and no request taken before the pulse is answered.
  longint pulse_cycle = -1;
  logic   request_history [4][16];
  logic   request_before_pulse [4][16];

  initial
    for (int k = 0; k < parts; k++)
      for (int i = 0; i < 16; i++) begin
        request_history[k][i] = 1'b0;
        request_before_pulse[k][i] = 1'b0;
      end

  longint pulse_watch_cycle = 0;
  longint trib_out_seen = 0;

  always @(posedge clk) begin
    pulse_watch_cycle++;
    if (trib_out_valid !== '0)
      trib_out_seen++;
    for (int k = 0; k < parts; k++) begin
      request_history[k][int'((pulse_watch_cycle - 1) % 16)] = sdh_out_request[k];
      if (pulse_watch_cycle > 11) begin
        if (request_before_pulse[k][int'((pulse_watch_cycle - 11) % 16)] && sdh_out_valid[k] !== 1'b0)
          fail($sformatf("lane %0d answered the request of cycle %0d, taken before the reset pulse of cycle %0d",
                         k, pulse_watch_cycle - 11, pulse_cycle));
        request_before_pulse[k][int'((pulse_watch_cycle - 11) % 16)] = 1'b0;
      end
    end
    if (pulse_cycle >= 0 && pulse_watch_cycle - 1 >= pulse_cycle && pulse_watch_cycle - 1 <= pulse_cycle + 3) begin
      if (trib_out_valid !== '0 || trib_out_channel !== '0 || trib_out_wait !== '0)
        fail($sformatf("trib_out not quiet %0d cycles after the reset pulse: valid %b channel %h wait %h",
                       pulse_watch_cycle - 1 - pulse_cycle, trib_out_valid, trib_out_channel, trib_out_wait));
      if (sdh_out_valid !== '0 || sdh_out_payload !== '0 || sdh_out_start !== '0 || sdh_out_data !== '0)
        fail($sformatf("sdh_out not quiet %0d cycles after the reset pulse", pulse_watch_cycle - 1 - pulse_cycle));
    end
  end

  // rst_n low for 1 to 2 ns in the low half of a clk cycle, in test_mode only
  task automatic reset_pulse();
    longint n;
    longint first;
    if (test_mode !== 1'b1)
      fail("reset_pulse outside test_mode");
    @(negedge clk);
    #(0.3 + random_ns(1.0));
    n = pulse_watch_cycle;
    rst_n = 1'b0;
    for (int k = 0; k < parts; k++)
      for (longint j = n - 10; j < n; j++)
        if (j >= 0)
          request_before_pulse[k][int'(j % 16)] = request_history[k][int'(j % 16)];
    pulse_cycle = n;
    expect_answers = 1'b0;
    g_part[0].u_lane.forgive_answers();
    g_part[1].u_lane.forgive_answers();
    g_part[2].u_lane.forgive_answers();
    g_part[3].u_lane.forgive_answers();
    lane_watch(1'b0);
    #(1.0 + random_ns(1.0));
    rst_n = 1'b1;
    lane_watch(1'b1);
    counter_base();
    for (int k = 0; k < parts; k++) begin
      lane_restart[k] = '1;
      realign[k] = '1;
    end
    clk_edge(4);
    expect_answers = 1'b1;
    for (int k = 0; k < parts; k++) begin
      lane_restart[k] = '0;
      realign[k] = '0;
    end
    clk_edge(16);
    first = lane_first_answer(0);
    for (int k = 1; k < 4; k++)
      if (lane_first_answer(k) != first)
        fail($sformatf("lane %0d first answered the request of cycle %0d after the pulse, lane 0 that of cycle %0d",
                       k, lane_first_answer(k), first));
    $display("bench: reset pulse in cycle %0d, first request answered from cycle %0d", n, first);
  endtask

  function automatic real random_ns(input real limit);
    return real'($urandom_range(0, 1000)) * limit / 1000.0;
  endfunction

  // rst_n at an arbitrary point of a cycle, for a number of clk periods
  task automatic core_reset(input real periods, input bit restart_traffic = 1);
    longint released;
    #(random_ns(period_ns));
    rst_n = 1'b0;
    core_quiet_from = cycle + 4;
    core_quiet_to = -1;
    expect_answers = 1'b0;
    g_part[0].u_lane.forgive_answers();
    g_part[1].u_lane.forgive_answers();
    g_part[2].u_lane.forgive_answers();
    g_part[3].u_lane.forgive_answers();
    lane_watch(1'b0);
    #(periods * period_ns);
    rst_n = 1'b1;
    released = cycle;
    lane_watch(1'b1);
    core_quiet_to = released + 3;
    counter_base();
    if (restart_traffic) begin
      for (int k = 0; k < parts; k++) begin
        lane_restart[k] = '1;
        realign[k] = '1;
      end
    end
    clk_edge(4);
    expect_answers = 1'b1;
    for (int k = 0; k < parts; k++) begin
      lane_restart[k] = '0;
      realign[k] = '0;
    end

    // lanes asked in step are answered from the same request on
    if (lanes_in_step && lane_run[0]) begin
      clk_edge(16);
      check_first_answers(released);
    end
  endtask

  task automatic axi_reset(input real periods);
    #(random_ns(period_ns));
    aresetn = 1'b0;
    #(periods * period_ns);
    aresetn = 1'b1;
  endtask

  task automatic tap_reset(input real length_ns);
    #(random_ns(30.0));
    trst_n = 1'b0;
    #(length_ns);
    trst_n = 1'b1;
  endtask

  // settings back to their defaults after aresetn: traffic stops when the shadows are rewritten
  task automatic expect_defaults();
    for (int c = 0; c < registers; c++)
      reg_expect(12'(4 * c), 32'd0, "CHANNEL_CONFIG after aresetn");
    reg_expect(filter_gains, 32'h75, "FILTER_GAINS after aresetn");
  endtask

  function automatic void ignore_all(input logic on);
    for (int k = 0; k < parts; k++)
      lane_ignore[k] = on ? '1 : '0;
  endfunction

  // all channels stopped: bytes offered on every channel must all be dropped
  task automatic expect_silence(input int cycles);
    for (int c = 0; c < registers; c++)
      config_word[c] = '0;
    plan_channels();
    restart_all();
    ignore_all(1'b0);
    for (int k = 0; k < parts; k++)
      source_enable[k] = '1;
    clk_edge(cycles);
  endtask

  // stuff decision window and data are checked by the lanes in every run
  task automatic run_loop(input int window, input int extra_bytes, input int spacing = 997);
    configure();
    start_lanes(spacing);
    schedule_sources();
    wait_aligned(16, 5 * frame_cycles);
    check_nco = 1'b1;
    if (window > 0)
      measure_window(window);
    else
      clk_edge(-window);
    wait_aligned(extra_bytes, frame_cycles);
    check_nco = 1'b0;
    g_part[0].u_trib.nco_residues(lane_enable[0]);
    g_part[1].u_trib.nco_residues(lane_enable[1]);
    g_part[2].u_trib.nco_residues(lane_enable[2]);
    g_part[3].u_trib.nco_residues(lane_enable[3]);
    report_waits();
    park_lanes();
    check_counters();
  endtask

  task automatic test_workload();
    for (int c = 0; c < registers; c++)
      config_word[c] = 3'b001;
    set_ppm(20);
    wait_limit[0] = 11;
    run_loop(frame_cycles, 64);
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_e3();
    for (int c = 0; c < registers; c++)
      config_word[c] = 3'b011;
    set_ppm(20);
    wait_limit[1] = 11;
    align_starts = 1'b1;
    keep_moves = 1'b1;
    g_part[3].u_trib.seed_as(0);
    twins = 1'b1;
    run_loop(-3 * frame_cycles, 24);
    $display("bench: partitions 0 and 3 as twins, %0d trib_out bytes alike, %0d cycles differ", twin_bytes,
             twin_mismatches);
    twins = 1'b0;
    test_reset_pulse();
  endtask

  task automatic test_e4();
    for (int c = 0; c < registers; c++)
      config_word[c] = (c % 3 == 0) ? 3'b101 : 3'b000;
    set_ppm(15);
    wait_limit[2] = 3;
    align_starts = 1'b1;
    keep_moves = 1'b1;
    run_loop(-frame_cycles / 2, 64);
  endtask

  task automatic test_mixed();
    for (int c = 0; c < registers; c++)
      config_word[c] = (c % 12 == 0) ? 3'b101 : ((c % 12 < 3) ? 3'b000 : 3'b001);
    set_ppm(20);
    wait_limit[0] = 10;
    wait_limit[2] = 0;
    align_starts = 1'b1;
    keep_moves = 1'b1;
    run_loop(-frame_cycles, 48, 0);
  endtask

  // lanes 0 and 1 receive the model's DS3 lane, lanes 2 and 3 their own loop with moves and errored control bits
  int expected_count [12];
  int expected_stuff [12];

  task automatic load_model_lane();
    logic [8:0] bytes [8192];
    logic [16:0] counts [12];
    logic [8:0] events [4096];
    for (int c = 0; c < channels; c++) begin
      string name;
      for (int i = 0; i < 8192; i++)
        bytes[i] = 9'h1ff;
      name = $sformatf("tests/cases/ds3_lane_out_%02d.hex", c);
      $readmemh(name, bytes);
      expected_count[c] = 0;
      while (expected_count[c] < 8192 && bytes[expected_count[c]] != 9'h1ff)
        expected_count[c]++;
      for (int i = 0; i < expected_count[c]; i++) begin
        g_part[0].u_trib.load_reference(c, i, bytes[i][7:0]);
        g_part[1].u_trib.load_reference(c, i, bytes[i][7:0]);
      end
    end
    for (int i = 0; i < channels; i++)
      counts[i] = 17'h1ffff;
    $readmemh("tests/cases/ds3_lane_out_count.hex", counts);
    for (int c = 0; c < channels; c++)
      if (counts[c] != 17'(expected_count[c]))
        fail($sformatf("model vectors of channel %0d hold %0d bytes, count file says %0d", c, expected_count[c], counts[c]));
    for (int i = 0; i < 4096; i++)
      events[i] = 9'h1ff;
    $readmemh("tests/cases/ds3_lane_events.hex", events);
    for (int c = 0; c < channels; c++)
      expected_stuff[c] = 0;
    for (int i = 0; i < 4096 && events[i] != 9'h1ff; i++)
      if (events[i][0])
        expected_stuff[events[i][7:4]]++;
    g_part[0].u_lane.load_vector("tests/cases/ds3_lane_in.hex");
    g_part[1].u_lane.load_vector("tests/cases/ds3_lane_in.hex");
    if (g_part[0].u_lane.vector_length < 1000)
      fail("model lane vector missing");
  endtask

  task automatic test_drift();
    int swing [12] = '{-20, 20, 0, -20, 20, 10, -10, 20, -20, 5, -5, 20};
    logic [31:0] data;
    for (int c = 0; c < registers; c++) begin
      case (c / 12)
        0, 1: config_word[c] = 3'b001;
        2: config_word[c] = 3'b011;
        default: config_word[c] = (c % 12 == 0) ? 3'b101 : ((c % 12 < 3) ? 3'b000 : ((c % 12 < 6) ? 3'b011 : 3'b001));
      endcase
    end
    set_ppm(15);
    for (int c = 0; c < channels; c++) begin
      ppm[0][c] = swing[c];
      ppm[1][c] = swing[c];
    end
    load_model_lane();
    configure();
    source_enable[2] = lane_enable[2];
    source_enable[3] = lane_enable[3];
    drift = 4'b1100;
    corrupt = 4'b1100;
    clk_edge();
    vector_mode = 4'b0011;
    start_lanes(0);
    clk_edge(g_part[0].u_lane.vector_length);
    trib_checking[1:0] = 2'b00;
    clk_edge(200);

    // the model's lane: every recovered byte in order, all but the store's content out
    for (int k = 0; k < 2; k++)
      for (int c = 0; c < channels; c++)
        if (compared(k, c) < expected_count[c] - 72)
          fail($sformatf("partition %0d channel %0d gave %0d of the model's %0d bytes", k, c, compared(k, c),
                         expected_count[c]));
    for (int k = 0; k < 2; k++)
      for (int c = 0; c < channels; c++) begin
        reg_read(12'(12'h200 + 4 * (12 * k + c)), data);
        if (data != 32'(expected_stuff[c]))
          fail($sformatf("DEMAP_JUSTIFICATION[%0d] is %0d, the model's lane has %0d", 12 * k + c, data,
                         expected_stuff[c]));
        reg_read(12'(12'h100 + 4 * (12 * k + c)), data);
        if (data != 32'd0)
          fail($sformatf("MAP_JUSTIFICATION[%0d] is %0d for a channel without tributary", 12 * k + c, data));
      end
    drift = 4'b0000;
    wait_aligned(48, frame_cycles);
    park_lanes();
    for (int c = 24; c < 48; c++) begin
      reg_read(12'(12'h100 + 4 * c), data);
      if (data != 32'(tx_stuff(c / 12, c % 12)))
        fail($sformatf("MAP_JUSTIFICATION[%0d] is %0d, %0d sent", c, data, tx_stuff(c / 12, c % 12)));
      reg_read(12'(12'h200 + 4 * c), data);
      if (data != 32'(rx_stuff(c / 12, c % 12)))
        fail($sformatf("DEMAP_JUSTIFICATION[%0d] is %0d, %0d received", c, data, rx_stuff(c / 12, c % 12)));
    end
    $display("bench: %0d container moves and %0d inverted control bits sent on lanes 2 and 3",
             g_part[2].u_lane.drift_moves + g_part[3].u_lane.drift_moves,
             g_part[2].u_lane.corrupted + g_part[3].u_lane.corrupted);
  endtask

  // The partition's engine count is given by +filter_engines, 1 unless told, because the bench cannot
  // see inside the design. A channel updates every ceil(12 / E) x 16 cycles.
  int filter_engines = 1;

  function automatic int update_period();
    return ((12 + filter_engines - 1) / filter_engines) * 16;
  endfunction

  // largest output phase change per update after a one-bit event, at the reset gains, for every rate
  function automatic real ramp_bound();
    case (filter_engines)
      1: return 0.0121;
      2: return 0.0062;
      3: return 0.0043;
      4, 5: return 0.0033;
      default: return 0.0023;
    endcase
  endfunction

  // The model's window phases after a one-bit step, lowest and highest over the latch and update
  // phases, for each engine count. The quantization of the latched error moves a channel against its
  // twin by up to 0.54 bit in the model's integer loop, and a window's mean is good to about 0.03 bit.
  localparam int ramp_windows = 36;
  localparam real ramp_tolerance = 0.75;
  real ramp_low [ramp_windows];
  real ramp_high [ramp_windows];

  task automatic load_ramp_response();
    logic [31:0] words [6 * ramp_windows * 2];
    int base;
    for (int i = 0; i < 6 * ramp_windows * 2; i++)
      words[i] = 32'h8000_0000;
    $readmemh("tests/cases/ramp_response.hex", words);
    base = (filter_engines - 1) * ramp_windows * 2;
    for (int w = 0; w < ramp_windows; w++) begin
      if (words[base + 2 * w] == 32'h8000_0000 || words[base + 2 * w + 1] == 32'h8000_0000)
        fail("model ramp response missing");
      ramp_low[w] = real'($signed(words[base + 2 * w])) / 65536.0;
      ramp_high[w] = real'($signed(words[base + 2 * w + 1])) / 65536.0;
    end
    if (ramp_high[ramp_windows - 1] < 0.5 || ramp_low[ramp_windows - 1] > ramp_high[ramp_windows - 1])
      fail("model ramp response does not settle");
  endtask

  // a one-byte container move of channels 1, 5 and 9 on partition 0 and of all others on partition 2;
  // partitions 1 and 3 run the same timing untouched, so the difference of their output phases is the
  // response to the move alone, and every channel number is moved once and left alone once
  task automatic test_ramp();
    localparam int settle = 4;
    localparam int windows = settle + ramp_windows;
    logic [11:0] moved [2] = '{12'b0010_0010_0010, 12'b1101_1101_1101};
    int updates;
    int window;
    real moved_phase [64];
    real twin_phase [64];
    real difference [64];
    real shift;
    real expected;
    real step;
    real largest;
    real largest_control;
    real largest_error;
    real largest_deviation;
    real worst_deviation;
    int worst;
    longint from;
    updates = (1024 + update_period() / 2) / update_period();
    window = updates * update_period();
    load_ramp_response();
    reg_expect(filter_gains, 32'h75, "FILTER_GAINS before the ramp");
    for (int c = 0; c < registers; c++)
      config_word[c] = 3'b001;
    set_ppm(20);
    configure();
    start_lanes(0);
    schedule_sources();
    wait_aligned(16, 5 * frame_cycles);
    clk_edge(frame_cycles);
    check_nco = 1'b1;
    record = 1'b1;
    from = cycle;
    clk_edge(settle * window);
    keep_moves = 1'b1;
    lane_move[0] = moved[0];
    lane_move[2] = moved[1];
    g_part[1].u_trib.watch_errors = 1'b1;
    g_part[3].u_trib.watch_errors = 1'b1;
    clk_edge();
    lane_move[0] = '0;
    lane_move[2] = '0;
    clk_edge((windows - settle) * window + 64);
    record = 1'b0;
    check_nco = 1'b0;
    g_part[1].u_trib.watch_errors = 1'b0;
    g_part[3].u_trib.watch_errors = 1'b0;

    // untouched lanes: the filter holds the latched error at 0 on average
    largest_error = 0.0;
    for (int c = 0; c < channels; c++) begin
      real mean [2];
      int count [2];
      count[0] = g_part[1].u_trib.error_count[c];
      count[1] = g_part[3].u_trib.error_count[c];
      mean[0] = g_part[1].u_trib.error_sum[c] / (count[0] > 0 ? count[0] : 1);
      mean[1] = g_part[3].u_trib.error_sum[c] / (count[1] > 0 ? count[1] : 1);
      for (int i = 0; i < 2; i++) begin
        if (count[i] < 10 || mean[i] > 4.0 || mean[i] < -4.0)
          fail($sformatf("partition %0d channel %0d: latched error %0.2f bit on average over %0d opportunities",
                         2 * i + 1, c, mean[i], count[i]));
        if (mean[i] > largest_error || mean[i] < -largest_error)
          largest_error = (mean[i] < 0.0) ? -mean[i] : mean[i];
      end
    end
    $display("bench: largest average latched error %0.2f bit on the untouched lanes", largest_error);

    // windows of whole update periods, about 1024 cycles
    largest = 0.0;
    largest_control = 0.0;
    largest_deviation = 0.0;
    for (int pair = 0; pair < 2; pair++)
      for (int c = 0; c < channels; c++) begin
        if (pair == 0) begin
          g_part[0].u_trib.phase_windows(c, from, window, windows, moved_phase);
          g_part[1].u_trib.phase_windows(c, from, window, windows, twin_phase);
        end else begin
          g_part[2].u_trib.phase_windows(c, from, window, windows, moved_phase);
          g_part[3].u_trib.phase_windows(c, from, window, windows, twin_phase);
        end
        for (int w = 0; w < windows; w++)
          difference[w] = moved_phase[w] - twin_phase[w];
        shift = difference[windows - 1] - difference[settle - 1];
        step = 0.0;
        for (int w = settle - 1; w < windows - 1; w++) begin
          real change;
          change = (difference[w + 1] - difference[w]) / updates;
          if (change < 0.0)
            change = -change;
          if (change > step)
            step = change;
        end
        if (moved[pair][c]) begin
          // the move delays the container by one channel slot, 12 lane slots
          expected = -8.0 * 12.0 * frame_cycles / 9720.0 * g_part[0].u_trib.byte_rate(c);
          if (step > largest)
            largest = step;
          if (shift > expected + 1.0 || shift < expected - 1.0)
            fail($sformatf("partition %0d channel %0d: output phase moved %0.2f bit after the container move, expected %0.2f",
                           2 * pair, c, shift, expected));

          // a window's average phase is good to about 0.03 bit
          if (step > (-expected + 1.0) * ramp_bound() + 0.03 / updates)
            fail($sformatf("partition %0d channel %0d: output phase step %0.5f bit per update, bound %0.5f",
                           2 * pair, c, step, (-expected + 1.0) * ramp_bound()));

          // the model's loop scaled by the step, which is negative
          worst = 0;
          worst_deviation = 0.0;
          for (int w = 0; w < ramp_windows; w++) begin
            real measured;
            real deviation;
            measured = difference[settle + w] - difference[settle - 1];
            deviation = 0.0;
            if (measured < expected * ramp_high[w])
              deviation = expected * ramp_high[w] - measured;
            if (measured > expected * ramp_low[w])
              deviation = measured - expected * ramp_low[w];
            if (deviation > worst_deviation) begin
              worst = w;
              worst_deviation = deviation;
            end
            if ($test$plusargs("ramp_trace"))
              $display("bench: partition %0d channel %0d window %0d: output phase %0.3f bit, model %0.3f to %0.3f",
                       2 * pair, c, w, measured, expected * ramp_high[w], expected * ramp_low[w]);
          end
          if (worst_deviation > largest_deviation)
            largest_deviation = worst_deviation;
          if (worst_deviation > ramp_tolerance)
            fail($sformatf("partition %0d channel %0d: output phase %0.3f bit in window %0d after the move, %0.3f outside the model's %0.3f to %0.3f",
                           2 * pair, c, difference[settle + worst] - difference[settle - 1], worst, worst_deviation,
                           expected * ramp_high[worst], expected * ramp_low[worst]));
        end else begin
          if (step > largest_control)
            largest_control = step;
          if (shift > 0.5 || shift < -0.5)
            fail($sformatf("partition %0d channel %0d: output phase moved %0.2f bit against its twin without an event",
                           2 * pair, c, shift));
        end
      end
    $display("bench: FILTER_ENGINES %0d, windows of %0d updates of %0d cycles", filter_engines, updates, update_period());
    $display("bench: largest output phase step %0.5f bit per update after a one-byte move (bound %0.5f a bit), %0.5f between twins",
             largest, ramp_bound(), largest_control);
    $display("bench: output phase at most %0.3f bit outside the model's loop after the move (tolerance %0.2f)",
             largest_deviation, ramp_tolerance);
    park_lanes();
    check_counters();
  endtask

  // registers, byte strobes, handshake orders and the counters under traffic
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] unmapped [10] = '{12'h0c0, 12'h0fc, 12'h1c0, 12'h1fc, 12'h2c0, 12'h2fc, 12'h30c, 12'h310, 12'h7fc, 12'hffc};

    // reset values
    for (int c = 0; c < registers; c++) begin
      reg_expect(12'(4 * c), 32'd0, "CHANNEL_CONFIG reset");
      reg_expect(12'(12'h100 + 4 * c), 32'd0, "MAP_JUSTIFICATION reset");
      reg_expect(12'(12'h200 + 4 * c), 32'd0, "DEMAP_JUSTIFICATION reset");
    end
    reg_expect(filter_gains, 32'h75, "FILTER_GAINS reset");
    reg_expect(status, 32'h0, "STATUS after the rewrite");
    reg_expect(mbist_status, 32'h0, "MBIST_STATUS reset");

    // unmapped addresses
    for (int i = 0; i < 10; i++) begin
      reg_read(unmapped[i], data, 2'b10);
      if (data !== 32'd0)
        fail($sformatf("unmapped 0x%03h reads %08h", unmapped[i], data));
      reg_write(unmapped[i], 32'hffff_ffff, 4'hf, i % 3, 2'b10);
    end
    reg_expect(12'h302, 32'h75, "FILTER_GAINS through an unaligned address");

    // every channel configuration in all three handshake orders
    for (int c = 0; c < registers; c++) begin
      value = $urandom();
      reg_write(12'(4 * c), value, 4'hf, c % 3);
      reg_expect(12'(4 * c), value & 32'h7, "CHANNEL_CONFIG read back");
    end
    for (int c = 0; c < registers; c++) begin
      reg_read(12'(4 * c), value);
      reg_write(12'(4 * c), ~value, 4'b1110, (c + 1) % 3);
      reg_expect(12'(4 * c), value, "CHANNEL_CONFIG after a write without byte 0");
      reg_write(12'(4 * c), ~value, 4'b0000, (c + 2) % 3);
      reg_expect(12'(4 * c), value, "CHANNEL_CONFIG after a write without strobes");
      reg_write(12'(4 * c), {24'hffffff, ~value[7:0]}, 4'b0001, c % 3);
      reg_expect(12'(4 * c), ~value & 32'h7, "CHANNEL_CONFIG after a byte 0 write");
    end
    reg_write(filter_gains, 32'habcd_1234, 4'b0001, 1);
    reg_expect(filter_gains, 32'h34, "FILTER_GAINS byte 0");
    reg_write(filter_gains, 32'hffff_ffff, 4'b1110, 2);
    reg_expect(filter_gains, 32'h34, "FILTER_GAINS without byte 0");
    reg_write(filter_gains, 32'h75, 4'hf, 0);
    reg_expect(filter_gains, 32'h75, "FILTER_GAINS restored");
    reg_write(status, 32'hffff_ffff);
    reg_write(mbist_status, 32'hffff_ffff);
    reg_expect(status, 32'h0, "STATUS after a write");
    reg_expect(mbist_status, 32'h0, "MBIST_STATUS after a write");

    // the distributor's round, from here to the end of the run
    find_round();

    // traffic with the four lanes in step, so that the partitions' events meet
    for (int c = 0; c < registers; c++)
      config_word[c] = 3'b001;
    set_ppm(20);
    configure(1);
    for (int c = 0; c < registers; c++)
      reg_expect(12'(4 * c), 32'h1, "CHANNEL_CONFIG for traffic");
    start_lanes(0);
    schedule_sources();
    wait_aligned(8, 5 * frame_cycles);
    counter_sweeps();
    reg_write(12'h100, 32'hffff_ffff, 4'b0000);
    wait_aligned(48, 2 * frame_cycles);
    stop_in_round();
    park_lanes();
    check_counters(1);
    rate_change_sweep();
    restart_placements();
  endtask

  // The distributor visits entry 12k + n in slot 13k + 1 + n of its 52-cycle round, which starts a fixed
  // number of cycles after axi_awready rises following aresetn. STATUS.BUSY falls after the last slot of
  // the first round, and a STATUS read whose address is taken at edge h shows BUSY of cycle h + 1, so
  // reads over six resets, each on other cycles, place the round within one cycle pair.
  longint round_start = -1;

  task automatic find_round();
    int busy [128];
    int fall;
    logic [31:0] data;
    logic [1:0] response;
    for (int i = 0; i < 128; i++)
      busy[i] = -1;
    for (int trial = 0; trial < 6; trial++) begin
      longint released;
      axi_reset(6.0);
      released = cycle;
      while (ready_rose < released)
        clk_edge();
      for (int j = 0; j < 5; j++) begin
        longint taken;
        start_at(ready_rose + 30 + 2 * trial + 12 * j - 2);
        u_axi.read(status, data, response, 1);
        taken = read_taken - ready_rose + 1;
        if (taken >= 0 && taken < 128)
          busy[taken] = data[0];
      end
      round_start = ready_rose;
    end
    fall = -1;
    for (int i = 0; i < 128; i++)
      if (busy[i] == 0 && fall < 0)
        fall = i;
    for (int i = 0; i < 128; i++)
      if (busy[i] >= 0 && busy[i] != (i < fall))
        fail($sformatf("STATUS.BUSY %0d at %0d cycles after axi_awready rose, first 0 at %0d", busy[i], i, fall));
    if (fall < 0) begin
      fail("STATUS.BUSY did not fall after aresetn");
      return;
    end

    // the round starts 52 cycles before BUSY falls, in that cycle or the one before
    round_start = round_start + fall - 53;
    $display("bench: STATUS.BUSY falls %0d or %0d cycles after axi_awready rises", fall - 1, fall);
    expect_defaults();
  endtask

  // Every running channel is stopped by one write, its response placed so that the entry becomes
  // pending two or three slots after the distributor passed it; the entry must still reach its shadow
  // within the round.
  task automatic stop_in_round();
    logic [1:0] response;
    for (int c = 0; c < registers; c++) begin
      longint b;
      int k;
      int n;
      k = c / 12;
      n = c % 12;
      b = round_start + 13 * k + 1 + n + 2;
      if (b % 2 == 0)
        b++;
      while (b < cycle + 20)
        b += 52;
      lane_ignore[k][n] = 1'b1;
      start_at(b - 4);
      u_axi.write(12'(4 * c), 32'h0, 4'hf, 0, response, 1);
      if (response_rose != b)
        fail($sformatf("write to CHANNEL_CONFIG[%0d] answered in cycle %0d, meant for %0d", c, response_rose, b));
      wait_cycle(b + 90);
      config_word[c] = 3'b000;
      lane_enable[k][n] = 1'b0;
      quiet[k][n] = 1'b1;
      lane_ignore[k][n] = 1'b0;
    end
    clk_edge(2000);
  endtask

  // A rate change restarts a running channel, so nothing it receives before its next start byte may count as
  // a justification. Lane 3 carries containers of zeros, and a start mark on channel 4 of lane 3 places
  // container byte 57 of a row, the DS3 opportunity, at a chosen distance before the distributor's turn for
  // entry 40, which then changes the channel from E3 to DS3. The distances swept cover the unknown
  // path from the lane pins to the point where the channel's state is cleared.
  localparam int sweep_part = 3;
  localparam int sweep_channel = 4;
  localparam int sweep_first = 4;
  localparam int sweep_last = 16;

  task automatic rate_change_sweep();
    int index;
    int turn;
    longint frame;
    longint position;
    string counts;
    logic [31:0] data;
    logic [1:0] response;
    index = 12 * sweep_part + sweep_channel;
    turn = 13 * sweep_part + 1 + sweep_channel;
    reg_write(12'(4 * index), 32'h3);
    frame = g_part[sweep_part].u_lane.frame_request;
    g_part[sweep_part].u_lane.blank = 1'b1;
    lane_run[sweep_part] = 1'b1;
    while (g_part[sweep_part].u_lane.frame_request == frame)
      clk_edge();
    frame = g_part[sweep_part].u_lane.frame_request;
    reg_write(12'(12'h200 + 4 * index), 32'h0);
    reg_expect(12'(12'h200 + 4 * index), 32'h0, "DEMAP_JUSTIFICATION before the rate changes");

    // container bytes of the channel counted from that frame
    position = 56;
    counts = "";
    for (int offset = sweep_first; offset <= sweep_last; offset++) begin
      longint mark;
      longint request;
      longint sent;
      longint b;
      do begin
        position++;
        mark = g_part[sweep_part].u_lane.container_request(frame, sweep_channel, position - 57);
        request = g_part[sweep_part].u_lane.container_request(frame, sweep_channel, position);
        sent = request + offset;
      end while (mark < cycle + 100 || (sent - round_start - turn) % 52 != 0);
      g_part[sweep_part].u_lane.start_marks.push_back(mark);

      // the response rises on an aclk edge shortly before the turn
      b = sent - 20;
      if (b % 2 == 0)
        b--;
      start_at(b - 4);
      u_axi.write(12'(4 * index), 32'h1, 4'hf, 0, response, 1);
      if (response_rose != b)
        fail($sformatf("write to CHANNEL_CONFIG[%0d] answered in cycle %0d, meant for %0d", index, response_rose, b));
      wait_cycle(sent + 100);
      reg_write(12'(4 * index), 32'h3);
      clk_edge(100);
      reg_read(12'(12'h200 + 4 * index), data);
      if (data != 0) begin
        fail($sformatf("DEMAP_JUSTIFICATION[%0d] is %0d after a change from E3 to DS3 sent %0d cycles after the request of container byte 57, with every control bit 0",
                       index, data, offset));
        reg_write(12'(12'h200 + 4 * index), 32'h0);
      end
      counts = {counts, $sformatf(" %0d", data)};
    end
    $display("bench: DEMAP_JUSTIFICATION[%0d] after rate changes sent %0d to %0d cycles after byte 57:%s", index,
             sweep_first, sweep_last, counts);
    reg_write(12'(4 * index), 32'h0);
    g_part[sweep_part].u_lane.blank = 1'b0;
    park_lanes();
  endtask

  // A rate change drops a running channel's enable for one cycle x, and each placement below has an item of
  // the old stream in the receive path then: (a) the channel's next carry due in x + 1, (b) an information
  // byte on the top's sdh_in in x - 3, (c) the byte that holds S on the top's sdh_in in x - 8, whose event
  // leaves the partition in x - 2. The slot of entry 12k + n lies at round_start + 13k + 1 + n, the earlier
  // cycle of the pair that find_round gives, since the slot pointer keeps its phase to aclk. The entry is on
  // the configuration port one cycle later, and the shadow's outputs drop the enable three cycles after that.
  // A write whose response rises at edge b is sent in the first slot after b.
  localparam int restart_part = 0;
  localparam int slot_to_drop = 4;
  localparam int restart_bytes = 160;

  longint     restart_watch_cycle = 0;
  longint     dropped_at [12];
  longint     watch_carry [12][2];
  logic [7:0] restart_data [12][restart_bytes];
  longint     restart_carry [12][restart_bytes];
  int         restart_count [12];

  initial
    for (int c = 0; c < 12; c++) begin
      dropped_at[c] = -1;
      watch_carry[c] = '{-1, -1};
      restart_count[c] = 0;
    end

  // carries of the partition's channels, from the byte on the top's trib_out pins 6 + wait cycles later,
  // and the bytes of each restarted channel whose carry follows its drop
  always @(posedge clk) begin
    restart_watch_cycle++;
    if (trib_out_valid[restart_part] === 1'b1 && trib_out_channel[4*restart_part +: 4] < 12) begin
      int channel;
      int wait_cycles;
      longint carry;
      channel = int'(trib_out_channel[4*restart_part +: 4]);
      wait_cycles = int'(trib_out_wait[4*restart_part +: 4]);
      carry = restart_watch_cycle - 1 - 6 - wait_cycles;
      watch_carry[channel][1] = watch_carry[channel][0];
      watch_carry[channel][0] = (wait_cycles < 15) ? carry : -1;
      if (dropped_at[channel] >= 0 && carry > dropped_at[channel] && restart_count[channel] < restart_bytes) begin
        restart_data[channel][restart_count[channel]] = trib_out_data[8*restart_part +: 8];
        restart_carry[channel][restart_count[channel]] = (wait_cycles < 15) ? carry : -1;
        restart_count[channel]++;
      end
    end
  end

  function automatic longint next_drop(input int channel, input longint after);
    longint x;
    x = round_start + 13 * restart_part + 1 + channel + slot_to_drop;
    if (x < after)
      x += (after - x + 51) / 52 * 52;
    return x;
  endfunction

  // the response rises at an aclk edge 8 or 9 cycles before the drop, 4 cycles after the write starts
  function automatic longint response_edge(input longint x);
    return (x % 2 == 0) ? x - 9 : x - 8;
  endfunction

  // a DS3 carry may fall in a window, going by the channel's last carry and intervals of 23 or 24 cycles
  function automatic bit carry_near(input int channel, input longint from, input longint to);
    longint last;
    last = watch_carry[channel][0];
    if (last < 0)
      return 1;
    for (int k = 1; k <= 3; k++)
      if (last + 24 * k >= from && last + 23 * k <= to)
        return 1;
    return 0;
  endfunction

  // first carry of each interval counted from an empty accumulator at the nominal increment
  function automatic longint nominal_carry(input logic [1:0] rate, input int j);
    longint increment;
    increment = (rate == 2'd1) ? 64'd8669748 : 64'd11285203;
    return (longint'(j) * (64'd1 << 28) + increment - 1) / increment;
  endfunction

  task automatic restart_at(input int channel, input longint x, input int lead = 0, input int byte_index = -1);
    logic [1:0] response;
    longint b;
    int index;
    real r;
    index = 12 * restart_part + channel;
    b = response_edge(x);
    lane_ignore[restart_part][channel] = 1'b1;
    source_enable[restart_part][channel] = 1'b0;
    config_word[index] = 3'b011;
    start_at(b - 4);
    u_axi.write(12'(4 * index), 32'h3, 4'hf, 0, response, 1);
    if (response_rose != b)
      fail($sformatf("write to CHANNEL_CONFIG[%0d] answered in cycle %0d, meant for %0d", index, response_rose, b));
    if (cycle >= x - 1)
      fail($sformatf("write to CHANNEL_CONFIG[%0d] for the drop in cycle %0d ends in cycle %0d", index, x, cycle));

    // the lane relays the old stream up to cycle x - 1, and the checkers start afresh
    wait_cycle(x - 1);
    if (byte_index >= 0
        && (g_part[restart_part].u_lane.relay_history[int'((x - lead) % 16)].channel != channel
            || g_part[restart_part].u_lane.relay_history[int'((x - lead) % 16)].index != 9'(byte_index)))
      fail($sformatf("partition %0d channel %0d: sdh_in in cycle %0d carries no container byte %0d of the channel",
                     restart_part, channel, x - lead, byte_index));
    lane_restart[restart_part][channel] = 1'b1;
    realign[restart_part][channel] = 1'b1;
    restart_count[channel] = 0;
    dropped_at[channel] = x;
    clk_edge();
    lane_restart[restart_part][channel] = 1'b0;
    realign[restart_part][channel] = 1'b0;
    lane_rate[restart_part][2*channel +: 2] = 2'd1;
    clk_edge(20);
    lane_ignore[restart_part][channel] = 1'b0;

    // the map store reaches its threshold just before a row 1
    r = g_part[0].u_trib.bit_rate(2'd1) * (1.0 + ppm[restart_part][channel] * 1.0e-6) / (8.0 * 8000.0 * frame_cycles);
    set_start(restart_part, channel, start_byte(restart_part, channel, cycle + 1200) - longint'(33 / r) - 10);
    source_enable[restart_part][channel] = 1'b1;
  endtask

  // placement a: the drop 23 cycles after a carry that ends a 23-cycle interval, so that the next carry is due
  // in x + 1; the carry is seen on trib_out before the write starts
  task automatic place_at_carry(input logic [11:0] candidates, output int channel);
    longint deadline;
    channel = -1;
    deadline = cycle + frame_cycles;
    while (channel < 0 && cycle < deadline) begin
      clk_edge();
      for (int n = 0; n < channels && channel < 0; n++)
        if (candidates[n]) begin
          longint x;
          x = next_drop(n, cycle + 1);
          if (response_edge(x) - 5 == cycle && watch_carry[n][0] == x - 23 && watch_carry[n][1] == x - 46) begin
            channel = n;
            $display("bench: partition %0d channel %0d drops in cycle %0d, carries in %0d and %0d", restart_part, n,
                     x, x - 46, x - 23);
            restart_at(n, x);
          end
        end
    end
    if (channel < 0)
      fail($sformatf("no drop of partition %0d found 23 cycles after a 23-cycle carry interval", restart_part));
  endtask

  // The receive path decodes a byte at the rate that it sees in that cycle, which after the drop is the new
  // one, so the byte of placement b holds eight information bits at either rate.
  function automatic bit whole_information(input int q);
    logic [7:0] info [2];
    logic [7:0] control1;
    logic [7:0] control2;
    logic [7:0] opportunity1;
    logic [7:0] opportunity2;
    for (int rate = 0; rate < 2; rate++)
      g_part[restart_part].u_lane.byte_kind(2'(rate), (q / 84) % 9, q % 84, info[rate], control1, control2,
                                            opportunity1, opportunity2);
    return info[0] == 8'hff && info[1] == 8'hff;
  endfunction

  // placements b and c: a container byte of the old stream on the top's sdh_in a chosen number of cycles
  // before the drop, with no carry of the channel due near the drop (b) or in x + 1 (c)
  task automatic place_at_byte(input logic [11:0] candidates, input bit opportunity, output int channel);
    longint after;
    int lead;
    lead = opportunity ? 8 : 3;
    after = cycle + 40;
    channel = -1;
    while (channel < 0) begin
      longint frame;
      longint best;
      int pick;
      int byte_index;
      frame = g_part[restart_part].u_lane.frame_request;
      best = -1;
      pick = -1;
      byte_index = -1;
      for (int n = 0; n < channels; n++)
        if (candidates[n])
          for (int q = 0; q < 4 * 756; q++) begin
            longint x;
            int b;
            b = q % 84;
            if (opportunity ? b != 57 : !whole_information(q))
              continue;
            x = g_part[restart_part].u_lane.container_request(frame, n, q) + 11 + lead;
            if (x >= after && x == next_drop(n, x) && (best < 0 || x < best)) begin
              best = x;
              pick = n;
              byte_index = b;
            end
          end
      if (best < 0) begin
        fail($sformatf("no drop of partition %0d found %0d cycles after a container byte of kind %0d", restart_part,
                       lead, opportunity));
        return;
      end
      wait_cycle(response_edge(best) - 5);
      if (opportunity ? carry_near(pick, best + 1, best + 1) : carry_near(pick, best - 3, best + 3)) begin
        after = best + 1;
        continue;
      end
      channel = pick;
      $display("bench: partition %0d channel %0d drops in cycle %0d, container byte %0d on sdh_in in %0d",
               restart_part, pick, best, byte_index, best - lead);
      restart_at(pick, best, lead, byte_index);
    end
  endtask

  // The restarted channel's output must begin with the first bit of its first container, all its carries
  // must follow that container's start byte, and up to the first event after the NCO starts they must fall
  // where the nominal increment puts them from an empty accumulator.
  task automatic judge_restart(input int channel, input string placement);
    longint first;
    longint start;
    longint bound;
    longint origin;
    int early;
    int wrong;
    int checked;
    bit nominal;
    string name;
    name = $sformatf("partition %0d channel %0d (%s)", restart_part, channel, placement);
    first = g_part[restart_part].u_lane.first_byte[channel];
    start = g_part[restart_part].u_lane.first_start_relay[channel];
    if (first < 0 || start < 0) begin
      fail($sformatf("%s: no container after the drop in cycle %0d", name, dropped_at[channel]));
      return;
    end
    if (restart_count[channel] < restart_bytes)
      fail($sformatf("%s: %0d bytes out after the drop, expected %0d", name, restart_count[channel], restart_bytes));

    // nothing before the new container
    early = 0;
    origin = -1;
    for (int i = 0; i < restart_count[channel]; i++)
      if (restart_carry[channel][i] >= 0 && restart_carry[channel][i] <= start) begin
        if (early == 0)
          origin = restart_carry[channel][i];
        early++;
      end
    if (early > 0)
      fail($sformatf("%s: carry in cycle %0d after the drop in cycle %0d, before the first start byte on sdh_in in %0d (%0d in all)",
                     name, origin, dropped_at[channel], start, early));

    // the output against the tributary from the first container bit
    wrong = -1;
    for (int i = 0; i < restart_count[channel] && wrong < 0; i++)
      if (restart_data[channel][i] != g_part[restart_part].u_trib.stream_byte(channel, 8 * (first + i)))
        wrong = i;
    if (wrong >= 0) begin
      int shift;
      string rest;
      shift = 1000;
      for (int k = -24; k <= 24 && shift == 1000; k++) begin
        bit match;
        match = restart_count[channel] > wrong + 8;
        for (int i = wrong + 1; i < restart_count[channel] && match; i++)
          if (restart_data[channel][i] != g_part[restart_part].u_trib.stream_byte(channel, 8 * (first + i) + k))
            match = 0;
        if (match)
          shift = k;
      end
      if (shift == 1000)
        rest = "fit no shift of up to 24 bits";
      else if (shift == 0)
        rest = "are in place";
      else if (shift < 0)
        rest = $sformatf("lie %0d bits late", -shift);
      else
        rest = $sformatf("lie %0d bits early", shift);
      fail($sformatf("%s: output byte %0d after the drop is %02h, the first container puts %02h there, and the bytes after it %s",
                     name, wrong, restart_data[channel][wrong],
                     g_part[restart_part].u_trib.stream_byte(channel, 8 * (first + wrong)), rest));
    end

    // carries at the nominal increment until the first event after the NCO starts
    origin = -1;
    bound = -1;
    checked = 0;
    nominal = 1;
    for (int i = 0; i < restart_count[channel] && nominal; i++) begin
      longint carry;
      carry = restart_carry[channel][i];
      if (carry >= 0 && carry <= start)
        continue;
      if (carry < 0)
        break;
      // An S byte on the top's sdh_in in cycle t has its event in t + 6, and the increment cannot change
      // before the update that follows it.
      if (origin < 0) begin
        origin = carry - nominal_carry(2'd1, 1);
        for (int k = 0; k < g_part[restart_part].u_lane.opportunity_relay_count[channel] && bound < 0; k++)
          if (g_part[restart_part].u_lane.opportunity_relays[channel][k] + 6 > origin)
            bound = g_part[restart_part].u_lane.opportunity_relays[channel][k] + 8;
      end
      if (bound >= 0 && carry > bound)
        break;
      if (carry != origin + nominal_carry(2'd1, checked + 1)) begin
        fail($sformatf("%s: carry %0d after the NCO start is in cycle %0d, the nominal increment puts it in %0d", name,
                       checked + 1, carry, origin + nominal_carry(2'd1, checked + 1)));
        nominal = 0;
      end else begin
        checked++;
      end
    end
    if (nominal && checked < 64)
      fail($sformatf("%s: %0d carries before the first event after the NCO start, expected at least 64", name, checked));
    $display("bench: %s restarted at E3, %0d bytes from the first container bit, %0d carries at the nominal increment from the NCO start",
             name, restart_count[channel], checked);
  endtask

  // Three running DS3 channels of one partition each change to E3 at one of the placements, while the other
  // channels keep running. An S byte meets a drop of its channel only in one cycle of 52, so the parked lane
  // starts again in the cycle that brings the first S byte after the channels are aligned onto a drop.
  localparam int lane_slots = 9720;

  task automatic restart_placements();
    logic [11:0] candidates;
    longint frame;
    longint deadline;
    longint planned;
    int reserved;
    int delay;
    int placed [3];
    string placement [3] = '{"carry due after the drop", "information byte", "S byte"};
    bit done;
    for (int c = 0; c < registers; c++)
      config_word[c] = (c / 12 == restart_part) ? 3'b001 : 3'b000;
    configure();

    // the first request comes at the first edge at which the lane's accumulator passes a frame
    frame = cycle + (frame_cycles - g_part[restart_part].u_lane.accumulator + lane_slots - 1) / lane_slots;
    planned = -1;
    reserved = -1;
    delay = 0;
    for (int n = 0; n < channels; n++)
      for (int q = 84 * 9 + 57; q < 84 * 27; q += 84) begin
        longint x;
        x = g_part[restart_part].u_lane.container_request(frame, n, q) + 19;
        if (x >= frame + frame_cycles + 5000 && (planned < 0 || next_drop(n, x) < planned)) begin
          planned = next_drop(n, x);
          reserved = n;
          delay = int'(planned - x);
        end
      end
    clk_edge(delay);
    lane_run[restart_part] = 1'b1;
    trib_checking[restart_part] = 1'b1;
    while (g_part[restart_part].u_lane.frame_request < frame + delay)
      clk_edge();
    if (g_part[restart_part].u_lane.frame_request != frame + delay)
      fail($sformatf("lane %0d starts its frame in cycle %0d, planned for %0d", restart_part,
                     g_part[restart_part].u_lane.frame_request, frame + delay));
    schedule_sources();
    wait_aligned(16, 5 * frame_cycles);

    candidates = '1;
    candidates[reserved] = 1'b0;
    place_at_carry(candidates, placed[0]);
    if (placed[0] >= 0)
      candidates[placed[0]] = 1'b0;
    place_at_byte(candidates, 1'b0, placed[1]);
    if (placed[1] >= 0)
      candidates[placed[1]] = 1'b0;
    candidates[reserved] = 1'b1;
    place_at_byte(candidates, 1'b1, placed[2]);

    deadline = cycle + 3 * frame_cycles;
    do begin
      clk_edge(256);
      done = 1;
      for (int i = 0; i < 3; i++)
        if (placed[i] >= 0 && restart_count[placed[i]] < restart_bytes)
          done = 0;
    end while (!done && cycle < deadline);
    for (int i = 0; i < 3; i++)
      if (placed[i] >= 0)
        judge_restart(placed[i], placement[i]);
    for (int c = 0; c < channels; c++)
      dropped_at[c] = -1;
    wait_aligned(48, frame_cycles);
  endtask

  // MAP_JUSTIFICATION[0] against the map events of DS3 channel 0 of partition 0. An event leaves the
  // partition in the same cycle as the answer of its S byte on the partition's pins, which is one cycle
  // before that answer reaches the top's pins, so the event of a request in cycle s is in cycle s + 9.
  localparam int event_after_request = 9;
  localparam int rows_for_sweeps = 120;

  task automatic wait_cycle(input longint target);
    while (cycle < target)
      clk_edge();
  endtask

  // the next row's S byte request and its kind, known once the row's control byte is answered
  task automatic next_row(output longint s_byte, output bit stuffed);
    int seen;
    seen = g_part[0].u_lane.heads[0];
    while (g_part[0].u_lane.heads[0] == seen)
      clk_edge();
    s_byte = g_part[0].u_lane.slot_request(g_part[0].u_lane.head_request[0], g_part[0].u_lane.head_accumulator[0],
                                           55 * 12);
    stuffed = g_part[0].u_lane.stuff1[0];
  endtask

  // the access starts at the aclk edge of a chosen cycle
  task automatic start_at(input longint at);
    wait_cycle(at - 1);
    aclk_edge();
    if (cycle != at)
      fail($sformatf("counter access meant for cycle %0d starts in cycle %0d", at, cycle));
  endtask

  // the S byte was answered on time and carried stuff, so its event is in cycle s + 9
  function automatic longint map_event(input longint s_byte);
    if (g_part[0].u_lane.opportunity_answer[0] != s_byte + 10 || !g_part[0].u_lane.opportunity_stuff[0])
      fail($sformatf("S byte of the request of cycle %0d answered in cycle %0d with stuff %b", s_byte,
                     g_part[0].u_lane.opportunity_answer[0], g_part[0].u_lane.opportunity_stuff[0]));
    return s_byte + event_after_request;
  endfunction

  // A read whose address is taken at edge h returns the count of cycle h + 1, and the event of cycle t
  // is in the count from cycle t + 3. A clear whose response rises at edge b clears the count from cycle
  // b + 2, and the increment that is written at that same edge still counts.
  task automatic counter_sweeps();
    int read_offsets [8] = '{-3, -2, -1, 0, 1, 2, 3, 4};
    int clear_offsets [6] = '{-2, -1, 0, 1, 2, 3};
    int delay [3] = '{4, 8, 8};
    bit read_done [8];
    bit clear_done [3][6];
    int left;
    string read_seen;
    string clear_seen [3];
    logic [31:0] data;
    logic [31:0] old;
    logic [1:0] response;
    longint s_byte;
    longint event_cycle;
    bit stuffed;
    int rows;
    int sent;

    // one read a row, its address handshake at a planned distance from the event
    read_seen = "";
    for (int i = 0; i < 8; i++)
      read_done[i] = 0;
    left = 8;
    rows = 0;
    while (left > 0 && rows < rows_for_sweeps) begin
      int pick;
      longint taken;
      int offset;
      rows++;
      next_row(s_byte, stuffed);
      if (!stuffed)
        continue;
      pick = -1;
      for (int i = 0; i < 8 && pick < 0; i++)
        if (!read_done[i] && (s_byte + event_after_request + read_offsets[i]) % 2 == 1)
          pick = i;
      if (pick < 0)
        continue;
      reg_read(12'h100, old);
      start_at(s_byte + event_after_request + read_offsets[pick] - 2);
      u_axi.read(12'h100, data, response, 1);
      taken = read_taken;
      wait_cycle(s_byte + 20);
      event_cycle = map_event(s_byte);
      offset = int'(taken - event_cycle);
      if (offset == read_offsets[pick]) begin
        read_done[pick] = 1;
        left--;
      end
      if (data != ((offset >= 2) ? old + 1 : old))
        fail($sformatf("MAP_JUSTIFICATION[0] read %0d after %0d, address taken %0d cycles after the map event",
                       data, old, offset));
      read_seen = {read_seen, $sformatf(" %0d:%0d", offset, int'(data - old))};
    end
    if (left > 0)
      fail($sformatf("read sweep left %0d offsets from the map event untried after %0d rows", left, rows));
    $display("bench: MAP_JUSTIFICATION[0] reads, address handshake after the map event and count change:%s",
             read_seen);

    // one clear a row in each handshake order, its response at a planned distance from the event
    for (int order = 0; order < 3; order++) begin
      clear_seen[order] = "";
      for (int i = 0; i < 6; i++)
        clear_done[order][i] = 0;
    end
    left = 18;
    rows = 0;
    while (left > 0 && rows < rows_for_sweeps) begin
      int order;
      int pick;
      longint rose;
      int offset;
      rows++;
      next_row(s_byte, stuffed);
      if (!stuffed)
        continue;
      order = -1;
      pick = -1;
      for (int o = 0; o < 3 && pick < 0; o++)
        for (int i = 0; i < 6 && pick < 0; i++)
          if (!clear_done[(rows + o) % 3][i] && (s_byte + event_after_request + clear_offsets[i]) % 2 == 1) begin
            order = (rows + o) % 3;
            pick = i;
          end
      if (pick < 0)
        continue;

      // a clear that meets the increment must leave 1 and not the old count plus one, so the old count
      // must not be 0
      reg_read(12'h100, old);
      if (old == 0)
        continue;
      start_at(s_byte + event_after_request + clear_offsets[pick] - delay[order]);
      u_axi.write(12'h100, 32'h0, 4'b0001, order, response, 1);
      rose = response_rose;
      wait_cycle(s_byte + 400);
      reg_read(12'h100, data);
      event_cycle = map_event(s_byte);
      offset = int'(rose - event_cycle);
      if (offset == clear_offsets[pick]) begin
        clear_done[order][pick] = 1;
        left--;
      end
      if (data != ((offset <= 1) ? 32'd1 : 32'd0))
        fail($sformatf("MAP_JUSTIFICATION[0] is %0d after a clear (order %0d) whose response rose %0d cycles after the map event",
                       data, order, offset));
      clear_seen[order] = {clear_seen[order], $sformatf(" %0d:%0d", offset, data)};
    end
    if (left > 0)
      fail($sformatf("clear sweep left %0d offsets and orders untried after %0d rows", left, rows));
    for (int order = 0; order < 3; order++)
      $display("bench: MAP_JUSTIFICATION[0] clears in order %0d, response after the map event and count:%s", order,
               clear_seen[order]);

    // from here the counter counts from its last clear; take the base between two rows
    next_row(s_byte, stuffed);
    sent = g_part[0].u_lane.tx_stuff[0];
    reg_read(12'h100, data);
    map_base[0] = sent - int'(data);
  endtask

  // A rate mix over the partitions: DS3, E3, E4, and E4 beside E3 and DS3. Partition 1 leaves some E3
  // channels disabled between enabled ones, so that every shadow entry must take its own write.
  function automatic void mixed_rates();
    for (int c = 0; c < registers; c++)
      case (c / 12)
        0: config_word[c] = 3'b001;
        1: config_word[c] = (c % 12 inside {1, 2, 4, 5, 7, 8, 10}) ? 3'b010 : 3'b011;
        2: config_word[c] = (c % 3 == 0) ? 3'b101 : 3'b000;
        default: config_word[c] = (c % 12 == 0) ? 3'b101 : ((c % 12 < 3) ? 3'b000 : ((c % 12 < 6) ? 3'b011 : 3'b001));
      endcase
  endfunction

  task automatic check_config(input string what);
    for (int c = 0; c < registers; c++)
      reg_expect(12'(4 * c), {29'd0, config_word[c]}, what);
  endtask

  task automatic check_first_answers(input longint released);
    longint first;
    first = lane_first_answer(0);
    for (int k = 1; k < 4; k++)
      if (lane_first_answer(k) != first)
        fail($sformatf("lane %0d first answered the request of cycle %0d, lane 0 that of cycle %0d", k,
                       lane_first_answer(k), first));
    if (first < released + 4 || first > released + 7)
      fail($sformatf("first request answered after rst_n came %0d cycles after its release", first - released));
  endtask

  // start a run over the TAP and let a reset hit a chosen clk cycle after Update-DR
  typedef enum int {outcome_none, outcome_run, outcome_either} outcome_t;

  task automatic start_with_reset(input int which, input int offset, output outcome_t rule);
    logic [63:0] captured;
    realtime leave_time, rise_time;
    longint leave_cycle, rise_cycle;
    u_tap.instruction(4'h8);
    fork
      u_tap.data(64'd1, 1, captured);
      begin
        @(posedge tck iff u_tap.entering_update_dr);
        #(offset * period_ns);
        if (which == 0)
          fork
            core_reset(6.0, 1'b0);
            begin
              @(posedge rst_n);
              rise_time = $realtime;
              rise_cycle = cycle;
            end
          join
        else
          tap_reset(101.0);
      end
      if (which == 0) begin
        @(posedge tck iff u_tap.leaving_update_dr);
        leave_time = $realtime;
        leave_cycle = cycle;
      end
    join
    u_tap.step(1'b0, 1'b0);

    // A request raised before rst_n ends is dropped or still up when the core leaves reset, so no run.
    // The core leaves reset at the fourth or fifth clk edge after rst_n rises, and a request raised
    // between the rise and that edge may or may not be seen.
    if (which != 0)
      rule = outcome_either;
    else if (leave_time <= rise_time)
      rule = outcome_none;
    else if (leave_cycle - rise_cycle >= 5)
      rule = outcome_run;
    else
      rule = outcome_either;
  endtask

  // a run either completes and passes or never starts; the counters can be read while it would run
  task automatic bist_outcome(input string what, output bit ran, input bit counters = 1'b0,
                              input outcome_t rule = outcome_either);
    logic [31:0] data;
    longint from;
    from = cycle;
    if (counters)
      check_counters(0, {" after ", what});
    wait_cycle(from + 3800);
    reg_read(mbist_status, data);
    ran = data[0];
    if (data[0] && data !== 32'h3)
      fail($sformatf("%s: MBIST_STATUS %08h", what, data));
    if (!data[0] && data !== 32'd0)
      fail($sformatf("%s: MBIST_STATUS %08h without done", what, data));
    if (rule == outcome_none && ran)
      fail($sformatf("%s: a run completed, but the request was raised before rst_n ended", what));
    if (rule == outcome_run && !ran)
      fail($sformatf("%s: no run, but the request was raised at least five clk edges after rst_n ended", what));
  endtask

  task automatic tap_status(output logic [9:0] value);
    logic [63:0] captured;
    u_tap.instruction(4'h9);
    u_tap.data(64'd0, 10, captured);
    value = captured[9:0];
  endtask

  task automatic bist_run(input string what);
    logic [9:0] value;
    logic [63:0] captured;
    longint started;
    u_tap.instruction(4'h8);
    u_tap.data(64'd1, 1, captured);
    started = cycle;
    do begin
      tap_status(value);
      if (!value[0] && value[1])
        fail($sformatf("%s: pass without done", what));
    end while (!value[0] && cycle < started + 20000);
    if (value !== 10'b00_0000_0011)
      fail($sformatf("%s: MBIST_STATUS over the TAP %b, expected done and pass", what, value));
    reg_expect(mbist_status, 32'h3, $sformatf("%s: MBIST_STATUS", what));
    $display("bench: %s done about %0d cycles after the start", what, cycle - started);
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0] response;
    check_counters(0, " after power-on");
    mixed_rates();
    set_ppm(20);
    configure();
    for (int k = 0; k < parts; k++)
      source_enable[k] = '1;
    start_lanes(0);
    wait_aligned(16, 5 * frame_cycles);

    // rst_n alone at its minimum length, with an AXI read in the first cycle after it
    clk_edge($urandom_range(100, 3000));
    fork
      core_reset(6.0 + random_ns(1.0));
      begin
        @(posedge rst_n);
        @(posedge aclk);
        #1;
        u_axi.read(12'h100, data, response, 1);
        if (data !== 32'd0)
          fail($sformatf("MAP_JUSTIFICATION[0] reads %0d just after rst_n", data));
        reg_read(status, data);
        if (data !== 32'd1)
          fail($sformatf("STATUS %08h during the rewrite after rst_n", data));
      end
    join
    wait_idle();
    check_config("CHANNEL_CONFIG after rst_n");
    reg_expect(mbist_status, 32'd0, "MBIST_STATUS after rst_n");
    check_counters(0, " after rst_n in traffic");
    wait_aligned(16, 5 * frame_cycles);

    // accesses while rst_n is held: counters read 0, a setting written then is applied by the rewrite
    fork
      core_reset(300.0);
      begin
        @(negedge rst_n);
        clk_edge(8);
        reg_expect(12'h104, 32'd0, "MAP_JUSTIFICATION during rst_n");
        reg_expect(12'h204, 32'd0, "DEMAP_JUSTIFICATION during rst_n");
        reg_expect(mbist_status, 32'd0, "MBIST_STATUS during rst_n");
        reg_expect(status, 32'd1, "STATUS during rst_n");
        config_word[5] = 3'b011;
        reg_write(12'h014, 32'h3);
        reg_write(12'h108, 32'h0);
      end
    join
    plan_channels();
    wait_idle();
    check_config("CHANNEL_CONFIG after a write during rst_n");
    check_counters(0, " after a long rst_n");
    wait_aligned(16, 5 * frame_cycles);

    // rst_n in each cycle of a setting's way from aclk to the shadows
    for (int offset = 0; offset < 14; offset++) begin
      logic [1:0] response;
      config_word[7] = (offset % 2 == 0) ? 3'b011 : 3'b001;
      fork
        u_axi.write(12'h01c, {29'd0, config_word[7]}, 4'hf, 0, response);
        begin
          @(posedge aclk iff (axi_wvalid && axi_wready));
          #(offset * period_ns);
          core_reset(6.0);
        end
      join
      if (response !== 2'b00)
        fail($sformatf("write cut by rst_n at offset %0d answered %b", offset, response));
      reg_expect(12'h01c, {29'd0, config_word[7]}, "CHANNEL_CONFIG[7] after rst_n in its transfer");
      wait_idle();
      check_counters(0, $sformatf(" after rst_n at offset %0d of a setting", offset));
    end

    // and in each cycle of a counter read and a clear
    for (int offset = 0; offset < 8; offset++) begin
      logic [1:0] response;
      fork
        u_axi.read(12'h108, data, response);
        begin
          @(posedge aclk iff (axi_arvalid && axi_arready));
          #(offset * period_ns);
          core_reset(6.0);
        end
      join
      if (response !== 2'b00 || data !== 32'd0)
        fail($sformatf("counter read cut by rst_n at offset %0d: %0d, response %b", offset, data, response));
      check_counters(0, $sformatf(" after rst_n at offset %0d of a read", offset));
      fork
        u_axi.write(12'h104, 32'd0, 4'hf, offset % 3, response);
        begin
          @(posedge aclk iff (axi_wvalid && axi_wready));
          #(offset * period_ns);
          core_reset(6.0);
        end
      join
      if (response !== 2'b00)
        fail($sformatf("clear cut by rst_n at offset %0d answered %b", offset, response));
      check_counters(0, $sformatf(" after rst_n at offset %0d of a clear", offset));
    end
    plan_channels();
    wait_idle();
    wait_aligned(48, 5 * frame_cycles);
    park_lanes();
    check_counters();
  endtask

  // The same E3 traffic in test_mode (capture, scan_enable low), entered with the lanes parked.
  // The clock gates are open there, so every word of the master copy takes the AXI write data in
  // every aclk cycle, and the counters load in every cycle. With one setting for every channel
  // (E3), each write still leaves the master copy as written. A first pulse clears the parked
  // partitions, and the settings and traffic start again. Each round waits for 100 tributary
  // bytes to leave at the top's pins, pulses rst_n between two clk edges three times, which also
  // clears the shadows, and writes the settings again. The lane checks stay on; the counters are
  // not read.
  task automatic test_reset_pulse();
    test_mode = 1'b1;
    clk_edge(8);
    reset_pulse();
    for (int c = 0; c < registers; c++)
      config_word[c] = 3'b011;
    configure();
    for (int k = 0; k < parts; k++)
      source_enable[k] = '1;
    start_lanes(0);
    for (int round = 0; round < 8; round++) begin
      longint seen;
      longint deadline;
      seen = trib_out_seen;
      deadline = cycle + 3 * frame_cycles;
      while (trib_out_seen - seen < 100 && cycle < deadline)
        clk_edge(64);
      if (trib_out_seen - seen < 100)
        fail($sformatf("only %0d tributary bytes left in round %0d before its reset pulses", trib_out_seen - seen,
                       round));
      clk_edge($urandom_range(50, 2000));
      for (int i = 0; i < 3; i++) begin
        reset_pulse();
        clk_edge($urandom_range(20, 400));
      end
      configure();
    end
    park_lanes();
  endtask

  task automatic test_reset_axi();
    logic [31:0] data;
    logic [1:0] response;
    logic [2:0] running [48];
    mixed_rates();
    set_ppm(20);
    configure();
    for (int c = 0; c < registers; c++)
      running[c] = config_word[c];
    for (int k = 0; k < parts; k++)
      source_enable[k] = '1;
    start_lanes(997);
    wait_aligned(16, 5 * frame_cycles);

    // aresetn alone in the middle of a write, ports offered while it is held
    ignore_all(1'b1);
    fork
      u_axi.write(12'h050, 32'h1, 4'hf, 1, response);
      begin
        @(posedge aclk iff (axi_awvalid && axi_awready));
        axi_reset(4.0 + random_ns(1.0));
      end
      begin
        @(negedge aresetn);
        @(posedge aclk);
        #2;
        u_axi.offer_in_reset();
        @(posedge aresetn);
        u_axi.withdraw();
        @(posedge aclk);
        #1;
        u_axi.read(status, data, response, 1);
        if (response !== 2'b00 || data !== 32'd1)
          fail($sformatf("first read after aresetn: STATUS %08h, response %b", data, response));
      end
    join
    if (!u_axi.abandoned && response !== 2'b00)
      fail("write cut by aresetn answered");
    wait_idle();
    expect_defaults();
    clk_edge(64);
    expect_silence(frame_cycles / 2);
    check_counters(1);

    // one DS3 beside the stopped E4 group: nothing else may start
    config_word[37] = 3'b001;
    reg_write(12'h094, 32'h1);
    clk_edge(64);
    plan_channels();
    wait_aligned(16, 3 * frame_cycles);

    // everything configured again
    for (int c = 0; c < registers; c++)
      config_word[c] = running[c];
    configure();
    wait_aligned(16, 5 * frame_cycles);

    // aresetn in each cycle of a write and of a read on their way to clk
    ignore_all(1'b1);
    for (int offset = 0; offset < 10; offset++) begin
      fork
        u_axi.write(12'(4 * (offset + 20)), 32'h3, 4'hf, offset % 3, response);
        begin
          @(posedge aclk iff (axi_wvalid && axi_wready));
          #(offset * period_ns);
          axi_reset(4.0);
        end
      join
      wait_idle();
      reg_expect(12'(4 * (offset + 20)), 32'd0, "CHANNEL_CONFIG after aresetn in its write");
      fork
        u_axi.read(12'(12'h100 + 4 * offset), data, response);
        begin
          @(posedge aclk iff (axi_arvalid && axi_arready));
          #(offset * period_ns);
          axi_reset(4.0);
        end
      join
      wait_idle();
    end
    expect_silence(frame_cycles / 2);
    check_counters(1);
  endtask

  task automatic test_reset_tap();
    logic [63:0] captured;
    logic [9:0] value;
    bit ran;
    string runs;
    outcome_t rule;
    for (int c = 0; c < registers; c++)
      config_word[c] = 3'b001;
    set_ppm(20);
    configure();
    start_lanes(997);
    schedule_sources();
    u_tap.logic_reset();
    wait_aligned(16, 5 * frame_cycles);

    // trst_n in the middle of a shift, then an access at the first tck edge after it
    u_tap.instruction(4'h9);
    fork
      u_tap.data(64'h0123_4567_89ab_cdef, 40, captured);
      begin
        repeat ($urandom_range(8, 30)) @(posedge tck);
        tap_reset(100.0 + random_ns(20.0));
      end
    join
    u_tap.logic_reset();
    tap_reset(100.0);
    u_tap.step(1'b0, 1'b0);
    u_tap.data(64'hb5, 8, captured);
    if (captured[7:0] !== 8'h6a)
      fail($sformatf("BYPASS after trst_n shifted %02h out for b5 in", captured[7:0]));
    tap_status(value);
    if (value !== 10'd0)
      fail($sformatf("MBIST_STATUS over the TAP %b after trst_n alone", value));
    wait_aligned(48, frame_cycles);

    // trst_n in each cycle of the start handshake, with the channels stopped
    park_lanes();
    check_counters();
    for (int c = 0; c < registers; c++)
      config_word[c] = '0;
    configure();
    for (int offset = 0; offset < 36; offset++) begin
      start_with_reset(1, offset, rule);
      bist_outcome($sformatf("trst_n %0d cycles after Update-DR", offset), ran);
      runs = {runs, ran ? "r" : "."};
      u_tap.logic_reset();
    end
    $display("bench: runs after trst_n 0 to 35 cycles from the Update-DR edge: %s", runs);
    bist_run("run after the trst_n sweep");
  endtask

  task automatic test_reset_all();
    logic [31:0] data;
    logic [1:0] response;
    logic [63:0] captured;
    logic [9:0] value;
    bit ran;
    string runs;
    string rules;
    outcome_t rule;
    check_counters(0, " after power-on");

    // a random start state
    for (int g = 0; g < 16; g++) begin
      int kind;
      kind = $urandom_range(0, 3);
      for (int t = 0; t < 3; t++)
        case (kind)
          0: config_word[3 * g + t] = 3'b001;
          1: config_word[3 * g + t] = 3'b011;
          2: config_word[3 * g + t] = (t == 0) ? 3'b101 : 3'b000;
          default: config_word[3 * g + t] = {2'($urandom_range(0, 1)), 1'($urandom_range(0, 1))};
        endcase
    end
    for (int k = 0; k < parts; k++)
      for (int c = 0; c < channels; c++)
        ppm[k][c] = $urandom_range(0, 30) - 15;
    configure();
    for (int k = 0; k < parts; k++)
      source_enable[k] = '1;
    start_lanes($urandom_range(0, 2000));
    clk_edge($urandom_range(frame_cycles / 2, 3 * frame_cycles / 2));

    // all three resets together, each at its minimum length, during an AXI write and a TAP shift
    ignore_all(1'b1);
    fork
      u_axi.write(12'h300, 32'h33, 4'hf, $urandom_range(0, 2), response);
      u_tap.data(64'hffff_0000_ffff, 48, captured);
      begin
        #(random_ns(300.0));
        fork
          core_reset(6.0, 1'b1);
          begin
            #(random_ns(20.0));
            axi_reset(4.0);
          end
          begin
            #(random_ns(20.0));
            tap_reset(100.0);
          end
        join
      end
    join
    u_tap.logic_reset();
    wait_idle();
    expect_defaults();
    check_counters(0, " after all resets");
    reg_expect(mbist_status, 32'd0, "MBIST_STATUS after all resets");
    tap_status(value);
    if (value !== 10'd0)
      fail($sformatf("MBIST_STATUS over the TAP %b after all resets", value));
    expect_silence(frame_cycles / 2);
    counter_base();

    // rst_n in each cycle of the start handshake
    for (int offset = 0; offset < 36; offset++) begin
      start_with_reset(0, offset, rule);
      bist_outcome($sformatf("rst_n %0d cycles after Update-DR", offset), ran, 1'b1, rule);
      runs = {runs, ran ? "r" : "."};
      rules = {rules, rule == outcome_run ? "r" : rule == outcome_none ? "." : "?"};
    end
    $display("bench: runs after rst_n 0 to 35 cycles from the Update-DR edge: %s", runs);
    $display("bench: rule for those offsets (? either):                    %s", rules);

    // the three together in each cycle of a setting's way to clk
    for (int offset = 0; offset < 8; offset++) begin
      fork
        u_axi.write(12'(4 * offset), 32'h1, 4'hf, offset % 3, response);
        begin
          @(posedge aclk iff (axi_wvalid && axi_wready));
          #(offset * period_ns);
          fork
            core_reset(6.0, 1'b1);
            axi_reset(4.0);
            tap_reset(100.0);
          join
        end
      join
      wait_idle();
      reg_expect(12'(4 * offset), 32'd0, "CHANNEL_CONFIG after all resets in its write");
      check_counters(0, $sformatf(" after all resets at offset %0d of a setting", offset));
    end
    expect_silence(frame_cycles / 4);

    // a new configuration runs
    mixed_rates();
    configure();
    for (int k = 0; k < parts; k++)
      source_enable[k] = '1;
    counter_base();
    wait_aligned(48, 5 * frame_cycles);
    park_lanes();
    check_counters();
  endtask

  task automatic test_mbist();
    logic [63:0] captured;
    logic [9:0] value;
    int reset_fall [7] = '{3, 3, 3, 4, 4, 4, 4};
    int reset_rise [7] = '{7, 8, 9, 7, 8, 9, 10};
    u_tap.logic_reset();
    u_tap.data(64'h5a, 8, captured);
    if (captured[7:0] !== 8'hb4)
      fail($sformatf("BYPASS after Test-Logic-Reset shifted %02h for 5a", captured[7:0]));
    u_tap.instruction(4'h3);
    u_tap.data(64'h3c, 8, captured);
    if (captured[7:0] !== 8'h78)
      fail($sformatf("unused instruction shifted %02h for 3c", captured[7:0]));
    tap_status(value);
    if (value !== 10'd0)
      fail($sformatf("MBIST_STATUS over the TAP %b before a run", value));
    u_tap.instruction(4'h8);
    u_tap.data(64'd0, 1, captured);
    clk_edge(4000);
    tap_status(value);
    if (value !== 10'd0)
      fail($sformatf("a 0 written to MBIST_CONTROL gave status %b", value));

    bist_run("first run");

    // the same scans through Pause-IR and Pause-DR
    for (int split = 0; split < 3; split++) begin
      u_tap.shift_paused(1'b1, 64'h9, 4, split, captured);
      if (captured[3:0] !== 4'b0101)
        fail($sformatf("instruction register captured %b in a scan paused after %0d bits", captured[3:0], split));
      u_tap.shift_paused(1'b0, 64'd0, 10, 3 * split, captured);
      if (captured[9:0] !== 10'b00_0000_0011)
        fail($sformatf("MBIST_STATUS over the TAP %b in a scan paused after %0d bits", captured[9:0], 3 * split));
      u_tap.shift_paused(1'b1, 64'hf, 4, split + 1, captured);
      u_tap.shift_paused(1'b0, 64'h5a, 8, 2 * split, captured);
      if (captured[7:0] !== 8'hb4)
        fail($sformatf("BYPASS shifted %02h for 5a in a scan paused after %0d bits", captured[7:0], 2 * split));
    end
    core_reset(6.0, 1'b0);
    wait_idle();
    tap_status(value);
    if (value !== 10'd0)
      fail($sformatf("MBIST_STATUS over the TAP %b after rst_n without a run", value));
    reg_expect(mbist_status, 32'd0, "MBIST_STATUS after rst_n without a run");
    clk_edge(4000);
    tap_status(value);
    if (value !== 10'd0)
      fail($sformatf("rst_n alone started a run: MBIST_STATUS over the TAP %b", value));

    // rst_n in the first clk cycles of the start handshake, counted in clk edges from the edge leaving Update-DR
    u_tap.instruction(4'h8);
    for (int i = 0; i < 7; i++) begin
      longint update_edge;
      logic [31:0] data;
      fork
        u_tap.data(64'd1, 1, captured);
        begin
          @(posedge tck iff u_tap.leaving_update_dr);
          update_edge = cycle;
          repeat (reset_fall[i]) @(posedge clk);
          core_reset(reset_rise[i] - reset_fall[i], 1'b0);
        end
      join
      wait_cycle(update_edge + 3800);
      reg_read(mbist_status, data);
      if (data !== 32'd0)
        fail($sformatf("rst_n from %0d to %0d cycles after the edge leaving Update-DR: MBIST_STATUS %08h, expected 0",
                       reset_fall[i], reset_rise[i], data));
    end
    bist_run("second run");

    // the stores serve traffic again after the runs
    for (int c = 0; c < registers; c++)
      config_word[c] = 3'b001;
    set_ppm(20);
    configure();
    start_lanes(997);
    schedule_sources();
    wait_aligned(48, 5 * frame_cycles);
    park_lanes();
    check_counters();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("filter_engines=%d", filter_engines));
    void'($urandom(seed));
    case (test_name)
      "workload", "e4", "mixed", "mbist": watchdog_cycles = 200000;
      default: watchdog_cycles = 400000;
    endcase
    power_on();
    case (test_name)
      "workload":   test_workload();
      "e3":         test_e3();
      "e4":         test_e4();
      "mixed":      test_mixed();
      "ramp":       test_ramp();
      "drift":      test_drift();
      "reset_core": test_reset_core();
      "reset_axi":  test_reset_axi();
      "reset_tap":  test_reset_tap();
      "reset_all":  test_reset_all();
      "mbist":      test_mbist();
      "registers":  test_registers();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end


endmodule
