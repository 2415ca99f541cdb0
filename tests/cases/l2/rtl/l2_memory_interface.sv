`timescale 1ns/1ps

module l2_memory_interface (
  input  logic        memory_clock,
  input  logic        memory_reset_n,

  // transfer held by the l2 domain
  input  logic        xfer_valid,
  input  logic        xfer_tag,
  input  logic        xfer_write,
  input  logic [31:3] xfer_address,
  input  logic [63:0] xfer_wdata,
  input  logic        xfer_poison,
  output logic        memory_done,
  output logic        memory_tag,
  output logic        memory_idle,
  output logic [63:0] memory_rdata,

  // memory port
  output logic        mem_req_valid,
  input  logic        mem_req_ready,
  output logic        mem_req_write,
  output logic [31:3] mem_req_addr,
  output logic [63:0] mem_req_wdata,
  output logic        mem_req_poison,
  input  logic        mem_resp_valid,
  output logic        mem_resp_ready,
  input  logic [63:0] mem_resp_rdata
);

  logic start;

  // a transfer is taken when idle, or when a finished one is followed by one with a new tag
  assign memory_idle = !mem_req_valid && !mem_resp_ready && !memory_done;
  assign start       = xfer_valid && (memory_idle || (memory_done && xfer_tag != memory_tag));

  always_ff @(posedge memory_clock or negedge memory_reset_n)
    if (!memory_reset_n) begin
      mem_req_valid  <= 1'b0;
      mem_resp_ready <= 1'b0;
      memory_done    <= 1'b0;
      memory_tag     <= 1'b0;
      mem_req_write  <= 1'b0;
      mem_req_addr   <= '0;
      mem_req_wdata  <= '0;
      mem_req_poison <= 1'b0;
    end else begin
      if (start) begin
        mem_req_valid  <= 1'b1;
        memory_done    <= 1'b0;
        memory_tag     <= xfer_tag;
        mem_req_write  <= xfer_write;
        mem_req_addr   <= xfer_address;
        mem_req_wdata  <= xfer_wdata;
        mem_req_poison <= xfer_poison;
      end else if (memory_done && !xfer_valid)
        memory_done <= 1'b0;

      if (mem_req_valid && mem_req_ready) begin
        mem_req_valid  <= 1'b0;
        mem_resp_ready <= 1'b1;
      end

      if (mem_resp_ready && mem_resp_valid) begin
        mem_resp_ready <= 1'b0;
        memory_done    <= 1'b1;
      end
    end

  always_ff @(posedge memory_clock)
    if (mem_resp_ready && mem_resp_valid)
      memory_rdata <= mem_resp_rdata;

endmodule
