`timescale 1ns/1ps

module l2_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  output logic reset_n
);

  logic first_stage;

  always_ff @(posedge clock or negedge reset_n_in)
    if (!reset_n_in) begin
      first_stage <= 1'b0;
      reset_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      reset_n <= first_stage;
    end

endmodule
