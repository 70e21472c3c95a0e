// Ring node, staged and shadow configuration registers of one tile.
module rtf_tile_config
  import rtf_pkg::*;
(
  input  logic                              ring_clk,
  input  logic                              ring_rst_n,
  input  logic                              cfg_clear_n,
  input  logic [3:0]                        node_id,
  input  logic                              ring_in_valid,
  input  logic [RING_W-1:0]                 ring_in_data,
  output logic                              ring_out_valid,
  output logic [RING_W-1:0]                 ring_out_data,
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              apply_marker,
  input  logic                              swap_token,
  output logic [LAYERS-1:0][A_W-1:0]        a_shadow,
  output logic [LAYERS-1:0][S_W-1:0]        s_shadow,
  output logic [LAYERS-1:0][SCALE_W-1:0]    scale_shadow,
  output logic [P_W-1:0]                    p_shadow,
  output logic [SUM_W-1:0]                  search_threshold
);

  logic              pending;
  logic              commit;
  logic              reg_write;
  logic [7:0]        reg_addr;
  logic [RING_W-1:0] reg_wdata;
  logic [RING_W-1:0] reg_rdata;
  logic              req_sync;
  logic              applied;

  logic [LAYERS-1:0][A_W-1:0]     a_staged;
  logic [LAYERS-1:0][S_W-1:0]     s_staged;
  logic [LAYERS-1:0][SCALE_W-1:0] scale_staged;
  logic [P_W-1:0]                 p_staged;
  logic [SUM_W-1:0]               threshold_staged;
  logic [SUM_W-1:0]               threshold_shadow;

  // RING NODE
  rtf_ring_node u_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .node_id       (node_id),
    .accept_all    (1'b1),
    .in_valid      (ring_in_valid),
    .in_data       (ring_in_data),
    .out_valid     (ring_out_valid),
    .out_data      (ring_out_data),
    .pending       (pending),
    .refuse_commits(1'b0),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .commit        (commit)
  );

  // STAGED REGISTERS
  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    logic a_enable;
    logic s_enable;
    logic scale_enable;
    logic a_clk;
    logic s_clk;
    logic scale_clk;

    assign a_enable     = !cfg_clear_n || (reg_write && reg_addr == ADDR_A + 8'(layer));
    assign s_enable     = !cfg_clear_n || (reg_write && reg_addr == ADDR_S + 8'(layer));
    assign scale_enable = !cfg_clear_n || (reg_write && reg_addr == ADDR_SCALE + 8'(layer));

    rtf_clock_gate u_a_gate (
      .clk        (ring_clk),
      .enable     (a_enable),
      .test_enable(scan_en),
      .gclk       (a_clk)
    );

    rtf_clock_gate u_s_gate (
      .clk        (ring_clk),
      .enable     (s_enable),
      .test_enable(scan_en),
      .gclk       (s_clk)
    );

    rtf_clock_gate u_scale_gate (
      .clk        (ring_clk),
      .enable     (scale_enable),
      .test_enable(scan_en),
      .gclk       (scale_clk)
    );

    logic [A_W-1:0]     a_value;
    logic [S_W-1:0]     s_value;
    logic [SCALE_W-1:0] scale_value;

    always_ff @(posedge a_clk) begin
      a_value <= cfg_clear_n ? reg_wdata[A_W-1:0] : '0;
    end

    always_ff @(posedge s_clk) begin
      s_value <= cfg_clear_n ? reg_wdata[S_W-1:0] : '0;
    end

    always_ff @(posedge scale_clk) begin
      scale_value <= cfg_clear_n ? reg_wdata[SCALE_W-1:0] : '0;
    end

    assign a_staged[layer]     = a_value;
    assign s_staged[layer]     = s_value;
    assign scale_staged[layer] = scale_value;
  end

  logic p_enable;
  logic threshold_enable;
  logic p_clk;
  logic threshold_clk;

  assign p_enable         = !cfg_clear_n || (reg_write && reg_addr == ADDR_P);
  assign threshold_enable = !cfg_clear_n || (reg_write && reg_addr == ADDR_THRESHOLD);

  rtf_clock_gate u_p_gate (
    .clk        (ring_clk),
    .enable     (p_enable),
    .test_enable(scan_en),
    .gclk       (p_clk)
  );

  rtf_clock_gate u_threshold_gate (
    .clk        (ring_clk),
    .enable     (threshold_enable),
    .test_enable(scan_en),
    .gclk       (threshold_clk)
  );

  always_ff @(posedge p_clk) begin
    p_staged <= cfg_clear_n ? reg_wdata[P_W-1:0] : '0;
  end

  always_ff @(posedge threshold_clk) begin
    threshold_staged <= cfg_clear_n ? reg_wdata : THRESHOLD_RESET;
  end

  // READ DATA
  always_comb begin
    reg_rdata = '0;
    if (reg_addr == ADDR_STATUS) begin
      reg_rdata[0] = pending;
    end
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (reg_addr == ADDR_A + 8'(layer)) begin
        reg_rdata[A_W-1:0] = a_staged[layer];
      end
      if (reg_addr == ADDR_S + 8'(layer)) begin
        reg_rdata[S_W-1:0] = s_staged[layer];
      end
      if (reg_addr == ADDR_SCALE + 8'(layer)) begin
        reg_rdata[SCALE_W-1:0] = scale_staged[layer];
      end
    end
    if (reg_addr == ADDR_P) begin
      reg_rdata[P_W-1:0] = p_staged;
    end
    if (reg_addr == ADDR_THRESHOLD) begin
      reg_rdata = threshold_staged;
    end
  end

  // COMMIT HANDSHAKE
  rtf_commit_sync u_commit (
    .ring_clk   (ring_clk),
    .cfg_clear_n(cfg_clear_n),
    .commit     (commit),
    .pending    (pending),
    .clk        (clk),
    .req_sync   (req_sync),
    .applied    (applied)
  );

  assign applied = apply_marker && req_sync;

  // SHADOW REGISTERS
  // The staged registers cross into the core domain without synchronizers. They are stable here
  // because every write is refused from the commit until the acknowledge has cleared the request.
  logic shadow_enable;
  logic shadow_clk;

  assign shadow_enable = applied || !rst_n;

  rtf_clock_gate u_shadow_gate (
    .clk        (clk),
    .enable     (shadow_enable),
    .test_enable(scan_en),
    .gclk       (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      a_shadow         <= '0;
      s_shadow         <= '0;
      scale_shadow     <= '0;
      p_shadow         <= '0;
      threshold_shadow <= THRESHOLD_RESET;
    end else begin
      a_shadow         <= a_staged;
      s_shadow         <= s_staged;
      scale_shadow     <= scale_staged;
      p_shadow         <= p_staged;
      threshold_shadow <= threshold_staged;
    end
  end

  // SEARCH THRESHOLD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_threshold <= THRESHOLD_RESET;
    end else if (swap_token) begin
      search_threshold <= threshold_shadow;
    end
  end

endmodule
