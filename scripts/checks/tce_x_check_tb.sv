// Four-state reset check of tce_top

`timescale 1ns/1ps

module tce_x_check_tb;

  localparam real HALF_PERIOD = 0.357;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 200;
  localparam int SCAN_CHAINS = 64;

  // Ports
  logic clk_eng = 1'b0;
  logic clk_ctl = 1'b0;
  logic rst_eng_n = 1'b0;
  logic rst_ctl_n = 1'b0;
  logic snap_rd_valid;
  logic [5:0] snap_rd_row;
  logic snap_valid = 1'b0;
  logic [5:0] snap_row = '0;
  logic [1023:0] snap_data = '0;
  logic rest_valid;
  logic [5:0] rest_row;
  logic [1:0] rest_we;
  logic [1:0] rest_poison;
  logic [1023:0] rest_data;
  logic sw_valid = 1'b0;
  logic sw_ready;
  logic [2:0] sw_op = '0;
  logic [3:0] sw_out_ctx = '0;
  logic [3:0] sw_in_ctx = '0;
  logic sw_done;
  logic haz_valid = 1'b0;
  logic [2:0] haz_tile_a = '0;
  logic [2:0] haz_tile_b = '0;
  logic [2:0] haz_tile_c = '0;
  logic [2:0] haz_read = '0;
  logic haz_write = 1'b0;
  logic haz_overwrite = 1'b0;
  logic [15:0] haz_rows = '0;
  logic haz_stall;
  logic l2w_valid;
  logic l2w_ready = 1'b0;
  logic [41:0] l2w_addr;
  logic [1:0] l2w_id;
  logic [511:0] l2w_data;
  logic l2w_poison;
  logic l2w_credit = 1'b0;
  logic [1:0] l2w_credit_id = '0;
  logic l2r_req_valid;
  logic l2r_req_ready = 1'b0;
  logic [41:0] l2r_req_addr;
  logic [6:0] l2r_req_tag;
  logic l2r_rsp_valid = 1'b0;
  logic [6:0] l2r_rsp_tag = '0;
  logic [511:0] l2r_rsp_data = '0;
  logic l2r_rsp_err = 1'b0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic trap_valid;
  logic [3:0] trap_ctx;
  logic irq_status;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  tce_top dut (.*);

  // Clocks, with a clk_ctl rising edge on every second clk_eng rising edge
  always begin
    #(HALF_PERIOD);
    clk_eng = 1'b1;
    clk_ctl = ~clk_ctl;
    #(HALF_PERIOD);
    clk_eng = 1'b0;
  end

  // Control outputs of each domain
  localparam int ENGINE_OUTPUTS = 17;
  localparam int CONTROL_OUTPUTS = 9;
  string engine_names [ENGINE_OUTPUTS] = '{"sw_ready", "haz_stall", "snap_rd_valid", "snap_rd_row",
    "rest_valid", "rest_row", "rest_we", "rest_poison", "sw_done", "l2w_valid", "l2w_id", "l2w_poison",
    "l2r_req_valid", "l2r_req_tag", "trap_valid", "trap_ctx", "scan_out"};
  string control_names [CONTROL_OUTPUTS] = '{"axi_awready", "axi_wready", "axi_arready", "axi_bvalid",
    "axi_bresp", "axi_rvalid", "axi_rdata", "axi_rresp", "irq_status"};

  function automatic bit engine_unknown(int index);
    case (index)
      0: return $isunknown(sw_ready);
      1: return $isunknown(haz_stall);
      2: return $isunknown(snap_rd_valid);
      3: return $isunknown(snap_rd_row);
      4: return $isunknown(rest_valid);
      5: return $isunknown(rest_row);
      6: return $isunknown(rest_we);
      7: return $isunknown(rest_poison);
      8: return $isunknown(sw_done);
      9: return $isunknown(l2w_valid);
      10: return $isunknown(l2w_id);
      11: return $isunknown(l2w_poison);
      12: return $isunknown(l2r_req_valid);
      13: return $isunknown(l2r_req_tag);
      14: return $isunknown(trap_valid);
      15: return $isunknown(trap_ctx);
      16: return $isunknown(scan_out);
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit control_unknown(int index);
    case (index)
      0: return $isunknown(axi_awready);
      1: return $isunknown(axi_wready);
      2: return $isunknown(axi_arready);
      3: return $isunknown(axi_bvalid);
      4: return $isunknown(axi_bresp);
      5: return $isunknown(axi_rvalid);
      6: return $isunknown(axi_rdata);
      7: return $isunknown(axi_rresp);
      8: return $isunknown(irq_status);
      default: return 1'b1;
    endcase
  endfunction

  // Ready outputs and haz_stall must be known from the edge at which the domain
  // enters reset, and every control output from the end of a minimum reset.
  localparam int ENTER_EDGE = 3;
  localparam int SETTLED_EDGE = 5;
  int engine_edges = 0;
  int control_edges = 0;
  int engine_bad [ENGINE_OUTPUTS];
  int control_bad [CONTROL_OUTPUTS];
  int engine_first [ENGINE_OUTPUTS];
  int control_first [CONTROL_OUTPUTS];
  int samples = 0;

  always @(posedge clk_eng) engine_edges <= engine_edges + 1;
  always @(posedge clk_ctl) control_edges <= control_edges + 1;

  // Tell the runner from when assertion failures count
  initial begin
    $timeformat(-12, 0, "", 0);
    wait (engine_edges >= SETTLED_EDGE && control_edges >= SETTLED_EDGE);
    $display("xcheck: reset has acted in both domains at time %0t ps", $realtime);
  end

  // Sample every output in the middle of each engine cycle
  always @(negedge clk_eng) begin
    samples++;
    for (int i = 0; i < ENGINE_OUTPUTS; i++) begin
      if ((engine_edges >= SETTLED_EDGE || (i < 2 && engine_edges >= ENTER_EDGE)) && engine_unknown(i)) begin
        if (engine_bad[i] == 0) engine_first[i] = engine_edges;
        engine_bad[i]++;
      end
    end
    for (int i = 0; i < CONTROL_OUTPUTS; i++) begin
      if ((control_edges >= SETTLED_EDGE || (i < 3 && control_edges >= ENTER_EDGE)) && control_unknown(i)) begin
        if (control_bad[i] == 0) control_first[i] = engine_edges;
        control_bad[i]++;
      end
    end
  end

  // Hold both resets, release them and run on
  initial begin
    int failures;
    $display("xcheck: both resets asserted from time 0 for %0d engine cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk_eng);
    #(HALF_PERIOD / 2);
    rst_eng_n = 1'b1;
    rst_ctl_n = 1'b1;
    $display("xcheck: resets released at engine cycle %0d", engine_edges);
    repeat (RUN_CYCLES / 2) @(posedge clk_eng);
    $display("xcheck: engine cycle %0d, sw_ready %b, haz_stall %b", engine_edges, sw_ready, haz_stall);
    repeat (RUN_CYCLES / 2) @(posedge clk_eng);
    @(negedge clk_eng);

    // Report each output
    failures = 0;
    for (int i = 0; i < ENGINE_OUTPUTS; i++) begin
      if (engine_bad[i] > 0) begin
        failures++;
        $display("xcheck: clk_eng %s unknown in %0d samples, first after edge %0d", engine_names[i], engine_bad[i], engine_first[i]);
      end else begin
        $display("xcheck: clk_eng %s known", engine_names[i]);
      end
    end
    for (int i = 0; i < CONTROL_OUTPUTS; i++) begin
      if (control_bad[i] > 0) begin
        failures++;
        $display("xcheck: clk_ctl %s unknown in %0d samples, first after engine edge %0d", control_names[i], control_bad[i], control_first[i]);
      end else begin
        $display("xcheck: clk_ctl %s known", control_names[i]);
      end
    end
    $display("xcheck: %0d samples, %0d control outputs checked, rest_data, l2w_data, l2w_addr and l2r_req_addr left out",
             samples, ENGINE_OUTPUTS + CONTROL_OUTPUTS);
    $display("xcheck: final sw_ready %b, haz_stall %b, rest_valid %b", sw_ready, haz_stall, rest_valid);
    if (failures > 0) $display("xcheck: FAIL, %0d outputs unknown after reset acted", failures);
    else $display("xcheck: PASS");
    $finish;
  end

endmodule
