// Reset response at the partition's own pins, as in doc/interface.rst, section "Leaving reset".
// Bound into every lmap_part, RTL or netlist, it judges each partition at its pins, which for
// the event outputs no pin of the top shows. It counts the clk edges taken with rst_n high since
// rst_n last fell, and judges the outputs in the middle of each cycle, at the falling edge:
// trib_out_valid, trib_out_channel and trib_out_wait are 0 up to the third edge, and the event
// outputs up to the sixth.
module lmap_tb_part_reset (
  input logic       clk,
  input logic       rst_n,
  input logic       trib_out_valid,
  input logic [3:0] trib_out_channel,
  input logic [3:0] trib_out_wait,
  input logic       evt_map_valid,
  input logic [3:0] evt_map_channel,
  input logic       evt_map_kind,
  input logic       evt_demap_valid,
  input logic [3:0] evt_demap_channel,
  input logic       evt_demap_kind
);

  int since = 0;
  bit judged = 1'b0;

  always @(negedge rst_n) begin
    since = 0;
    judged = 1'b1;
  end

  always @(posedge clk)
    if (rst_n === 1'b1 && judged) begin
      since++;
      if (since > 6)
        judged = 1'b0;
    end

  always @(negedge clk)
    if (judged) begin
      if (since <= 3 && {trib_out_valid, trib_out_channel, trib_out_wait} !== '0)
        $error("bench: %m: trib_out not quiet %0d clk edges after rst_n: valid %b channel %h wait %h", since,
               trib_out_valid, trib_out_channel, trib_out_wait);
      if ({evt_map_valid, evt_map_kind, evt_map_channel, evt_demap_valid, evt_demap_kind, evt_demap_channel} !== '0)
        $error("bench: %m: events not quiet %0d clk edges after rst_n: map %b %b %h demap %b %b %h", since,
               evt_map_valid, evt_map_kind, evt_map_channel, evt_demap_valid, evt_demap_kind, evt_demap_channel);
    end

endmodule

bind lmap_part lmap_tb_part_reset u_tb_reset (
  .clk               (clk),
  .rst_n             (rst_n),
  .trib_out_valid    (trib_out_valid),
  .trib_out_channel  (trib_out_channel),
  .trib_out_wait     (trib_out_wait),
  .evt_map_valid     (evt_map_valid),
  .evt_map_channel   (evt_map_channel),
  .evt_map_kind      (evt_map_kind),
  .evt_demap_valid   (evt_demap_valid),
  .evt_demap_channel (evt_demap_channel),
  .evt_demap_kind    (evt_demap_kind)
);
