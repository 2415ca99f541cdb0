`timescale 1ns/1ps

module l2_controller #(
  parameter int ID_BITS = 4
) (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               memory_clock_high,

  // request queue head
  input  logic               queue_empty,
  input  logic               head_write,
  input  logic [ID_BITS-1:0] head_id,
  input  logic [31:4]        head_address,
  input  logic [127:0]       head_wdata,
  input  logic [15:0]        head_wstrb,
  output logic               queue_pop,

  // response queue
  input  logic               response_full,
  output logic               response_push,
  output logic [ID_BITS+129:0] response_entry,

  // arrays
  output logic               array_read,
  output logic [8:0]         data_address,
  output logic [7:0]         data_write,
  output logic [63:0]        write_low,
  output logic [63:0]        write_high,
  output logic [7:0]         check_low,
  output logic [7:0]         check_high,
  output logic [7:0]         tag_address,
  output logic [3:0]         tag_write,
  output logic [20:0]        tag_entry,
  output logic               lru_write,
  output logic [2:0]         lru_entry,
  input  logic [511:0]       read_data,
  input  logic [63:0]        read_check,
  input  logic [83:0]        read_tags,
  input  logic [2:0]         read_lru,

  // transfer to the memory domain
  output logic               xfer_valid,
  output logic               xfer_tag,
  output logic               xfer_write,
  output logic [31:3]        xfer_address,
  output logic [63:0]        xfer_wdata,
  output logic               xfer_poison,
  input  logic               memory_done,
  input  logic               memory_done_enable,
  input  logic               memory_tag,
  input  logic               memory_idle,
  input  logic [63:0]        memory_rdata
);

  localparam logic [1:0] STATUS_OK            = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED     = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;

  typedef enum logic [2:0] {SWEEP, IDLE, LOOKUP, RESOLVE, VICTIM, TRANSFER, FILL_TAG} state_t;

  state_t state;

  logic [18:0] head_tag;
  logic [7:0]  head_set;
  logic        head_beat;

  assign head_tag  = head_address[31:13];
  assign head_set  = head_address[12:5];
  assign head_beat = head_address[4];

  // tag compare
  logic [3:0]  way_valid;
  logic [3:0]  way_dirty;
  logic [3:0]  way_hit;
  logic [18:0] way_tag [4];

  always_comb
    for (int way = 0; way < 4; way++) begin
      way_tag[way]   = read_tags[21*way +: 19];
      way_dirty[way] = read_tags[21*way + 19];
      way_valid[way] = read_tags[21*way + 20];
      way_hit[way]   = way_valid[way] && way_tag[way] == head_tag;
    end

  logic [1:0] hit_way;
  logic [1:0] victim_way;
  logic [1:0] select_way;

  always_comb begin
    hit_way = 2'd0;
    for (int way = 3; way >= 0; way--)
      if (way_hit[way])
        hit_way = 2'(way);
  end

  assign select_way = state == VICTIM ? victim_way : hit_way;

  // Every word read is decoded, so that correction runs beside the tag compare and only the way select follows it.
  logic [63:0] corrected [8];
  logic [7:0]  word_single;
  logic [7:0]  word_double;

  for (genvar word = 0; word < 8; word++) begin : decode
    l2_ecc_decode u_decode (
      .data         (read_data[64*word +: 64]),
      .check        (read_check[8*word +: 8]),
      .corrected    (corrected[word]),
      .single_error (word_single[word]),
      .double_error (word_double[word])
    );
  end

  logic [127:0] select_data;
  logic [1:0]   select_single;
  logic [1:0]   select_double;

  assign select_data   = {corrected[2*select_way + 1], corrected[2*select_way]};
  assign select_single = {word_single[2*select_way + 1], word_single[2*select_way]};
  assign select_double = {word_double[2*select_way + 1], word_double[2*select_way]};

  // pseudo-LRU, one tree of three bits a set: bit 0 points to the older pair, bits 1 and 2 to the older way in it
  logic [1:0] lru_way;
  logic [1:0] next_victim;

  assign lru_way = {read_lru[0], read_lru[0] ? read_lru[2] : read_lru[1]};

  always_comb begin
    next_victim = lru_way;
    for (int way = 3; way >= 0; way--)
      if (!way_valid[way])
        next_victim = 2'(way);
  end

  // lookup result
  logic         hit;
  logic [1:0]   lookup_way;
  logic [127:0] lookup_data;
  logic [1:0]   lookup_single;
  logic [1:0]   lookup_double;
  logic         writeback;
  logic [18:0]  victim_tag;
  logic [18:0]  miss_tag;
  logic [7:0]   miss_set;
  logic [2:0]   lookup_lru;

  always_ff @(posedge clock)
    if (state == LOOKUP) begin
      hit           <= |way_hit;
      lookup_lru    <= read_lru;
      lookup_way    <= hit_way;
      lookup_data   <= select_data;
      lookup_single <= select_single;
      lookup_double <= select_double;
      victim_way    <= next_victim;
      writeback     <= way_valid[next_victim] && way_dirty[next_victim];
      victim_tag    <= way_tag[next_victim];
      // the line's address for the transfer: the queue head moves at once when the l2 reset clears
      // the queue, and the transfer registers must not see that between edges
      miss_tag      <= head_tag;
      miss_set      <= head_set;
    end

  // hit handling
  logic [1:0]   strobe_any;
  logic [1:0]   strobe_partial;
  logic         drop;
  logic [1:0]   write_half;
  logic [127:0] merged;
  logic [1:0]   status;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      strobe_any[half]     = head_write && |head_wstrb[8*half +: 8];
      strobe_partial[half] = strobe_any[half] && !(&head_wstrb[8*half +: 8]);
    end
    for (int lane = 0; lane < 16; lane++)
      merged[8*lane +: 8] = (head_write && head_wstrb[lane]) ? head_wdata[8*lane +: 8] : lookup_data[8*lane +: 8];

    // A partial write into a word that can't be corrected is dropped whole, so that the word stays marked bad.
    // Corrected single-bit errors are written back, by reads as well.
    drop       = |(strobe_partial & lookup_double);
    write_half = drop ? 2'b00 : (strobe_any | lookup_single);

    if (drop || (!head_write && |lookup_double))
      status = STATUS_UNCORRECTABLE;
    else if (|lookup_single)
      status = STATUS_CORRECTED;
    else
      status = STATUS_OK;
  end

  logic resolve_hit;

  assign resolve_hit    = state == RESOLVE && hit;
  assign queue_pop      = resolve_hit;
  assign response_push  = resolve_hit;
  assign response_entry = {head_id, status, lookup_data};

  // transfer sequencing: on a dirty victim, four write-back beats, then four refill beats
  logic [3:0]   beat;
  logic [3:0]   beat_count;
  logic         all_issued;
  logic [3:0]   response_beat;
  logic [1:0]   refill_word;
  logic         memory_arrived;
  logic         memory_complete;
  logic         arrive;
  logic         move;
  logic         refill_write;
  logic [63:0]  line_data [4];
  logic [3:0]   line_poison;

  // A completion arrives when the memory interface reports the transfer's tag done. The sequencer
  // takes it only with memory_done_enable (see l2_memory_interface); a refill word is written to the
  // data array as it arrives, and written again when a transfer discarded by a memory reset is
  // issued again, so that enable stays off the path to the array.
  assign memory_arrived  = xfer_valid && memory_done && memory_tag == xfer_tag;
  assign memory_complete = memory_arrived && memory_done_enable;
  assign arrive          = state == TRANSFER && memory_clock_high && memory_arrived;
  assign move            = state == TRANSFER && memory_clock_high && (xfer_valid ? memory_complete : memory_idle);
  assign beat_count      = writeback ? 4'd8 : 4'd4;
  assign all_issued      = beat == beat_count;
  assign response_beat   = beat - 4'd1;
  assign refill_word     = response_beat[1:0];
  assign refill_write    = arrive && !(writeback && !response_beat[2]);

  // next transfer, registers change only in cycles where memory_clock_high is 1
  logic        xfer_valid_next;
  logic        xfer_tag_next;
  logic        xfer_write_next;
  logic [31:3] xfer_address_next;
  logic [63:0] xfer_wdata_next;
  logic        xfer_poison_next;

  always_comb begin
    xfer_valid_next   = xfer_valid;
    xfer_tag_next     = xfer_tag;
    xfer_write_next   = xfer_write;
    xfer_address_next = xfer_address;
    xfer_wdata_next   = xfer_wdata;
    xfer_poison_next  = xfer_poison;
    if (move) begin
      if (all_issued)
        xfer_valid_next = 1'b0;
      else begin
        xfer_valid_next = 1'b1;
        xfer_tag_next   = !xfer_tag;
        if (writeback && !beat[2]) begin
          xfer_write_next   = 1'b1;
          xfer_address_next = {victim_tag, miss_set, beat[1:0]};
          xfer_wdata_next   = line_data[beat[1:0]];
          xfer_poison_next  = line_poison[beat[1:0]];
        end else begin
          xfer_write_next   = 1'b0;
          xfer_address_next = {miss_tag, miss_set, beat[1:0]};
          xfer_poison_next  = 1'b0;
        end
      end
    end
    // the reset clears the transfer at such an edge too, and so does a controller that is not
    // transferring, which covers a reset seen by the sequencer but not here
    if (memory_clock_high && (!reset_n || state != TRANSFER)) begin
      xfer_valid_next = 1'b0;
      xfer_tag_next   = 1'b0;
    end
  end

  // no asynchronous reset: the memory domain must never see these registers change between the
  // edges above, also when reset_n falls
  always_ff @(posedge clock) begin
    xfer_valid   <= xfer_valid_next;
    xfer_tag     <= xfer_tag_next;
    xfer_write   <= xfer_write_next;
    xfer_address <= xfer_address_next;
    xfer_wdata   <= xfer_wdata_next;
    xfer_poison  <= xfer_poison_next;
  end

  // the memory domain samples these registers where memory_clock rises, so they may change only at the other
  // l2 edges, which the SDC relies on; case equality lets unknown write data pass
  always_ff @(posedge clock)
    if (!memory_clock_high)
      assert ({xfer_valid_next, xfer_tag_next, xfer_write_next, xfer_address_next, xfer_wdata_next, xfer_poison_next}
              === {xfer_valid, xfer_tag, xfer_write, xfer_address, xfer_wdata, xfer_poison});

  // victim line, read and corrected before it is written back
  logic [1:0] victim_step;

  always_ff @(posedge clock)
    if (state == VICTIM && victim_step != 2'd0) begin
      line_data[{victim_step[1], 1'b0}]   <= select_data[63:0];
      line_data[{victim_step[1], 1'b1}]   <= select_data[127:64];
      line_poison[{victim_step[1], 1'b0}] <= select_double[0];
      line_poison[{victim_step[1], 1'b1}] <= select_double[1];
    end

  // control
  // The sequencer (state, victim_step, beat) feeds the next values of the transfer registers, so it
  // resets at l2 edges: an asynchronous clear could change them within the setup window of the edge
  // at which the transfer registers load.
  logic [7:0] sweep_set;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      sweep_set <= '0;
    else if (state == SWEEP)
      sweep_set <= sweep_set + 1'b1;

  always_ff @(posedge clock)
    if (!reset_n) begin
      state       <= SWEEP;
      victim_step <= '0;
      beat        <= '0;
    end else begin
      case (state)
        SWEEP:
          if (sweep_set == 8'd255)
            state <= IDLE;
        IDLE:
          if (!queue_empty && !response_full)
            state <= LOOKUP;
        LOOKUP:
          state <= RESOLVE;
        RESOLVE: begin
          beat        <= '0;
          victim_step <= '0;
          if (hit)
            state <= IDLE;
          else
            state <= writeback ? VICTIM : TRANSFER;
        end
        VICTIM: begin
          victim_step <= victim_step + 1'b1;
          if (victim_step == 2'd2)
            state <= TRANSFER;
        end
        TRANSFER:
          if (move) begin
            if (all_issued)
              state <= FILL_TAG;
            else
              beat <= beat + 4'd1;
          end
        FILL_TAG:
          state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end

  // array ports
  logic [63:0] refill_data;

  assign refill_data = memory_rdata;

  assign array_read   = (state == IDLE && !queue_empty && !response_full) || (state == VICTIM && !victim_step[1]);
  assign data_address = {head_set, state == VICTIM ? victim_step[0] : (state == TRANSFER ? refill_word[1] : head_beat)};

  always_comb begin
    data_write = '0;
    write_low  = refill_write ? refill_data : merged[63:0];
    write_high = refill_write ? refill_data : merged[127:64];
    if (resolve_hit)
      for (int half = 0; half < 2; half++)
        data_write[2*lookup_way + half] = write_half[half];
    if (refill_write)
      data_write[2*victim_way + refill_word[0]] = 1'b1;
  end

  l2_ecc_encode u_encode_low (
    .data  (write_low),
    .check (check_low)
  );

  l2_ecc_encode u_encode_high (
    .data  (write_high),
    .check (check_high)
  );

  assign tag_address = state == SWEEP ? sweep_set : head_set;

  // a hit points the tree away from its way; the sweep clears it with the tags
  assign lru_write = state == SWEEP || resolve_hit;

  always_comb begin
    lru_entry = lookup_lru;
    lru_entry[0] = !lookup_way[1];
    if (lookup_way[1])
      lru_entry[2] = !lookup_way[0];
    else
      lru_entry[1] = !lookup_way[0];
    if (state == SWEEP)
      lru_entry = '0;
  end

  always_comb begin
    tag_write = '0;
    tag_entry = {1'b1, 1'b0, head_tag};
    case (state)
      SWEEP: begin
        tag_write = 4'b1111;
        tag_entry = '0;
      end
      RESOLVE:
        if (hit && head_write && !drop && |strobe_any) begin
          tag_write[lookup_way] = 1'b1;
          tag_entry = {1'b1, 1'b1, head_tag};
        end
      FILL_TAG:
        tag_write[victim_way] = 1'b1;
      default: ;
    endcase
  end

endmodule
