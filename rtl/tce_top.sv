// Sindoro-TCE top level

module tce_top #(
  parameter int STAGING_SLOTS = 4,
  parameter int CONTEXTS = 16,
  parameter int ROB_ENTRIES = 128,
  parameter int L2W_CREDITS = 128,
  parameter int SCAN_CHAINS = 64
) (
  // clocks and resets
  input  logic                   clk_eng,
  input  logic                   clk_ctl,
  input  logic                   rst_eng_n,
  input  logic                   rst_ctl_n,

  // tile snapshot port
  output logic                   snap_rd_valid,
  output logic [5:0]             snap_rd_row,
  input  logic                   snap_valid,
  input  logic [5:0]             snap_row,
  input  logic [1023:0]          snap_data,

  // tile restore port
  output logic                   rest_valid,
  output logic [5:0]             rest_row,
  output logic [1:0]             rest_we,
  output logic [1:0]             rest_poison,
  output logic [1023:0]          rest_data,

  // switch commands
  input  logic                   sw_valid,
  output logic                   sw_ready,
  input  logic [2:0]             sw_op,
  input  logic [3:0]             sw_out_ctx,
  input  logic [3:0]             sw_in_ctx,
  output logic                   sw_done,

  // hazard lookup
  input  logic                   haz_valid,
  input  logic [2:0]             haz_tile_a,
  input  logic [2:0]             haz_tile_b,
  input  logic [2:0]             haz_tile_c,
  input  logic [2:0]             haz_read,
  input  logic                   haz_write,
  input  logic                   haz_overwrite,
  input  logic [15:0]            haz_rows,
  output logic                   haz_stall,

  // L2 write channel
  output logic                   l2w_valid,
  input  logic                   l2w_ready,
  output logic [41:0]            l2w_addr,
  output logic [1:0]             l2w_id,
  output logic [511:0]           l2w_data,
  output logic                   l2w_poison,
  input  logic                   l2w_credit,
  input  logic [1:0]             l2w_credit_id,

  // L2 read channel
  output logic                   l2r_req_valid,
  input  logic                   l2r_req_ready,
  output logic [41:0]            l2r_req_addr,
  output logic [6:0]             l2r_req_tag,
  input  logic                   l2r_rsp_valid,
  input  logic [6:0]             l2r_rsp_tag,
  input  logic [511:0]           l2r_rsp_data,
  input  logic                   l2r_rsp_err,

  // AXI4-Lite slave
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [11:0]            axi_awaddr,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [11:0]            axi_araddr,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp,

  // trap and interrupt
  output logic                   trap_valid,
  output logic [3:0]             trap_ctx,
  output logic                   irq_status,

  // scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
