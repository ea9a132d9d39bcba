module lmap_bist_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        bist_mode,
  input  logic [2:0]  bist_command,
  input  logic        bist_pass_in,
  output logic        bist_pass_out,
  output logic [1:0]  bist_fail,

  input  logic        map_write_request,
  input  logic        map_read_request,
  input  logic        demap_write_request,
  input  logic        demap_read_request,
  output logic        map_write_enable,
  output logic        map_read_enable,
  output logic        demap_write_enable,
  output logic        demap_read_enable,

  output logic        map_bist_enable,
  output logic        map_bist_a_men,
  output logic        map_bist_a_wen,
  output logic        map_bist_a_ren,
  output logic [7:0]  map_bist_a_address,
  output logic [31:0] map_bist_a_data,
  output logic [31:0] map_bist_a_mask,
  input  logic [31:0] map_bist_a_read_data,
  output logic        map_bist_b_men,
  output logic        map_bist_b_wen,
  output logic        map_bist_b_ren,
  output logic [7:0]  map_bist_b_address,
  output logic [31:0] map_bist_b_data,
  output logic [31:0] map_bist_b_mask,
  input  logic [31:0] map_bist_b_read_data,

  output logic        demap_bist_enable,
  output logic        demap_bist_a_men,
  output logic        demap_bist_a_wen,
  output logic        demap_bist_a_ren,
  output logic [7:0]  demap_bist_a_address,
  output logic [31:0] demap_bist_a_data,
  output logic [31:0] demap_bist_a_mask,
  input  logic [31:0] demap_bist_a_read_data,
  output logic        demap_bist_b_men,
  output logic        demap_bist_b_wen,
  output logic        demap_bist_b_ren,
  output logic [7:0]  demap_bist_b_address,
  output logic [31:0] demap_bist_b_data,
  output logic [31:0] demap_bist_b_mask,
  input  logic [31:0] demap_bist_b_read_data
);

  // march commands
  localparam logic [2:0] COMMAND_WRITE_ZERO = 3'd1;
  localparam logic [2:0] COMMAND_UP_A_ZERO = 3'd2;
  localparam logic [2:0] COMMAND_UP_B_ONE = 3'd3;
  localparam logic [2:0] COMMAND_DOWN_B_ZERO = 3'd4;
  localparam logic [2:0] COMMAND_DOWN_A_ONE = 3'd5;
  localparam logic [2:0] COMMAND_READ_ZERO = 3'd6;
  localparam logic [2:0] COMMAND_CLEAR = 3'd7;
  localparam logic [8:0] LAST_STEP = 9'd511;

  logic        mode_q;
  logic [2:0]  command_q;
  logic        pass_in_q;
  logic        enable_q;
  logic        enable_late_q;
  logic        functional_block;

  logic        element_start;
  logic        engine_enable;
  logic        engine_clock;
  logic        active;
  logic [2:0]  element;
  logic [8:0]  step;

  logic        descending;
  logic        read_a;
  logic        read_b;
  logic        write_a;
  logic        write_b;
  logic        read_value;
  logic        write_value;
  logic        step_reads;
  logic        step_writes;
  logic [7:0]  address;

  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [7:0]  a_address;
  logic        a_data;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [7:0]  b_address;
  logic        b_data;
  logic        demap_a_men;
  logic        demap_a_wen;
  logic        demap_a_ren;
  logic [7:0]  demap_a_address;
  logic        demap_a_data;
  logic        demap_b_men;
  logic        demap_b_wen;
  logic        demap_b_ren;
  logic [7:0]  demap_b_address;
  logic        demap_b_data;

  logic [1:0]  check_a;
  logic [1:0]  check_b;
  logic [1:0]  expect_a;
  logic [1:0]  expect_b;
  logic        map_mismatch;
  logic        demap_mismatch;

  // port flops and bist_en timing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q <= 1'b0;
      command_q <= 3'd0;
      pass_in_q <= 1'b0;
      enable_q <= 1'b0;
      enable_late_q <= 1'b0;
    end else begin
      mode_q <= bist_mode;
      command_q <= bist_command;
      pass_in_q <= bist_pass_in;
      enable_q <= mode_q;
      enable_late_q <= enable_q;
    end
  end

  assign map_bist_enable = enable_q;
  assign demap_bist_enable = enable_q;

  // The macros take no access in the cycle before or after BIST_EN changes.
  // mode_q leads enable_q by a cycle and enable_late_q trails it by one, so
  // their union keeps the functional enables low across both edges.
  assign functional_block = mode_q || enable_late_q;
  assign map_write_enable = map_write_request && !functional_block;
  assign map_read_enable = map_read_request && !functional_block;
  assign demap_write_enable = demap_write_request && !functional_block;
  assign demap_read_enable = demap_read_request && !functional_block;

  // element sequencing
  assign element_start = mode_q && (command_q != 3'd0) && (command_q != COMMAND_CLEAR);
  assign engine_enable = element_start || active || a_men || b_men;

  lmap_clock_gate u_engine_gate (
    .clk_in      (clk),
    .enable      (engine_enable),
    .test_enable (test_mode),
    .clk_out     (engine_clock)
  );

  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      element <= 3'd0;
      step <= 9'd0;
    end else if (element_start) begin
      active <= 1'b1;
      element <= command_q;
      step <= 9'd0;
    end else if (active) begin
      active <= (step != LAST_STEP);
      step <= step + 9'd1;
    end
  end

  // element decode
  always_comb begin
    descending = 1'b0;
    read_a = 1'b0;
    read_b = 1'b0;
    write_a = 1'b0;
    write_b = 1'b0;
    read_value = 1'b0;
    write_value = 1'b0;
    case (element)
      COMMAND_WRITE_ZERO: begin
        write_a = 1'b1;
      end
      COMMAND_UP_A_ZERO: begin
        read_a = 1'b1;
        write_b = 1'b1;
        write_value = 1'b1;
      end
      COMMAND_UP_B_ONE: begin
        read_b = 1'b1;
        write_a = 1'b1;
        read_value = 1'b1;
      end
      COMMAND_DOWN_B_ZERO: begin
        descending = 1'b1;
        read_b = 1'b1;
        write_a = 1'b1;
        write_value = 1'b1;
      end
      COMMAND_DOWN_A_ONE: begin
        descending = 1'b1;
        read_a = 1'b1;
        write_b = 1'b1;
        read_value = 1'b1;
      end
      COMMAND_READ_ZERO: begin
        read_a = 1'b1;
        read_b = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Each word takes two steps, a read on one port and then the write on the
  // other. The next word's read comes only after that write has completed, so a
  // write that disturbs the neighbouring word is seen by the neighbour's read.
  // The final read element runs port a downwards against port b upwards.
  assign step_reads = active && !step[0];
  assign step_writes = active && step[0];
  assign address = descending ? ~step[8:1] : step[8:1];

  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      a_men <= 1'b0;
      a_wen <= 1'b0;
      a_ren <= 1'b0;
      a_address <= 8'd0;
      a_data <= 1'b0;
      b_men <= 1'b0;
      b_wen <= 1'b0;
      b_ren <= 1'b0;
      b_address <= 8'd0;
      b_data <= 1'b0;
    end else begin
      a_ren <= step_reads && read_a;
      a_wen <= step_writes && write_a;
      a_men <= (step_reads && read_a) || (step_writes && write_a);
      a_data <= write_value;
      b_ren <= step_reads && read_b;
      b_wen <= step_writes && write_b;
      b_men <= (step_reads && read_b) || (step_writes && write_b);
      b_data <= write_value;
      a_address <= (read_a && read_b) ? ~address : address;
      b_address <= address;
    end
  end

  // demap store copy, placed at the other macro
  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      demap_a_men <= 1'b0;
      demap_a_wen <= 1'b0;
      demap_a_ren <= 1'b0;
      demap_a_address <= 8'd0;
      demap_a_data <= 1'b0;
      demap_b_men <= 1'b0;
      demap_b_wen <= 1'b0;
      demap_b_ren <= 1'b0;
      demap_b_address <= 8'd0;
      demap_b_data <= 1'b0;
    end else begin
      demap_a_ren <= step_reads && read_a;
      demap_a_wen <= step_writes && write_a;
      demap_a_men <= (step_reads && read_a) || (step_writes && write_a);
      demap_a_data <= write_value;
      demap_b_ren <= step_reads && read_b;
      demap_b_wen <= step_writes && write_b;
      demap_b_men <= (step_reads && read_b) || (step_writes && write_b);
      demap_b_data <= write_value;
      demap_a_address <= (read_a && read_b) ? ~address : address;
      demap_b_address <= address;
    end
  end

  assign map_bist_a_men = a_men;
  assign map_bist_a_wen = a_wen;
  assign map_bist_a_ren = a_ren;
  assign map_bist_a_address = a_address;
  assign map_bist_a_data = {32{a_data}};
  assign map_bist_a_mask = '1;
  assign map_bist_b_men = b_men;
  assign map_bist_b_wen = b_wen;
  assign map_bist_b_ren = b_ren;
  assign map_bist_b_address = b_address;
  assign map_bist_b_data = {32{b_data}};
  assign map_bist_b_mask = '1;
  assign demap_bist_a_men = demap_a_men;
  assign demap_bist_a_wen = demap_a_wen;
  assign demap_bist_a_ren = demap_a_ren;
  assign demap_bist_a_address = demap_a_address;
  assign demap_bist_a_data = {32{demap_a_data}};
  assign demap_bist_a_mask = '1;
  assign demap_bist_b_men = demap_b_men;
  assign demap_bist_b_wen = demap_b_wen;
  assign demap_bist_b_ren = demap_b_ren;
  assign demap_bist_b_address = demap_b_address;
  assign demap_bist_b_data = {32{demap_b_data}};
  assign demap_bist_b_mask = '1;

  // expected data, two cycles behind the read enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_a <= 2'b00;
      check_b <= 2'b00;
      expect_a <= 2'b00;
      expect_b <= 2'b00;
    end else begin
      check_a <= {check_a[0], a_ren};
      check_b <= {check_b[0], b_ren};
      expect_a <= {expect_a[0], read_value};
      expect_b <= {expect_b[0], read_value};
    end
  end

  assign map_mismatch = (check_a[1] && (map_bist_a_read_data != {32{expect_a[1]}})) || (check_b[1] && (map_bist_b_read_data != {32{expect_b[1]}}));
  assign demap_mismatch = (check_a[1] && (demap_bist_a_read_data != {32{expect_a[1]}})) || (check_b[1] && (demap_bist_b_read_data != {32{expect_b[1]}}));

  // sticky result and pass chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 2'b00;
      bist_pass_out <= 1'b0;
    end else begin
      if (mode_q && (command_q == COMMAND_CLEAR)) begin
        bist_fail <= 2'b00;
      end else begin
        bist_fail[0] <= bist_fail[0] || demap_mismatch;
        bist_fail[1] <= bist_fail[1] || map_mismatch;
      end
      bist_pass_out <= pass_in_q && (bist_fail == 2'b00);
    end
  end

endmodule
