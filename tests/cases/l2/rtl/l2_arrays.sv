`timescale 1ns/1ps

// Data word (way, half) is macro u_data<way>_<half> at address {set, beat}. u_check holds the check bytes of all
// eight at the same address, way w's low half in bits 16w+7:16w and its high half above them. u_tags01 and
// u_tags23 hold two ways' tag entries each, at bits 20:0 and 44:24, and bits 23:21 of u_tags01 hold the set's
// pseudo-LRU tree.
module l2_arrays (
  input  logic          clock,
  input  logic          read,
  input  logic [8:0]    data_address,
  input  logic [7:0]    data_write,
  input  logic [63:0]   write_low,
  input  logic [63:0]   write_high,
  input  logic [7:0]    check_low,
  input  logic [7:0]    check_high,
  input  logic [7:0]    tag_address,
  input  logic [3:0]    tag_write,
  input  logic [20:0]   tag_entry,
  input  logic          lru_write,
  input  logic [2:0]    lru_entry,
  output logic [511:0]  read_data,
  output logic [63:0]   read_check,
  output logic [83:0]   read_tags,
  output logic [2:0]    read_lru
);

  // data
  l2_sram_512x64 u_data0_low (
    .clock (clock), .read (read), .write (data_write[0]), .address (data_address),
    .write_data (write_low), .write_mask ('1), .read_data (read_data[0*64 +: 64])
  );
  l2_sram_512x64 u_data0_high (
    .clock (clock), .read (read), .write (data_write[1]), .address (data_address),
    .write_data (write_high), .write_mask ('1), .read_data (read_data[1*64 +: 64])
  );
  l2_sram_512x64 u_data1_low (
    .clock (clock), .read (read), .write (data_write[2]), .address (data_address),
    .write_data (write_low), .write_mask ('1), .read_data (read_data[2*64 +: 64])
  );
  l2_sram_512x64 u_data1_high (
    .clock (clock), .read (read), .write (data_write[3]), .address (data_address),
    .write_data (write_high), .write_mask ('1), .read_data (read_data[3*64 +: 64])
  );
  l2_sram_512x64 u_data2_low (
    .clock (clock), .read (read), .write (data_write[4]), .address (data_address),
    .write_data (write_low), .write_mask ('1), .read_data (read_data[4*64 +: 64])
  );
  l2_sram_512x64 u_data2_high (
    .clock (clock), .read (read), .write (data_write[5]), .address (data_address),
    .write_data (write_high), .write_mask ('1), .read_data (read_data[5*64 +: 64])
  );
  l2_sram_512x64 u_data3_low (
    .clock (clock), .read (read), .write (data_write[6]), .address (data_address),
    .write_data (write_low), .write_mask ('1), .read_data (read_data[6*64 +: 64])
  );
  l2_sram_512x64 u_data3_high (
    .clock (clock), .read (read), .write (data_write[7]), .address (data_address),
    .write_data (write_high), .write_mask ('1), .read_data (read_data[7*64 +: 64])
  );

  // check bytes
  logic [63:0] check_mask;

  always_comb
    for (int word = 0; word < 8; word++)
      check_mask[8*word +: 8] = {8{data_write[word]}};

  l2_sram_512x64 u_check (
    .clock (clock), .read (read), .write (|data_write), .address (data_address),
    .write_data ({4{check_high, check_low}}), .write_mask (check_mask), .read_data (read_check)
  );

  // tags
  logic [47:0] tag_data01;
  logic [47:0] tag_data23;

  l2_sram_256x48 u_tags01 (
    .clock (clock), .read (read), .write (|tag_write[1:0] || lru_write), .address (tag_address),
    .write_data ({3'b0, tag_entry, lru_entry, tag_entry}),
    .write_mask ({3'b0, {21{tag_write[1]}}, {3{lru_write}}, {21{tag_write[0]}}}),
    .read_data (tag_data01)
  );
  l2_sram_256x48 u_tags23 (
    .clock (clock), .read (read), .write (|tag_write[3:2]), .address (tag_address),
    .write_data ({3'b0, tag_entry, 3'b0, tag_entry}),
    .write_mask ({3'b0, {21{tag_write[3]}}, 3'b0, {21{tag_write[2]}}}),
    .read_data (tag_data23)
  );

  assign read_tags = {tag_data23[44:24], tag_data23[20:0], tag_data01[44:24], tag_data01[20:0]};
  assign read_lru  = tag_data01[23:21];

endmodule
