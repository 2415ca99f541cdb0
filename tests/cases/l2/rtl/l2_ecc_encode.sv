`timescale 1ns/1ps

// Hamming SECDED over 64 data bits. Code positions 1 to 71 hold the data, skipping the powers of two, which
// belong to the seven Hamming check bits. check[7] makes the parity of all 72 stored bits even.
module l2_ecc_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  function automatic int data_position(int index);
    int position;
    position = 2;
    for (int count = 0; count <= index; count = count + 1) begin
      position = position + 1;
      if ((position & (position - 1)) == 0)
        position = position + 1;
    end
    data_position = position;
  endfunction

  function automatic logic [63:0] check_mask(int check_bit);
    logic [63:0] mask;
    int position;
    mask = '0;
    for (int index = 0; index < 64; index = index + 1) begin
      position = data_position(index);
      mask[index] = position[check_bit];
    end
    check_mask = mask;
  endfunction

  for (genvar check_bit = 0; check_bit < 7; check_bit++) begin : hamming
    localparam logic [63:0] MASK = check_mask(check_bit);
    assign check[check_bit] = ^(data & MASK);
  end

  assign check[7] = ^{data, check[6:0]};

endmodule
