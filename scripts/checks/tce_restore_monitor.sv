// Staged restore counter

`timescale 1ns/1ps

module tce_restore_monitor (
  input logic clk,
  input logic reset,
  input logic staged_read,
  input logic port_staged
);

  int reads = 0;
  int writes = 0;
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1 && !reset_seen) begin
      reset_seen = 1'b1;
      $timeformat(-12, 0, "", 0);
      $display("latency: engine reset first asserted at time %0t ps", $realtime);
    end
    if (reset === 1'b0) begin
      if (staged_read === 1'b1) reads++;
      if (port_staged === 1'b1) writes++;
    end
  end

  final $display("latency: %0d staged reads of the latency assertion, %0d staged port rows", reads, writes);

endmodule

// Count the antecedent of the latency assertion and what it implies
bind tce_restore tce_restore_monitor u_restore_monitor (
  .clk         (clk),
  .reset       (reset),
  .staged_read (token_valid[2] && token_read[2]),
  .port_staged (port_staged)
);
