`timescale 1ns/1ps

module cpu_bus_interface (
  input  logic        bus_clock,
  input  logic        bus_reset_n,
  input  logic        core_clock,

  // transfer held by the core domain
  input  logic        xfer_valid,
  input  logic        xfer_tag,
  input  logic        xfer_write,
  input  logic [31:2] xfer_address,
  input  logic [31:0] xfer_wdata,
  input  logic [3:0]  xfer_wstrb,
  output logic        bus_done,
  output logic        bus_done_enable,
  output logic        bus_tag,
  output logic        bus_idle,
  output logic [31:0] bus_rdata,

  // bus
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [31:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        resp_valid,
  output logic        resp_ready,
  input  logic [31:0] resp_rdata
);

  // The core domain samples bus_done, bus_tag, bus_idle and bus_rdata, so they come from registers
  // that change only at rising edges of bus_clock, the reset included. requesting and responding
  // are req_valid and resp_ready as the core domain sees them; the ports fall at once in a reset.
  logic start;
  logic requesting;
  logic responding;
  logic requesting_next;
  logic responding_next;
  logic bus_done_next;

  // a new transfer is taken when idle, or when a completed one is followed by a new tag
  assign bus_idle = !requesting && !responding && !bus_done;
  assign start    = xfer_valid && (bus_idle || (bus_done && xfer_tag != bus_tag));

  always_comb begin
    requesting_next = requesting;
    responding_next = responding;
    bus_done_next   = bus_done;
    if (start) begin
      requesting_next = 1'b1;
      bus_done_next   = 1'b0;
    end else if (bus_done && !xfer_valid)
      bus_done_next = 1'b0;
    if (requesting && req_ready) begin
      requesting_next = 1'b0;
      responding_next = 1'b1;
    end
    if (responding && resp_valid) begin
      responding_next = 1'b0;
      bus_done_next   = 1'b1;
    end
  end

  always_ff @(posedge bus_clock)
    if (!bus_reset_n) begin
      requesting <= 1'b0;
      responding <= 1'b0;
      bus_done   <= 1'b0;
      bus_tag    <= 1'b0;
    end else begin
      requesting <= requesting_next;
      responding <= responding_next;
      bus_done   <= bus_done_next;
      if (start)
        bus_tag <= xfer_tag;
    end

  always_ff @(posedge bus_clock or negedge bus_reset_n)
    if (!bus_reset_n) begin
      req_valid  <= 1'b0;
      resp_ready <= 1'b0;
      req_write  <= 1'b0;
      req_addr   <= 32'b0;
      req_wdata  <= 32'b0;
      req_wstrb  <= 4'b0;
    end else begin
      req_valid  <= requesting_next;
      resp_ready <= responding_next;
      if (start) begin
        req_write <= xfer_write;
        req_addr  <= {xfer_address, 2'b00};
        req_wdata <= xfer_wdata;
        req_wstrb <= xfer_wstrb;
      end
    end

  always_ff @(posedge bus_clock)
    if (responding && resp_valid)
      bus_rdata <= resp_rdata;

  // The core domain takes bus_done and bus_rdata at the core edge where bus_clock falls, one core
  // period after the rising edge of bus_clock that loaded them. A bus reset that falls just before
  // that rising edge, with a device whose resp_valid falls at once, can reach the flip-flops behind
  // them at different times and leave a completion with a mixed word. bus_done_enable samples
  // bus_reset_n at the falling core clock edge between the two edges, when any such reset has
  // reached it, and is settled before the core takes the completion. The core takes a completion
  // only while bus_done_enable is high; otherwise the bus interface, held in reset past its next
  // rising edge, forgets the transfer and issues it again after the release.
  always_ff @(negedge core_clock)
    bus_done_enable <= bus_reset_n;

endmodule
