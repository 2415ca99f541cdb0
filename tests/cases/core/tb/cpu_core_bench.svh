  localparam int LOW_WORDS = 32768;
  localparam int MEMORY_WORDS = LOW_WORDS + 16384;
  localparam logic [15:0] HIGH_WINDOW = 16'h7FFF;
  localparam int EXPECT_WORDS = 2048 + 3 * 4096;
  localparam int SIGNATURE_OFFSET = 16;
  localparam int IO_OFFSET = 2048;
  localparam int SIGNATURE_WORDS = 1024;
  localparam int SCRATCH_WORDS = 1024;
  localparam logic [31:0] TOHOST = 32'h8000_0000;
  localparam logic [31:0] SIGNATURE_BASE = 32'h8000_1000;
  localparam logic [31:0] SCRATCH_BASE = 32'h8000_2000;
  localparam logic [31:0] MAGIC = 32'hC0DE_5160;
  localparam logic [31:0] POISON = 32'hDEAD_BEEF;
  localparam int RETRY_EDGE = 4;
  localparam int ERROR_LIMIT = 10;

  logic clk_func = 1'b0;
  logic clk_test = 1'b0;
  logic test_mode = 1'b0;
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

  // run settings
  string test_name = "arithmetic";
  string reset_kind = "none";
  string reset_during = "refill";
  real period_ns = 10.0;
  real test_period_ns = 0.0;
  int seed = 1;
  int wait_percent = 25;
  int reset_count = 1;
  int watchdog_cycles = 0;
  int stop_func_clock = 1;
  bit trace = 1'b0;
  bit setup_done = 1'b0;

  // program and expectations
  logic [31:0] memory [0:MEMORY_WORDS-1];
  logic [31:0] expected [0:EXPECT_WORDS-1];
  logic [31:0] signature [0:SIGNATURE_WORDS-1];
  logic [31:0] scratch [0:SCRATCH_WORDS-1];
  logic [31:0] program_flags = 0;
  int signature_count = 0;
  int io_count = 0;
  int retired_count = 0;
  logic [31:0] tohost_expected = 0;
  logic [31:0] text_start = 0;
  logic [31:0] text_end = 0;
  int minimum_writebacks = 0;
  int minimum_rereads = 0;
  int minimum_code_refetches = 0;
  int cycle_first = 0;
  int cycle_words = 0;
  longint last_cycle_value = 0;

  // bench state
  int errors = 0;
  bit armed = 1'b0;
  bit finished = 1'b0;
  logic [31:0] random_state = 32'h1;
  wire selected_clock = test_mode ? clk_test : clk_func;
  longint core_cycles = 0;
  longint cycles_at_release = 0;
  longint bus_cycles = 0;
  realtime last_core_rise = -1.0;
  realtime last_bus_rise = -1.0;
  realtime previous_bus_rise = -1.0;
  realtime last_reset_event = 0.0;
  realtime core_reset_fall = -1.0;
  realtime core_reset_end = -1.0;
  realtime bus_reset_fall = -1.0;
  bit core_in_reset = 1'b1;

  // device state
  logic sampled_req_valid = 1'b0;
  logic sampled_req_write = 1'b0;
  logic [31:0] sampled_req_addr = 32'h0;
  logic [31:0] sampled_req_wdata = 32'h0;
  logic [3:0] sampled_req_wstrb = 4'h0;
  logic sampled_resp_ready = 1'b0;
  bit request_carry = 1'b0;
  logic carry_write = 1'b0;
  logic [31:0] carry_addr = 32'h0;
  logic [31:0] carry_wdata = 32'h0;
  logic [3:0] carry_wstrb = 4'h0;
  bit response_open = 1'b0;
  int response_delay = 0;
  logic [31:0] response_data = 32'h0;
  logic [31:0] accepted_addr = 32'h0;
  bit response_uncached = 1'b0;
  bit eager = 1'b0;
  bit burst_open = 1'b0;
  logic burst_write = 1'b0;
  logic [27:0] burst_line = 28'h0;
  logic [3:0] burst_mask = 4'h0;
  int burst_beats = 0;
  bit refilled_before [0:MEMORY_WORDS/4-1];
  bit written_back [0:MEMORY_WORDS/4-1];
  int io_index = 0;
  bit retry_allowed = 1'b0;
  bit tohost_seen = 1'b0;
  logic [31:0] tohost_value = 32'h0;
  int refills = 0;
  int writebacks = 0;
  int rereads = 0;
  int code_refetches = 0;
  int uncached_accesses = 0;

  // reset scenario state
  int qualifying = 0;
  int next_trigger = 0;
  int trigger_beat = 2;
  int triggers = 0;
  int resets_done = 0;
  bit expect_first_fetch = 1'b0;
  bit expect_retry = 1'b0;
  logic abandoned_write = 1'b0;
  logic [31:0] abandoned_addr = 32'h0;
  logic [31:0] abandoned_wdata = 32'h0;
  logic [3:0] abandoned_wstrb = 4'h0;
  logic [31:0] accepted_wdata = 32'h0;
  logic [3:0] accepted_wstrb = 4'h0;
  logic accepted_write = 1'b0;
  int bus_edges_since_release = 0;
  longint first_fetch_limit = 0;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // cacheable memory: 128 KiB from 0, and 64 KiB at 0x7FFF_0000, where every upper address bit is set
  function automatic int memory_index(input logic [31:0] address);
    if (address < 4 * LOW_WORDS) return int'(address[16:2]);
    if (address[31:16] == HIGH_WINDOW) return LOW_WORDS + int'(address[15:2]);
    return -1;
  endfunction

  function automatic logic [31:0] scratch_initial(int index);
    return index * 32'h9E37_79B1 + 32'h7F00_80FF;
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobes);
    return {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) finish_run();
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  // settings and program image
  initial begin : setup
    string path;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    test_period_ns = period_ns;
    void'($value$plusargs("test_period_ns=%f", test_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("waits=%d", wait_percent));
    void'($value$plusargs("reset=%s", reset_kind));
    void'($value$plusargs("during=%s", reset_during));
    void'($value$plusargs("resets=%d", reset_count));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    if ($test$plusargs("test_mode=1")) test_mode = 1'b1;
    if ($test$plusargs("func_clock=run")) stop_func_clock = 0;
    if ($test$plusargs("trace")) trace = 1'b1;
    random_state = 32'(seed) * 32'h9E37_79B9 ^ 32'hA5A5_A5A5;
    if (random_state == 0) random_state = 32'h1;
    if (reset_kind == "none") reset_count = 0;

    for (int index = 0; index < MEMORY_WORDS; index++) memory[index] = 32'h0;
    for (int index = 0; index < EXPECT_WORDS; index++) expected[index] = 32'h0;
    for (int index = 0; index < SIGNATURE_WORDS; index++) signature[index] = POISON;
    for (int index = 0; index < SCRATCH_WORDS; index++) scratch[index] = scratch_initial(index);
    for (int index = 0; index < MEMORY_WORDS / 4; index++) begin
      refilled_before[index] = 1'b0;
      written_back[index] = 1'b0;
    end
    path = {"tests/cases/core/tb/programs/", test_name, ".hex"};
    $readmemh(path, memory);
    path = {"tests/cases/core/tb/programs/", test_name, ".expect.hex"};
    $readmemh(path, expected);

    if (expected[0] !== MAGIC) fail($sformatf("no expectation file for test %s (looked for %s)", test_name, path));
    program_flags = expected[1];
    signature_count = expected[2];
    io_count = expected[3];
    retired_count = expected[4];
    tohost_expected = expected[5];
    text_start = expected[6];
    text_end = expected[7];
    minimum_writebacks = expected[8];
    minimum_rereads = expected[9];
    minimum_code_refetches = expected[10];
    cycle_first = expected[11];
    cycle_words = expected[12];
    if (!FULL && program_flags[1:0] != 2'b00) begin
      fail($sformatf("test %s needs M instructions or x16-x31, which %s does not have", test_name, DESIGN));
    end
    if (reset_kind != "none" && reset_kind != "core" && reset_kind != "bus") begin
      fail($sformatf("unknown +reset=%s", reset_kind));
    end
    if (reset_during != "refill" && reset_during != "writeback" && reset_during != "uncached") begin
      fail($sformatf("unknown +during=%s", reset_during));
    end
    if (watchdog_cycles == 0) watchdog_cycles = (60 * retired_count + 20000) * (reset_count + 1);
    first_fetch_limit = 2 * SETS + 32;
    plan_trigger();

    $display("bench: %s test=%s seed=%0d waits=%0d%% test_mode=%0d period=%0.3f ns reset=%s during=%s resets=%0d",
             DESIGN, test_name, seed, wait_percent, test_mode, test_mode ? test_period_ns : period_ns,
             reset_kind, reset_during, reset_count);
    if (errors > 0) begin
      finish_run();
      wait (1'b0);
    end
    setup_done = 1'b1;

    if (test_mode) begin
      fork
        forever #(test_period_ns / 2.0) clk_test = ~clk_test;
        if (!stop_func_clock) forever #(period_ns / 2.0 * 1.37) clk_func = ~clk_func;
      join_none
    end else begin
      fork
        forever #(period_ns / 2.0) clk_func = ~clk_func;
      join_none
    end
  end

  function automatic void plan_trigger();
    int spacing;
    if (reset_during == "uncached") spacing = 2 + random_below(io_count > 8 ? io_count / 4 : 2);
    else if (reset_during == "writeback") spacing = 1 + random_below(12);
    else spacing = 3 + random_below(30);
    next_trigger = qualifying + spacing;
    trigger_beat = 1 + random_below(3);
  endfunction

  // clocks and cycle counts
  always @(posedge selected_clock) begin
    core_cycles++;
    last_core_rise = $realtime;
    if (setup_done && !finished && core_cycles > longint'(watchdog_cycles)) begin
      fail($sformatf("watchdog: no verdict after %0d core cycles (tohost %s, %0d of %0d uncached accesses)",
                     watchdog_cycles, tohost_seen ? "written" : "not written", io_index, io_count));
      finish_run();
    end
  end

  always @(posedge bus_clk) begin
    if (armed && rst_n && bus_rst_n && last_bus_rise > last_reset_event) begin
      if ($realtime != last_core_rise) fail("bus_clk rises away from a rising edge of the core clock");
      else if ($realtime - last_bus_rise < 1.99 * (test_mode ? test_period_ns : period_ns) ||
               $realtime - last_bus_rise > 2.01 * (test_mode ? test_period_ns : period_ns))
        fail($sformatf("bus_clk period %0.3f ns is not twice the selected clock's", $realtime - last_bus_rise));
    end
    previous_bus_rise = last_bus_rise;
    last_bus_rise = $realtime;
  end

  // device: requests are captured mid-cycle and acted on at the rising edge
  always @(negedge bus_clk) begin
    sampled_req_valid = req_valid;
    sampled_req_write = req_write;
    sampled_req_addr = req_addr;
    sampled_req_wdata = req_wdata;
    sampled_req_wstrb = req_wstrb;
    sampled_resp_ready = resp_ready;
  end

  always @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      req_ready <= 1'b0;
      resp_valid <= 1'b0;
      resp_rdata <= 32'h0;
      request_carry = 1'b0;
      response_open = 1'b0;
    end else if (armed && !finished) begin
      device_cycle();
    end
  end

  task automatic device_cycle();
    bit request_taken;
    bit response_taken;
    bit new_request;
    bus_cycles++;
    bus_edges_since_release++;
    request_taken = sampled_req_valid && req_ready;
    response_taken = resp_valid && sampled_resp_ready;

    // reduction xor rather than $isunknown, which Icarus gets wrong for concatenations
    if ((^{sampled_req_valid, sampled_resp_ready}) === 1'bx ||
        sampled_req_valid === 1'b1 && (^{sampled_req_write, sampled_req_addr}) === 1'bx)
      fail("unknown value on req_valid, resp_ready, req_write or req_addr");

    // request channel rules
    if (request_carry && !sampled_req_valid)
      fail($sformatf("req_valid dropped before the request to %h was accepted", carry_addr));
    if (request_carry && sampled_req_valid &&
        (sampled_req_write != carry_write || sampled_req_addr != carry_addr ||
         carry_write && (sampled_req_wstrb != carry_wstrb || sampled_req_wdata != carry_wdata)))
      fail($sformatf("request changed while waiting for req_ready (address %h to %h)", carry_addr, sampled_req_addr));
    new_request = sampled_req_valid && !request_carry;
    if (new_request) check_new_request();
    request_carry = sampled_req_valid && !request_taken;
    carry_write = sampled_req_write;
    carry_addr = sampled_req_addr;
    carry_wdata = sampled_req_wdata;
    carry_wstrb = sampled_req_wstrb;

    // response channel
    if (response_taken) response_open = 1'b0;
    if (request_taken) begin
      if (response_open)
        fail($sformatf("request to %h accepted while the previous response is still outstanding", sampled_req_addr));
      accepted_addr = sampled_req_addr;
      accepted_write = sampled_req_write;
      accepted_wdata = sampled_req_wdata;
      accepted_wstrb = sampled_req_wstrb;
      response_data = perform_access();
      if (trace)
        $display("bench: %0.3f ns %s %h strobes %b data %h", $realtime, sampled_req_write ? "write" : "read ",
                 sampled_req_addr, sampled_req_wstrb, sampled_req_write ? sampled_req_wdata : response_data);
      response_open = 1'b1;
      response_uncached = sampled_req_addr[31];
      response_delay = eager ? 0 : (random_below(100) < wait_percent ? 1 + random_below(4) : 0);
      eager = 1'b0;
    end

    // outputs for the next cycle
    if (response_open && response_delay == 0) begin
      resp_valid <= 1'b1;
      resp_rdata <= response_data;
    end else begin
      resp_valid <= 1'b0;
      resp_rdata <= next_random();
      if (response_open) response_delay--;
    end
    req_ready <= eager || random_below(100) >= wait_percent;
  endtask

  task automatic check_new_request();
    realtime launch;
    launch = previous_bus_rise;
    if (core_reset_fall >= 0 && launch >= core_reset_fall && (core_in_reset || launch <= core_reset_end))
      fail($sformatf("request to %h issued while the core domain was in reset", sampled_req_addr));
    if (expect_first_fetch) begin
      expect_first_fetch = 1'b0;
      if (sampled_req_write || sampled_req_addr[31:4] != 28'h0)
        fail($sformatf("first request after rst_n release goes to %h, not to the reset vector", sampled_req_addr));
      else if (core_cycles - cycles_at_release > first_fetch_limit)
        fail($sformatf("first fetch %0d core cycles after rst_n release", core_cycles - cycles_at_release));
      else
        $display("bench: first fetch %0d core cycles after rst_n release", core_cycles - cycles_at_release);
    end
    if (halted === 1'b1)
      fail($sformatf("request to %h while halted", sampled_req_addr));
    if (!sampled_req_write && sampled_req_wstrb != 4'h0)
      fail($sformatf("read of %h with byte enables %b", sampled_req_addr, sampled_req_wstrb));
    if (expect_retry) begin
      expect_retry = 1'b0;
      if (bus_edges_since_release != RETRY_EDGE)
        fail($sformatf("waiting request issued at bus edge %0d after bus_rst_n release, not in the first bus cycle",
                       bus_edges_since_release));
      else if (sampled_req_write != abandoned_write || sampled_req_addr != abandoned_addr ||
               abandoned_write && (sampled_req_wstrb != abandoned_wstrb || sampled_req_wdata != abandoned_wdata))
        fail($sformatf("request after bus reset is a %s of %h, not the waiting %s of %h",
                       sampled_req_write ? "write" : "read", sampled_req_addr, abandoned_write ? "write" : "read", abandoned_addr));
      else
        $display("bench: request retried at bus edge %0d after bus_rst_n release", bus_edges_since_release);
    end
  endtask

  function automatic logic [31:0] perform_access();
    logic [31:0] address;
    logic [31:0] data;
    address = sampled_req_addr;
    data = next_random();
    if (address[1:0] != 2'b00) begin
      fail($sformatf("misaligned bus address %h", address));
      return data;
    end
    if (!address[31]) return cacheable_access(address, data);
    return uncached_access(address, data);
  endfunction

  function automatic logic [31:0] cacheable_access(input logic [31:0] address, input logic [31:0] data);
    int word;
    int line;
    int index;
    index = memory_index(address);
    if (index < 0) begin
      fail($sformatf("cacheable access to %h, outside the memory", address));
      return data;
    end
    word = address[3:2];
    line = index >> 2;
    if (burst_open && (burst_write != sampled_req_write || burst_line != address[31:4])) begin
      fail($sformatf("%s of line %h0 broken by a %s of %h", burst_write ? "write-back" : "refill", burst_line,
                     sampled_req_write ? "write" : "read", address));
      burst_open = 1'b0;
    end else if (burst_open && burst_mask[word]) begin
      fail($sformatf("duplicate transfer of %h within one line transfer", address));
    end else if (burst_open && word != burst_beats) begin
      fail($sformatf("%h out of order in a line transfer, word %0d expected", address, burst_beats));
    end
    if (!burst_open) begin
      burst_open = 1'b1;
      burst_write = sampled_req_write;
      burst_line = address[31:4];
      burst_mask = 4'h0;
      burst_beats = 0;
      if (word != 0) fail($sformatf("line transfer starts at %h, not at word 0", address));
      if (!sampled_req_write) begin
        if (written_back[line]) rereads++;
        if (refilled_before[line] && address >= text_start && address < text_end) code_refetches++;
        refilled_before[line] = 1'b1;
      end
    end
    burst_mask[word] = 1'b1;
    burst_beats++;

    if (sampled_req_write) begin
      if (sampled_req_wstrb != 4'hF) fail($sformatf("write-back to %h with byte enables %b", address, sampled_req_wstrb));
      memory[index] = sampled_req_wdata;
    end else begin
      data = memory[index];
    end

    if (reset_kind != "none" && burst_beats == trigger_beat &&
        (reset_during == "refill" && !sampled_req_write || reset_during == "writeback" && sampled_req_write))
      count_qualifying();
    if (burst_beats == 4) begin
      burst_open = 1'b0;
      if (sampled_req_write) begin
        writebacks++;
        written_back[line] = 1'b1;
      end else begin
        refills++;
      end
    end
    return data;
  endfunction

  // A cycle count that the program stores is known only within bounds: it must exceed the one stored
  // before it and cannot exceed the core clock edges since rst_n was released.
  function automatic bit cycle_word(input logic [31:0] address);
    return address >= SIGNATURE_BASE + 4 * cycle_first && address < SIGNATURE_BASE + 4 * (cycle_first + cycle_words);
  endfunction

  function automatic void check_cycle_word(input logic [31:0] value);
    if (longint'(value) <= last_cycle_value || longint'(value) > core_cycles - cycles_at_release)
      fail($sformatf("cycle count %0d stored after %0d, with %0d core cycles since rst_n release", value,
                     last_cycle_value, core_cycles - cycles_at_release));
    last_cycle_value = longint'(value);
  endfunction

  function automatic logic [31:0] uncached_access(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] entry_kind;
    logic [31:0] entry_address;
    logic [31:0] entry_data;
    logic [31:0] mask;
    bit found;
    int index;
    if (burst_open) begin
      fail($sformatf("uncached access to %h inside the line transfer of %h0", address, burst_line));
      burst_open = 1'b0;
    end
    uncached_accesses++;

    // compare with the program's own sequence
    found = 1'b0;
    for (int back = 0; back <= 1 && !found; back++) begin
      if (back == 1 && !(retry_allowed && io_index > 0)) break;
      index = io_index - back;
      if (index >= io_count) break;
      entry_kind = expected[IO_OFFSET + 3 * index];
      entry_address = expected[IO_OFFSET + 3 * index + 1];
      entry_data = expected[IO_OFFSET + 3 * index + 2];
      mask = strobe_mask(entry_kind[7:4]);
      found = sampled_req_write == entry_kind[0] && address == entry_address &&
                (!entry_kind[0] || sampled_req_wstrb == entry_kind[7:4] &&
                 (cycle_word(address) || (sampled_req_wdata & mask) == (entry_data & mask)));
      if (found && back == 0) io_index++;
    end
    retry_allowed = 1'b0;
    if (!found) begin
      if (io_index >= io_count)
        fail($sformatf("uncached %s of %h beyond the program's %0d uncached accesses", sampled_req_write ? "write" : "read",
                       address, io_count));
      else
        fail($sformatf("uncached access %0d is a %s of %h strobes %b data %h; the program makes a %s of %h strobes %b data %h",
                       io_index, sampled_req_write ? "write" : "read", address, sampled_req_wstrb, sampled_req_wdata,
                       expected[IO_OFFSET + 3 * io_index][0] ? "write" : "read", expected[IO_OFFSET + 3 * io_index + 1],
                       expected[IO_OFFSET + 3 * io_index][7:4], expected[IO_OFFSET + 3 * io_index + 2]));

      // wrong data at the right place keeps the comparison in step
      if (io_index < io_count && sampled_req_write == expected[IO_OFFSET + 3 * io_index][0] &&
          address == expected[IO_OFFSET + 3 * io_index + 1])
        io_index++;
    end

    // devices
    mask = strobe_mask(sampled_req_wstrb);
    if (address == TOHOST) begin
      if (!sampled_req_write) begin
        fail("read of tohost");
      end else begin
        tohost_seen = 1'b1;
        tohost_value = sampled_req_wdata;
      end
    end else if (address >= SIGNATURE_BASE && address < SIGNATURE_BASE + 4 * SIGNATURE_WORDS) begin
      index = (address - SIGNATURE_BASE) >> 2;
      if (sampled_req_write) signature[index] = signature[index] & ~mask | sampled_req_wdata & mask;
      else data = signature[index];
      if (sampled_req_write && cycle_word(address)) check_cycle_word(sampled_req_wdata);
    end else if (address >= SCRATCH_BASE && address < SCRATCH_BASE + 4 * SCRATCH_WORDS) begin
      index = (address - SCRATCH_BASE) >> 2;
      if (sampled_req_write) scratch[index] = scratch[index] & ~mask | sampled_req_wdata & mask;
      else data = scratch[index];
    end else begin
      fail($sformatf("uncached access to unmapped address %h", address));
    end

    if (reset_kind != "none" && reset_during == "uncached") count_qualifying();
    return data;
  endfunction

  function automatic void count_qualifying();
    qualifying++;
    if (qualifying == next_trigger && triggers < reset_count) begin
      triggers++;
      plan_trigger();
    end
  endfunction

  // port rules that hold at every moment
  task automatic check_alignment(input string what);
    realtime changed;
    changed = $realtime;
    #0.001;
    if (armed && !finished && changed != last_bus_rise && bus_rst_n && changed != bus_reset_fall)
      fail($sformatf("%s changed at %0.3f ns, away from a rising edge of bus_clk", what, changed));
  endtask

  always @(req_valid or resp_ready) check_alignment("req_valid or resp_ready");

  always @(req_write or req_addr or req_wdata or req_wstrb) if (req_valid) check_alignment("the request while req_valid");

  always @(negedge bus_rst_n) begin
    bus_reset_fall = $realtime;
    #0.001;
    if (armed && (req_valid !== 1'b0 || resp_ready !== 1'b0))
      fail("req_valid or resp_ready not low at once when bus_rst_n is asserted");
  end

  always @(posedge req_valid or posedge resp_ready) begin
    #0.001;
    if (armed && !bus_rst_n) fail("req_valid or resp_ready high while bus_rst_n is asserted");
  end

  always @(posedge selected_clock) begin
    if (armed && !bus_rst_n && (req_valid !== 1'b0 || resp_ready !== 1'b0))
      fail("req_valid or resp_ready not low while bus_rst_n is asserted");
    if (armed && !core_in_reset && rst_n && !tohost_seen && halted !== 1'b0)
      fail("halted rises before the program has written tohost");
  end

  // resets
  initial begin : reset_sequence
    wait (setup_done);
    #(0.3 * (test_mode ? test_period_ns : period_ns));
    rst_n = 1'b0;
    bus_rst_n = 1'b0;
    core_reset_fall = $realtime;
    last_reset_event = $realtime;

    // from a random start a reset synchronizer can already read low, so the flops behind it see
    // no falling edge and keep their start values until a clock edge. Ports are judged from then on.
    repeat (4) @(posedge selected_clock);
    armed = 1'b1;
    repeat (4) @(posedge selected_clock);
    #(0.4 * (test_mode ? test_period_ns : period_ns));
    bus_rst_n = 1'b1;
    last_reset_event = $realtime;
    bus_edges_since_release = 0;
    repeat (1 + random_below(3)) @(posedge selected_clock);
    #(0.6 * (test_mode ? test_period_ns : period_ns));
    release_core_reset();

    while (resets_done < reset_count) begin
      wait (triggers > resets_done || finished);
      if (finished) break;
      #((0.1 + 0.8 * random_below(1000) / 1000.0) * (test_mode ? test_period_ns : period_ns));
      if (reset_kind == "core") core_reset_pulse();
      else bus_reset_pulse();
      resets_done++;
    end
  end

  task automatic release_core_reset();
    if (halted !== 1'b0) fail("halted not low in core reset");
    rst_n = 1'b1;
    last_reset_event = $realtime;
    cycles_at_release = core_cycles;
    last_cycle_value = 0;
    io_index = 0;
    retry_allowed = 1'b0;
    tohost_seen = 1'b0;
    burst_open = 1'b0;
    for (int index = 0; index < SIGNATURE_WORDS; index++) signature[index] = POISON;
    eager = 1'b1;
    expect_first_fetch = 1'b1;
    @(posedge selected_clock);
    @(posedge selected_clock);
    core_reset_end = $realtime;
    core_in_reset = 1'b0;
  endtask

  task automatic core_reset_pulse();
    int hold;
    int waited;
    $display("bench: rst_n asserted at %0.3f ns during a %s (%s)", $realtime, reset_during,
             burst_open ? "line transfer open" : request_carry ? "request waiting" : response_open ? "response pending" : "bus idle");
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_fall = $realtime;
    last_reset_event = $realtime;
    hold = 2 + random_below(8);
    repeat (2 * hold) @(posedge selected_clock);
    if (halted !== 1'b0) fail("halted not low during core reset");
    waited = 0;
    while ((request_carry || response_open || sampled_req_valid) && waited < 128) begin
      @(posedge selected_clock);
      waited++;
    end
    if (waited >= 128) fail("the transfer in flight at rst_n assertion did not complete on the bus");
    #((0.2 + 0.6 * random_below(1000) / 1000.0) * (test_mode ? test_period_ns : period_ns));
    release_core_reset();
  endtask

  task automatic bus_reset_pulse();
    int hold;
    $display("bench: bus_rst_n asserted at %0.3f ns during a %s (%s)", $realtime, reset_during,
             burst_open ? "line transfer open" : request_carry ? "request waiting" : response_open ? "response pending" : "bus idle");
    expect_retry = request_carry || response_open;
    abandoned_write = request_carry ? carry_write : accepted_write;
    abandoned_addr = request_carry ? carry_addr : accepted_addr;
    abandoned_wdata = request_carry ? carry_wdata : accepted_wdata;
    abandoned_wstrb = request_carry ? carry_wstrb : accepted_wstrb;
    retry_allowed = response_open && response_uncached;

    // a word whose response is abandoned is sent again, and the line goes on from there
    if (response_open && !response_uncached) begin
      if (!burst_open) begin
        if (burst_write) writebacks--;
        else refills--;
      end
      burst_open = 1'b1;
      burst_mask[accepted_addr[3:2]] = 1'b0;
      burst_beats--;
    end
    bus_rst_n = 1'b0;
    last_reset_event = $realtime;
    hold = 2 + random_below(8);
    repeat (2 * hold) @(posedge selected_clock);
    #((0.2 + 0.6 * random_below(1000) / 1000.0) * (test_mode ? test_period_ns : period_ns));
    bus_rst_n = 1'b1;
    last_reset_event = $realtime;
    bus_edges_since_release = 0;
    eager = 1'b1;
  endtask

  // end of the run
  initial begin : verdict
    int waited;
    wait (setup_done && armed);
    forever begin
      wait (tohost_seen && !core_in_reset);
      waited = 0;
      while (tohost_seen && halted !== 1'b1 && waited < 4096) begin
        @(posedge selected_clock);
        waited++;
      end
      if (tohost_seen) break;
    end
    if (halted !== 1'b1) fail("halted does not rise after the program wrote tohost");
    $display("FIGURE cycles %0d", core_cycles - cycles_at_release);
    repeat (16) begin
      @(posedge selected_clock);
      if (halted !== 1'b1) fail("halted falls without rst_n");
    end
    final_checks();

    // halted falls with rst_n and stays low once the program restarts
    #((0.2 + 0.6 * random_below(1000) / 1000.0) * (test_mode ? test_period_ns : period_ns));
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_fall = $realtime;
    last_reset_event = $realtime;
    #0.001;
    if (halted !== 1'b0) fail("halted does not fall when rst_n is asserted");
    repeat (4) @(posedge selected_clock);
    rst_n = 1'b1;
    last_reset_event = $realtime;
    repeat (2) @(posedge selected_clock);
    core_reset_end = $realtime;
    core_in_reset = 1'b0;
    repeat (8) @(posedge selected_clock);
    if (halted !== 1'b0) fail("halted high again after rst_n released");
    finish_run();
  end

  task automatic final_checks();
    int mismatches;
    if (tohost_value != tohost_expected)
      fail($sformatf("tohost is %h, expected %h", tohost_value, tohost_expected));
    if (io_index != io_count)
      fail($sformatf("%0d of the program's %0d uncached accesses seen", io_index, io_count));
    mismatches = 0;
    for (int index = 0; index < signature_count; index++) begin
      if (index >= cycle_first && index < cycle_first + cycle_words) continue;
      if (signature[index] !== expected[SIGNATURE_OFFSET + index]) begin
        mismatches++;
        if (mismatches <= 5)
          $display("ERROR signature word %0d is %h, expected %h", index, signature[index], expected[SIGNATURE_OFFSET + index]);
      end
    end
    if (mismatches > 0) fail($sformatf("%0d of %0d signature words differ", mismatches, signature_count));
    if (resets_done != reset_count) fail($sformatf("%0d of %0d resets applied", resets_done, reset_count));
    if (writebacks < minimum_writebacks) fail($sformatf("%0d write-backs, fewer than %0d", writebacks, minimum_writebacks));
    if (rereads < minimum_rereads) fail($sformatf("%0d re-reads of written-back lines, fewer than %0d", rereads, minimum_rereads));
    if (code_refetches < minimum_code_refetches)
      fail($sformatf("%0d refetches of code lines, fewer than %0d", code_refetches, minimum_code_refetches));
    $display("bench: %0d bus cycles, %0d refills, %0d write-backs, %0d re-reads, %0d code refetches, %0d uncached, %0d resets",
             bus_cycles, refills, writebacks, rereads, code_refetches, uncached_accesses, resets_done);
  endtask
