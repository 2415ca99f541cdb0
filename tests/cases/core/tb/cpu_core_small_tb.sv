`timescale 1ns/1ps

module cpu_core_small_tb;
  localparam string DESIGN = "cpu_core_small";
  localparam bit FULL = 1'b0;
  localparam int SETS = 4;

`include "cpu_core_bench.svh"

  cpu_core_small dut (
    .clk_func(clk_func),
    .clk_test(clk_test),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .bus_rst_n(bus_rst_n),
    .bus_clk(bus_clk),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .resp_valid(resp_valid),
    .resp_ready(resp_ready),
    .resp_rdata(resp_rdata),
    .halted(halted)
  );
endmodule
