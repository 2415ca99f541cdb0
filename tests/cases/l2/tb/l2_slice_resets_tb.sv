`timescale 1ns/1ps

module l2_slice_resets_tb;

  localparam int ID_BITS = 4;
  localparam int REQUESTS = 256;
  localparam int TRIALS = 1024;

  logic clk_func = 1'b0;
  logic rst_n = 1'b1;
  logic mem_rst_n = 1'b1;

  logic               req_valid = 1'b0;
  wire                req_ready;
  logic               req_write = 1'b0;
  logic [ID_BITS-1:0] req_id = '0;
  logic [31:4]        req_addr = '0;
  logic [127:0]       req_wdata = '0;
  logic [15:0]        req_wstrb = '0;
  wire                resp_valid;
  wire [ID_BITS-1:0]  resp_id;
  wire [1:0]          resp_status;
  wire [127:0]        resp_rdata;

  wire                mem_clk;
  wire                mem_req_valid;
  logic               mem_req_ready = 1'b0;
  wire                mem_req_write;
  wire [31:3]         mem_req_addr;
  wire [63:0]         mem_req_wdata;
  wire                mem_req_poison;
  logic               mem_resp_valid = 1'b0;
  wire                mem_resp_ready;
  logic [63:0]        mem_resp_rdata = '0;

  l2_slice dut (
    .clk_func       (clk_func),
    .clk_test       (1'b0),
    .test_mode      (1'b0),
    .rst_n          (rst_n),
    .mem_rst_n      (mem_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_write      (req_write),
    .req_id         (req_id),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .resp_valid     (resp_valid),
    .resp_ready     (1'b1),
    .resp_id        (resp_id),
    .resp_status    (resp_status),
    .resp_rdata     (resp_rdata),
    .mem_clk        (mem_clk),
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

  // settings
  string requests = "";
  string plan = "";
  int hold_cycles = 6;
  real period_ns = 10.0;
  int watchdog_cycles = 6000;
  bit asynchronous_reset = 1'b0;

  // request list
  int request_count = 0;
  logic         list_write [REQUESTS];
  logic [31:4]  list_addr [REQUESTS];
  logic [127:0] list_wdata [REQUESTS];
  logic [15:0]  list_wstrb [REQUESTS];

  // trials, one reset each: kind 0 none, 1 rst_n, 2 mem_rst_n, at a time from the trial's start
  int trial_count = 0;
  int trial_kind [TRIALS];
  longint trial_at_ps [TRIALS];

  int errors = 0;
  bit armed = 1'b0;
  bit issuing = 1'b0;
  int issued = 0;
  int answered = 0;
  longint trial_start_ps = 0;
  longint l2_cycles = 0;
  longint cycles_at_release = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0) - trial_start_ps;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("error %0d %s", now_ps(), message);
  endfunction

  initial begin : setup
    int file;
    int kind;
    longint at_ps;
    logic write;
    logic [31:4] address;
    logic [127:0] data;
    logic [15:0] strobes;
    void'($value$plusargs("requests=%s", requests));
    void'($value$plusargs("plan=%s", plan));
    void'($value$plusargs("hold=%d", hold_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    asynchronous_reset = $test$plusargs("asynchronous_reset");
    if (requests == "" || plan == "") begin
      $display("BENCH FAIL: +requests and +plan are needed");
      $finish;
    end
    file = $fopen(requests, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot read %s", requests);
      $finish;
    end
    while ($fscanf(file, "%h %h %h %h\n", write, address, data, strobes) == 4 && request_count < REQUESTS) begin
      list_write[request_count] = write;
      list_addr[request_count] = address;
      list_wdata[request_count] = data;
      list_wstrb[request_count] = strobes;
      request_count++;
    end
    $fclose(file);
    file = $fopen(plan, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot read %s", plan);
      $finish;
    end
    while ($fscanf(file, "%d %d\n", kind, at_ps) == 2 && trial_count < TRIALS) begin
      trial_kind[trial_count] = kind;
      trial_at_ps[trial_count] = at_ps;
      trial_count++;
    end
    $fclose(file);
    if (request_count == 0 || trial_count == 0) begin
      $display("BENCH FAIL: no request in %s or no trial in %s", requests, plan);
      $finish;
    end
    fork
      forever #(period_ns / 2.0) clk_func = ~clk_func;
    join_none
  end

  // Requester and responder at rising edges of the l2 clock, which see the slice's outputs as they
  // were before the edge. Requests go out in list order, and an l2 reset starts the list again.
  always @(posedge clk_func) begin : request_port
    l2_cycles++;
    if (armed) begin
      if ((^{req_ready, resp_valid}) === 1'bx)
        fail("req_ready or resp_valid unknown");
      if (resp_valid === 1'b1) begin
        $display("response %0d %h %h %h", now_ps(), resp_id, resp_status, resp_rdata);
        answered++;
      end
      if (req_valid && req_ready === 1'b1)
        issued++;
    end
    if (issuing && issued < request_count) begin
      req_valid <= 1'b1;
      req_write <= list_write[issued];
      req_id    <= ID_BITS'(issued);
      req_addr  <= list_addr[issued];
      req_wdata <= list_wdata[issued];
      req_wstrb <= list_wstrb[issued];
    end else
      req_valid <= 1'b0;
  end

  // memory: every request is taken at once and answered at the next rising edge of mem_clk. Its
  // outputs change only just after rising edges, and it resets at an edge where mem_rst_n is low.
  // With +asynchronous_reset it also resets 1 ps after mem_rst_n falls (below). Written words are
  // kept for address bits 16:3 only, which covers tags 0 to 15.
  logic [63:0] memory [0:16383];
  bit          written [0:16383];
  bit outstanding = 1'b0;

  function automatic logic [63:0] memory_word(input logic [31:3] word);
    return written[word[16:3]] ? memory[word[16:3]] : {word ^ 29'h0a5a_5a5a, 3'b101, ~word, 3'b010};
  endfunction

  always @(posedge mem_clk) begin : memory_port
    logic [63:0] data;
    if (!mem_rst_n) begin
      mem_req_ready <= 1'b0;
      mem_resp_valid <= 1'b0;
      outstanding = 1'b0;
    end else if (armed) begin
      if ((^{mem_req_valid, mem_resp_ready}) === 1'bx)
        fail("mem_req_valid or mem_resp_ready unknown");
      if (mem_resp_valid && mem_resp_ready === 1'b1)
        outstanding = 1'b0;
      if (mem_req_valid === 1'b1 && mem_req_ready) begin
        if ((^{mem_req_write, mem_req_addr, mem_req_poison}) === 1'bx || mem_req_write === 1'b1 && (^mem_req_wdata) === 1'bx)
          fail("memory request with an unknown field");
        if (outstanding)
          fail($sformatf("memory request to %h while a response is outstanding", {mem_req_addr, 3'b000}));
        $display("take %0d %b %h %h %b", now_ps(), mem_req_write, mem_req_addr, mem_req_wdata, mem_req_poison);
        data = 64'h0;
        if (mem_req_addr[31:17] != 0)
          fail($sformatf("memory request to %h, beyond the bench's memory", {mem_req_addr, 3'b000}));
        if (mem_req_write === 1'b1) begin
          memory[mem_req_addr[16:3]] = mem_req_wdata;
          written[mem_req_addr[16:3]] = 1'b1;
        end else
          data = memory_word(mem_req_addr);
        outstanding = 1'b1;
        mem_resp_rdata <= data;
      end
      mem_resp_valid <= outstanding;
      mem_req_ready <= 1'b1;
    end
  end

  // The response is dropped at once and its data inverted, so that a bit which the slice takes after
  // the reset never matches the response, whatever its enable.
  always @(negedge mem_rst_n) begin : memory_reset
    if (asynchronous_reset) begin
      #0.001;
      mem_req_ready = 1'b0;
      mem_resp_valid = 1'b0;
      mem_resp_rdata = ~mem_resp_rdata;
      outstanding = 1'b0;
    end
  end

  // Each trial starts at a rising edge of mem_clk, so every trial sees the same clock phases, and
  // applies both resets before the list runs again on a fresh memory.
  task automatic run_trial(input int number);
    longint finished_ps;
    @(posedge mem_clk);
    trial_start_ps = longint'($realtime * 1000.0);
    $display("trial %0d %0d %0d", number, trial_kind[number], trial_at_ps[number]);
    errors = 0;
    armed = 1'b0;
    issuing = 1'b0;
    for (int index = 0; index < 16384; index++) written[index] = 1'b0;

    // The netlist's own task gives every flip-flop a new random value and every macro unknown
    // contents, so that nothing left by an earlier trial can stand in for a transfer or a write
    // that did not happen. Its seed depends on the reset time alone, so a trial repeats alone.
    #1;
    dut.skew_start(32'(trial_at_ps[number]));
    #(0.3 * period_ns - 1.0);
    rst_n = 1'b0;
    mem_rst_n = 1'b0;
    repeat (4) @(posedge clk_func);
    armed = 1'b1;
    repeat (4) @(posedge clk_func);
    #(0.4 * period_ns);
    mem_rst_n = 1'b1;
    repeat (2) @(posedge clk_func);
    #(0.6 * period_ns);
    rst_n = 1'b1;
    issued = 0;
    answered = 0;
    issuing = 1'b1;
    cycles_at_release = l2_cycles;

    fork
      if (trial_kind[number] != 0) begin
        #((trial_at_ps[number] - now_ps()) / 1000.0);
        $display("reset %0d", now_ps());
        if (trial_kind[number] == 1) begin
          rst_n = 1'b0;
          issuing = 1'b0;
        end else
          mem_rst_n = 1'b0;
        repeat (2 * hold_cycles) @(posedge clk_func);
        #(0.5 * period_ns);
        $display("release %0d", now_ps());
        if (trial_kind[number] == 1) begin
          rst_n = 1'b1;
          issued = 0;
          answered = 0;
          issuing = 1'b1;
          cycles_at_release = l2_cycles;
        end else
          mem_rst_n = 1'b1;
      end
    join_none

    // the list is done when every request is answered after the reset, and the memory port is quiet
    finished_ps = -1;
    while (finished_ps < 0) begin
      @(posedge clk_func);
      if (answered == request_count && issuing && !mem_req_valid && !mem_resp_ready &&
          (trial_kind[number] == 0 || now_ps() > trial_at_ps[number] + 2 * hold_cycles * 1000 * period_ns))
        finished_ps = now_ps();
      else if (l2_cycles - cycles_at_release > longint'(watchdog_cycles)) begin
        fail($sformatf("watchdog: %0d of %0d responses %0d l2 cycles after rst_n release", answered,
                       request_count, watchdog_cycles));
        break;
      end
    end
    disable fork;
    if (finished_ps >= 0) begin
      $display("halted %0d", finished_ps);
      repeat (16) begin
        @(posedge clk_func);
        if (resp_valid !== 1'b0) fail("response without a request");
        if (mem_req_valid !== 1'b0) fail("memory request after the last response");
      end
    end
    $display("done %0d errors %0d", number, errors);
    issuing = 1'b0;
    rst_n = 1'b1;
    mem_rst_n = 1'b1;
  endtask

  initial begin : trials
    wait (trial_count > 0);
    for (int number = 0; number < trial_count; number++) run_trial(number);
    $display("BENCH END %0d trials", trial_count);
    $finish;
  end

endmodule
