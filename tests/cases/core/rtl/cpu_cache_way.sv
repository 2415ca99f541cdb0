`timescale 1ns/1ps

module cpu_cache_way #(
  parameter int SETS         = 256,
  parameter bit TAGS_IN_SRAM = 1'b1,
  parameter bit WRITE_BACK   = 1'b1,
  localparam int INDEX_BITS  = $clog2(SETS),
  localparam int TAG_BITS    = 27 - INDEX_BITS
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  read_enable,
  input  logic [INDEX_BITS+1:0] data_address,
  input  logic [INDEX_BITS-1:0] tag_index,
  input  logic [TAG_BITS-1:0]   compare_tag,
  input  logic                  data_write,
  input  logic                  data_write_select,
  input  logic [31:0]           data_write_data,
  input  logic [31:0]           data_write_mask,
  input  logic                  tag_write,
  input  logic                  tag_write_select,
  input  logic [31:0]           tag_write_entry,
  output logic [31:0]           read_data,
  output logic [TAG_BITS-1:0]   read_tag,
  output logic                  valid,
  output logic                  dirty,
  output logic                  hit
);

  logic [31:0] tag_out;

  // data array, 1024 or 256 words; an array smaller than its macro uses the low addresses
  if (SETS * 4 > 256) begin : data
    logic [9:0] macro_address;

    always_comb begin
      macro_address = '0;
      macro_address[INDEX_BITS+1:0] = data_address;
    end

    RM_IHPSG13_1P_1024x32_c2_bm_bist u_sram (
      .A_CLK       (clock),
      .A_MEN       (data_write ? data_write_select : read_enable),
      .A_WEN       (data_write),
      .A_REN       (!data_write),
      .A_ADDR      (macro_address),
      .A_DIN       (data_write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (read_data),
      .A_BM        (data_write_mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (10'b0),
      .A_BIST_DIN  (32'b0),
      .A_BIST_BM   (32'b0)
    );
  end else begin : data
    logic [7:0] macro_address;

    always_comb begin
      macro_address = '0;
      macro_address[INDEX_BITS+1:0] = data_address;
    end

    RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
      .A_CLK       (clock),
      .A_MEN       (data_write ? data_write_select : read_enable),
      .A_WEN       (data_write),
      .A_REN       (!data_write),
      .A_ADDR      (macro_address),
      .A_DIN       (data_write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (read_data),
      .A_BM        (data_write_mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'b0),
      .A_BIST_DIN  (32'b0),
      .A_BIST_BM   (32'b0)
    );
  end

  // tag array, a 256 word macro or flip-flops
  if (TAGS_IN_SRAM) begin : tag
    logic [7:0] macro_address;

    always_comb begin
      macro_address = '0;
      macro_address[INDEX_BITS-1:0] = tag_index;
    end

    RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
      .A_CLK       (clock),
      .A_MEN       (tag_write ? tag_write_select : read_enable),
      .A_WEN       (tag_write),
      .A_REN       (!tag_write),
      .A_ADDR      (macro_address),
      .A_DIN       (tag_write_entry),
      .A_DLY       (1'b1),
      .A_DOUT      (tag_out),
      .A_BM        (32'hffff_ffff),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'b0),
      .A_BIST_DIN  (32'b0),
      .A_BIST_BM   (32'b0)
    );
  end else begin : tag
    logic [TAG_BITS-1:0]   tags [SETS];
    logic [SETS-1:0]       valid_bits;
    logic [SETS-1:0]       dirty_bits;
    logic [INDEX_BITS-1:0] read_index;

    always_ff @(posedge clock or negedge reset_n)
      if (!reset_n)
        valid_bits <= '0;
      else if (tag_write && tag_write_select)
        valid_bits[tag_index] <= tag_write_entry[TAG_BITS+1];

    // read index registered like the macro's address, so the lookup timing is the same
    always_ff @(posedge clock) begin
      if (tag_write && tag_write_select) begin
        tags[tag_index] <= tag_write_entry[TAG_BITS-1:0];
        dirty_bits[tag_index] <= tag_write_entry[TAG_BITS];
      end
      if (read_enable && !tag_write)
        read_index <= tag_index;
    end

    always_comb begin
      tag_out = '0;
      tag_out[TAG_BITS-1:0] = tags[read_index];
      tag_out[TAG_BITS] = dirty_bits[read_index];
      tag_out[TAG_BITS+1] = valid_bits[read_index];
    end
  end

  assign read_tag = tag_out[TAG_BITS-1:0];
  assign dirty    = WRITE_BACK && tag_out[TAG_BITS];
  assign valid    = tag_out[TAG_BITS+1];
  assign hit      = valid && read_tag == compare_tag;

endmodule
