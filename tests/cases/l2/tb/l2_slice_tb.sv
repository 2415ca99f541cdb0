`timescale 1ns/1ps

module l2_slice_tb;

  localparam int QUEUE_DEPTH    = 8;
  localparam int RESPONSE_DEPTH = 2;
  localparam int ID_BITS        = 4;

  localparam logic [1:0] STATUS_OK            = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED     = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;

  // clocks
  real func_period = 10.0;
  real test_period = 13.0;

  logic clk_func = 1'b0;
  logic clk_test = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n = 1'b0;
  logic mem_rst_n = 1'b0;

  always #(func_period / 2) clk_func = !clk_func;
  always #(test_period / 2) clk_test = !clk_test;

  wire l2_clock = test_mode ? clk_test : clk_func;

  // device
  logic               req_valid = 1'b0;
  logic               req_ready;
  logic               req_write = 1'b0;
  logic [ID_BITS-1:0] req_id = '0;
  logic [31:4]        req_addr = '0;
  logic [127:0]       req_wdata = '0;
  logic [15:0]        req_wstrb = '0;
  logic               resp_valid;
  logic               resp_ready = 1'b1;
  logic [ID_BITS-1:0] resp_id;
  logic [1:0]         resp_status;
  logic [127:0]       resp_rdata;

  logic               mem_clk;
  logic               mem_req_valid;
  logic               mem_req_ready = 1'b0;
  logic               mem_req_write;
  logic [31:3]        mem_req_addr;
  logic [63:0]        mem_req_wdata;
  logic               mem_req_poison;
  logic               mem_resp_valid = 1'b0;
  logic               mem_resp_ready;
  logic [63:0]        mem_resp_rdata = '0;

  l2_slice #(
    .QUEUE_DEPTH    (QUEUE_DEPTH),
    .RESPONSE_DEPTH (RESPONSE_DEPTH),
    .ID_BITS        (ID_BITS)
  ) dut (.*);

  // failures
  int errors = 0;
  int checked = 0;

  function automatic void fail(string message);
    errors++;
    $display("%t ERROR %s", $time, message);
    if (errors >= 20) begin
      $display("FAIL: too many errors");
      $finish;
    end
  endfunction

  // reference model: what memory holds for every 64-bit word once the slice is flushed
  function automatic logic [63:0] initial_word(logic [31:3] word);
    return {word ^ 29'h0a5a_5a5a, 3'b101, ~word, 3'b010};
  endfunction

  logic [63:0] memory [logic [31:3]];
  logic [63:0] expected [logic [31:3]];
  bit          poisoned [logic [31:3]];
  bit          flipped [logic [31:3]];

  function automatic logic [63:0] memory_word(logic [31:3] word);
    return memory.exists(word) ? memory[word] : initial_word(word);
  endfunction

  function automatic logic [63:0] expected_word(logic [31:3] word);
    return expected.exists(word) ? expected[word] : initial_word(word);
  endfunction

  // requests in flight, in order
  typedef struct packed {
    logic               write;
    logic [ID_BITS-1:0] id;
    logic [31:4]        address;
    logic [127:0]       wdata;
    logic [15:0]        wstrb;
  } request_t;

  request_t pending [$];
  int       issued = 0;
  int       responses = 0;
  int       corrected_seen = 0;
  int       uncorrectable_seen = 0;
  int       poison_writes = 0;

  // The slice's l2 clock comes through a kit cell, a delta later than the bench's, so the bench samples the ports
  // at the falling edge, where they are settled and hold until the next rising edge takes them.

  // responses, checked against the reference as they are taken, since the slice serves requests in order
  always @(negedge l2_clock)
    if (rst_n && resp_valid && resp_ready) begin
      if (pending.size() == 0)
        fail("response without a request");
      else begin
        request_t request;
        logic [31:3] words [2];
        logic [1:0]  status;
        logic        drop;

        request = pending.pop_front();
        words[0] = {request.address, 1'b0};
        words[1] = {request.address, 1'b1};
        drop = 1'b0;
        status = STATUS_OK;
        for (int half = 0; half < 2; half++) begin
          logic [7:0] strobe;
          strobe = request.wstrb[8*half +: 8];
          if (request.write && strobe != 8'h00 && strobe != 8'hff && poisoned.exists(words[half]))
            drop = 1'b1;
          if (flipped.exists(words[half]))
            status = STATUS_CORRECTED;
        end
        if (drop || (!request.write && (poisoned.exists(words[0]) || poisoned.exists(words[1]))))
          status = STATUS_UNCORRECTABLE;

        if (resp_id !== request.id)
          fail($sformatf("response id %0d, expected %0d", resp_id, request.id));
        if (resp_status !== status)
          fail($sformatf("response status %0d, expected %0d, %s of %h", resp_status, status,
                         request.write ? "write" : "read", {request.address, 4'h0}));
        if (!request.write)
          for (int half = 0; half < 2; half++)
            if (!poisoned.exists(words[half]) && resp_rdata[64*half +: 64] !== expected_word(words[half]))
              fail($sformatf("read of %h: word %0d is %h, expected %h", {request.address, 4'h0}, half,
                             resp_rdata[64*half +: 64], expected_word(words[half])));

        // a single-bit error is written back corrected, a full write repairs an uncorrectable word
        for (int half = 0; half < 2; half++) begin
          flipped.delete(words[half]);
          if (request.write && !drop) begin
            logic [63:0] word;
            word = expected_word(words[half]);
            for (int lane = 0; lane < 8; lane++)
              if (request.wstrb[8*half + lane])
                word[8*lane +: 8] = request.wdata[64*half + 8*lane +: 8];
            expected[words[half]] = word;
            if (request.wstrb[8*half +: 8] == 8'hff)
              poisoned.delete(words[half]);
          end
        end
        if (resp_status == STATUS_CORRECTED)
          corrected_seen++;
        if (resp_status == STATUS_UNCORRECTABLE)
          uncorrectable_seen++;
        responses++;
        checked++;
      end
    end

  // No port may take part in a transfer while the logic behind it is in reset.
  always @(negedge l2_clock)
    if (!dut.l2_reset_n && (req_ready || resp_valid))
      fail("request port active while the l2 domain is in reset");

  always @(posedge mem_clk)
    if (!dut.memory_reset_n && (mem_req_valid || mem_resp_ready))
      fail("memory port active while the memory domain is in reset");

  // memory: takes a request after a random wait, answers after another, and resets with mem_rst_n
  int  memory_wait = 3;
  bit  memory_busy = 1'b0;
  int  memory_countdown = 0;
  int  memory_requests = 0;
  logic [31:3] memory_address;

  always @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      mem_req_ready  <= #1 1'b0;
      mem_resp_valid <= #1 1'b0;
      memory_busy    = 1'b0;
    end else begin
      if (mem_req_valid && mem_req_ready) begin
        memory_requests++;
        memory_address = mem_req_addr;
        if (mem_req_write) begin
          memory[mem_req_addr] = mem_req_wdata;
          if (mem_req_poison) begin
            // A word that can't be corrected leaves marked; it is clean again once it comes back from memory.
            poison_writes++;
            if (!poisoned.exists(mem_req_addr))
              fail($sformatf("write-back of %h marked bad", {mem_req_addr, 3'b0}));
            poisoned.delete(mem_req_addr);
            expected[mem_req_addr] = mem_req_wdata;
          end else if (poisoned.exists(mem_req_addr))
            fail($sformatf("write-back of bad word %h not marked", {mem_req_addr, 3'b0}));
        end
        memory_busy = 1'b1;
        memory_countdown = $urandom_range(memory_wait, 0);
        mem_req_ready <= #1 1'b0;
      end else if (!memory_busy)
        mem_req_ready <= #1 ($urandom_range(memory_wait, 0) == 0);

      if (mem_resp_valid && mem_resp_ready) begin
        mem_resp_valid <= #1 1'b0;
        memory_busy = 1'b0;
      end else if (memory_busy && !mem_resp_valid && !(mem_req_valid && mem_req_ready)) begin
        if (memory_countdown == 0) begin
          mem_resp_valid <= #1 1'b1;
          mem_resp_rdata <= #1 memory_word(memory_address);
        end else
          memory_countdown--;
      end
    end

  // requester
  int next_id = 0;

  task automatic issue(input logic write, input logic [31:4] address, input logic [127:0] wdata,
                       input logic [15:0] wstrb);
    request_t request;
    request.write   = write;
    request.id      = ID_BITS'(next_id++);
    request.address = address;
    request.wdata   = wdata;
    request.wstrb   = write ? wstrb : 16'h0;
    // driven just after a rising edge, never at one
    #1;
    req_valid <= 1'b1;
    req_write <= request.write;
    req_id    <= request.id;
    req_addr  <= request.address;
    req_wdata <= request.wdata;
    req_wstrb <= request.wstrb;
    forever begin
      @(negedge l2_clock);
      if (req_ready) begin
        pending.push_back(request);
        break;
      end
    end
    @(posedge l2_clock);
    issued++;
    #1 req_valid <= 1'b0;
  endtask

  task automatic wait_idle();
    while (pending.size() != 0)
      @(posedge l2_clock);
    repeat (4) @(posedge l2_clock);
    #1;
  endtask

  // a line of the given tag and set, 32 bytes
  function automatic logic [31:4] line_address(int tag, int set, int beat);
    return {19'(tag), 8'(set), 1'(beat)};
  endfunction

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic random_traffic(int count, int sets, int tags);
    for (int index = 0; index < count; index++) begin
      logic [15:0] strobe;
      case ($urandom_range(3, 0))
        0: strobe = 16'hffff;
        1: strobe = 16'h00ff << (8 * $urandom_range(1, 0));
        default: strobe = 16'($urandom);
      endcase
      issue($urandom_range(1, 0), line_address($urandom_range(tags - 1, 0), $urandom_range(sets - 1, 0),
            $urandom_range(1, 0)), random_data(), strobe);
      if ($urandom_range(3, 0) == 0)
        repeat ($urandom_range(6, 1)) @(posedge l2_clock);
    end
  endtask

  // way of a resident line from the tag macros, or -1
  function automatic int find_way(logic [31:4] address);
    logic [47:0] entries [2];
    entries[0] = dut.u_arrays.u_tags01.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address[12:5]];
    entries[1] = dut.u_arrays.u_tags23.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address[12:5]];
    for (int way = 0; way < 4; way++) begin
      logic [20:0] entry;
      entry = entries[way / 2][24 * (way % 2) +: 21];
      if (entry[20] && entry[18:0] == address[31:13])
        return way;
    end
    return -1;
  endfunction

  // flips bits of a resident word in its data macro
  task automatic flip_bits(logic [31:3] word, int first, int second);
    int way;
    logic [8:0] row;
    way = find_way(word[31:4]);
    row = {word[12:5], word[4]};
    if (way < 0) begin
      fail($sformatf("word %h is not resident", {word, 3'b0}));
      return;
    end
    case ({way[1:0], word[3]})
      3'd0: begin
        dut.u_arrays.u_data0_low.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row][first] ^= 1'b1;
        if (second >= 0) dut.u_arrays.u_data0_low.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row][second] ^= 1'b1;
      end
      3'd1: begin
        dut.u_arrays.u_data0_high.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row][first] ^= 1'b1;
        if (second >= 0) dut.u_arrays.u_data0_high.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row][second] ^= 1'b1;
      end
      3'd2: begin
        dut.u_arrays.u_data1_low.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row][first] ^= 1'b1;
        if (second >= 0) dut.u_arrays.u_data1_low.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row][second] ^= 1'b1;
      end
      3'd3: begin
        dut.u_arrays.u_data1_high.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row][first] ^= 1'b1;
        if (second >= 0) dut.u_arrays.u_data1_high.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row][second] ^= 1'b1;
      end
      3'd4: begin
        dut.u_arrays.u_data2_low.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row][first] ^= 1'b1;
        if (second >= 0) dut.u_arrays.u_data2_low.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row][second] ^= 1'b1;
      end
      3'd5: begin
        dut.u_arrays.u_data2_high.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row][first] ^= 1'b1;
        if (second >= 0) dut.u_arrays.u_data2_high.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row][second] ^= 1'b1;
      end
      3'd6: begin
        dut.u_arrays.u_data3_low.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row][first] ^= 1'b1;
        if (second >= 0) dut.u_arrays.u_data3_low.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row][second] ^= 1'b1;
      end
      default: begin
        dut.u_arrays.u_data3_high.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row][first] ^= 1'b1;
        if (second >= 0) dut.u_arrays.u_data3_high.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row][second] ^= 1'b1;
      end
    endcase
    if (second >= 0)
      poisoned[word] = 1'b1;
    else
      flipped[word] = 1'b1;
  endtask

  // resets
  task automatic start_up();
    rst_n = 1'b0;
    mem_rst_n = 1'b0;
    repeat (3) @(posedge l2_clock);
    #3 rst_n = 1'b1;
    mem_rst_n = 1'b1;
    wait (req_ready);
    #1;
  endtask

  // Dirty lines and queued requests are lost with the l2 domain, so memory is what the reference holds afterwards.
  task automatic reset_l2(int low_cycles);
    int edges;
    #3 rst_n = 1'b0;
    pending.delete();
    flipped.delete();
    poisoned.delete();
    req_valid <= 1'b0;
    repeat (low_cycles) @(posedge l2_clock);
    wait (!mem_req_valid && !mem_resp_ready && !memory_busy);
    expected = memory;

    // the next request waits at the port and must be taken in the first cycle the port is out of reset
    @(posedge l2_clock);
    #3 rst_n = 1'b1;
    edges = 0;
    fork
      issue(1'b0, line_address(1, 1, 0), '0, '0);
      do begin
        @(negedge l2_clock);
        edges++;
      end while (!req_ready);
    join
    if (edges != 3)
      fail($sformatf("first request after the l2 reset taken at edge %0d, expected 3", edges));
  endtask

  // The memory is made ready at every edge around the reset, so that the first edge at which the slice offers a
  // transfer again is the one that takes it.
  task automatic reset_memory(int low_cycles);
    bit waiting;
    int edges;
    int saved_wait;
    saved_wait = memory_wait;
    memory_wait = 0;
    @(posedge mem_clk);
    #3 mem_rst_n = 1'b0;
    repeat (low_cycles) @(posedge mem_clk);
    #3 mem_rst_n = 1'b1;

    // a transfer that was waiting starts again, and the memory takes it at the fourth edge after the release
    waiting = dut.u_controller.xfer_valid;
    edges = 0;
    do begin
      @(posedge mem_clk);
      edges++;
    end while (!(mem_req_valid && mem_req_ready) && edges < 20);
    if (waiting && edges != 4)
      fail($sformatf("transfer after the memory reset taken at edge %0d, expected 4", edges));
    if (!waiting)
      fail("no transfer was waiting across the memory reset");
    memory_wait = saved_wait;
  endtask

  // tests
  string test = "all";
  int    seed = 1;

  task automatic basic();
    int transfers_before;
    $display("basic: a miss with refill, then hits");
    transfers_before = memory_requests;
    issue(1'b0, line_address(5, 9, 0), '0, '0);
    wait_idle();
    if (memory_requests - transfers_before != 4)
      fail($sformatf("refill took %0d memory transfers, expected 4", memory_requests - transfers_before));
    transfers_before = memory_requests;
    issue(1'b0, line_address(5, 9, 1), '0, '0);
    issue(1'b1, line_address(5, 9, 0), random_data(), 16'h0ff0);
    issue(1'b0, line_address(5, 9, 0), '0, '0);
    wait_idle();
    if (memory_requests != transfers_before)
      fail("a hit went to memory");

    $display("basic: five lines in one set, with write-backs");
    for (int tag = 0; tag < 6; tag++)
      issue(1'b1, line_address(16 + tag, 9, tag % 2), random_data(), 16'hffff);
    for (int tag = 0; tag < 6; tag++)
      issue(1'b0, line_address(16 + tag, 9, tag % 2), '0, '0);
    wait_idle();

    $display("basic: random traffic");
    random_traffic(400, 4, 8);
    wait_idle();
  endtask

  task automatic ecc();
    logic [31:4] line;
    line = line_address(40, 77, 0);
    $display("ecc: a corrected single-bit error, read and written back");
    issue(1'b0, line, '0, '0);
    wait_idle();
    flip_bits({line, 1'b1}, 37, -1);
    issue(1'b0, line, '0, '0);
    issue(1'b0, line, '0, '0);
    wait_idle();
    flip_bits({line, 1'b0}, 3, -1);
    issue(1'b1, line, random_data(), 16'h00f0);
    issue(1'b0, line, '0, '0);
    wait_idle();

    $display("ecc: a detected double-bit error");
    flip_bits({line, 1'b0}, 5, 60);
    issue(1'b0, line, '0, '0);
    issue(1'b1, line, random_data(), 16'h0003);
    issue(1'b0, line, '0, '0);
    issue(1'b1, line, random_data(), 16'h00ff);
    issue(1'b0, line, '0, '0);
    wait_idle();

    $display("ecc: an uncorrectable word in a dirty line is written back marked");
    issue(1'b1, line, random_data(), 16'hff00);
    wait_idle();
    flip_bits({line, 1'b1}, 0, 63);
    for (int tag = 0; tag < 8; tag++)
      issue(1'b0, line_address(41 + tag, 77, 0), '0, '0);
    wait_idle();
    issue(1'b0, line, '0, '0);
    wait_idle();
    if (poison_writes != 1)
      fail($sformatf("%0d marked write-backs, expected 1", poison_writes));
    if (corrected_seen < 2 || uncorrectable_seen < 3)
      fail($sformatf("%0d corrected and %0d uncorrectable responses", corrected_seen, uncorrectable_seen));
  endtask

  task automatic full_queue();
    $display("queue: responses held until the request queue is full");
    resp_ready <= 1'b0;
    for (int index = 0; index < QUEUE_DEPTH + RESPONSE_DEPTH; index++)
      issue(1'b0, line_address(index % 3, 200 + index % 2, index % 2), '0, '0);

    // the queue holds QUEUE_DEPTH requests behind RESPONSE_DEPTH finished ones and takes no more
    repeat (50) begin
      @(negedge l2_clock);
      if (req_ready)
        fail("the request queue is not full");
    end
    fork
      issue(1'b1, line_address(0, 200, 0), random_data(), 16'hffff);
      begin
        repeat (10) @(posedge l2_clock);
        #1 resp_ready <= 1'b1;
      end
    join
    wait_idle();
  endtask

  // traffic stops just after the trigger, so that no request is driven across a reset
  task automatic traffic_until_write_back();
    fork
      begin
        fork
          random_traffic(200, 2, 12);
        join_none
        wait (mem_req_valid && mem_req_write);
        #2;
        disable fork;
      end
    join
    req_valid <= 1'b0;
  endtask

  task automatic resets();
    $display("resets: the l2 domain alone, during a write-back");
    traffic_until_write_back();
    reset_l2(5);
    wait_idle();
    random_traffic(60, 2, 12);
    wait_idle();

    $display("resets: the memory domain alone, during a write-back and during a refill");
    fork
      random_traffic(60, 2, 12);
      begin
        wait (mem_req_valid && mem_req_write);
        reset_memory(3);
        wait (mem_resp_ready && !mem_req_write);
        reset_memory(2);
      end
    join
    wait_idle();
    random_traffic(60, 2, 12);
    wait_idle();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("test_mode"))
      test_mode = 1'b1;
    void'($urandom(seed));
    $display("test %s, seed %0d, %s clock", test, seed, test_mode ? "test" : "functional");

    start_up();
    if (test == "all" || test == "basic")
      basic();
    if (test == "all" || test == "ecc")
      ecc();
    if (test == "all" || test == "queue")
      full_queue();
    if (test == "all" || test == "resets")
      resets();

    // every line read back once more
    for (int set = 0; set < 256; set += 37)
      for (int tag = 0; tag < 4; tag++)
        issue(1'b0, line_address(tag, set, 0), '0, '0);
    wait_idle();

    if (checked == 0)
      fail("nothing checked");
    if (errors == 0)
      $display("PASS: %0d responses checked, %0d memory transfers, %0d corrected, %0d uncorrectable",
               checked, memory_requests, corrected_seen, uncorrectable_seen);
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
