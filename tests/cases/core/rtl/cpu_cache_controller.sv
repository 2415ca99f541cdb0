`timescale 1ns/1ps

module cpu_cache_controller #(
  parameter int WAYS         = 2,
  parameter int SETS         = 256,
  parameter bit TAGS_IN_SRAM = 1'b1,
  localparam int INDEX_BITS  = $clog2(SETS),
  localparam int TAG_BITS    = 27 - INDEX_BITS
) (
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic                     bus_clock_high,

  // pipeline lookups and store hits
  input  logic                     lookup_enable,
  input  logic [31:0]              lookup_address,
  input  logic                     store_write,
  input  logic                     store_way,
  input  logic [31:0]              store_address,
  input  logic [31:0]              store_data,
  input  logic [3:0]               store_mask,

  // requests from the writeback stage, held until done
  input  logic                     capture,
  input  logic                     request,
  input  logic                     request_fetch,
  input  logic                     request_store,
  input  logic                     request_uncached,
  input  logic [31:0]              request_address,
  input  logic [31:0]              request_data,
  input  logic [3:0]               request_mask,
  output logic                     done,
  output logic [31:0]              load_data,
  output logic                     ready,

  // data cache
  input  logic [WAYS-1:0]          dcache_way_valid,
  input  logic [WAYS-1:0]          dcache_way_dirty,
  input  logic [WAYS*TAG_BITS-1:0] dcache_way_tag,
  input  logic [WAYS*32-1:0]       dcache_way_data,
  output logic                     dcache_read_enable,
  output logic [31:0]              dcache_read_address,
  output logic                     dcache_data_write_enable,
  output logic [WAYS-1:0]          dcache_data_write_ways,
  output logic [31:0]              dcache_data_write_address,
  output logic [31:0]              dcache_data_write_data,
  output logic [3:0]               dcache_data_write_mask,
  output logic                     dcache_tag_write_enable,
  output logic [WAYS-1:0]          dcache_tag_write_ways,
  output logic [31:0]              dcache_tag_write_address,
  output logic                     dcache_tag_write_valid,
  output logic                     dcache_tag_write_dirty,

  // instruction cache
  output logic                     icache_data_write_enable,
  output logic [WAYS-1:0]          icache_data_write_ways,
  output logic [31:0]              icache_data_write_address,
  output logic [31:0]              icache_data_write_data,
  output logic                     icache_tag_write_enable,
  output logic [WAYS-1:0]          icache_tag_write_ways,
  output logic [31:0]              icache_tag_write_address,
  output logic                     icache_tag_write_valid,

  // transfer handshake with the bus domain
  output logic                     xfer_valid,
  output logic                     xfer_tag,
  output logic                     xfer_write,
  output logic [31:2]              xfer_address,
  output logic [31:0]              xfer_wdata,
  output logic [3:0]               xfer_wstrb,
  input  logic                     bus_done,
  input  logic                     bus_done_enable,
  input  logic                     bus_tag,
  input  logic                     bus_idle,
  input  logic [31:0]              bus_rdata
);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] SWEEP  = 2'd1;
  localparam logic [1:0] ACTIVE = 2'd2;
  localparam logic [1:0] FINISH = 2'd3;

  logic [1:0]            state;
  logic [INDEX_BITS-1:0] sweep_index;
  logic [7:0]            lfsr;
  logic [3:0]            beat;
  logic                  victim_way;
  logic                  writeback;
  logic [TAG_BITS-1:0]   victim_tag;

  // lookup result of the instruction now in writeback
  logic [WAYS-1:0]          captured_valid;
  logic [WAYS-1:0]          captured_dirty;
  logic [WAYS*TAG_BITS-1:0] captured_tag;

  always_ff @(posedge clock)
    if (capture) begin
      captured_valid <= dcache_way_valid;
      captured_dirty <= dcache_way_dirty;
      captured_tag   <= dcache_way_tag;
    end

  // victim choice: an invalid way first, else the lfsr; the I$ takes the lfsr alone
  logic next_victim;
  logic next_writeback;

  always_comb begin
    next_victim = 1'b0;
    if (WAYS > 1) begin
      if (request_fetch || (captured_valid[0] && captured_valid[WAYS-1]))
        next_victim = lfsr[0];
      else
        next_victim = captured_valid[0];
    end
    next_writeback = !request_fetch && !request_uncached
                     && captured_valid[next_victim] && captured_dirty[next_victim];
  end

  // transfer sequencing
  logic       bus_arrived;
  logic       bus_complete;
  logic       arrive;
  logic       move;
  logic [3:0] beat_count;
  logic       all_issued;
  logic [2:0] response_beat;
  logic       response_refill;
  logic [1:0] response_word;
  logic       issue_writeback;
  logic       refill_write;
  logic       refill_finish;
  logic       sweeping;

  // A completion arrives when the bus interface reports the transfer's tag done. The sequencer
  // takes it only with bus_done_enable (see cpu_bus_interface); a refill word and the line's tag are
  // written to the arrays as they arrive, and written again when a transfer discarded by a bus reset
  // is issued again, before the controller finishes, so that enable stays off the paths to the
  // arrays.
  assign bus_arrived     = xfer_valid && bus_done && bus_tag == xfer_tag;
  assign bus_complete    = bus_arrived && bus_done_enable;
  assign arrive          = state == ACTIVE && bus_clock_high && bus_arrived;
  assign move            = state == ACTIVE && bus_clock_high && (xfer_valid ? bus_complete : bus_idle);
  assign beat_count      = request_uncached ? 4'd1 : (writeback ? 4'd8 : 4'd4);
  assign all_issued      = beat == beat_count;
  assign response_beat   = beat[2:0] - 3'd1;
  assign response_word   = response_beat[1:0];
  assign response_refill = !request_uncached && !(writeback && !response_beat[2]);
  assign issue_writeback = writeback && !beat[2];
  assign refill_write    = arrive && response_refill;
  assign refill_finish   = arrive && all_issued && !request_uncached;
  assign sweeping        = state == SWEEP;

  logic [31:4] victim_line;

  always_comb begin
    victim_line = '0;
    victim_line[30:31-TAG_BITS] = victim_tag;
    victim_line[INDEX_BITS+3:4] = request_address[INDEX_BITS+3:4];
  end

  logic [WAYS-1:0] victim_ways;
  logic [WAYS-1:0] store_ways;

  always_comb
    for (int way = 0; way < WAYS; way++) begin
      victim_ways[way] = {31'b0, victim_way} == way;
      store_ways[way]  = {31'b0, store_way} == way;
    end

  // next transfer, registers change only in cycles where bus_clock is high
  logic        xfer_valid_next;
  logic        xfer_tag_next;
  logic        xfer_write_next;
  logic [31:2] xfer_address_next;
  logic [31:0] xfer_wdata_next;
  logic [3:0]  xfer_wstrb_next;

  always_comb begin
    xfer_valid_next   = xfer_valid;
    xfer_tag_next     = xfer_tag;
    xfer_write_next   = xfer_write;
    xfer_address_next = xfer_address;
    xfer_wdata_next   = xfer_wdata;
    xfer_wstrb_next   = xfer_wstrb;
    if (move) begin
      if (all_issued)
        xfer_valid_next = 1'b0;
      else begin
        xfer_valid_next = 1'b1;
        xfer_tag_next   = !xfer_tag;
        if (request_uncached) begin
          xfer_write_next   = request_store;
          xfer_address_next = request_address[31:2];
          xfer_wdata_next   = request_data;
          xfer_wstrb_next   = request_store ? request_mask : 4'b0;
        end else if (issue_writeback) begin
          xfer_write_next   = 1'b1;
          xfer_address_next = {victim_line[31:4], beat[1:0]};
          xfer_wdata_next   = dcache_way_data[32*victim_way +: 32];
          xfer_wstrb_next   = 4'b1111;
        end else begin
          xfer_write_next   = 1'b0;
          xfer_address_next = {request_address[31:4], beat[1:0]};
          xfer_wstrb_next   = 4'b0;
        end
      end
    end
    // the reset clears the transfer at such an edge too, and so does a controller that is not
    // active, which covers a reset seen by the sequencer but not here
    if (bus_clock_high && (!reset_n || state != ACTIVE)) begin
      xfer_valid_next = 1'b0;
      xfer_tag_next   = 1'b0;
    end
  end

  // no asynchronous reset: the bus domain must never see these registers change between the
  // edges above, also when reset_n falls
  always_ff @(posedge clock) begin
    xfer_valid   <= xfer_valid_next;
    xfer_tag     <= xfer_tag_next;
    xfer_write   <= xfer_write_next;
    xfer_address <= xfer_address_next;
    xfer_wdata   <= xfer_wdata_next;
    xfer_wstrb   <= xfer_wstrb_next;
  end

  // the bus domain samples these registers where bus_clock rises, so they may change
  // only at the other core edges, which the SDC relies on; case equality lets unknown
  // write data pass
  always_ff @(posedge clock)
    if (!bus_clock_high)
      assert ({xfer_valid_next, xfer_tag_next, xfer_write_next, xfer_address_next, xfer_wdata_next, xfer_wstrb_next}
              === {xfer_valid, xfer_tag, xfer_write, xfer_address, xfer_wdata, xfer_wstrb});

  // control
  // The sequencer (state, beat) feeds the next values of the transfer registers, so it resets at
  // core edges: an asynchronous clear could change them within the setup window of the edge at
  // which the transfer registers load.
  always_ff @(posedge clock)
    if (!reset_n) begin
      state <= TAGS_IN_SRAM ? SWEEP : IDLE;
      beat  <= '0;
    end else
      case (state)
        SWEEP:
          if (sweep_index == INDEX_BITS'(SETS - 1))
            state <= IDLE;
        IDLE:
          // leave idle at the end of a bus_clock high cycle, so the first write-back word
          // is read in the low cycle before the bus interface needs it
          if (request && bus_clock_high) begin
            state <= ACTIVE;
            beat  <= '0;
          end
        ACTIVE:
          if (move) begin
            if (all_issued)
              state <= FINISH;
            else
              beat <= beat + 4'd1;
          end
        default:
          state <= IDLE;
      endcase

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      sweep_index <= '0;
      lfsr        <= 8'h01;
    end else begin
      if (state == SWEEP)
        sweep_index <= sweep_index + 1'b1;
      if (state == IDLE && request && bus_clock_high && !request_uncached)
        lfsr <= {lfsr[6:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]};
    end

  always_ff @(posedge clock) begin
    if (state == IDLE && request && bus_clock_high) begin
      victim_way <= next_victim;
      writeback  <= next_writeback;
      victim_tag <= captured_tag[TAG_BITS*next_victim +: TAG_BITS];
    end
    if (move && xfer_valid && !request_store && (request_uncached || (response_refill && response_word == request_address[3:2])))
      load_data <= bus_rdata;
  end

  assign done  = state == FINISH;
  assign ready = !sweeping;

  // store data merged into its word as the line arrives
  logic [31:0] refill_data;

  always_comb
    for (int byte_lane = 0; byte_lane < 4; byte_lane++)
      refill_data[8*byte_lane +: 8] = (request_store && response_word == request_address[3:2] && request_mask[byte_lane])
                                      ? request_data[8*byte_lane +: 8] : bus_rdata[8*byte_lane +: 8];

  // data cache ports
  assign dcache_read_enable  = (state == ACTIVE) ? issue_writeback : lookup_enable;
  assign dcache_read_address = (state == ACTIVE) ? {victim_line[31:4], beat[1:0], 2'b00} : lookup_address;

  assign dcache_data_write_enable  = (refill_write && !request_fetch) || store_write;
  assign dcache_data_write_ways    = refill_write ? victim_ways : store_ways;
  assign dcache_data_write_address = refill_write ? {request_address[31:4], response_word, 2'b00} : store_address;
  assign dcache_data_write_data    = refill_write ? refill_data : store_data;
  assign dcache_data_write_mask    = refill_write ? 4'b1111 : store_mask;

  assign dcache_tag_write_enable  = sweeping || (refill_finish && !request_fetch) || store_write;
  assign dcache_tag_write_ways    = sweeping ? '1 : (refill_finish ? victim_ways : store_ways);
  assign dcache_tag_write_address = sweeping ? {{(28-INDEX_BITS){1'b0}}, sweep_index, 4'b0000}
                                  : (refill_finish ? request_address : store_address);
  assign dcache_tag_write_valid   = !sweeping;
  assign dcache_tag_write_dirty   = refill_finish ? request_store : store_write;

  // instruction cache ports
  assign icache_data_write_enable  = refill_write && request_fetch;
  assign icache_data_write_ways    = victim_ways;
  assign icache_data_write_address = {request_address[31:4], response_word, 2'b00};
  assign icache_data_write_data    = bus_rdata;

  assign icache_tag_write_enable  = sweeping || (refill_finish && request_fetch);
  assign icache_tag_write_ways    = sweeping ? '1 : victim_ways;
  assign icache_tag_write_address = sweeping ? {{(28-INDEX_BITS){1'b0}}, sweep_index, 4'b0000} : request_address;
  assign icache_tag_write_valid   = !sweeping;

endmodule
