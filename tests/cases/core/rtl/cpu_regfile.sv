`timescale 1ns/1ps

module cpu_regfile #(
  parameter int NUM_REGS = 32,
  parameter bit IN_SRAM  = 1'b1
) (
  input  logic        clock,
  input  logic [4:0]  read_address_a,
  input  logic [4:0]  read_address_b,
  output logic [31:0] read_data_a,
  output logic [31:0] read_data_b,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [31:0] write_data
);

  // x0 is never written and its reads are replaced by zero in decode, so
  // entry 0 of either store is left undefined
  if (IN_SRAM) begin : macro
    logic [31:0] unused_a_port_a;
    logic [31:0] unused_a_port_b;

    // one copy per read port, both written through port A
    RM_IHPSG13_2P_64x32_c2 u_bank_a (
      .A_CLK  (clock),
      .A_MEN  (write_enable),
      .A_WEN  (write_enable),
      .A_REN  (1'b0),
      .A_ADDR ({1'b0, write_address}),
      .A_DIN  (write_data),
      .A_DLY  (1'b1),
      .A_DOUT (unused_a_port_a),
      .B_CLK  (clock),
      .B_MEN  (1'b1),
      .B_WEN  (1'b0),
      .B_REN  (1'b1),
      .B_ADDR ({1'b0, read_address_a}),
      .B_DIN  (32'b0),
      .B_DLY  (1'b1),
      .B_DOUT (read_data_a)
    );

    RM_IHPSG13_2P_64x32_c2 u_bank_b (
      .A_CLK  (clock),
      .A_MEN  (write_enable),
      .A_WEN  (write_enable),
      .A_REN  (1'b0),
      .A_ADDR ({1'b0, write_address}),
      .A_DIN  (write_data),
      .A_DLY  (1'b1),
      .A_DOUT (unused_a_port_b),
      .B_CLK  (clock),
      .B_MEN  (1'b1),
      .B_WEN  (1'b0),
      .B_REN  (1'b1),
      .B_ADDR ({1'b0, read_address_b}),
      .B_DIN  (32'b0),
      .B_DLY  (1'b1),
      .B_DOUT (read_data_b)
    );
  end else begin : flops
    localparam int INDEX_BITS = $clog2(NUM_REGS);

    logic [31:0]           registers [1:NUM_REGS-1];
    logic [INDEX_BITS-1:0] index_a;
    logic [INDEX_BITS-1:0] index_b;

    // the read address is registered, matching the macro's synchronous read
    always_ff @(posedge clock) begin
      index_a <= read_address_a[INDEX_BITS-1:0];
      index_b <= read_address_b[INDEX_BITS-1:0];
      if (write_enable && write_address[INDEX_BITS-1:0] != '0)
        registers[write_address[INDEX_BITS-1:0]] <= write_data;
    end

    assign read_data_a = (index_a == '0) ? 32'b0 : registers[index_a];
    assign read_data_b = (index_b == '0) ? 32'b0 : registers[index_b];
  end

endmodule
