`timescale 1ns/1ps

module cpu_bus_interface (
  input  logic        bus_clock,
  input  logic        bus_reset_n,

  // transfer held by the core domain
  input  logic        xfer_valid,
  input  logic        xfer_tag,
  input  logic        xfer_write,
  input  logic [31:2] xfer_address,
  input  logic [31:0] xfer_wdata,
  input  logic [3:0]  xfer_wstrb,
  output logic        bus_done,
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

  logic start;

  // a new transfer is taken when idle, or when a completed one is followed by a new tag
  assign bus_idle = !req_valid && !resp_ready && !bus_done;
  assign start    = xfer_valid && (bus_idle || (bus_done && xfer_tag != bus_tag));

  always_ff @(posedge bus_clock or negedge bus_reset_n)
    if (!bus_reset_n) begin
      req_valid  <= 1'b0;
      resp_ready <= 1'b0;
      bus_done   <= 1'b0;
      bus_tag    <= 1'b0;
      req_write  <= 1'b0;
      req_addr   <= 32'b0;
      req_wdata  <= 32'b0;
      req_wstrb  <= 4'b0;
    end else begin
      if (start) begin
        req_valid <= 1'b1;
        bus_done  <= 1'b0;
        bus_tag   <= xfer_tag;
        req_write <= xfer_write;
        req_addr  <= {xfer_address, 2'b00};
        req_wdata <= xfer_wdata;
        req_wstrb <= xfer_wstrb;
      end else if (bus_done && !xfer_valid)
        bus_done <= 1'b0;

      if (req_valid && req_ready) begin
        req_valid  <= 1'b0;
        resp_ready <= 1'b1;
      end

      if (resp_ready && resp_valid) begin
        resp_ready <= 1'b0;
        bus_done   <= 1'b1;
      end
    end

  always_ff @(posedge bus_clock)
    if (resp_ready && resp_valid)
      bus_rdata <= resp_rdata;

endmodule
