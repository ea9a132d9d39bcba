module equiv_map_slot (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       group_e4,
  input  logic [11:0]      channel_active,
  input  logic [11:0]      channel_e3,
  input  logic             sdh_out_request,
  input  logic             sdh_out_frame,
  input  logic [11:0][7:0] write_position,
  input  logic [11:0]      write_full,
  input  logic [31:0]      store_read_data,
  output logic             store_read_enable,
  output logic [7:0]       store_read_address,
  output logic             sdh_out_valid,
  output logic             sdh_out_payload,
  output logic             sdh_out_start,
  output logic [7:0]       sdh_out_data,
  output logic             evt_map_valid,
  output logic [3:0]       evt_map_channel,
  output logic             evt_map_kind
);

  // transmit side of lmap_map_path. The settings, the ingress state and the
  // store data are free inputs in every cycle, which covers every value that
  // the path's own registers can give them.
  logic       slot_valid;
  logic       slot_payload;
  logic       slot_start;
  logic       slot_e4;
  logic [3:0] slot_channel;
  logic [3:0] slot_row;
  logic [8:0] slot_column;

  lmap_tx_frame u_tx_frame (
    .clk             (clk),
    .rst_n           (rst_n),
    .group_e4        (group_e4),
    .sdh_out_request (sdh_out_request),
    .sdh_out_frame   (sdh_out_frame),
    .slot_valid      (slot_valid),
    .slot_payload    (slot_payload),
    .slot_start      (slot_start),
    .slot_e4         (slot_e4),
    .slot_channel    (slot_channel),
    .slot_row        (slot_row),
    .slot_column     (slot_column)
  );

  lmap_mapper u_mapper (
    .clk                (clk),
    .rst_n              (rst_n),
    .channel_active     (channel_active),
    .channel_e3         (channel_e3),
    .slot_valid         (slot_valid),
    .slot_payload       (slot_payload),
    .slot_start         (slot_start),
    .slot_e4            (slot_e4),
    .slot_channel       (slot_channel),
    .slot_row           (slot_row),
    .slot_column        (slot_column),
    .write_position     (write_position),
    .write_full         (write_full),
    .store_read_enable  (store_read_enable),
    .store_read_address (store_read_address),
    .store_read_data    (store_read_data),
    .sdh_out_valid      (sdh_out_valid),
    .sdh_out_payload    (sdh_out_payload),
    .sdh_out_start      (sdh_out_start),
    .sdh_out_data       (sdh_out_data),
    .evt_map_valid      (evt_map_valid),
    .evt_map_channel    (evt_map_channel),
    .evt_map_kind       (evt_map_kind)
  );

endmodule
