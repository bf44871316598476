// Lowest set bit

module tce_first_set #(
  parameter int WIDTH = 128,
  parameter int INDEX = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] bits,
  output logic             found,
  output logic [INDEX-1:0] index,
  output logic [WIDTH-1:0] lowest
);

  localparam int GROUPS = WIDTH / 8;

  logic [GROUPS-1:0]      group_any;
  logic [GROUPS-1:0][2:0] group_index;
  logic [GROUPS-1:0]      group_lower;
  logic [GROUPS-1:0]      group_pick;

  // Find the lowest bit inside each group of eight
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [7:0] slice;
    logic [7:0] pick;

    assign slice = bits[8*group +: 8];
    assign group_any[group] = |slice;
    assign pick[0] = slice[0];

    for (genvar position = 1; position < 8; position++) begin : g_position
      assign pick[position] = slice[position] & ~|slice[position-1:0];
    end

    assign lowest[8*group +: 8] = pick & {8{group_pick[group]}};

    assign group_index[group][0] = pick[1] | pick[3] | pick[5] | pick[7];
    assign group_index[group][1] = pick[2] | pick[3] | pick[6] | pick[7];
    assign group_index[group][2] = pick[4] | pick[5] | pick[6] | pick[7];
  end

  // Pick the lowest group, then its bit
  for (genvar group = 0; group < GROUPS; group++) begin : g_pick
    if (group == 0) begin : g_first
      assign group_lower[group] = 1'b0;
    end else begin : g_next
      assign group_lower[group] = |group_any[group-1:0];
    end
    assign group_pick[group] = group_any[group] & ~group_lower[group];
  end

  always_comb begin
    index = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (group_pick[group]) begin
        index = index | {(INDEX-3)'(group), group_index[group]};
      end
    end
  end

  assign found = |group_any;

endmodule
