// Staging array

module tce_staging #(
  parameter int STAGING_SLOTS = 4
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          gate_test,

  // write, data from the staging write register in the next cycle
  input  logic          write_request,
  // The upper slot bit goes unused with two slots
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]    write_slot,
  input  logic [5:0]    write_row,
  input  logic [1023:0] write_data,
  input  logic [127:0]  write_check,

  // read, data in the transport register four cycles later
  input  logic          read_request,
  input  logic [1:0]    read_slot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [5:0]    read_row,
  output logic          read_valid,
  output logic [1023:0] read_data,
  output logic [127:0]  read_check,
  output logic          macro_read
);

  localparam int BANKS = (STAGING_SLOTS > 2) ? 2 : 1;
  localparam int COLUMNS = 18;

  logic [BANKS-1:0] write_hit;
  logic [BANKS-1:0] read_hit;
  logic [6:0]       write_address;
  logic [6:0]       read_address;

  // Map a row to its bank and macro address
  if (BANKS == 2) begin : g_two_banks
    assign write_address = {write_slot, write_row[5:1]};
    assign read_address = {read_slot, read_row[5:1]};
    assign write_hit[0] = write_request & ~write_row[0];
    assign write_hit[1] = write_request & write_row[0];
    assign read_hit[0] = read_request & ~read_row[0];
    assign read_hit[1] = read_request & read_row[0];
  end else begin : g_one_bank
    assign write_address = {write_slot[0], write_row};
    assign read_address = {read_slot[0], read_row};
    assign write_hit[0] = write_request;
    assign read_hit[0] = read_request;
  end

  // Register the bank controls, one copy per tier
  logic [BANKS-1:0][1:0]      bank_enable;
  logic [BANKS-1:0][1:0]      bank_write;
  logic [BANKS-1:0][1:0][6:0] bank_address;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_control
    for (genvar tier = 0; tier < 2; tier++) begin : g_tier
      always_ff @(posedge clk) begin
        if (reset) begin
          bank_enable[bank][tier] <= 1'b0;
          bank_write[bank][tier] <= 1'b0;
        end else begin
          bank_enable[bank][tier] <= write_hit[bank] | read_hit[bank];
          bank_write[bank][tier] <= write_hit[bank];
        end
      end

      always_ff @(posedge clk) begin
        bank_address[bank][tier] <= write_hit[bank] ? write_address : read_address;
      end
    end
  end

  // Lay out 16 data columns, then the check bits of the even and of the odd columns
  logic [COLUMNS-1:0][63:0] column_write;

  for (genvar column = 0; column < 16; column++) begin : g_data_write
    assign column_write[column] = write_data[64*column +: 64];
  end

  for (genvar pair = 0; pair < 8; pair++) begin : g_check_write
    assign column_write[16][8*pair +: 8] = write_check[8*(2*pair) +: 8];
    assign column_write[17][8*pair +: 8] = write_check[8*(2*pair+1) +: 8];
  end

  // Place the macros and their capture registers
  logic [BANKS-1:0][COLUMNS-1:0]       read_now;
  logic [BANKS-1:0][COLUMNS-1:0][63:0] macro_data;
  logic [BANKS-1:0][COLUMNS-1:0][63:0] capture;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      localparam int TIER = (column < 16) ? (column % 2) : (column - 16);

      tce_sram_sp u_sram (
        .clk         (clk),
        .test_enable (gate_test),
        .enable      (bank_enable[bank][TIER]),
        .write       (bank_write[bank][TIER]),
        .address     (bank_address[bank][TIER]),
        .write_data  (column_write[column]),
        .read_data   (macro_data[bank][column])
      );

      always_ff @(posedge clk) begin
        if (reset) begin
          read_now[bank][column] <= 1'b0;
        end else begin
          read_now[bank][column] <= bank_enable[bank][TIER] & ~bank_write[bank][TIER];
        end
      end

      tce_stage_reg #(.WIDTH(64)) u_capture (
        .clk       (clk),
        .gate_test (gate_test),
        .enable    (read_now[bank][column]),
        .d         (macro_data[bank][column]),
        .q         (capture[bank][column])
      );
    end
  end

  if (BANKS == 2) begin : g_read_flag_two
    assign macro_read = read_now[0][0] | read_now[1][0];
  end else begin : g_read_flag_one
    assign macro_read = read_now[0][0];
  end

  // Select the bank into the transport register
  logic [COLUMNS-1:0]       transport_load;
  logic [COLUMNS-1:0][63:0] transport;
  logic                     captured;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_transport
    logic [63:0] selected;

    if (BANKS == 2) begin : g_select
      logic transport_bank;

      always_ff @(posedge clk) begin
        if (reset) begin
          transport_load[column] <= 1'b0;
        end else begin
          transport_load[column] <= read_now[0][column] | read_now[1][column];
        end
      end

      always_ff @(posedge clk) begin
        transport_bank <= read_now[1][column];
      end

      assign selected = transport_bank ? capture[1][column] : capture[0][column];
    end else begin : g_direct
      always_ff @(posedge clk) begin
        if (reset) begin
          transport_load[column] <= 1'b0;
        end else begin
          transport_load[column] <= read_now[0][column];
        end
      end

      assign selected = capture[0][column];
    end

    tce_stage_reg #(.WIDTH(64)) u_transport (
      .clk       (clk),
      .gate_test (gate_test),
      .enable    (transport_load[column]),
      .d         (selected),
      .q         (transport[column])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      captured <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      captured <= macro_read;
      read_valid <= captured;
    end
  end

  // Unpack the transport register into data and per-column check bits
  for (genvar column = 0; column < 16; column++) begin : g_read_data
    assign read_data[64*column +: 64] = transport[column];
  end

  for (genvar pair = 0; pair < 8; pair++) begin : g_read_check
    assign read_check[8*(2*pair) +: 8] = transport[16][8*pair +: 8];
    assign read_check[8*(2*pair+1) +: 8] = transport[17][8*pair +: 8];
  end

  // Keep the checks off until the reset has been seen at an edge, because from
  // a random start the registers hold random values for the three edges that
  // the synchronizer takes. Synthesis drops this flag, which only the
  // assertions read.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that a snapshot write and a read never meet in one bank
  if (BANKS == 2) begin : g_bank_check
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(write_request && read_request && (write_row[0] == read_row[0])));
  end else begin : g_single_check
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(write_request && read_request));
  end

endmodule
