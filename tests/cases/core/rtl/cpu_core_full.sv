`timescale 1ns/1ps

module cpu_core_full (
  input  logic        clk_func,
  input  logic        clk_test,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        bus_rst_n,
  output logic        bus_clk,
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [31:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        resp_valid,
  output logic        resp_ready,
  input  logic [31:0] resp_rdata,
  output logic        halted
);

  // the netlist drop of the second release, with the base counters
`ifdef CORE_COUNTERS
  localparam bit HAS_COUNTERS = 1'b1;
`else
  localparam bit HAS_COUNTERS = 1'b0;
`endif

  cpu_core #(
    .WAYS            (2),
    .SETS            (256),
    .TAGS_IN_SRAM    (1'b1),
    .REGFILE_IN_SRAM (1'b1),
    .NUM_REGS        (32),
    .HAS_MULDIV      (1'b1),
    .HAS_COUNTERS    (HAS_COUNTERS)
  ) u_core (
    .clk_func   (clk_func),
    .clk_test   (clk_test),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .bus_rst_n  (bus_rst_n),
    .bus_clk    (bus_clk),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .req_wstrb  (req_wstrb),
    .resp_valid (resp_valid),
    .resp_ready (resp_ready),
    .resp_rdata (resp_rdata),
    .halted     (halted)
  );

endmodule
