`timescale 1ns/1ps

module l2_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int POINTER_BITS = $clog2(DEPTH)
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  assign empty = count == '0;
  assign full  = count == (POINTER_BITS+1)'(DEPTH);
  assign head  = entries[read_pointer];

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end

  always_ff @(posedge clock)
    if (push)
      entries[write_pointer] <= push_data;

endmodule
