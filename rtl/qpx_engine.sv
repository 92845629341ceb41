// QP proxy context engine, top level
module qpx_engine
  import qpx_pkg::*;
#(
  parameter int WB_DEPTH = 9
) (
  input  logic clk_core,
  input  logic clk_reg,
  input  logic rst_core_n,
  input  logic rst_reg_n,

  input  logic              ib_rx0_valid,
  output logic              ib_rx0_ready,
  input  logic [DESC_W-1:0] ib_rx0_desc,
  output logic              eth_tx0_valid,
  input  logic              eth_tx0_ready,
  output logic [DESC_W-1:0] eth_tx0_desc,
  output logic [1:0]        eth_tx0_status,
  input  logic              eth_rx0_valid,
  output logic              eth_rx0_ready,
  input  logic [DESC_W-1:0] eth_rx0_desc,
  output logic              ib_tx0_valid,
  input  logic              ib_tx0_ready,
  output logic [DESC_W-1:0] ib_tx0_desc,
  output logic [1:0]        ib_tx0_status,

  input  logic              ib_rx1_valid,
  output logic              ib_rx1_ready,
  input  logic [DESC_W-1:0] ib_rx1_desc,
  output logic              eth_tx1_valid,
  input  logic              eth_tx1_ready,
  output logic [DESC_W-1:0] eth_tx1_desc,
  output logic [1:0]        eth_tx1_status,
  input  logic              eth_rx1_valid,
  output logic              eth_rx1_ready,
  input  logic [DESC_W-1:0] eth_rx1_desc,
  output logic              ib_tx1_valid,
  input  logic              ib_tx1_ready,
  output logic [DESC_W-1:0] ib_tx1_desc,
  output logic [1:0]        ib_tx1_status,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic               rst_core;
  logic               rst_reg;
  logic               request;
  logic [1:0]         request_op;
  logic               request_slice;
  logic [INDEX_W-1:0] request_index;
  logic [PAIR_W-1:0]  request_data;
  logic               core_ack;
  logic               core_busy;
  logic [PAIR_W-1:0]  core_readback;
  logic [1:0]         cmd_valid;
  logic [1:0]         cmd_op;
  logic [INDEX_W-1:0] cmd_index;
  logic [PAIR_W-1:0]  cmd_data;
  logic [1:0]         cmd_take;
  logic [1:0]         cmd_done;
  logic [PAIR_W-1:0]  cmd_rdata0;
  logic [PAIR_W-1:0]  cmd_rdata1;
  logic               unused_scan_in;

  // Resets
  qpx_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .scan_mode   (scan_mode),
    .rst         (rst_core)
  );

  qpx_reset_sync u_reg_reset_sync (
    .clk         (clk_reg),
    .rst_n_async (rst_reg_n),
    .scan_mode   (scan_mode),
    .rst         (rst_reg)
  );

  // Register command path
  qpx_reg_port u_reg_port (
    .clk        (clk_reg),
    .rst        (rst_reg),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .cmd_req    (request),
    .cmd_op     (request_op),
    .cmd_slice  (request_slice),
    .cmd_index  (request_index),
    .cmd_data   (request_data),
    .core_ack   (core_ack),
    .core_busy  (core_busy),
    .core_rdata (core_readback)
  );

  qpx_cmd_crossing u_cmd_crossing (
    .clk           (clk_core),
    .rst           (rst_core),
    .request       (request),
    .request_op    (request_op),
    .request_slice (request_slice),
    .request_index (request_index),
    .request_data  (request_data),
    .ack           (core_ack),
    .busy          (core_busy),
    .readback      (core_readback),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_index     (cmd_index),
    .cmd_data      (cmd_data),
    .cmd_take      (cmd_take),
    .cmd_done      (cmd_done),
    .cmd_rdata0    (cmd_rdata0),
    .cmd_rdata1    (cmd_rdata1)
  );

  // Port slices
  qpx_slice #(
    .WB_DEPTH    (WB_DEPTH),
    .QUEUE_DEPTH (8)
  ) u_slice0 (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .ib_rx_valid   (ib_rx0_valid),
    .ib_rx_ready   (ib_rx0_ready),
    .ib_rx_desc    (ib_rx0_desc),
    .eth_tx_valid  (eth_tx0_valid),
    .eth_tx_ready  (eth_tx0_ready),
    .eth_tx_desc   (eth_tx0_desc),
    .eth_tx_status (eth_tx0_status),
    .eth_rx_valid  (eth_rx0_valid),
    .eth_rx_ready  (eth_rx0_ready),
    .eth_rx_desc   (eth_rx0_desc),
    .ib_tx_valid   (ib_tx0_valid),
    .ib_tx_ready   (ib_tx0_ready),
    .ib_tx_desc    (ib_tx0_desc),
    .ib_tx_status  (ib_tx0_status),
    .cmd_valid     (cmd_valid[0]),
    .cmd_op        (cmd_op),
    .cmd_index     (cmd_index),
    .cmd_data      (cmd_data),
    .cmd_take      (cmd_take[0]),
    .cmd_done      (cmd_done[0]),
    .cmd_rdata     (cmd_rdata0)
  );

  qpx_slice #(
    .WB_DEPTH    (WB_DEPTH),
    .QUEUE_DEPTH (8)
  ) u_slice1 (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .ib_rx_valid   (ib_rx1_valid),
    .ib_rx_ready   (ib_rx1_ready),
    .ib_rx_desc    (ib_rx1_desc),
    .eth_tx_valid  (eth_tx1_valid),
    .eth_tx_ready  (eth_tx1_ready),
    .eth_tx_desc   (eth_tx1_desc),
    .eth_tx_status (eth_tx1_status),
    .eth_rx_valid  (eth_rx1_valid),
    .eth_rx_ready  (eth_rx1_ready),
    .eth_rx_desc   (eth_rx1_desc),
    .ib_tx_valid   (ib_tx1_valid),
    .ib_tx_ready   (ib_tx1_ready),
    .ib_tx_desc    (ib_tx1_desc),
    .ib_tx_status  (ib_tx1_status),
    .cmd_valid     (cmd_valid[1]),
    .cmd_op        (cmd_op),
    .cmd_index     (cmd_index),
    .cmd_data      (cmd_data),
    .cmd_take      (cmd_take[1]),
    .cmd_done      (cmd_done[1]),
    .cmd_rdata     (cmd_rdata1)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

endmodule
