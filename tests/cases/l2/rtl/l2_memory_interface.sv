`timescale 1ns/1ps

module l2_memory_interface (
  input  logic        memory_clock,
  input  logic        memory_reset_n,
  input  logic        l2_clock,

  // transfer held by the l2 domain
  input  logic        xfer_valid,
  input  logic        xfer_tag,
  input  logic        xfer_write,
  input  logic [31:3] xfer_address,
  input  logic [63:0] xfer_wdata,
  input  logic        xfer_poison,
  output logic        memory_done,
  output logic        memory_done_enable,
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

  // The l2 domain samples memory_done, memory_tag, memory_idle and memory_rdata, so they come from
  // registers that change only at rising edges of memory_clock, the reset included. requesting and
  // responding are mem_req_valid and mem_resp_ready as the l2 domain sees them; the ports fall at
  // once in a reset.
  logic start;
  logic requesting;
  logic responding;
  logic requesting_next;
  logic responding_next;
  logic memory_done_next;

  // a transfer is taken when idle, or when a finished one is followed by one with a new tag
  assign memory_idle = !requesting && !responding && !memory_done;
  assign start       = xfer_valid && (memory_idle || (memory_done && xfer_tag != memory_tag));

  always_comb begin
    requesting_next  = requesting;
    responding_next  = responding;
    memory_done_next = memory_done;
    if (start) begin
      requesting_next  = 1'b1;
      memory_done_next = 1'b0;
    end else if (memory_done && !xfer_valid)
      memory_done_next = 1'b0;
    if (requesting && mem_req_ready) begin
      requesting_next = 1'b0;
      responding_next = 1'b1;
    end
    if (responding && mem_resp_valid) begin
      responding_next  = 1'b0;
      memory_done_next = 1'b1;
    end
  end

  always_ff @(posedge memory_clock)
    if (!memory_reset_n) begin
      requesting  <= 1'b0;
      responding  <= 1'b0;
      memory_done <= 1'b0;
      memory_tag  <= 1'b0;
    end else begin
      requesting  <= requesting_next;
      responding  <= responding_next;
      memory_done <= memory_done_next;
      if (start)
        memory_tag <= xfer_tag;
    end

  always_ff @(posedge memory_clock or negedge memory_reset_n)
    if (!memory_reset_n) begin
      mem_req_valid  <= 1'b0;
      mem_resp_ready <= 1'b0;
      mem_req_write  <= 1'b0;
      mem_req_addr   <= '0;
      mem_req_wdata  <= '0;
      mem_req_poison <= 1'b0;
    end else begin
      mem_req_valid  <= requesting_next;
      mem_resp_ready <= responding_next;
      if (start) begin
        mem_req_write  <= xfer_write;
        mem_req_addr   <= xfer_address;
        mem_req_wdata  <= xfer_wdata;
        mem_req_poison <= xfer_poison;
      end
    end

  always_ff @(posedge memory_clock)
    if (responding && mem_resp_valid)
      memory_rdata <= mem_resp_rdata;

  // The l2 domain takes memory_done and memory_rdata at the l2 edge where memory_clock falls, one l2
  // period after the rising edge of memory_clock that loaded them. A memory reset that falls just
  // before that rising edge, with a memory whose mem_resp_valid falls at once, can reach the
  // flip-flops behind them at different times and leave a completion with a mixed word.
  // memory_done_enable samples memory_reset_n at the falling l2 clock edge between the two edges,
  // when any such reset has reached it, and is settled before the l2 domain takes the completion. The
  // controller takes a completion only while memory_done_enable is high; otherwise the memory
  // interface, held in reset past its next rising edge, forgets the transfer and issues it again after
  // the release.
  always_ff @(negedge l2_clock)
    memory_done_enable <= memory_reset_n;

endmodule
