`timescale 1ns/1ps

module l2_ecc_decode (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected,
  output logic        single_error,
  output logic        double_error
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

  logic [7:0] expected;
  logic [6:0] syndrome;
  logic       parity_error;

  l2_ecc_encode u_encode (
    .data  (data),
    .check (expected)
  );

  assign syndrome     = expected[6:0] ^ check[6:0];
  assign parity_error = ^{data, check};

  // An odd parity error is one flipped bit at the syndrome's position (0 is check[7] itself). A syndrome past
  // position 71 can only come from three or more flips and is reported as uncorrectable.
  assign single_error = parity_error && syndrome <= 7'd71;
  assign double_error = parity_error ? syndrome > 7'd71 : syndrome != 7'd0;

  for (genvar index = 0; index < 64; index++) begin : flip
    localparam logic [6:0] POSITION = 7'(data_position(index));
    assign corrected[index] = data[index] ^ (single_error && syndrome == POSITION);
  end

endmodule
