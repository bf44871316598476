// Hsiao (72,64) check matrix

// Data bit i takes the i-th weight-3 column of the 8 check bits, and the
// last 8 data bits take weight-5 columns, so every column has odd weight.
function automatic logic [7:0] hsiao_column(input int index);
  logic [7:0] result;
  int weight;
  int count3;
  int count5;
  result = 8'h00;
  count3 = 0;
  count5 = 0;
  for (int value = 1; value < 256; value++) begin
    weight = 0;
    for (int position = 0; position < 8; position++) begin
      weight = weight + ((value >> position) & 1);
    end
    if (weight == 3) begin
      if (count3 == index) begin
        result = value[7:0];
      end
      count3 = count3 + 1;
    end
    if (weight == 5) begin
      if (count5 + 56 == index) begin
        result = value[7:0];
      end
      count5 = count5 + 1;
    end
  end
  return result;
endfunction

function automatic logic [63:0] hsiao_row(input logic [2:0] check_bit);
  logic [63:0] result;
  logic [7:0] column;
  for (int index = 0; index < 64; index++) begin
    column = hsiao_column(index);
    result[index] = column[check_bit];
  end
  return result;
endfunction
