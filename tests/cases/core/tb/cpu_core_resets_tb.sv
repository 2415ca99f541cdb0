`timescale 1ns/1ps

`ifndef DUT
`define DUT cpu_core_full
`endif

module cpu_core_resets_tb;

  localparam int MEMORY_WORDS = 32768;
  localparam int TRIALS = 1024;

  logic clk_func = 1'b0;
  logic rst_n = 1'b1;
  logic bus_rst_n = 1'b1;
  logic req_ready = 1'b0;
  logic resp_valid = 1'b0;
  logic [31:0] resp_rdata = 32'h0;
  wire bus_clk;
  wire req_valid;
  wire req_write;
  wire [31:0] req_addr;
  wire [31:0] req_wdata;
  wire [3:0] req_wstrb;
  wire resp_ready;
  wire halted;

  `DUT dut (
    .clk_func   (clk_func),
    .clk_test   (1'b0),
    .test_mode  (1'b0),
    .rst_n      (rst_n),
    .bus_rst_n  (bus_rst_n),
    .bus_clk    (bus_clk),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .req_wstrb  (req_wstrb),
    .resp_valid (resp_valid),
    .resp_ready (resp_ready),
    .resp_rdata (resp_rdata),
    .halted     (halted)
  );

  // settings
  string image = "";
  string plan = "";
  int hold_cycles = 6;
  real period_ns = 10.0;
  int watchdog_cycles = 6000;
  bit asynchronous_reset = 1'b0;

  // trials, one reset each: kind 0 none, 1 rst_n, 2 bus_rst_n, at a time from the trial's start
  int trial_count = 0;
  int trial_kind [TRIALS];
  longint trial_at_ps [TRIALS];

  logic [31:0] memory [0:MEMORY_WORDS-1];
  int errors = 0;
  bit armed = 1'b0;
  longint trial_start_ps = 0;
  longint core_cycles = 0;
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
    void'($value$plusargs("image=%s", image));
    void'($value$plusargs("plan=%s", plan));
    void'($value$plusargs("hold=%d", hold_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    asynchronous_reset = $test$plusargs("asynchronous_reset");
    if (image == "" || plan == "") begin
      $display("BENCH FAIL: +image and +plan are needed");
      $finish;
    end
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
    if (trial_count == 0) begin
      $display("BENCH FAIL: no trial in %s", plan);
      $finish;
    end
    fork
      forever #(period_ns / 2.0) clk_func = ~clk_func;
    join_none
  end

  always @(posedge clk_func) begin
    core_cycles++;
    if (armed && halted !== 1'b0 && halted !== 1'b1) fail("halted unknown");
  end

  // device: every request is taken at once and answered at the next rising edge of bus_clk. Its
  // outputs change only just after rising edges, like those of any bus_clk device, and it resets
  // at an edge where bus_rst_n is low. With +asynchronous_reset it also resets 1 ps after bus_rst_n
  // falls (below).
  bit outstanding = 1'b0;

  function automatic logic [31:0] uncached_data(input logic [31:0] address);
    return {address[15:0], ~address[15:0]} ^ 32'h5A5A_0000;
  endfunction

  always @(posedge bus_clk) begin : device
    logic [31:0] data;
    if (!bus_rst_n) begin
      req_ready <= 1'b0;
      resp_valid <= 1'b0;
      outstanding = 1'b0;
    end else if (armed) begin
      if ((^{req_valid, resp_ready}) === 1'bx)
        fail("req_valid or resp_ready unknown");
      if (resp_valid && resp_ready === 1'b1)
        outstanding = 1'b0;
      if (req_valid === 1'b1 && req_ready) begin
        if ((^{req_write, req_addr, req_wstrb}) === 1'bx || req_write === 1'b1 && (^req_wdata) === 1'bx)
          fail("request with an unknown field");
        if (outstanding)
          fail($sformatf("request to %h while a response is outstanding", req_addr));
        $display("take %0d %b %h %h %h", now_ps(), req_write, req_addr, req_wdata, req_wstrb);
        data = 32'h0;
        if (req_addr[31] === 1'b1)
          data = uncached_data(req_addr);
        else if (req_addr < 4 * MEMORY_WORDS) begin
          if (req_write === 1'b1) memory[req_addr[16:2]] = req_wdata;
          else data = memory[req_addr[16:2]];
        end
        outstanding = 1'b1;
        resp_rdata <= data;
      end
      resp_valid <= outstanding;
      req_ready <= 1'b1;
    end
  end

  // The response is dropped at once and its data inverted, so that a bit which the design takes
  // after the reset never matches the response, whatever its enable.
  always @(negedge bus_rst_n) begin : device_reset
    if (asynchronous_reset) begin
      #0.001;
      req_ready = 1'b0;
      resp_valid = 1'b0;
      resp_rdata = ~resp_rdata;
      outstanding = 1'b0;
    end
  end

  // Each trial starts at a rising edge of bus_clk, so every trial sees the same clock phases, and
  // applies both resets before the program runs from its image again.
  task automatic run_trial(input int number);
    longint halted_ps;
    @(posedge bus_clk);
    trial_start_ps = longint'($realtime * 1000.0);
    $display("trial %0d %0d %0d", number, trial_kind[number], trial_at_ps[number]);
    errors = 0;
    armed = 1'b0;
    for (int index = 0; index < MEMORY_WORDS; index++) memory[index] = 32'h0;
    $readmemh(image, memory);

    // The netlist's own task gives every flip-flop a new random value and every macro unknown
    // contents, so that nothing left by an earlier trial can stand in for a transfer or a write
    // that did not happen. Its seed depends on the reset time alone, so a trial repeats alone.
    #1;
    dut.skew_start(32'(trial_at_ps[number]));
    #(0.3 * period_ns - 1.0);
    rst_n = 1'b0;
    bus_rst_n = 1'b0;
    repeat (4) @(posedge clk_func);
    armed = 1'b1;
    repeat (4) @(posedge clk_func);
    #(0.4 * period_ns);
    bus_rst_n = 1'b1;
    repeat (2) @(posedge clk_func);
    #(0.6 * period_ns);
    rst_n = 1'b1;
    cycles_at_release = core_cycles;

    fork
      if (trial_kind[number] != 0) begin
        #((trial_at_ps[number] - now_ps()) / 1000.0);
        $display("reset %0d", now_ps());
        if (trial_kind[number] == 1) rst_n = 1'b0;
        else bus_rst_n = 1'b0;
        repeat (2 * hold_cycles) @(posedge clk_func);
        #(0.5 * period_ns);
        $display("release %0d", now_ps());
        if (trial_kind[number] == 1) begin
          rst_n = 1'b1;
          cycles_at_release = core_cycles;
        end else
          bus_rst_n = 1'b1;
      end
    join_none

    // halted must hold once it rises after the reset, with no request in the next 16 cycles
    halted_ps = -1;
    while (halted_ps < 0) begin
      @(posedge clk_func);
      if (halted === 1'b1 && rst_n && (trial_kind[number] == 0 || now_ps() > trial_at_ps[number]))
        halted_ps = now_ps();
      else if (core_cycles - cycles_at_release > longint'(watchdog_cycles)) begin
        fail($sformatf("watchdog: no halt %0d core cycles after rst_n release", watchdog_cycles));
        break;
      end
    end
    disable fork;
    if (halted_ps >= 0) begin
      $display("halted %0d", halted_ps);
      repeat (16) begin
        @(posedge clk_func);
        if (halted !== 1'b1) fail("halted falls without rst_n");
        if (req_valid !== 1'b0) fail("request while halted");
      end
    end
    $display("done %0d errors %0d", number, errors);
    rst_n = 1'b1;
    bus_rst_n = 1'b1;
  endtask

  initial begin : trials
    wait (trial_count > 0);
    for (int number = 0; number < trial_count; number++) run_trial(number);
    $display("BENCH END %0d trials", trial_count);
    $finish;
  end

endmodule
