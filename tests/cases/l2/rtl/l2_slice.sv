`timescale 1ns/1ps

module l2_slice #(
  parameter int QUEUE_DEPTH    = 8,
  parameter int RESPONSE_DEPTH = 2,
  parameter int ID_BITS        = 4
) (
  input  logic               clk_func,
  input  logic               clk_test,
  input  logic               test_mode,
  input  logic               rst_n,
  input  logic               mem_rst_n,

  // request port
  input  logic               req_valid,
  output logic               req_ready,
  input  logic               req_write,
  input  logic [ID_BITS-1:0] req_id,
  input  logic [31:4]        req_addr,
  input  logic [127:0]       req_wdata,
  input  logic [15:0]        req_wstrb,
  output logic               resp_valid,
  input  logic               resp_ready,
  output logic [ID_BITS-1:0] resp_id,
  output logic [1:0]         resp_status,
  output logic [127:0]       resp_rdata,

  // memory port
  output logic               mem_clk,
  output logic               mem_req_valid,
  input  logic               mem_req_ready,
  output logic               mem_req_write,
  output logic [31:3]        mem_req_addr,
  output logic [63:0]        mem_req_wdata,
  output logic               mem_req_poison,
  input  logic               mem_resp_valid,
  output logic               mem_resp_ready,
  input  logic [63:0]        mem_resp_rdata
);

  // clocks
  logic l2_clock;
  logic u_memory_divider;
  logic memory_clock;

  sg13g2_mux2_2 u_clock_mux (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (test_mode),
    .X  (l2_clock)
  );

  // the divider flop is inferred and named after its instance; it has no reset, so mem_clk runs through either
  // reset, and the if form lets a four-state simulator leave the unknown start state after one edge
  always_ff @(posedge l2_clock)
    if (u_memory_divider)
      u_memory_divider <= 1'b0;
    else
      u_memory_divider <= 1'b1;

  sg13g2_buf_2 u_memory_clock_buffer (
    .A (u_memory_divider),
    .X (memory_clock)
  );

  assign mem_clk = memory_clock;

  // resets
  logic l2_reset_n;
  logic memory_reset_n;

  l2_reset_sync u_l2_reset_sync (
    .clock      (l2_clock),
    .reset_n_in (rst_n),
    .reset_n    (l2_reset_n)
  );

  l2_reset_sync u_memory_reset_sync (
    .clock      (memory_clock),
    .reset_n_in (mem_rst_n),
    .reset_n    (memory_reset_n)
  );

  // request queue
  localparam int REQUEST_BITS = 1 + ID_BITS + 28 + 128 + 16;

  logic                     queue_empty;
  logic                     queue_full;
  logic                     queue_pop;
  logic [REQUEST_BITS-1:0]  queue_head;
  logic                     head_write;
  logic [ID_BITS-1:0]       head_id;
  logic [31:4]              head_address;
  logic [127:0]             head_wdata;
  logic [15:0]              head_wstrb;

  assign req_ready = l2_reset_n && !queue_full;

  l2_fifo #(
    .WIDTH (REQUEST_BITS),
    .DEPTH (QUEUE_DEPTH)
  ) u_request_queue (
    .clock     (l2_clock),
    .reset_n   (l2_reset_n),
    .push      (req_valid && req_ready),
    .push_data ({req_write, req_id, req_addr, req_wdata, req_wstrb}),
    .pop       (queue_pop),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      (queue_full)
  );

  assign {head_write, head_id, head_address, head_wdata, head_wstrb} = queue_head;

  // response queue
  localparam int RESPONSE_BITS = ID_BITS + 2 + 128;

  logic                     response_push;
  logic [RESPONSE_BITS-1:0] response_entry;
  logic                     response_empty;
  logic                     response_full;

  l2_fifo #(
    .WIDTH (RESPONSE_BITS),
    .DEPTH (RESPONSE_DEPTH)
  ) u_response_queue (
    .clock     (l2_clock),
    .reset_n   (l2_reset_n),
    .push      (response_push),
    .push_data (response_entry),
    .pop       (resp_valid && resp_ready),
    .head      ({resp_id, resp_status, resp_rdata}),
    .empty     (response_empty),
    .full      (response_full)
  );

  assign resp_valid = !response_empty;

  // controller and arrays
  logic         array_read;
  logic [8:0]   data_address;
  logic [7:0]   data_write;
  logic [63:0]  write_low;
  logic [63:0]  write_high;
  logic [7:0]   check_low;
  logic [7:0]   check_high;
  logic [7:0]   tag_address;
  logic [3:0]   tag_write;
  logic [20:0]  tag_entry;
  logic         lru_write;
  logic [2:0]   lru_entry;
  logic [2:0]   read_lru;
  logic [511:0] read_data;
  logic [63:0]  read_check;
  logic [83:0]  read_tags;

  logic         xfer_valid;
  logic         xfer_tag;
  logic         xfer_write;
  logic [31:3]  xfer_address;
  logic [63:0]  xfer_wdata;
  logic         xfer_poison;
  logic         memory_done;
  logic         memory_done_enable;
  logic         memory_tag;
  logic         memory_idle;
  logic [63:0]  memory_rdata;

  l2_controller #(
    .ID_BITS (ID_BITS)
  ) u_controller (
    .clock             (l2_clock),
    .reset_n           (l2_reset_n),
    .memory_clock_high (u_memory_divider),
    .queue_empty       (queue_empty),
    .head_write        (head_write),
    .head_id           (head_id),
    .head_address      (head_address),
    .head_wdata        (head_wdata),
    .head_wstrb        (head_wstrb),
    .queue_pop         (queue_pop),
    .response_full     (response_full),
    .response_push     (response_push),
    .response_entry    (response_entry),
    .array_read        (array_read),
    .data_address      (data_address),
    .data_write        (data_write),
    .write_low         (write_low),
    .write_high        (write_high),
    .check_low         (check_low),
    .check_high        (check_high),
    .tag_address       (tag_address),
    .tag_write         (tag_write),
    .tag_entry         (tag_entry),
    .lru_write         (lru_write),
    .lru_entry         (lru_entry),
    .read_data         (read_data),
    .read_check        (read_check),
    .read_tags         (read_tags),
    .read_lru          (read_lru),
    .xfer_valid        (xfer_valid),
    .xfer_tag          (xfer_tag),
    .xfer_write        (xfer_write),
    .xfer_address      (xfer_address),
    .xfer_wdata        (xfer_wdata),
    .xfer_poison       (xfer_poison),
    .memory_done       (memory_done),
    .memory_done_enable(memory_done_enable),
    .memory_tag        (memory_tag),
    .memory_idle       (memory_idle),
    .memory_rdata      (memory_rdata)
  );

  l2_arrays u_arrays (
    .clock        (l2_clock),
    .read         (array_read),
    .data_address (data_address),
    .data_write   (data_write),
    .write_low    (write_low),
    .write_high   (write_high),
    .check_low    (check_low),
    .check_high   (check_high),
    .tag_address  (tag_address),
    .tag_write    (tag_write),
    .tag_entry    (tag_entry),
    .lru_write    (lru_write),
    .lru_entry    (lru_entry),
    .read_data    (read_data),
    .read_check   (read_check),
    .read_tags    (read_tags),
    .read_lru     (read_lru)
  );

  // memory domain
  l2_memory_interface u_memory_interface (
    .memory_clock   (memory_clock),
    .memory_reset_n (memory_reset_n),
    .l2_clock       (l2_clock),
    .xfer_valid     (xfer_valid),
    .xfer_tag       (xfer_tag),
    .xfer_write     (xfer_write),
    .xfer_address   (xfer_address),
    .xfer_wdata     (xfer_wdata),
    .xfer_poison    (xfer_poison),
    .memory_done    (memory_done),
    .memory_done_enable (memory_done_enable),
    .memory_tag     (memory_tag),
    .memory_idle    (memory_idle),
    .memory_rdata   (memory_rdata),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_write  (mem_req_write),
    .mem_req_addr   (mem_req_addr),
    .mem_req_wdata  (mem_req_wdata),
    .mem_req_poison (mem_req_poison),
    .mem_resp_valid (mem_resp_valid),
    .mem_resp_ready (mem_resp_ready),
    .mem_resp_rdata (mem_resp_rdata)
  );

endmodule
