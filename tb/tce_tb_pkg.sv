// Testbench package

`timescale 1ns/1ps

package tce_tb_pkg;

  localparam int SLICES = 128;
  localparam int ROWS = 64;
  localparam int CONTEXTS = 16;
`ifdef TCE_STAGING_SLOTS
  localparam int SLOTS = `TCE_STAGING_SLOTS;
`else
  localparam int SLOTS = 4;
`endif
  localparam int ROB_ENTRIES = 128;
  localparam int L2W_CREDITS = 128;
  localparam bit [31:0] FORMAT_WORD = 32'h54434531;
  localparam bit [31:0] ID_VALUE = 32'h54434501;

  localparam int OP_SWITCH = 0;
  localparam int OP_SAVE = 1;
  localparam int OP_RESTORE = 2;
  localparam int OP_FLUSH = 3;
  localparam int OP_RELEASE = 4;

  localparam int SLOT_FREE = 0;
  localparam int SLOT_FILL = 1;
  localparam int SLOT_HELD = 2;
  localparam int SLOT_DRAIN = 3;
  localparam int SLOT_CLEAN = 4;

  localparam int SRC_NONE = 0;
  localparam int SRC_STAGED = 1;
  localparam int SRC_FETCH = 2;
  localparam int SRC_ZERO = 3;
  localparam int SRC_RESET = 4;

  // register offsets
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam bit [11:0] REG_ECC_INJECT = 12'h010;
  localparam bit [11:0] REG_RUNNING = 12'h014;
  localparam bit [11:0] REG_SLOTS = 12'h018;
  localparam bit [11:0] REG_LOST = 12'h01C;
  localparam bit [11:0] REG_ECC_CORRECTED = 12'h020;
  localparam bit [11:0] REG_ECC_UNCORRECTABLE = 12'h024;
  localparam bit [11:0] REG_COMMANDS = 12'h028;
  localparam bit [11:0] REG_NOT_CURRENT = 12'h02C;

  localparam int ST_CONTEXT_LOST = 0;
  localparam int ST_ECC_CORRECTED = 1;
  localparam int ST_ECC_UNCORRECTABLE = 2;
  localparam int ST_L2_READ_ERROR = 3;
  localparam int ST_HEADER_ERROR = 4;
  localparam int ST_BAD_COMMAND = 5;

  typedef bit [511:0] beat_t;
  typedef bit [1023:0] row_t;
  typedef bit [41:0] addr_t;

  function automatic bit [11:0] ctx_reg(int ctx, int word);
    return 12'h100 + 12'(16 * ctx) + 12'(4 * word);
  endfunction

  // Place and address of a staging row in a macro column (0 to 15 data, 16
  // and 17 check bits), as the Staging section of the specification gives them
  function automatic int staging_place(int row, int macro_column);
    int bank = (SLOTS > 2) ? row % 2 : 0;
    return 18 * bank + macro_column;
  endfunction

  function automatic bit [6:0] staging_address(int slot, int row);
    return (SLOTS > 2) ? 7'(32 * slot + row / 2) : 7'(64 * slot + row);
  endfunction

  // Bits that the macro model inverts when a staging row is written
  function automatic bit [63:0] staged_flips(int slot, int row, int macro_column);
    return fakeram7_faults::flips_at(staging_place(row, macro_column), staging_address(slot, row));
  endfunction

  function automatic void set_staged_flips(int slot, int row, int macro_column, bit [63:0] bits);
    int key = fakeram7_faults::key_of(staging_place(row, macro_column), staging_address(slot, row));
    if (bits == '0) fakeram7_faults::flips.delete(key);
    else fakeram7_faults::flips[key] = bits;
  endfunction

  typedef struct packed {
    logic          snap_rd_valid;
    logic [5:0]    snap_rd_row;
    logic          rest_valid;
    logic [5:0]    rest_row;
    logic [1:0]    rest_we;
    logic [1:0]    rest_poison;
    logic [1023:0] rest_data;
    logic          sw_ready;
    logic          sw_done;
    logic          haz_stall;
    logic          l2w_valid;
    logic [41:0]   l2w_addr;
    logic [1:0]    l2w_id;
    logic [511:0]  l2w_data;
    logic          l2w_poison;
    logic          l2r_req_valid;
    logic [41:0]   l2r_req_addr;
    logic [6:0]    l2r_req_tag;
    logic          axi_awready;
    logic          axi_wready;
    logic          axi_bvalid;
    logic [1:0]    axi_bresp;
    logic          axi_arready;
    logic          axi_rvalid;
    logic [31:0]   axi_rdata;
    logic [1:0]    axi_rresp;
    logic          trap_valid;
    logic [3:0]    trap_ctx;
    logic          irq_status;
  } dut_out_t;

  typedef struct packed {
    bit          rst_eng_n;
    bit          rst_ctl_n;
    bit          snap_valid;
    bit [5:0]    snap_row;
    bit [1023:0] snap_data;
    bit          sw_valid;
    bit [2:0]    sw_op;
    bit [3:0]    sw_out_ctx;
    bit [3:0]    sw_in_ctx;
    bit          haz_valid;
    bit [2:0]    haz_tile_a;
    bit [2:0]    haz_tile_b;
    bit [2:0]    haz_tile_c;
    bit [2:0]    haz_read;
    bit          haz_write;
    bit          haz_overwrite;
    bit [15:0]   haz_rows;
    bit          l2w_ready;
    bit          l2w_credit;
    bit [1:0]    l2w_credit_id;
    bit          l2r_req_ready;
    bit          l2r_rsp_valid;
    bit [6:0]    l2r_rsp_tag;
    bit [511:0]  l2r_rsp_data;
    bit          l2r_rsp_err;
    bit          axi_awvalid;
    bit [11:0]   axi_awaddr;
    bit          axi_wvalid;
    bit [31:0]   axi_wdata;
    bit [3:0]    axi_wstrb;
    bit          axi_bready;
    bit          axi_arvalid;
    bit [11:0]   axi_araddr;
    bit          axi_rready;
  } dut_in_t;

  `include "tce_rng.svh"
  `include "tce_image.svh"
  `include "tce_track.svh"
  `include "tce_tile_file.svh"
  `include "tce_l2_model.svh"
  `include "tce_core_model.svh"
  `include "tce_ref_model.svh"
  `include "tce_bench.svh"

endpackage
