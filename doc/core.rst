Core test block
===============

The core test block is an in-order RV32IM processor with split instruction and
data caches, a multiply and divide unit, and a bus interface that runs on the
core clock divided by two. It is one of the blocks that trefoil-dfm is tuned and
judged on, so it is written to look like a real block to the physical flow: its
caches and register file sit in the kit's SRAM macros, it has a functional and a
test clock that meet in a clock mux, a generated bus clock, and constraints with
the one timing exception the RTL needs.

The RTL is in ``tests/cases/core/rtl``, listed in compile order in ``files.txt``.
``cpu_core`` is the parameterized block. Two thin wrappers with the same ports
select its configuration: ``cpu_core_full`` for the full-size block and
``cpu_core_small`` for the small block used in CI. The flow synthesizes the
wrapper, so every internal name below starts with ``u_core.``.

``tests/cases/core/lint.sh`` lints both wrappers in Verilator, elaborates them in
Icarus and synthesizes them with Yosys through both of its SystemVerilog front
ends. It stops with an error on any finding. Its lint waivers, each with its
reason, are in ``rtl/lint.vlt``.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 14 60

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_func``
     - in
     - 1
     - 
     - Functional clock.
   * - ``clk_test``
     - in
     - 1
     - 
     - Test clock.
   * - ``test_mode``
     - in
     - 1
     - static
     - Clock mux select, 0 selects ``clk_func`` and 1 selects ``clk_test``.
       It must not change while the block runs.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core-domain reset, active low.
   * - ``bus_rst_n``
     - in
     - 1
     - async
     - Bus-domain reset, active low.
   * - ``bus_clk``
     - out
     - 1
     - 
     - Bus clock, the core clock divided by two.
   * - ``req_valid``
     - out
     - 1
     - ``bus_clk``
     - Request valid.
   * - ``req_ready``
     - in
     - 1
     - ``bus_clk``
     - The device takes the request in a cycle where ``req_valid`` and
       ``req_ready`` are both high.
   * - ``req_write``
     - out
     - 1
     - ``bus_clk``
     - 1 for a write, 0 for a read.
   * - ``req_addr``
     - out
     - 32
     - ``bus_clk``
     - Byte address of the word. Bits 1:0 are always 0.
   * - ``req_wdata``
     - out
     - 32
     - ``bus_clk``
     - Write data.
   * - ``req_wstrb``
     - out
     - 4
     - ``bus_clk``
     - Byte enables of a write, 0 for a read.
   * - ``resp_valid``
     - in
     - 1
     - ``bus_clk``
     - Response valid, read data or write acknowledge.
   * - ``resp_ready``
     - out
     - 1
     - ``bus_clk``
     - The block takes the response in a cycle where ``resp_valid`` and
       ``resp_ready`` are both high.
   * - ``resp_rdata``
     - in
     - 32
     - ``bus_clk``
     - Read data. It is ignored for a write.
   * - ``halted``
     - out
     - 1
     - core
     - Registered. Set when the core retires an EBREAK (or any other
       instruction that stops the core), cleared only by ``rst_n``.

Every bus output is driven straight from a flip-flop on the bus clock, and every
bus input goes only to flip-flops on the bus clock.


Clocks
------

The clock mux is the kit cell ``sg13g2_mux2_2`` instantiated as ``u_clock_mux``
with ``A0`` on ``clk_func``, ``A1`` on ``clk_test`` and ``S`` on ``test_mode``.
Its output net is ``core_clock``, which clocks every flip-flop and SRAM of the
core domain. The flow marks ``core_clock`` and the ``test_mode`` net dont-touch.

The bus clock comes from ``u_bus_divider``, an inferred flip-flop on
``core_clock`` whose output toggles at every core clock edge. Yosys names an
inferred flip-flop after the register it drives, so the name survives
synthesis (the flow's renaming may add a cell-type suffix). The divider feeds the
kit buffer ``u_bus_clock_buffer`` (``sg13g2_buf_2``), whose output net
``bus_clock`` clocks the bus domain and drives the ``bus_clk`` port. The SDC
defines the bus clock on ``u_core.u_bus_clock_buffer/X``.

The divider has no reset, so ``bus_clk`` runs whenever the core clock runs,
through either reset. Its start phase is arbitrary. In a four-state simulator
it starts unknown and becomes defined at the first core clock edge, because the
RTL writes the toggle as an ``if`` on the old value.

A core clock cycle in which ``u_bus_divider`` is 1 ends with a falling edge of
the bus clock. A cycle in which it is 0 ends with a rising edge. The core uses
``u_bus_divider`` directly as this phase, and it changes the registers that the
bus domain samples only at the end of cycles in which ``u_bus_divider`` is 1
(see `Timing exceptions`_).


Memory map
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - addresses
     - use
   * - ``0x0000_0000`` to ``0x7FFF_FFFF``
     - Cacheable. Instruction fetch and data accesses go through the caches.
   * - ``0x8000_0000`` to ``0xFFFF_FFFF``
     - Uncached I/O. Every load and store is one bus transfer of one word, with
       the byte enables of a store, or none for a load. Instruction fetch from
       here stops the core.

The reset vector is ``0x0000_0000``. The caches ignore address bit 31, so the
cacheable region holds 2 GB.


Pipeline
--------

The pipeline has five stages. Every stage holds at most one instruction, and
instructions leave the writeback stage in program order.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work
   * - fetch
     - The next fetch address is presented to the instruction cache at the end
       of the previous cycle. In this cycle the tags are compared and the hit
       way's word is selected into the decode register. The register numbers of
       that word go straight to the register file, which reads at the same edge.
   * - decode
     - Decodes the instruction and computes pc-relative targets. The register
       file data arrives and is bypassed with the register written in this
       cycle and the one written in the cycle before, which the SRAM does not
       show yet.
   * - execute
     - Forwards operands from the memory and writeback stages, computes the ALU
       result, the load and store address and the branch decision. Branches and
       jumps redirect fetch here. The address goes straight to the data cache.
       Multiply and divide run here.
   * - memory
     - Compares the data cache tags and selects the hit way's word into the
       writeback register. No other logic follows the SRAM outputs.
   * - writeback
     - Aligns load data and writes the register file. A store that hits writes
       the data array (with byte mask) and the tag (dirty) in this cycle. A
       miss, an uncached access and an instruction cache miss are handled from
       here.

Branches are predicted not taken. A taken branch or a jump kills the two
younger instructions in fetch and decode.

Hazards are resolved as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - handling
   * - result needed by the next instruction
     - forwarded from the memory stage, no stall
   * - result needed two instructions later
     - forwarded from the writeback stage, no stall
   * - load result needed by the next instruction
     - one stall cycle in decode, then forwarded from writeback
   * - load or store behind a store in memory or writeback
     - the load or store waits in execute until the store has written the data
       array, which is up to two cycles
   * - multiply or divide in execute
     - execute holds until the result is ready; younger instructions wait
   * - taken branch, JAL, JALR
     - two cycles lost
   * - data cache miss, uncached access
     - the instruction waits in writeback, younger instructions are killed and
       refetched from the next pc when the access completes
   * - instruction cache miss
     - the missing fetch travels down the pipeline as a marker and fetch stops;
       the refill starts when the marker reaches writeback, and fetch restarts at
       its pc

Because every access to memory waits in writeback until it has completed, no
store is left buffered behind the pipeline. FENCE and FENCE.I are executed as
no-ops. FENCE, FENCE.TSO included, and FENCE.I ignore their ``rd``, ``rs1``,
``fm`` and immediate fields, as the RISC-V specification has base
implementations do. FENCE has nothing to drain, since no write buffer exists, and it does
not write dirty lines back: data written through the data cache reaches the bus
only when its line is evicted. FENCE.I does not make stores visible to fetch, so
code that writes its own instructions is not supported.

The following stop the core when they reach writeback: EBREAK, ECALL, any other
SYSTEM instruction, an illegal or unsupported encoding (an M instruction when
``HAS_MULDIV`` is 0, a register number of ``NUM_REGS`` or more), a load or store
that is not aligned to its size, a taken jump or branch whose target has bit 1
set, and a fetch from the uncached region. The stopping instruction writes
nothing and makes no bus transfer, every older instruction has completed, and ``halted`` is set at the
next core clock edge. The core then stays idle, with its bus interface idle,
until ``rst_n``.


Caches
------

Both caches are set-associative with 16-byte lines, a 4-word line being the unit
of refill and write-back. The data cache is write-back and write-allocate. The
instruction cache is never written by stores.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - full
     - small
   * - ways
     - 2
     - 1
   * - sets
     - 256
     - 4
   * - size of each cache
     - 8 KB
     - 64 B
   * - address bits: tag, index, word, byte
     - 30:12, 11:4, 3:2, 1:0
     - 30:6, 5:4, 3:2, 1:0
   * - data array of each way
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``, lower 16 words
   * - tag array of each way
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - flip-flops

A tag entry holds the tag in its low bits, the dirty bit above it and the valid
bit above that (bits 18:0, 19 and 20 in the full block). The remaining bits of a
tag word are written as 0. The instruction cache never sets its dirty bit.

A lookup presents the set and word address at the end of the previous stage and
reads every way's data and tag at that edge. In the next cycle the tags are
compared and the hit way's word is selected, straight into a register. With
tags in flip-flops the set address is registered instead, which gives the same
timing.

**Replacement.** The data cache refills an invalid way of the set if it has one,
else the way chosen by an 8-bit LFSR (x^8 + x^6 + x^5 + x^4 + 1, seed 1) that
advances once for every cacheable miss of either cache. With both ways invalid
the data cache fills way 0. The LFSR shifts toward bit 7, with bit 7 ^ bit 5 ^
bit 4 ^ bit 3 entering bit 0, and a miss takes the way named by bit 0 before the
step (way 1 for the first miss after reset). The instruction cache takes the
LFSR's way alone. With one way there is no choice.

**Store hit.** A store that hits writes its bytes into the data array with the
macro's bit mask, and rewrites the tag entry with the dirty bit set, both in the
writeback cycle.

**Miss.** The cache controller (``u_cache_controller``) handles one miss at a
time, in this order:

1. If the victim line is valid and dirty, it is written back as four single-word
   writes with all four byte enables set, word 0 first. Each word is read from the data array in the cycle
   before it is handed to the bus interface.
2. The line is refilled by four single-word reads, word 0 first. Each word is
   written into the victim way as it arrives. For a store miss the store's bytes
   replace those of the arriving word they belong to.
3. The tag entry is written together with the last word: valid, dirty for a
   store miss, clean for a load miss and for the instruction cache.
4. A load takes its word as it arrives, and the pipeline restarts at the next
   instruction. After an instruction cache refill the pipeline restarts at the
   missing instruction.

An uncached load or store is a single transfer of the word, with the store's
byte enables or none for a load.

**Invalidate sweep.** With tags in SRAM, the controller writes a zero tag entry
into every way of every set of both caches after the core reset is released,
one set per core clock cycle (256 cycles in the full block). Fetch starts when
the sweep ends. With tags in flip-flops the valid bits are cleared by the reset
itself, and fetch starts in the first cycle after the reset is released.

**SRAM connection.** ``A_DLY`` is tied to 1 and every BIST input to 0. A write
drives ``A_WEN`` with ``A_REN`` low, a read drives ``A_REN``, and ``A_MEN`` is
high only in cycles that read or write the macro. The instruction cache reads in
every cycle in which it is not written, so that its enable does not wait for the
branch decision. The register file uses two
``RM_IHPSG13_2P_64x32_c2``, both written through port A and each read through
port B for one of the two source registers. Entry 0 and the upper 32 entries are
never used. Reads and writes of the same entry in the same cycle are resolved by
the decode bypass, because the macro gives no data in that case.


Multiply and divide
-------------------

``u_pipeline.muldiv.u_muldiv`` takes its operands from the forwarding network in
the first execute cycle. A multiply uses a 33 by 9 bit signed multiplier four
times, from the top byte of the multiplier down. Each product is registered and
added to the shifted 64-bit sum in the following cycle, so one cycle holds only
one carry chain. A divide is a restoring division on the magnitudes, one
quotient bit per cycle, with the signs applied in the last cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - instructions
     - cycles in execute
     - result
   * - MUL, MULH, MULHSU, MULHU
     - 8
     - as the RISC-V specification
   * - DIV, DIVU, REM, REMU
     - 35
     - as the RISC-V specification, including division by zero (quotient all
       ones, remainder the dividend) and overflow (quotient -2^31, remainder 0)

The instruction after a multiply or divide can use its result without a stall.
With ``HAS_MULDIV`` at 0 the unit is not built and M instructions stop the core.


Bus interface
-------------

The bus interface (``u_bus_interface``) is the only logic on the bus clock. It
carries one transfer at a time: it raises ``req_valid`` with the address, data
and byte enables, holds them until the device takes the request, then raises
``resp_ready`` until the device gives the response, and registers the read data.
At most one request is outstanding, and a response always belongs to the last
request taken.

A read as the device sees it, counted in rising edges of ``bus_clk``:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - event
   * - n - 1
     - ``req_valid`` rises after this edge, with ``req_write`` 0, ``req_addr``
       and ``req_wstrb`` 0
   * - n
     - the first edge with ``req_ready`` high takes the request; ``req_valid``
       falls and ``resp_ready`` rises after it
   * - m > n
     - the first edge with ``resp_valid`` high takes ``resp_rdata``;
       ``resp_ready`` falls after it
   * - m + 1
     - ``req_valid`` rises after this edge for the next transfer of a refill or
       write-back, which the device can take at m + 2

A write is the same with ``req_write`` 1, the write data and its byte enables.
Each word of a line transfer takes m - n + 2 bus cycles, three at the least.

Inside the block, the cache controller holds a transfer in registers of the core
domain (``xfer_valid``, ``xfer_tag``, ``xfer_write``, ``xfer_address``,
``xfer_wdata``, ``xfer_wstrb``) until the bus interface reports it done. A new
transfer is marked by toggling ``xfer_tag``. The bus interface reports
``bus_done`` with the tag of the finished transfer and the read data, and reports
``bus_idle`` when it holds nothing. The controller raises ``xfer_valid`` from low
only when the bus interface is idle.


Resets
------

Both resets are asserted asynchronously and released through two-flop
synchronizers: ``u_core_reset_sync`` on ``core_clock`` for ``rst_n`` and
``u_bus_reset_sync`` on ``bus_clock`` for ``bus_rst_n``. The raw reset inputs
reach only these synchronizers. Every flip-flop with a reset in the core domain
takes the output of the first, every one in the bus domain the output of the
second. The divider has no reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_n`` alone
     - The core domain resets at once: the pipeline empties, ``halted`` falls,
       and with tags in flip-flops the valid bits clear. The cache controller's
       sequencer resets at the next core clock edge, and the controller drops
       ``xfer_valid`` at the first core clock edge where ``bus_clk`` falls. A
       transfer the bus interface has already issued completes on the bus with a
       normal handshake, and its response is discarded. The same holds for a
       transfer that the controller handed over at the last such edge before the
       reset took effect, which the bus interface can still issue, whole, at the
       next rising edge of ``bus_clk``. No new transfer starts while ``rst_n`` is
       low. The core leaves
       reset at the second core clock edge after ``rst_n`` rises. With tags in
       SRAM it sweeps the tags first. It then fetches from ``0x0``: the first
       fetch misses and requests the refill of line 0 once it has reached
       writeback, and once the bus interface is idle.
   * - ``bus_rst_n`` alone
     - ``req_valid`` and ``resp_ready`` fall at once and the bus interface forgets
       the transfer in flight. A transfer is in flight until the core takes its
       response, at the falling edge of ``bus_clk`` after the rising edge at which
       the bus interface took it. The core takes it only if ``bus_rst_n`` had not
       fallen by the falling core clock edge between those two edges. Otherwise
       the transfer is issued again after release, and a refill word written to
       the cache from the discarded response is written again. The core keeps its
       transfer registers and waits, without losing or repeating any instruction. After release, the bus
       interface issues the waiting transfer again from the start:
       ``req_valid`` rises after the third rising edge of ``bus_clk`` that
       follows the release (two edges for the synchronizer, one for the bus
       interface to start), so the device sees it high at the fourth. A write that the
       device took before the reset is issued a second time. The device is
       expected to reset with ``bus_rst_n``.
   * - both
     - As each alone. The bus clock keeps running. After both are released the
       core issues its first request as described for ``rst_n``, once the bus
       interface has left reset.

No port takes part in a transfer while the logic behind it is in reset:
``resp_ready`` is low throughout a bus reset, and the core issues no request
while the core domain is in reset, other than the transfer handed over before
the reset took effect (see ``rst_n`` alone).

Any reset pulse that the reset pins of its synchronizer accept has the full
effect. The synchronizer holds its output low until the second edge of its clock
after the input rises, and the registers that reset at clock edges take the
reset within that time, except ``xfer_valid``, which the controller drops at the
latest at the third core clock edge after ``rst_n`` rises. The bus clock stops
only when the core clock stops, which leaves both domains as they are, so the
edges always come.

A reset reaches the other domain only through registers that change at fixed
edges, in a reset as at any other time. The transfer registers have no
asynchronous reset and change only at core clock edges where ``bus_clk`` falls,
and the sequencer that feeds them (``state`` and ``beat``) resets at core clock
edges. ``bus_done``, ``bus_tag``, ``bus_idle`` and the read data come from
registers that take ``bus_reset_n`` at rising edges of ``bus_clk``, while the
port registers behind ``req_valid`` and ``resp_ready`` keep their asynchronous
reset. A bus reset that falls just before a rising edge of ``bus_clk`` can
still reach the registers behind a completion at different times, for example
through a device whose ``resp_valid`` falls at once. The core therefore takes a
completion only while ``bus_done_enable`` is high, a copy of ``bus_reset_n``
taken at the falling core clock edge after the edge that registered it, by which
time such a reset has reached it. The SDC bounds every path from ``bus_rst_n``,
through the synchronizer's clear to ``bus_reset_n``, to ``bus_done_enable`` at
5 ns. Less the flip-flop's setup time, which the timer takes from both, that
lies 0.85 ns inside half a core period (5.85 ns), more than the clock
uncertainty (0.2 ns), and the path from
``bus_done_enable`` into the core domain is timed over that half period. The cache arrays are written as a
response arrives, so the enable stays off the paths to the SRAMs. Whatever the
moment of a reset, the bus interface therefore takes a transfer whole or not at
all, and the core sees each completion and its read data whole or not at all.


Timing exceptions
-----------------

The core and bus domains have one source and a ratio of 2, so every transfer
between them is synchronous.

**Core domain to bus domain.** The transfer registers
``u_core.u_cache_controller.xfer_*`` change only at core clock edges where the
bus clock falls, that is at the end of cycles in which ``u_bus_divider`` is 1.
The bus domain samples them one core clock period later, at the next rising
edge of the bus clock. The setup check is therefore one core period, which is
what the timer assumes by default. The hold check at the core edge where the
bus clock rises compares a launch that never happens with the capture at that
edge, so it can be moved one core cycle earlier with a multicycle hold of 1
measured from the start clock. Synthesis renames most of these flip-flops, so
the SDC finds them by the nets that their outputs drive, which keep the names of
the transfer registers or of the bus interface's inputs. The rule also keeps zero-delay simulation correct,
because the bus clock rises after the core flip-flops have updated in the same
time step.

An immediate assertion in ``cpu_cache_controller`` checks the rule at every core
clock edge: in a cycle in which ``u_bus_divider`` is 0, the next state of every
transfer register must equal its present state. It needs no reset qualifier,
because the reset clears the transfer registers only at edges where the bus
clock falls.

**Bus domain to core domain.** ``bus_done``, ``bus_tag``, ``bus_idle`` and the
read data change at rising edges of the bus clock, in a bus reset too, and are
sampled by the core at the following core edge, one core period later. No
exception is needed.

**Resets.** The raw reset inputs drive only the asynchronous resets of their
synchronizers, and every path from them is held to 5 ns by a maximum delay, with
no hold check. The bus reset is also followed through its synchronizer's clear
to the output: the SDC turns the timer's preset and clear arcs on
(``sta_preset_clear_arcs_enabled``) and disables them on every other flip-flop,
so the 5 ns limit reaches ``bus_done_enable`` and the registers that take
``bus_reset_n`` at clock edges. The flow sets the same variable in each of its
OpenROAD stages (``clear_arcs.tcl``), and the judge reports the path from
``bus_rst_n`` to ``bus_done_enable`` in every mode and corner. The synchronizer
outputs are also timed from their clock, including recovery and removal of every
flip-flop they reset asynchronously and setup and hold of those they reset at
clock edges.

No other path in the RTL needs an exception. There is no multicycle or false
path inside the core clock or inside the bus clock.


Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - parameter
     - full
     - small
     - meaning
   * - ``WAYS``
     - 2
     - 1
     - ways of each cache, 1 or 2
   * - ``SETS``
     - 256
     - 4
     - sets of each cache, a power of two from 4 to 256
   * - ``TAGS_IN_SRAM``
     - 1
     - 0
     - tags in SRAM macros (1) or flip-flops (0)
   * - ``REGFILE_IN_SRAM``
     - 1
     - 1
     - register file in two 2-port SRAM macros (1) or flip-flops (0)
   * - ``NUM_REGS``
     - 32
     - 16
     - architectural registers; with 16, register numbers 16 to 31 are illegal
   * - ``HAS_MULDIV``
     - 1
     - 0
     - M extension present
   * - ``HAS_COUNTERS``
     - 0
     - 0
     - base counters present (see `Base counters`_); ``cpu_core_full`` sets it
       to 1 when ``CORE_COUNTERS`` is defined


Macros
------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - instance
     - macro
   * - ``u_core.u_icache.ways.u_way0.data.u_sram``
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
   * - ``u_core.u_icache.ways.u_way1.data.u_sram``
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
   * - ``u_core.u_icache.ways.u_way0.tag.u_sram``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
   * - ``u_core.u_icache.ways.u_way1.tag.u_sram``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
   * - ``u_core.u_dcache.ways.u_way0.data.u_sram``
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
   * - ``u_core.u_dcache.ways.u_way1.data.u_sram``
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
   * - ``u_core.u_dcache.ways.u_way0.tag.u_sram``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
   * - ``u_core.u_dcache.ways.u_way1.tag.u_sram``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
   * - ``u_core.u_regfile.macro.u_bank_a``
     - ``RM_IHPSG13_2P_64x32_c2``
   * - ``u_core.u_regfile.macro.u_bank_b``
     - ``RM_IHPSG13_2P_64x32_c2``

The full block has these ten macros. The small block has four: the data arrays
``u_core.u_icache.ways.u_way0.data.u_sram`` and
``u_core.u_dcache.ways.u_way0.data.u_sram``, both
``RM_IHPSG13_1P_256x32_c2_bm_bist``, and the register file copies
``u_core.u_regfile.macro.u_bank_a`` and ``u_core.u_regfile.macro.u_bank_b``, as
in the full block. The kit cells in the RTL are
``u_core.u_clock_mux`` and ``u_core.u_bus_clock_buffer``.


Sizes
-----

A cache way of the full block holds 256 sets of 16 bytes, 4 KB or 1024 words,
which is exactly one 1024x32 macro. Its index takes address bits 11:4, so the tag
is bits 30:12, 19 bits (bit 31 selects the uncached region and is never cached).
With the dirty and valid bits a tag entry is 21 bits, one word of a 256x32 macro
per set. The small block's 4 sets of 16 bytes are 16 words, the smallest macro
being 256 words. Its tag is bits 30:6, 25 bits, kept in flip-flops.

The register file needs 31 words of 32 bits and two read ports. The smallest
2-port macro is 64x32, and two copies give the two read ports.

The slowest paths start at an SRAM. At the slow corner the clock-to-output time
of the 1024x32 macro is about 7.3 ns, of the 256x32 macro 5.2 ns and of the
64x32 2-port macro 5.3 ns, and their setup time is up to about 0.85 ns. In
fetch, the instruction word leaves the data macro at about 7.3 ns, the tag
compare on the 5.2 ns tag output finishes before it, and the way select and the
register file's address pins follow. The way select and a setup time of up to
0.85 ns leave a core clock period of about 9.5 ns as the floor set by the
macros, before clock skew and uncertainty. The logic paths of execute (forwarding,
a 32-bit adder and the fetch redirect) and of the multiply step are of similar
depth, so a period of 12 to 15 ns at the slow corner is the expected range, and
the bus clock runs at twice that period.

A Yosys synthesis mapped by ABC to the slow-corner library, without buffering
or sizing, gives about 9,400 cells for the full block besides its ten macros, of
which about 1,200 are flip-flops, and about 6,000 cells for the small block
besides its four macros, of which about 1,100 are flip-flops. The pipeline is
most of either, so the small block keeps about two thirds of the full block's
logic. Its tags (216 bits) are its only storage in flip-flops. The flow about
doubles these counts with buffers, tie cells, the clock tree and hold repair.


Floorplan
---------

Both blocks place their SRAMs in two rows along the top and bottom core edges,
with the logic in the band between them. Every SRAM pin is on the macro's bottom
edge, so the upper row is placed upright (R0) and the lower row mirrored (MX),
and every macro faces the band. A halo of 20 um around each macro is kept free
of rows. Ports are placed only where the band meets the left and right die
edges, never above or below a macro.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - full
     - small
   * - die (um)
     - 2491.68 x 680.4
     - 1180.8 x 483.84
   * - core (um)
     - 2451.36 x 642.6
     - 1140.48 x 446.04
   * - upper row, left to right
     - icache data, icache data, register file A, dcache tag, dcache tag
     - icache data, register file A
   * - lower row, left to right
     - icache tag, icache tag, register file B, dcache data, dcache data
     - register file B, dcache data
   * - ports
     - left edge 165 to 298 um, right edge 382 to 515 um
     - left edge 116 to 324 um, right edge 160 to 368 um, at least 3 um apart

The small block's width is set by its macros: a 256x32 macro (416.64 um), a
channel of 20.16 um and a 64x32 2-port macro (702.83 um). The caches and the
register file copies sit diagonally across the band, which leaves the band
212 um tall at both edges. Its height was chosen for the cells after the clock
tree and hold repair (about 165,000 um2) to fill about 66% of the rows that
remain outside the macros and their halos (248,000 um2). The minimum distance
between ports spreads them over both edges. With all ports on one edge, the
hold delay cells of the bus ports gathered beside them and global routing
overflowed there.

The small block's clock mux ``u_core.u_clock_mux`` is fixed at (24.0, 238.14) um,
at the left edge, and ``test_mode`` is placed beside it. The net is dont-touch,
so it can take neither a buffer nor a diode. Placed freely, the mux went to the
middle of the band, and the 600 um wire from the port broke the antenna rule at
its select pin.


Base counters
-------------

The second release of the full block adds the base counters of the RISC-V
unprivileged specification (its chapter on counters), as a late change to a routed
block would come. ``cpu_core_full`` builds them when the Verilog macro
``CORE_COUNTERS`` is defined, by setting ``HAS_COUNTERS`` of ``cpu_core``.
Without the macro the block synthesizes to exactly the netlist of the first
release, so both configurations are built from the same sources and keep the
top ``cpu_core_full``. The flow configuration of the drop is
``tests/cases/core/flow/drop.mk``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - register
     - bits
     - function
   * - ``u_pipeline.counters.cycle_count``
     - 64
     - Core clock cycles since the core domain left reset. It counts in
       every cycle, halted or not.
   * - ``u_pipeline.counters.retired_count``
     - 64
     - Instructions retired since the core domain left reset. An
       instruction retires in the cycle in which it completes in writeback.
       A stopping instruction and an instruction cache miss marker do not
       retire.
   * - ``u_pipeline.counters.ex_is_counter``,
       ``mem_is_counter``, ``wb_is_counter``
     - 1 each
     - A counter read in execute, memory and writeback.

Both counters are cleared by ``rst_n`` and cannot be written. Only
``csrrs rd, csr, x0`` reads them (the ``rdcycle``, ``rdcycleh``, ``rdinstret``
and ``rdinstreth`` pseudo-instructions):

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - csr
     - name
     - value written to ``rd``
   * - ``0xC00``
     - ``cycle``
     - ``cycle_count[31:0]``
   * - ``0xC80``
     - ``cycleh``
     - ``cycle_count[63:32]``
   * - ``0xC02``
     - ``instret``
     - ``retired_count[31:0]``
   * - ``0xC82``
     - ``instreth``
     - ``retired_count[63:32]``

Every other SYSTEM encoding still stops the core as described in `Pipeline`_,
including the ``time`` and ``timeh`` counters, any other csr number, a read
whose ``rs1`` is not ``x0`` (a write), and ``csrrw``, ``csrrc`` and the
immediate forms. With ``rd`` at ``x0`` the read writes nothing and the
instruction retires.

A counter read is decoded as a legal instruction that writes ``rd``, and it
takes its value in writeback, where every older instruction has retired. So
``instret`` holds exactly the number of instructions before the read, and a
read never counts itself. The value joins the writeback result ahead of the
register file and the forwarding network, like load data, and the next
instruction that uses it waits one cycle in decode as after a load. Because
``rs1`` is ``x0``, the address adder of execute leaves the csr number in
``wb_address``, whose bits 7 and 1 select the word. A program reads a 64-bit
counter on this 32-bit core by reading the high half, the low half and the
high half again until both high reads agree.

Each counter steps in 16-bit segments. A segment counts when every segment
below it is all ones, which gives the same value as one 64-bit increment. Each
segment keeps an all-ones flag in a register of its own (``cycle_ones``,
``retired_ones``), set when the segment steps from ``16'hfffe``, so that the
step enables read four flags and no carry or enable chain is longer than one
segment.

The drop adds 139 flip-flops. Its synthesized netlist has 13,255 cells
against the first release's 12,409. The routed block takes the change as a
functional ECO, described in the run record of the drop's start.


Simulation
----------

The kit's SRAM models must be compiled with ``FUNCTIONAL`` defined: without it
their arrays are driven only through the delayed signals of their specify
blocks, which Verilator ignores. The models
``RM_IHPSG13_1P_core_behavioral_bm_bist.v`` and
``RM_IHPSG13_2P_core_behavioral_ideal.v`` from the same folder are needed with
them. The kit cells in the RTL take their models from ``sg13g2_stdcell.v`` and
``sg13g2_udp.v``. Icarus reports that it does not support some specify paths of
the kit models and some constant selects in ``always_comb``; both are notes on
sensitivity and timing only.
