// AXI4-Lite registers

module tce_regs #(
  parameter int CONTEXTS = 16
) (
  input  logic                       clk,
  input  logic                       reset,

  // AXI4-Lite slave
  input  logic                       axi_awvalid,
  output logic                       axi_awready,
  // Bits 1:0 of an address are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]                axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                       axi_wvalid,
  output logic                       axi_wready,
  input  logic [31:0]                axi_wdata,
  input  logic [3:0]                 axi_wstrb,
  output logic                       axi_bvalid,
  input  logic                       axi_bready,
  output logic [1:0]                 axi_bresp,
  input  logic                       axi_arvalid,
  output logic                       axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]                axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic                       axi_rvalid,
  input  logic                       axi_rready,
  output logic [31:0]                axi_rdata,
  output logic [1:0]                 axi_rresp,
  output logic                       irq_status,

  // context table and control
  output logic                       table_valid,
  output logic [CONTEXTS-1:0][41:0]  table_base,
  output logic [CONTEXTS-1:0]        table_enable,
  output logic [CONTEXTS-1:0]        full_control,

  // writes that act in the engine
  output logic                       status_write,
  output logic                       inject_write,
  output logic                       ctx_write,
  output logic [7:0]                 write_data,
  output logic                       write_low,
  output logic                       write_full,
  output logic [3:0]                 write_ctx,

  // engine state, read over the synchronous path
  input  logic                       engine_reset,
  input  logic [5:0]                 status,
  input  logic [31:0]                corrected_count,
  input  logic [31:0]                uncorrectable_count,
  input  logic [31:0]                command_count,
  input  logic [1:0]                 inject_mode,
  input  logic                       inject_repeat,
  input  logic [3:0]                 inject_column,
  input  logic [3:0]                 running_ctx,
  input  logic                       matrix_enabled,
  input  logic                       engine_busy,
  input  logic [31:0]                slot_view,
  input  logic [CONTEXTS-1:0]        not_current,
  input  logic [CONTEXTS-1:0]        full_bits
);

  localparam logic [31:0] ID_VALUE = 32'h54434501;

  logic                      awready_q;
  logic                      arready_q;
  logic                      write_now;
  logic                      read_now;
  logic [9:0]                write_word;
  logic [9:0]                read_word;
  logic [5:0]                irq_enable;
  logic [CONTEXTS-1:0]       lost;
  logic [CONTEXTS-1:0]       mirror;
  logic [CONTEXTS-1:0][25:0] base_low;
  logic [CONTEXTS-1:0][15:0] base_high;

  // Raise ready for one cycle once both address and data are valid
  assign write_now = awready_q & axi_awvalid & axi_wvalid & ~reset;
  assign read_now = arready_q & axi_arvalid & ~reset;
  assign write_word = axi_awaddr[11:2];
  assign read_word = axi_araddr[11:2];

  always_ff @(posedge clk) begin
    if (reset) begin
      awready_q <= 1'b0;
      arready_q <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      awready_q <= axi_awvalid & axi_wvalid & ~awready_q & ~axi_bvalid;
      arready_q <= axi_arvalid & ~arready_q & ~axi_rvalid;
      if (write_now) begin
        axi_bvalid <= 1'b1;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
      if (read_now) begin
        axi_rvalid <= 1'b1;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  assign axi_awready = awready_q;
  assign axi_wready = awready_q;
  assign axi_arready = arready_q;
  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  // Write the local registers
  logic                table_write;
  logic [3:0]          table_ctx;
  logic [1:0]          table_field;
  logic                engine_reset_q;
  logic                lose;
  logic [CONTEXTS-1:0] lost_now;
  logic [CONTEXTS-1:0] lost_clear;
  logic [CONTEXTS-1:0] enable_set;
  logic [CONTEXTS-1:0] enable_clear;

  assign table_write = write_now & (write_word[9:6] == 4'b0001);
  assign table_ctx = write_word[5:2];
  assign table_field = write_word[1:0];

  // Disable and mark the contexts of the frozen mirror once, in the first
  // control cycle of an engine reset. The disable wins over a write of the
  // same cycle, and a set of LOST over its clear.
  always_ff @(posedge clk) begin
    engine_reset_q <= engine_reset;
  end

  assign lose = engine_reset & ~engine_reset_q;
  assign lost_now = lose ? mirror : '0;
  assign lost_clear = (write_now && (write_word == 10'h007)) ? {axi_wdata[15:8] & {8{axi_wstrb[1]}}, axi_wdata[7:0] & {8{axi_wstrb[0]}}} : '0;

  for (genvar index = 0; index < CONTEXTS; index++) begin : g_enable
    logic written;

    assign written = table_write & (table_field == 2'd2) & axi_wstrb[0] & (table_ctx == 4'(index));
    assign enable_set[index] = written & axi_wdata[0];
    assign enable_clear[index] = written & ~axi_wdata[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_valid <= 1'b0;
      irq_enable <= 6'd0;
      lost <= '0;
      table_enable <= '0;
      base_low <= '0;
      base_high <= '0;
    end else begin
      if (write_now && (write_word == 10'h001) && axi_wstrb[0]) begin
        table_valid <= axi_wdata[0];
      end
      if (write_now && (write_word == 10'h003) && axi_wstrb[0]) begin
        irq_enable <= axi_wdata[5:0];
      end
      lost <= (lost & ~lost_clear) | lost_now;
      table_enable <= ((table_enable & ~enable_clear) | enable_set) & ~lost_now;
      if (table_write && (table_field == 2'd0)) begin
        if (axi_wstrb[0]) begin
          base_low[table_ctx][1:0] <= axi_wdata[7:6];
        end
        if (axi_wstrb[1]) begin
          base_low[table_ctx][9:2] <= axi_wdata[15:8];
        end
        if (axi_wstrb[2]) begin
          base_low[table_ctx][17:10] <= axi_wdata[23:16];
        end
        if (axi_wstrb[3]) begin
          base_low[table_ctx][25:18] <= axi_wdata[31:24];
        end
      end
      if (table_write && (table_field == 2'd1)) begin
        if (axi_wstrb[0]) begin
          base_high[table_ctx][7:0] <= axi_wdata[7:0];
        end
        if (axi_wstrb[1]) begin
          base_high[table_ctx][15:8] <= axi_wdata[15:8];
        end
      end
    end
  end

  for (genvar index = 0; index < CONTEXTS; index++) begin : g_base
    assign table_base[index] = {base_high[index], base_low[index]};
  end

  // Mirror the engine, frozen while the engine is in reset. A format write
  // in an engine reset goes to this copy when its pulse ends, and the engine
  // reloads from it until it leaves reset. The engine also takes the pulse
  // over its reload, so the write stands when the engine leaves reset first.
  always_ff @(posedge clk) begin
    if (reset) begin
      mirror <= '0;
      full_control <= engine_reset ? '0 : full_bits;
    end else if (!engine_reset) begin
      mirror <= not_current;
      full_control <= full_bits;
    end else if (ctx_write && write_full) begin
      full_control[write_ctx] <= write_data[1];
    end
  end

  // Pulse the engine's writes, held one control cycle with their data
  always_ff @(posedge clk) begin
    if (reset) begin
      status_write <= 1'b0;
      inject_write <= 1'b0;
      ctx_write <= 1'b0;
    end else begin
      status_write <= write_now & (write_word == 10'h002);
      inject_write <= write_now & (write_word == 10'h004);
      ctx_write <= table_write & (table_field == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      write_data <= axi_wdata[7:0];
      write_low <= axi_wstrb[0];
      write_full <= axi_wstrb[0] & axi_wstrb[3] & axi_wdata[31];
      write_ctx <= table_ctx;
    end
  end

  // Return the read data
  logic [31:0] read_value;
  logic [3:0]  read_ctx;

  assign read_ctx = read_word[5:2];

  always_comb begin
    read_value = 32'd0;
    if (read_word[9:6] == 4'b0001) begin
      case (read_word[1:0])
        2'd0: read_value = {base_low[read_ctx], 6'd0};
        2'd1: read_value = {16'd0, base_high[read_ctx]};
        2'd2: read_value = {30'd0, full_bits[read_ctx], table_enable[read_ctx]};
        default: read_value = 32'd0;
      endcase
    end else begin
      case (read_word)
        10'h000: read_value = ID_VALUE;
        10'h001: read_value = {31'd0, table_valid};
        10'h002: read_value = {26'd0, status};
        10'h003: read_value = {26'd0, irq_enable};
        10'h004: read_value = {24'd0, inject_column, 1'b0, inject_repeat, inject_mode};
        10'h005: read_value = {26'd0, engine_busy, matrix_enabled, running_ctx};
        10'h006: read_value = slot_view;
        10'h007: read_value = {16'd0, lost};
        10'h008: read_value = corrected_count;
        10'h009: read_value = uncorrectable_count;
        10'h00A: read_value = command_count;
        10'h00B: read_value = {16'd0, mirror};
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_rdata <= 32'd0;
    end else if (read_now) begin
      axi_rdata <= read_value;
    end
  end

  // Raise the interrupt
  logic irq_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(status & irq_enable);
    end
  end

  assign irq_status = irq_q;

endmodule
