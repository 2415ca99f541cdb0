`timescale 1ns/1ps

module cpu_cache #(
  parameter int WAYS         = 2,
  parameter int SETS         = 256,
  parameter bit TAGS_IN_SRAM = 1'b1,
  parameter bit WRITE_BACK   = 1'b1,
  localparam int INDEX_BITS  = $clog2(SETS),
  localparam int TAG_BITS    = 27 - INDEX_BITS
) (
  input  logic                     clock,
  input  logic                     reset_n,

  // lookup, address presented one cycle ahead of the compare
  input  logic                     read_enable,
  input  logic [31:0]              read_address,
  input  logic [31:0]              compare_address,
  output logic                     hit,
  output logic                     hit_way,
  output logic [31:0]              read_data,
  output logic [WAYS*32-1:0]       way_data,
  output logic [WAYS-1:0]          way_valid,
  output logic [WAYS-1:0]          way_dirty,
  output logic [WAYS*TAG_BITS-1:0] way_tag,

  // data array write, one word
  input  logic                     data_write_enable,
  input  logic [WAYS-1:0]          data_write_ways,
  input  logic [31:0]              data_write_address,
  input  logic [31:0]              data_write_data,
  input  logic [3:0]               data_write_mask,

  // tag array write, index and tag taken from the address
  input  logic                     tag_write_enable,
  input  logic [WAYS-1:0]          tag_write_ways,
  input  logic [31:0]              tag_write_address,
  input  logic                     tag_write_valid,
  input  logic                     tag_write_dirty
);

  localparam int DATA_BITS = INDEX_BITS + 2;

  logic [DATA_BITS-1:0]  data_address;
  logic [INDEX_BITS-1:0] tag_index;
  logic [31:0]           bit_mask;
  logic [31:0]           tag_entry;
  logic [WAYS-1:0]       way_hit;

  // a write takes the port, the pipeline never looks up in the same cycle
  assign data_address = data_write_enable ? data_write_address[DATA_BITS+1:2] : read_address[DATA_BITS+1:2];
  assign tag_index    = tag_write_enable ? tag_write_address[INDEX_BITS+3:4] : read_address[INDEX_BITS+3:4];
  assign bit_mask     = {{8{data_write_mask[3]}}, {8{data_write_mask[2]}}, {8{data_write_mask[1]}}, {8{data_write_mask[0]}}};

  always_comb begin
    tag_entry = '0;
    tag_entry[TAG_BITS-1:0] = tag_write_address[30:31-TAG_BITS];
    tag_entry[TAG_BITS] = tag_write_dirty;
    tag_entry[TAG_BITS+1] = tag_write_valid;
  end

  // ways, named without an index so the macro paths stay plain
  if (WAYS == 2) begin : ways
    cpu_cache_way #(.SETS(SETS), .TAGS_IN_SRAM(TAGS_IN_SRAM), .WRITE_BACK(WRITE_BACK)) u_way0 (
      .clock             (clock),
      .reset_n           (reset_n),
      .read_enable       (read_enable),
      .data_address      (data_address),
      .tag_index         (tag_index),
      .compare_tag       (compare_address[30:31-TAG_BITS]),
      .data_write        (data_write_enable),
      .data_write_select (data_write_ways[0]),
      .data_write_data   (data_write_data),
      .data_write_mask   (bit_mask),
      .tag_write         (tag_write_enable),
      .tag_write_select  (tag_write_ways[0]),
      .tag_write_entry   (tag_entry),
      .read_data         (way_data[31:0]),
      .read_tag          (way_tag[TAG_BITS-1:0]),
      .valid             (way_valid[0]),
      .dirty             (way_dirty[0]),
      .hit               (way_hit[0])
    );

    cpu_cache_way #(.SETS(SETS), .TAGS_IN_SRAM(TAGS_IN_SRAM), .WRITE_BACK(WRITE_BACK)) u_way1 (
      .clock             (clock),
      .reset_n           (reset_n),
      .read_enable       (read_enable),
      .data_address      (data_address),
      .tag_index         (tag_index),
      .compare_tag       (compare_address[30:31-TAG_BITS]),
      .data_write        (data_write_enable),
      .data_write_select (data_write_ways[WAYS-1]),
      .data_write_data   (data_write_data),
      .data_write_mask   (bit_mask),
      .tag_write         (tag_write_enable),
      .tag_write_select  (tag_write_ways[WAYS-1]),
      .tag_write_entry   (tag_entry),
      .read_data         (way_data[WAYS*32-1 -: 32]),
      .read_tag          (way_tag[WAYS*TAG_BITS-1 -: TAG_BITS]),
      .valid             (way_valid[WAYS-1]),
      .dirty             (way_dirty[WAYS-1]),
      .hit               (way_hit[WAYS-1])
    );
  end else begin : ways
    cpu_cache_way #(.SETS(SETS), .TAGS_IN_SRAM(TAGS_IN_SRAM), .WRITE_BACK(WRITE_BACK)) u_way0 (
      .clock             (clock),
      .reset_n           (reset_n),
      .read_enable       (read_enable),
      .data_address      (data_address),
      .tag_index         (tag_index),
      .compare_tag       (compare_address[30:31-TAG_BITS]),
      .data_write        (data_write_enable),
      .data_write_select (data_write_ways[0]),
      .data_write_data   (data_write_data),
      .data_write_mask   (bit_mask),
      .tag_write         (tag_write_enable),
      .tag_write_select  (tag_write_ways[0]),
      .tag_write_entry   (tag_entry),
      .read_data         (way_data[31:0]),
      .read_tag          (way_tag[TAG_BITS-1:0]),
      .valid             (way_valid[0]),
      .dirty             (way_dirty[0]),
      .hit               (way_hit[0])
    );
  end

  // way select, the only logic between the arrays and the next register
  always_comb begin
    read_data = '0;
    for (int way = 0; way < WAYS; way++)
      read_data = read_data | (way_data[way*32 +: 32] & {32{way_hit[way]}});
  end

  assign hit     = |way_hit;
  assign hit_way = way_hit[WAYS-1] && WAYS > 1;

endmodule
