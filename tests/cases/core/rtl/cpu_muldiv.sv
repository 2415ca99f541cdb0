`timescale 1ns/1ps

module cpu_muldiv (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        start,
  input  logic        kill,
  input  logic [2:0]  operation,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic        busy,
  output logic        done,
  output logic [31:0] result
);

  // operation is funct3: mul mulh mulhsu mulhu div divu rem remu
  logic        active;
  logic        dividing;
  logic        take_high;
  logic        take_remainder;
  logic        negate_quotient;
  logic        negate_remainder;
  logic [5:0]  step;
  logic [32:0] multiplicand;
  logic [32:0] multiplier;
  logic [63:0] accumulator;

  logic        signed_a;
  logic        signed_b;
  logic [31:0] magnitude_a;
  logic [31:0] magnitude_b;

  assign busy = active;
  assign signed_a = operation[2] ? !operation[0] : operation[1:0] != 2'b11;
  assign signed_b = operation[2] ? !operation[0] : operation[1:0] == 2'b01;
  assign magnitude_a = (signed_a && operand_a[31]) ? -operand_a : operand_a;
  assign magnitude_b = (signed_b && operand_b[31]) ? -operand_b : operand_b;

  // 33 x 9 multiplier, four passes from the top byte of the multiplier down;
  // each product is registered and added one step later to keep the two carry chains apart
  logic signed [8:0]  multiplier_slice;
  logic signed [41:0] product;
  logic [41:0]        product_held;
  logic [63:0]        product_sum;

  always_comb
    case (step[1:0])
      2'd0:    multiplier_slice = multiplier[32:24];
      2'd1:    multiplier_slice = {1'b0, multiplier[23:16]};
      2'd2:    multiplier_slice = {1'b0, multiplier[15:8]};
      default: multiplier_slice = {1'b0, multiplier[7:0]};
    endcase

  assign product     = $signed(multiplicand) * multiplier_slice;
  assign product_sum = {accumulator[55:0], 8'b0} + {{22{product_held[41]}}, product_held};

  // restoring division step on the remainder and quotient held in the accumulator
  logic [32:0] shifted_remainder;
  logic [33:0] difference;

  assign shifted_remainder = {accumulator[63:32], accumulator[31]};
  assign difference = {1'b0, shifted_remainder} - {2'b0, multiplier[31:0]};

  logic [31:0] quotient_final;
  logic [31:0] remainder_final;

  assign quotient_final  = negate_quotient ? -accumulator[31:0] : accumulator[31:0];
  assign remainder_final = negate_remainder ? -accumulator[63:32] : accumulator[63:32];

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      active <= 1'b0;
      done <= 1'b0;
    end else if (kill) begin
      active <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start)
        active <= 1'b1;
      else if (active && (dividing ? step == 6'd32 : step == 6'd5)) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end

  always_ff @(posedge clock) begin
    if (start) begin
      dividing         <= operation[2];
      take_high        <= operation[1:0] != 2'b00;
      take_remainder   <= operation[1];
      negate_quotient  <= signed_a && (operand_a[31] ^ operand_b[31]) && operand_b != 32'b0;
      negate_remainder <= signed_a && operand_a[31];
      step             <= 6'd0;
      if (operation[2]) begin
        multiplier  <= {1'b0, magnitude_b};
        accumulator <= {32'b0, magnitude_a};
      end else begin
        multiplicand <= {signed_a && operand_a[31], operand_a};
        multiplier   <= {signed_b && operand_b[31], operand_b};
        accumulator  <= 64'b0;
        product_held <= 42'b0;
      end
    end else if (active) begin
      step <= step + 6'd1;
      if (dividing) begin
        if (step != 6'd32) begin
          if (difference[33])
            accumulator <= {shifted_remainder[31:0], accumulator[30:0], 1'b0};
          else
            accumulator <= {difference[31:0], accumulator[30:0], 1'b1};
        end else
          result <= take_remainder ? remainder_final : quotient_final;
      end else if (step != 6'd5) begin
        product_held <= product;
        accumulator  <= product_sum;
      end else
        result <= take_high ? accumulator[63:32] : accumulator[31:0];
    end
  end

endmodule
