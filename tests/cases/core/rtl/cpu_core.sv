`timescale 1ns/1ps

module cpu_core #(
  parameter int WAYS            = 2,
  parameter int SETS            = 256,
  parameter bit TAGS_IN_SRAM    = 1'b1,
  parameter bit REGFILE_IN_SRAM = 1'b1,
  parameter int NUM_REGS        = 32,
  parameter bit HAS_MULDIV      = 1'b1,
  parameter bit HAS_COUNTERS    = 1'b0
) (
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

  localparam int TAG_BITS = 27 - $clog2(SETS);

  // clocks
  logic core_clock;
  logic u_bus_divider;
  logic bus_clock;

  sg13g2_mux2_2 u_clock_mux (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (test_mode),
    .X  (core_clock)
  );

  // the divider flop is inferred and named after its instance; it has no reset,
  // so bus_clk runs through either reset, and the if form lets a four-state
  // simulator leave the unknown start state after one edge
  always_ff @(posedge core_clock)
    if (u_bus_divider)
      u_bus_divider <= 1'b0;
    else
      u_bus_divider <= 1'b1;

  sg13g2_buf_2 u_bus_clock_buffer (
    .A (u_bus_divider),
    .X (bus_clock)
  );

  assign bus_clk = bus_clock;

  // resets
  logic core_reset_n;
  logic bus_reset_n;

  cpu_reset_sync u_core_reset_sync (
    .clock      (core_clock),
    .reset_n_in (rst_n),
    .reset_n    (core_reset_n)
  );

  cpu_reset_sync u_bus_reset_sync (
    .clock      (bus_clock),
    .reset_n_in (bus_rst_n),
    .reset_n    (bus_reset_n)
  );

  // pipeline
  logic [31:0] icache_read_address;
  logic [31:0] fetch_address;
  logic        icache_hit;
  logic        icache_hit_way;
  logic [31:0] icache_read_data;

  logic [4:0]  regfile_read_address_a;
  logic [4:0]  regfile_read_address_b;
  logic [31:0] regfile_read_data_a;
  logic [31:0] regfile_read_data_b;
  logic        regfile_write_enable;
  logic [4:0]  regfile_write_address;
  logic [31:0] regfile_write_data;

  logic        lookup_enable;
  logic [31:0] lookup_address;
  logic [31:0] dcache_compare_address;
  logic        dcache_hit;
  logic        dcache_hit_way;
  logic [31:0] dcache_read_data;

  logic        store_write;
  logic        store_way;
  logic [31:0] store_address;
  logic [31:0] store_data;
  logic [3:0]  store_mask;

  logic        writeback_advance;
  logic        memory_request;
  logic        memory_request_fetch;
  logic        memory_request_store;
  logic        memory_request_uncached;
  logic [31:0] memory_request_address;
  logic        memory_done;
  logic [31:0] memory_load_data;
  logic        memory_ready;

  cpu_pipeline #(
    .NUM_REGS     (NUM_REGS),
    .HAS_MULDIV   (HAS_MULDIV),
    .HAS_COUNTERS (HAS_COUNTERS)
  ) u_pipeline (
    .clock                   (core_clock),
    .reset_n                 (core_reset_n),
    .icache_read_address     (icache_read_address),
    .fetch_address           (fetch_address),
    .icache_hit              (icache_hit),
    .icache_read_data        (icache_read_data),
    .regfile_read_address_a  (regfile_read_address_a),
    .regfile_read_address_b  (regfile_read_address_b),
    .regfile_read_data_a     (regfile_read_data_a),
    .regfile_read_data_b     (regfile_read_data_b),
    .regfile_write_enable    (regfile_write_enable),
    .regfile_write_address   (regfile_write_address),
    .regfile_write_data      (regfile_write_data),
    .dcache_read_enable      (lookup_enable),
    .dcache_read_address     (lookup_address),
    .dcache_compare_address  (dcache_compare_address),
    .dcache_hit              (dcache_hit),
    .dcache_hit_way          (dcache_hit_way),
    .dcache_read_data        (dcache_read_data),
    .store_write             (store_write),
    .store_way               (store_way),
    .store_address           (store_address),
    .store_data              (store_data),
    .store_mask              (store_mask),
    .writeback_advance       (writeback_advance),
    .memory_request          (memory_request),
    .memory_request_fetch    (memory_request_fetch),
    .memory_request_store    (memory_request_store),
    .memory_request_uncached (memory_request_uncached),
    .memory_request_address  (memory_request_address),
    .memory_done             (memory_done),
    .memory_load_data        (memory_load_data),
    .memory_ready            (memory_ready),
    .halted                  (halted)
  );

  cpu_regfile #(
    .NUM_REGS (NUM_REGS),
    .IN_SRAM  (REGFILE_IN_SRAM)
  ) u_regfile (
    .clock          (core_clock),
    .read_address_a (regfile_read_address_a),
    .read_address_b (regfile_read_address_b),
    .read_data_a    (regfile_read_data_a),
    .read_data_b    (regfile_read_data_b),
    .write_enable   (regfile_write_enable),
    .write_address  (regfile_write_address),
    .write_data     (regfile_write_data)
  );

  // caches
  logic [WAYS*32-1:0]       icache_way_data;
  logic [WAYS-1:0]          icache_way_valid;
  logic [WAYS-1:0]          icache_way_dirty;
  logic [WAYS*TAG_BITS-1:0] icache_way_tag;
  logic                     icache_data_write_enable;
  logic [WAYS-1:0]          icache_data_write_ways;
  logic [31:0]              icache_data_write_address;
  logic [31:0]              icache_data_write_data;
  logic                     icache_tag_write_enable;
  logic [WAYS-1:0]          icache_tag_write_ways;
  logic [31:0]              icache_tag_write_address;
  logic                     icache_tag_write_valid;

  logic [WAYS*32-1:0]       dcache_way_data;
  logic [WAYS-1:0]          dcache_way_valid;
  logic [WAYS-1:0]          dcache_way_dirty;
  logic [WAYS*TAG_BITS-1:0] dcache_way_tag;
  logic                     dcache_read_enable;
  logic [31:0]              dcache_read_address;
  logic                     dcache_data_write_enable;
  logic [WAYS-1:0]          dcache_data_write_ways;
  logic [31:0]              dcache_data_write_address;
  logic [31:0]              dcache_data_write_data;
  logic [3:0]               dcache_data_write_mask;
  logic                     dcache_tag_write_enable;
  logic [WAYS-1:0]          dcache_tag_write_ways;
  logic [31:0]              dcache_tag_write_address;
  logic                     dcache_tag_write_valid;
  logic                     dcache_tag_write_dirty;

  cpu_cache #(
    .WAYS         (WAYS),
    .SETS         (SETS),
    .TAGS_IN_SRAM (TAGS_IN_SRAM),
    .WRITE_BACK   (1'b0)
  ) u_icache (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .read_enable        (1'b1),
    .read_address       (icache_read_address),
    .compare_address    (fetch_address),
    .hit                (icache_hit),
    .hit_way            (icache_hit_way),
    .read_data          (icache_read_data),
    .way_data           (icache_way_data),
    .way_valid          (icache_way_valid),
    .way_dirty          (icache_way_dirty),
    .way_tag            (icache_way_tag),
    .data_write_enable  (icache_data_write_enable),
    .data_write_ways    (icache_data_write_ways),
    .data_write_address (icache_data_write_address),
    .data_write_data    (icache_data_write_data),
    .data_write_mask    (4'b1111),
    .tag_write_enable   (icache_tag_write_enable),
    .tag_write_ways     (icache_tag_write_ways),
    .tag_write_address  (icache_tag_write_address),
    .tag_write_valid    (icache_tag_write_valid),
    .tag_write_dirty    (1'b0)
  );

  cpu_cache #(
    .WAYS         (WAYS),
    .SETS         (SETS),
    .TAGS_IN_SRAM (TAGS_IN_SRAM),
    .WRITE_BACK   (1'b1)
  ) u_dcache (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .read_enable        (dcache_read_enable),
    .read_address       (dcache_read_address),
    .compare_address    (dcache_compare_address),
    .hit                (dcache_hit),
    .hit_way            (dcache_hit_way),
    .read_data          (dcache_read_data),
    .way_data           (dcache_way_data),
    .way_valid          (dcache_way_valid),
    .way_dirty          (dcache_way_dirty),
    .way_tag            (dcache_way_tag),
    .data_write_enable  (dcache_data_write_enable),
    .data_write_ways    (dcache_data_write_ways),
    .data_write_address (dcache_data_write_address),
    .data_write_data    (dcache_data_write_data),
    .data_write_mask    (dcache_data_write_mask),
    .tag_write_enable   (dcache_tag_write_enable),
    .tag_write_ways     (dcache_tag_write_ways),
    .tag_write_address  (dcache_tag_write_address),
    .tag_write_valid    (dcache_tag_write_valid),
    .tag_write_dirty    (dcache_tag_write_dirty)
  );

  // refills, write-backs, uncached accesses and the invalidate sweep
  logic        xfer_valid;
  logic        xfer_tag;
  logic        xfer_write;
  logic [31:2] xfer_address;
  logic [31:0] xfer_wdata;
  logic [3:0]  xfer_wstrb;
  logic        bus_done;
  logic        bus_done_enable;
  logic        bus_tag;
  logic        bus_idle;
  logic [31:0] bus_rdata;

  cpu_cache_controller #(
    .WAYS         (WAYS),
    .SETS         (SETS),
    .TAGS_IN_SRAM (TAGS_IN_SRAM)
  ) u_cache_controller (
    .clock                     (core_clock),
    .reset_n                   (core_reset_n),
    .bus_clock_high            (u_bus_divider),
    .lookup_enable             (lookup_enable),
    .lookup_address            (lookup_address),
    .store_write               (store_write),
    .store_way                 (store_way),
    .store_address             (store_address),
    .store_data                (store_data),
    .store_mask                (store_mask),
    .capture                   (writeback_advance),
    .request                   (memory_request),
    .request_fetch             (memory_request_fetch),
    .request_store             (memory_request_store),
    .request_uncached          (memory_request_uncached),
    .request_address           (memory_request_address),
    .request_data              (store_data),
    .request_mask              (store_mask),
    .done                      (memory_done),
    .load_data                 (memory_load_data),
    .ready                     (memory_ready),
    .dcache_way_valid          (dcache_way_valid),
    .dcache_way_dirty          (dcache_way_dirty),
    .dcache_way_tag            (dcache_way_tag),
    .dcache_way_data           (dcache_way_data),
    .dcache_read_enable        (dcache_read_enable),
    .dcache_read_address       (dcache_read_address),
    .dcache_data_write_enable  (dcache_data_write_enable),
    .dcache_data_write_ways    (dcache_data_write_ways),
    .dcache_data_write_address (dcache_data_write_address),
    .dcache_data_write_data    (dcache_data_write_data),
    .dcache_data_write_mask    (dcache_data_write_mask),
    .dcache_tag_write_enable   (dcache_tag_write_enable),
    .dcache_tag_write_ways     (dcache_tag_write_ways),
    .dcache_tag_write_address  (dcache_tag_write_address),
    .dcache_tag_write_valid    (dcache_tag_write_valid),
    .dcache_tag_write_dirty    (dcache_tag_write_dirty),
    .icache_data_write_enable  (icache_data_write_enable),
    .icache_data_write_ways    (icache_data_write_ways),
    .icache_data_write_address (icache_data_write_address),
    .icache_data_write_data    (icache_data_write_data),
    .icache_tag_write_enable   (icache_tag_write_enable),
    .icache_tag_write_ways     (icache_tag_write_ways),
    .icache_tag_write_address  (icache_tag_write_address),
    .icache_tag_write_valid    (icache_tag_write_valid),
    .xfer_valid                (xfer_valid),
    .xfer_tag                  (xfer_tag),
    .xfer_write                (xfer_write),
    .xfer_address              (xfer_address),
    .xfer_wdata                (xfer_wdata),
    .xfer_wstrb                (xfer_wstrb),
    .bus_done                  (bus_done),
    .bus_done_enable           (bus_done_enable),
    .bus_tag                   (bus_tag),
    .bus_idle                  (bus_idle),
    .bus_rdata                 (bus_rdata)
  );

  // bus domain
  cpu_bus_interface u_bus_interface (
    .bus_clock    (bus_clock),
    .bus_reset_n  (bus_reset_n),
    .core_clock   (core_clock),
    .xfer_valid   (xfer_valid),
    .xfer_tag     (xfer_tag),
    .xfer_write   (xfer_write),
    .xfer_address (xfer_address),
    .xfer_wdata   (xfer_wdata),
    .xfer_wstrb   (xfer_wstrb),
    .bus_done     (bus_done),
    .bus_done_enable (bus_done_enable),
    .bus_tag      (bus_tag),
    .bus_idle     (bus_idle),
    .bus_rdata    (bus_rdata),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_wstrb    (req_wstrb),
    .resp_valid   (resp_valid),
    .resp_ready   (resp_ready),
    .resp_rdata   (resp_rdata)
  );

endmodule
