// One stub lane with its two SRAM banks, fill and reader.
module rtf_lane
  import rtf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               stub_valid,
  input  logic [STUB_W-1:0]  stub_data,
  output logic               stub_ready,
  output logic               bad,
  input  logic               start,
  output logic               event_ready,
  output logic               event_truncated,
  output logic               idle,
  input  logic [3:0][PHI_W-1:0] window_low,
  input  logic [3:0][PHI_W-1:0] window_high,
  input  logic [3:0]         room,
  input  logic               tag_enable,
  output logic               tag_issued,
  output logic               tag_dropped,
  output logic [3:0]         push,
  output logic [PHI_W-1:0]   push_phi,
  output logic [LAYER_W-1:0] push_layer,
  output logic               push_tag,
  output logic               unmatched
);

  logic        release_bank;
  logic        release_index;
  logic [1:0]  write_enable;
  logic [1:0][7:0]  write_address;
  logic [31:0] write_data;
  logic        closing;
  logic        link_write;
  logic [3:0]  link_bin;
  logic [7:0]  link_address;
  logic [7:0]  link_previous;
  logic [1:0]  closed;
  logic [1:0][8:0]  count;
  logic [1:0]  truncated;
  logic        read_enable;
  logic [7:0]  read_address;
  logic        read_index;
  logic [1:0][31:0] read_data;
  logic [3:0]  head_want;
  logic        head_leaves;

  // FILL
  rtf_lane_fill u_fill (
    .clk          (clk),
    .rst_n        (rst_n),
    .stub_valid   (stub_valid),
    .stub_data    (stub_data),
    .ready        (stub_ready),
    .release_bank (release_bank),
    .release_index(release_index),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .closing      (closing),
    .link_write   (link_write),
    .link_bin     (link_bin),
    .link_address (link_address),
    .link_previous(link_previous),
    .closed       (closed),
    .count        (count),
    .truncated    (truncated),
    .bad          (bad)
  );

  // BANKS
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    logic       bank_read;
    logic [7:0] bank_address;

    assign bank_read    = read_enable && read_index == b;
    assign bank_address = write_enable[b] ? write_address[b] : read_address;

    rtf_sram_256x32 u_sram (
      .clk       (clk),
      .enable    (write_enable[b] || bank_read),
      .write     (write_enable[b]),
      .address   (bank_address),
      .write_data(write_data),
      .read_data (read_data[b])
    );
  end

  // READER
  rtf_lane_reader u_reader (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .closed         (closed),
    .count          (count),
    .truncated      (truncated),
    .closing        (closing),
    .link_write     (link_write),
    .link_bin       (link_bin),
    .link_address   (link_address),
    .link_previous  (link_previous),
    .event_ready    (event_ready),
    .event_truncated(event_truncated),
    .idle           (idle),
    .release_bank   (release_bank),
    .release_index  (release_index),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_index     (read_index),
    .read_data      (read_data),
    .window_low     (window_low),
    .window_high    (window_high),
    .room           (room),
    .tag_enable     (tag_enable),
    .tag_issued     (tag_issued),
    .tag_dropped    (tag_dropped),
    .head_phi       (push_phi),
    .head_layer     (push_layer),
    .head_want      (head_want),
    .head_tag       (push_tag),
    .head_leaves    (head_leaves),
    .unmatched      (unmatched)
  );

  assign push = head_leaves ? head_want : 4'd0;

endmodule
