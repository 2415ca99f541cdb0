`timescale 1ns/1ps

// Transport delay: every change of A reaches Y DELAY_PS later, however close the next one follows.
module skew_delay #(
  parameter integer DELAY_PS = 1
) (
  input  A,
  output reg Y
);

  always @(A)
    Y <= #(DELAY_PS / 1000.0) A;

  // a net that settles at time 0 may do so before the block above waits on it
  initial
    #(DELAY_PS / 1000.0) Y = A;

endmodule
