`timescale 1ns/1ps

module cpu_pipeline #(
  parameter int NUM_REGS   = 32,
  parameter bit HAS_MULDIV = 1'b1,
  parameter bit HAS_COUNTERS = 1'b0
) (
  input  logic        clock,
  input  logic        reset_n,

  // instruction cache lookup
  output logic [31:0] icache_read_address,
  output logic [31:0] fetch_address,
  input  logic        icache_hit,
  input  logic [31:0] icache_read_data,

  // register file
  output logic [4:0]  regfile_read_address_a,
  output logic [4:0]  regfile_read_address_b,
  input  logic [31:0] regfile_read_data_a,
  input  logic [31:0] regfile_read_data_b,
  output logic        regfile_write_enable,
  output logic [4:0]  regfile_write_address,
  output logic [31:0] regfile_write_data,

  // data cache lookup
  output logic        dcache_read_enable,
  output logic [31:0] dcache_read_address,
  output logic [31:0] dcache_compare_address,
  input  logic        dcache_hit,
  input  logic        dcache_hit_way,
  input  logic [31:0] dcache_read_data,

  // store hit, written in the writeback stage
  output logic        store_write,
  output logic        store_way,
  output logic [31:0] store_address,
  output logic [31:0] store_data,
  output logic [3:0]  store_mask,

  // misses, uncached accesses and refills, held in writeback until done
  output logic        writeback_advance,
  output logic        memory_request,
  output logic        memory_request_fetch,
  output logic        memory_request_store,
  output logic        memory_request_uncached,
  output logic [31:0] memory_request_address,
  input  logic        memory_done,
  input  logic [31:0] memory_load_data,
  input  logic        memory_ready,

  output logic        halted
);

  localparam logic [6:0] OPCODE_LUI    = 7'b0110111;
  localparam logic [6:0] OPCODE_AUIPC  = 7'b0010111;
  localparam logic [6:0] OPCODE_JAL    = 7'b1101111;
  localparam logic [6:0] OPCODE_JALR   = 7'b1100111;
  localparam logic [6:0] OPCODE_BRANCH = 7'b1100011;
  localparam logic [6:0] OPCODE_LOAD   = 7'b0000011;
  localparam logic [6:0] OPCODE_STORE  = 7'b0100011;
  localparam logic [6:0] OPCODE_IMM    = 7'b0010011;
  localparam logic [6:0] OPCODE_OP     = 7'b0110011;
  localparam logic [6:0] OPCODE_FENCE  = 7'b0001111;

  // stage registers
  logic        boot;
  logic        fetch_valid;

  logic        id_valid;
  logic [31:0] id_pc;
  logic [31:0] id_instruction;
  logic        id_fetch_miss;
  logic        id_fetch_fault;

  logic        ex_valid;
  logic [31:0] ex_pc;
  logic [31:0] ex_rs1_value;
  logic [31:0] ex_rs2_value;
  logic [4:0]  ex_rs1;
  logic [4:0]  ex_rs2;
  logic [4:0]  ex_rd;
  logic        ex_writes_rd;
  logic [31:0] ex_immediate;
  logic [31:0] ex_target;
  logic [2:0]  ex_function;
  logic        ex_alternate;
  logic        ex_operand_a_pc;
  logic        ex_operand_a_zero;
  logic        ex_operand_b_immediate;
  logic        ex_operand_b_four;
  logic        ex_is_branch;
  logic        ex_is_jal;
  logic        ex_is_jalr;
  logic        ex_is_load;
  logic        ex_is_store;
  logic        ex_is_muldiv;
  logic        ex_trap;
  logic        ex_fetch_miss;

  logic        mem_valid;
  logic [31:0] mem_pc;
  logic [31:0] mem_result;
  logic [31:0] mem_address;
  logic [31:0] mem_store_data;
  logic [3:0]  mem_store_mask;
  logic [4:0]  mem_rd;
  logic        mem_writes_rd;
  logic        mem_is_load;
  logic        mem_is_store;
  logic [2:0]  mem_function;
  logic        mem_trap;
  logic        mem_fetch_miss;

  logic        wb_valid;
  logic [31:0] wb_pc;
  logic [31:0] wb_result;
  logic [31:0] wb_address;
  logic [31:0] wb_store_data;
  logic [3:0]  wb_store_mask;
  logic [4:0]  wb_rd;
  logic        wb_writes_rd;
  logic        wb_is_load;
  logic        wb_is_store;
  logic [2:0]  wb_function;
  logic        wb_trap;
  logic        wb_fetch_miss;
  logic        wb_hit;
  logic        wb_hit_way;
  logic [31:0] wb_load_word;

  logic        last_write_enable;
  logic [4:0]  last_write_rd;
  logic [31:0] last_write_data;

  // writeback control, ahead of the stages it steers
  logic        wb_needs_memory;
  logic        wb_hold;
  logic        wb_complete;
  logic [31:0] wb_write_data;
  logic        restart;
  logic [31:0] restart_address;

  assign wb_needs_memory = wb_fetch_miss || ((wb_is_load || wb_is_store) && (wb_address[31] || !wb_hit));
  assign wb_hold         = wb_valid && (wb_trap || (wb_needs_memory && !memory_done));
  assign wb_complete     = wb_valid && !wb_trap && (!wb_needs_memory || memory_done);
  assign restart         = memory_done || (boot && memory_ready);
  assign restart_address = boot ? 32'b0 : (wb_fetch_miss ? wb_pc : wb_pc + 32'd4);

  // fetch
  logic        stall_id;
  logic        redirect;
  logic [31:0] redirect_target;
  logic        marker_in_id;
  logic        next_fetch_valid;
  logic [31:0] next_fetch_address;

  assign marker_in_id = id_valid && (id_fetch_miss || id_fetch_fault);

  always_comb begin
    next_fetch_valid   = fetch_valid;
    next_fetch_address = fetch_address + 32'd4;
    if (restart) begin
      next_fetch_valid   = 1'b1;
      next_fetch_address = restart_address;
    end else if (wb_hold || boot)
      next_fetch_valid = 1'b0;
    else if (redirect) begin
      next_fetch_valid   = 1'b1;
      next_fetch_address = redirect_target;
    end else if (stall_id)
      next_fetch_address = fetch_address;
    else if (marker_in_id)
      next_fetch_valid = 1'b0;
  end

  assign icache_read_address = next_fetch_address;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      boot          <= 1'b1;
      fetch_valid   <= 1'b0;
      fetch_address <= '0;
    end else begin
      if (restart)
        boot <= 1'b0;
      fetch_valid   <= next_fetch_valid;
      fetch_address <= next_fetch_address;
    end

  // decode
  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic [6:0]  funct7;
  logic [4:0]  rs1;
  logic [4:0]  rs2;
  logic [4:0]  rd;
  logic        decode_enable;
  logic        is_lui;
  logic        is_auipc;
  logic        is_jal;
  logic        is_jalr;
  logic        is_branch;
  logic        is_load;
  logic        is_store;
  logic        is_immediate;
  logic        is_register;
  logic        is_fence;
  logic        is_muldiv;
  logic        uses_rs1;
  logic        uses_rs2;
  logic        writes_rd;
  logic        writes_rd_base;
  logic        legal;
  logic        legal_base;
  logic        register_out_of_range;
  logic [31:0] immediate;

  assign opcode = id_instruction[6:0];
  assign funct3 = id_instruction[14:12];
  assign funct7 = id_instruction[31:25];
  assign rd     = id_instruction[11:7];
  assign rs1    = id_instruction[19:15];
  assign rs2    = id_instruction[24:20];

  assign decode_enable = !id_fetch_miss && !id_fetch_fault && legal;
  assign is_lui        = opcode == OPCODE_LUI;
  assign is_auipc      = opcode == OPCODE_AUIPC;
  assign is_jal        = opcode == OPCODE_JAL;
  assign is_jalr       = opcode == OPCODE_JALR && funct3 == 3'b000;
  assign is_branch     = opcode == OPCODE_BRANCH && funct3[2:1] != 2'b01;
  assign is_load       = opcode == OPCODE_LOAD && (funct3 == 3'b000 || funct3 == 3'b001 || funct3 == 3'b010
                                                   || funct3 == 3'b100 || funct3 == 3'b101);
  assign is_store      = opcode == OPCODE_STORE && (funct3 == 3'b000 || funct3 == 3'b001 || funct3 == 3'b010);
  assign is_immediate  = opcode == OPCODE_IMM && (funct3 == 3'b001 ? funct7 == 7'b0000000
                                                : funct3 != 3'b101 || {funct7[6], funct7[4:0]} == 6'b0);
  assign is_register   = opcode == OPCODE_OP && (funct7 == 7'b0000000
                                                 || (funct7 == 7'b0100000 && (funct3 == 3'b000 || funct3 == 3'b101)));
  assign is_muldiv     = HAS_MULDIV && opcode == OPCODE_OP && funct7 == 7'b0000001;
  assign is_fence      = opcode == OPCODE_FENCE && funct3[2:1] == 2'b00;

  assign uses_rs1  = is_jalr || is_branch || is_load || is_store || is_immediate || is_register || is_muldiv;
  assign uses_rs2  = is_branch || is_store || is_register || is_muldiv;
  assign writes_rd_base = (is_lui || is_auipc || is_jal || is_jalr || is_load || is_immediate || is_register || is_muldiv)
                          && rd != 5'd0;

  // registers above NUM_REGS are illegal, as in RV32E
  assign register_out_of_range = NUM_REGS < 32 && ((uses_rs1 && rs1[4]) || (uses_rs2 && rs2[4]) || (writes_rd && rd[4]));
  assign legal_base = (is_lui || is_auipc || is_jal || is_jalr || is_branch || is_load || is_store || is_immediate
                       || is_register || is_muldiv || is_fence) && !register_out_of_range;

  always_comb begin
    immediate = {{21{id_instruction[31]}}, id_instruction[30:20]};
    if (is_store)
      immediate = {{21{id_instruction[31]}}, id_instruction[30:25], id_instruction[11:7]};
    else if (is_branch)
      immediate = {{20{id_instruction[31]}}, id_instruction[7], id_instruction[30:25], id_instruction[11:8], 1'b0};
    else if (is_lui || is_auipc)
      immediate = {id_instruction[31:12], 12'b0};
    else if (is_jal)
      immediate = {{12{id_instruction[31]}}, id_instruction[19:12], id_instruction[20], id_instruction[30:21], 1'b0};
  end

  // register read, re-issued from the held instruction while decode stalls
  assign regfile_read_address_a = stall_id ? rs1 : icache_read_data[19:15];
  assign regfile_read_address_b = stall_id ? rs2 : icache_read_data[24:20];

  // bypass of the writes the register file does not show yet
  logic [31:0] rs1_value;
  logic [31:0] rs2_value;

  always_comb begin
    rs1_value = regfile_read_data_a;
    if (rs1 == 5'd0)
      rs1_value = 32'b0;
    else if (regfile_write_enable && regfile_write_address == rs1)
      rs1_value = regfile_write_data;
    else if (last_write_enable && last_write_rd == rs1)
      rs1_value = last_write_data;

    rs2_value = regfile_read_data_b;
    if (rs2 == 5'd0)
      rs2_value = 32'b0;
    else if (regfile_write_enable && regfile_write_address == rs2)
      rs2_value = regfile_write_data;
    else if (last_write_enable && last_write_rd == rs2)
      rs2_value = last_write_data;
  end

  // hazards
  logic        muldiv_done;
  logic        ex_stall;
  logic        load_use;
  logic        load_use_base;
  logic [31:0] rs1_forward;
  logic [31:0] rs2_forward;

  assign ex_stall = ex_valid && ((ex_is_muldiv && !muldiv_done)
                                 || ((ex_is_load || ex_is_store) && ((mem_valid && mem_is_store) || (wb_valid && wb_is_store))));
  assign load_use_base = ex_valid && ex_is_load && ex_writes_rd && decode_enable
                         && ((uses_rs1 && rs1 == ex_rd) || (uses_rs2 && rs2 == ex_rd));
  assign stall_id = id_valid && (load_use || ex_stall);

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      id_valid <= 1'b0;
    else if (wb_hold || redirect)
      id_valid <= 1'b0;
    else if (!stall_id)
      id_valid <= fetch_valid && !marker_in_id;

  always_ff @(posedge clock)
    if (!stall_id) begin
      id_pc          <= fetch_address;
      id_instruction <= icache_read_data;
      id_fetch_miss  <= !icache_hit;
      id_fetch_fault <= fetch_address[31];
    end

  // decode to execute
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      ex_valid <= 1'b0;
    else if (wb_hold)
      ex_valid <= 1'b0;
    else if (!ex_stall)
      ex_valid <= id_valid && !stall_id && !redirect;

  // a stalled instruction keeps its forwarded operands, because their producers retire meanwhile
  always_ff @(posedge clock)
    if (ex_stall) begin
      ex_rs1_value <= rs1_forward;
      ex_rs2_value <= rs2_forward;
    end else begin
      ex_pc                  <= id_pc;
      ex_rs1_value           <= rs1_value;
      ex_rs2_value           <= rs2_value;
      ex_rs1                 <= rs1;
      ex_rs2                 <= rs2;
      ex_rd                  <= rd;
      ex_writes_rd           <= decode_enable && writes_rd;
      ex_immediate           <= immediate;
      ex_target              <= id_pc + immediate;
      ex_function            <= (is_lui || is_auipc || is_jal || is_jalr) ? 3'b000 : funct3;
      ex_alternate           <= (is_register && funct7[5]) || (is_immediate && funct3 == 3'b101 && funct7[5]);
      ex_operand_a_pc        <= is_auipc || is_jal || is_jalr;
      ex_operand_a_zero      <= is_lui;
      ex_operand_b_immediate <= !is_register && !is_muldiv;
      ex_operand_b_four      <= is_jal || is_jalr;
      ex_is_branch           <= decode_enable && is_branch;
      ex_is_jal              <= decode_enable && is_jal;
      ex_is_jalr             <= decode_enable && is_jalr;
      ex_is_load             <= decode_enable && is_load;
      ex_is_store            <= decode_enable && is_store;
      ex_is_muldiv           <= decode_enable && is_muldiv;
      ex_trap                <= id_fetch_fault || (!id_fetch_miss && !legal);
      ex_fetch_miss          <= id_fetch_miss && !id_fetch_fault;
    end

  // execute
  always_comb begin
    rs1_forward = ex_rs1_value;
    if (mem_valid && mem_writes_rd && mem_rd == ex_rs1)
      rs1_forward = mem_result;
    else if (wb_valid && wb_writes_rd && wb_rd == ex_rs1)
      rs1_forward = wb_write_data;

    rs2_forward = ex_rs2_value;
    if (mem_valid && mem_writes_rd && mem_rd == ex_rs2)
      rs2_forward = mem_result;
    else if (wb_valid && wb_writes_rd && wb_rd == ex_rs2)
      rs2_forward = wb_write_data;
  end

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] alu_result;

  assign operand_a = ex_operand_a_pc ? ex_pc : (ex_operand_a_zero ? 32'b0 : rs1_forward);
  assign operand_b = ex_operand_b_four ? 32'd4 : (ex_operand_b_immediate ? ex_immediate : rs2_forward);

  always_comb
    case (ex_function)
      3'b000:  alu_result = ex_alternate ? operand_a - operand_b : operand_a + operand_b;
      3'b001:  alu_result = operand_a << operand_b[4:0];
      3'b010:  alu_result = {31'b0, $signed(operand_a) < $signed(operand_b)};
      3'b011:  alu_result = {31'b0, operand_a < operand_b};
      3'b100:  alu_result = operand_a ^ operand_b;
      3'b101:  alu_result = ex_alternate ? $unsigned($signed(operand_a) >>> operand_b[4:0]) : operand_a >> operand_b[4:0];
      3'b110:  alu_result = operand_a | operand_b;
      default: alu_result = operand_a & operand_b;
    endcase

  // branches and jumps resolve here, fetch is redirected two instructions late;
  // pc-relative targets come from decode, jalr shares the address adder
  logic        equal;
  logic        less;
  logic        less_unsigned;
  logic        taken;
  logic [31:0] address;
  logic [31:0] target;

  assign equal         = rs1_forward == rs2_forward;
  assign less          = $signed(rs1_forward) < $signed(rs2_forward);
  assign less_unsigned = rs1_forward < rs2_forward;
  assign taken         = ex_function[2] ? (ex_function[1] ? less_unsigned : less) ^ ex_function[0] : equal ^ ex_function[0];
  assign address       = rs1_forward + ex_immediate;
  assign target        = ex_is_jalr ? address : ex_target;

  assign redirect        = ex_valid && (ex_is_jal || ex_is_jalr || (ex_is_branch && taken));
  assign redirect_target = {target[31:2], 2'b00};

  // memory address and store lanes
  logic        misaligned;
  logic [31:0] lane_data;
  logic [3:0]  lane_mask;

  assign misaligned = ((ex_is_load || ex_is_store) && ((ex_function[1:0] == 2'b01 && address[0])
                                                       || (ex_function[1:0] == 2'b10 && address[1:0] != 2'b00)))
                      || (redirect && target[1]);

  always_comb
    case (ex_function[1:0])
      2'b00:   begin lane_data = {4{rs2_forward[7:0]}};  lane_mask = 4'b0001 << address[1:0]; end
      2'b01:   begin lane_data = {2{rs2_forward[15:0]}}; lane_mask = address[1] ? 4'b1100 : 4'b0011; end
      default: begin lane_data = rs2_forward;            lane_mask = 4'b1111; end
    endcase

  assign dcache_read_enable  = ex_valid && (ex_is_load || ex_is_store) && !ex_stall;
  assign dcache_read_address = address;

  // multiply and divide
  logic [31:0] muldiv_result;

  if (HAS_MULDIV) begin : muldiv
    logic muldiv_busy;

    cpu_muldiv u_muldiv (
      .clock     (clock),
      .reset_n   (reset_n),
      .start     (ex_valid && ex_is_muldiv && !muldiv_busy && !muldiv_done && !wb_hold),
      .kill      (wb_hold),
      .operation (ex_function),
      .operand_a (rs1_forward),
      .operand_b (rs2_forward),
      .busy      (muldiv_busy),
      .done      (muldiv_done),
      .result    (muldiv_result)
    );
  end else begin : no_muldiv
    assign muldiv_done   = 1'b0;
    assign muldiv_result = 32'b0;
  end

  // execute to memory
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      mem_valid <= 1'b0;
    else
      mem_valid <= ex_valid && !ex_stall && !wb_hold;

  always_ff @(posedge clock) begin
    mem_pc         <= ex_pc;
    mem_result     <= ex_is_muldiv ? muldiv_result : alu_result;
    mem_address    <= address;
    mem_store_data <= lane_data;
    mem_store_mask <= lane_mask;
    mem_rd         <= ex_rd;
    mem_writes_rd  <= ex_writes_rd;
    mem_is_load    <= ex_is_load;
    mem_is_store   <= ex_is_store;
    mem_function   <= ex_function;
    mem_trap       <= ex_trap || misaligned;
    mem_fetch_miss <= ex_fetch_miss;
  end

  assign dcache_compare_address = mem_address;

  // memory to writeback, the lookup result goes straight into registers
  assign writeback_advance = !wb_hold;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      wb_valid <= 1'b0;
    else if (!wb_hold)
      wb_valid <= mem_valid;

  always_ff @(posedge clock)
    if (!wb_hold) begin
      wb_pc         <= mem_pc;
      wb_result     <= mem_result;
      wb_address    <= mem_address;
      wb_store_data <= mem_store_data;
      wb_store_mask <= mem_store_mask;
      wb_rd         <= mem_rd;
      wb_writes_rd  <= mem_writes_rd;
      wb_is_load    <= mem_is_load;
      wb_is_store   <= mem_is_store;
      wb_function   <= mem_function;
      wb_trap       <= mem_trap;
      wb_fetch_miss <= mem_fetch_miss;
      wb_hit        <= dcache_hit;
      wb_hit_way    <= dcache_hit_way;
      wb_load_word  <= dcache_read_data;
    end

  // writeback
  logic [31:0] load_word;
  logic [31:0] load_shifted;
  logic [31:0] load_value;

  assign load_word    = memory_done ? memory_load_data : wb_load_word;
  assign load_shifted = load_word >> {wb_address[1:0], 3'b000};

  always_comb
    case (wb_function)
      3'b000:  load_value = {{24{load_shifted[7]}}, load_shifted[7:0]};
      3'b001:  load_value = {{16{load_shifted[15]}}, load_shifted[15:0]};
      3'b100:  load_value = {24'b0, load_shifted[7:0]};
      3'b101:  load_value = {16'b0, load_shifted[15:0]};
      default: load_value = load_shifted;
    endcase

  logic [31:0] wb_write_data_base;

  assign wb_write_data_base = wb_is_load ? load_value : wb_result;

  assign regfile_write_enable  = wb_complete && wb_writes_rd;
  assign regfile_write_address = wb_rd;
  assign regfile_write_data    = wb_write_data;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      last_write_enable <= 1'b0;
    else
      last_write_enable <= regfile_write_enable;

  always_ff @(posedge clock) begin
    last_write_rd   <= regfile_write_address;
    last_write_data <= regfile_write_data;
  end

  assign store_write   = wb_valid && !wb_trap && wb_is_store && !wb_needs_memory;
  assign store_way     = wb_hit_way;
  assign store_address = wb_address;
  assign store_data    = wb_store_data;
  assign store_mask    = wb_store_mask;

  assign memory_request          = wb_valid && !wb_trap && wb_needs_memory;
  assign memory_request_fetch    = wb_fetch_miss;
  assign memory_request_store    = wb_is_store;
  assign memory_request_uncached = !wb_fetch_miss && wb_address[31];
  assign memory_request_address  = wb_fetch_miss ? wb_pc : wb_address;

  // base counters, read in writeback like a load so that every older instruction has retired;
  // with rs1 at x0 the address adder leaves the csr number in wb_address. An instruction cache miss
  // marker completes in writeback but retires nothing, since its instruction is fetched again.
  if (HAS_COUNTERS) begin : counters
    localparam logic [6:0] OPCODE_SYSTEM = 7'b1110011;

    logic        is_counter;
    logic        ex_is_counter;
    logic        mem_is_counter;
    logic        wb_is_counter;
    logic [63:0] cycle_count;
    logic [63:0] retired_count;
    logic [31:0] counter_value;

    // csrrs rd, csr, x0 on cycle (0xC00), instret (0xC02), cycleh (0xC80) and instreth (0xC82)
    assign is_counter = opcode == OPCODE_SYSTEM && funct3 == 3'b010 && rs1 == 5'd0
                        && {id_instruction[31:28], id_instruction[26:22], id_instruction[20]} == 10'b1100_00000_0;

    assign writes_rd = writes_rd_base || (is_counter && rd != 5'd0);
    assign legal     = legal_base || (is_counter && !register_out_of_range);
    assign load_use  = load_use_base || (ex_valid && ex_is_counter && ex_writes_rd && decode_enable
                                         && ((uses_rs1 && rs1 == ex_rd) || (uses_rs2 && rs2 == ex_rd)));

    always_ff @(posedge clock)
      if (!ex_stall)
        ex_is_counter <= decode_enable && is_counter;

    always_ff @(posedge clock) begin
      mem_is_counter <= ex_is_counter;
      if (!wb_hold)
        wb_is_counter <= mem_is_counter;
    end

    // each counter counts in 16-bit segments, and a segment steps when every segment below it is
    // all ones. Those flags are registers kept with the segments, so that no carry or enable
    // chain is longer than one segment.
    logic       retire;
    logic [3:0] cycle_ones;
    logic [3:0] retired_ones;
    logic [3:0] cycle_step;
    logic [3:0] retired_step;

    assign retire       = wb_complete && !wb_fetch_miss;
    assign cycle_step   = {&cycle_ones[2:0], &cycle_ones[1:0], cycle_ones[0], 1'b1};
    assign retired_step = {4{retire}} & {&retired_ones[2:0], &retired_ones[1:0], retired_ones[0], 1'b1};

    always_ff @(posedge clock or negedge reset_n)
      if (!reset_n) begin
        cycle_count   <= '0;
        retired_count <= '0;
        cycle_ones    <= '0;
        retired_ones  <= '0;
      end else begin
        for (int segment = 0; segment < 4; segment++) begin
          if (cycle_step[segment]) begin
            cycle_count[16*segment +: 16] <= cycle_count[16*segment +: 16] + 16'd1;
            cycle_ones[segment]           <= cycle_count[16*segment +: 16] == 16'hfffe;
          end
          if (retired_step[segment]) begin
            retired_count[16*segment +: 16] <= retired_count[16*segment +: 16] + 16'd1;
            retired_ones[segment]           <= retired_count[16*segment +: 16] == 16'hfffe;
          end
        end
      end

    always_comb
      case ({wb_address[7], wb_address[1]})
        2'b00:   counter_value = cycle_count[31:0];
        2'b01:   counter_value = retired_count[31:0];
        2'b10:   counter_value = cycle_count[63:32];
        default: counter_value = retired_count[63:32];
      endcase

    assign wb_write_data = wb_is_counter ? counter_value : wb_write_data_base;
  end else begin : no_counters
    assign writes_rd     = writes_rd_base;
    assign legal         = legal_base;
    assign load_use      = load_use_base;
    assign wb_write_data = wb_write_data_base;
  end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      halted <= 1'b0;
    else if (wb_valid && wb_trap)
      halted <= 1'b1;

endmodule
