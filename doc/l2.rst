L2 cache slice test block
=========================

The L2 slice is a 32 KB, four-way, write-back cache with SECDED on its data, a
request queue in front of it and a memory port on a clock of half its rate. It is
the second block that trefoil-dfm is judged on. Most of its area is SRAM: eleven
kit macros in two rows that face one logic band, which carries the long wires
between the macros at the ends of the rows and the controller in the middle. Like
the core it has a functional and a test clock that meet in a clock mux, a
generated memory clock that is forwarded at a port, and two resets.

The RTL is in ``tests/cases/l2/rtl``, listed in compile order in ``files.txt``.
``l2_slice`` is the top, and its parameters are in `Parameters`_. The smoke bench
is ``tests/cases/l2/tb/run.sh`` (see `Simulation`_), and the flow settings are in
``tests/cases/l2/flow``.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - function
   * - ``clk_func``
     - in
     - 1
     - functional clock
   * - ``clk_test``
     - in
     - 1
     - test clock
   * - ``test_mode``
     - in
     - 1
     - clock select, 1 for ``clk_test``; static in operation
   * - ``rst_n``
     - in
     - 1
     - reset of the l2 domain, active low, asynchronous assertion
   * - ``mem_rst_n``
     - in
     - 1
     - reset of the memory domain, active low, asynchronous assertion
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - request handshake
   * - ``req_write``
     - in
     - 1
     - 1 for a write
   * - ``req_id``
     - in
     - 4
     - requester's tag, returned with the response
   * - ``req_addr``
     - in
     - 28
     - address bits 31:4 of a 16-byte beat
   * - ``req_wdata``
     - in
     - 128
     - write data, byte n in bits 8n+7:8n
   * - ``req_wstrb``
     - in
     - 16
     - byte enables of a write
   * - ``resp_valid``, ``resp_ready``
     - out, in
     - 1, 1
     - response handshake
   * - ``resp_id``
     - out
     - 4
     - ``req_id`` of the request answered
   * - ``resp_status``
     - out
     - 2
     - 0 clean, 1 corrected, 2 uncorrectable (see `Error handling`_)
   * - ``resp_rdata``
     - out
     - 128
     - read data; undefined for a write
   * - ``mem_clk``
     - out
     - 1
     - memory clock, the l2 clock divided by two
   * - ``mem_req_valid``, ``mem_req_ready``
     - out, in
     - 1, 1
     - memory request handshake
   * - ``mem_req_write``
     - out
     - 1
     - 1 for a write-back word
   * - ``mem_req_addr``
     - out
     - 29
     - address bits 31:3 of a 64-bit word
   * - ``mem_req_wdata``
     - out
     - 64
     - write-back data
   * - ``mem_req_poison``
     - out
     - 1
     - the write-back word had an uncorrectable error
   * - ``mem_resp_valid``, ``mem_resp_ready``
     - in, out
     - 1, 1
     - memory response handshake
   * - ``mem_resp_rdata``
     - in
     - 64
     - refill data

The request port runs on the l2 clock, the memory port on ``mem_clk``. Every
memory output is driven straight from a flip-flop of the memory domain, and every
memory input goes only to flip-flops of the memory domain.


Request port
------------

A transfer takes place at a rising edge of the l2 clock at which both signals of
a handshake are high. ``req_ready`` does not depend on ``req_valid``, and
``resp_valid`` does not depend on ``resp_ready``. Every request gets exactly one
response, reads and writes alike, and responses come in the order of the
requests. A read returns the 16-byte beat at ``req_addr``. A write stores the
bytes whose enables are set and returns a response without data. A write with no
byte enabled changes no data and leaves the line's dirty bit as it was, and if
it misses, the line is still refilled. ``resp_valid`` and the response stay
unchanged until the response is taken, an l2 reset aside, and a request may
change or be withdrawn while ``req_ready`` is low.

The request queue (``u_request_queue``) holds up to eight requests and the
response queue (``u_response_queue``) two responses. A request is looked up
only while the response queue has room, so with ``resp_ready`` held low the slice
takes ten requests and then holds ``req_ready`` low. For a hit, ``resp_valid``
rises at the third l2 clock edge after the edge that puts the request at the head
of the queue (for an empty queue, the edge that takes it), so the response can be
taken at the fourth. A miss first writes back the
victim if it is dirty, refills the line and then looks the request up again.


Memory port
-----------

The memory interface (``u_memory_interface``) is the only logic on the memory
clock, and it carries one transfer of a 64-bit word at a time. It raises
``mem_req_valid`` with the address, data and ``mem_req_write``, holds them until
the memory takes the request, then raises ``mem_resp_ready`` until the memory
gives the response, and registers the read data. A write gets a response too,
whose data is ignored. A write-back is four write transfers of the victim's
words in address order, a refill four read transfers in the same order. Each transfer takes at
least three memory cycles.

Inside the slice, the controller holds a transfer in registers of the l2 domain
(``u_controller.xfer_*``) until the memory interface reports it done. A new
transfer is marked by toggling ``xfer_tag``, and the interface reports
``memory_done`` with the tag of the finished transfer.


Cache organization
------------------

A line is 32 bytes: two beats of the request port, or four 64-bit words, word w
of a line holding bytes 8w+7:8w. The 256 sets take address bits 12:5 and the
tag is bits 31:13, 19 bits. A tag entry is the tag, a dirty bit and a valid bit,
21 bits. Replacement takes the lowest invalid way, else the way that a
pseudo-LRU tree of three bits a set points to. A hit turns the tree away from
its way.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - instance
     - macro
     - contents, by address
   * - ``u_arrays.u_data<w>_low.u_sram``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - word 0 or 2 of way w, at {set, beat}
   * - ``u_arrays.u_data<w>_high.u_sram``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - word 1 or 3 of way w, at {set, beat}
   * - ``u_arrays.u_check.u_sram``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - check bytes of all eight words at {set, beat}, way w's low word in bits
       16w+7:16w and its high word above them
   * - ``u_arrays.u_tags01.u_sram``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - tag entries of ways 0 and 1 in bits 20:0 and 44:24, pseudo-LRU bits in
       23:21, at set
   * - ``u_arrays.u_tags23.u_sram``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - tag entries of ways 2 and 3 in bits 20:0 and 44:24, at set

With w from 0 to 3 these are eleven macros. Writes to the check and tag macros
use their bit masks, so that one way's bytes or entry change alone. Every macro
has ``A_DLY`` tied to 1 and its BIST port tied off. The kit cells in the RTL are
``u_clock_mux`` and ``u_memory_clock_buffer``.

A lookup reads all eleven macros at once: the tag entries of the set and, for
every way, both words of the beat with their check bytes. All eight words are
decoded in parallel with the tag compare, and the hit way then selects its two
corrected words, so that only a 4:1 select follows the decoders on the path from
the data macros.


Error handling
--------------

Every 64-bit word is stored with eight check bits of a Hamming SECDED code.
Code positions 1 to 71 hold the data bits in order, skipping the powers of two,
which hold check bits 0 to 6: check bit c is the parity of the data bits whose
position has bit c set. Check bit 7 makes the parity of all 72 bits even. The
words are encoded as they are written, both by a write and by a refill.

On a read the Hamming bits are computed again. Their difference from the stored
ones is the syndrome, and the parity of all 72 bits gives the overall check.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - syndrome
     - overall parity
     - outcome
   * - 0
     - even
     - clean
   * - 0 to 71
     - odd
     - single-bit error at the syndrome's position, corrected; position 0 is
       check bit 7, and a power of two is a check bit, so the data stand
   * - 72 to 127
     - odd
     - uncorrectable (three or more bits)
   * - not 0
     - even
     - uncorrectable (two bits)

``resp_status`` reports the worst outcome over the two words of the beat, with
the following rules.

* A read returns the corrected data. Each word corrected is written back to its
  macro in the same cycle in which the response is queued. A word that is
  uncorrectable is returned as read, with status 2.
* A write into a word with a single-bit error merges into the corrected word and
  reports status 1.
* A write whose byte enables cover only part of an uncorrectable word is
  dropped whole, so the word stays uncorrectable, and reports status 2. A write
  that covers the whole word replaces it and clears the error. A word without
  enabled bytes is left as it is.
* A dirty victim is read and corrected before it is written back. An
  uncorrectable word goes to memory as read, with ``mem_req_poison`` set. The
  memory has no way to return the mark, so the word comes back as clean data.


Clocks
------

The clock mux is the kit cell ``sg13g2_mux2_2`` instantiated as
``u_clock_mux``, with ``A0`` on ``clk_func``, ``A1`` on ``clk_test`` and ``S``
on ``test_mode``. Its output net ``l2_clock`` clocks every flip-flop and SRAM of
the l2 domain. The flow marks ``l2_clock`` and the ``test_mode`` net
dont-touch.

The memory clock comes from ``u_memory_divider``, an inferred flip-flop on
``l2_clock`` whose output toggles at every l2 edge, through the kit buffer
``u_memory_clock_buffer`` (``sg13g2_buf_2``). Its output net ``memory_clock``
clocks the memory domain and drives ``mem_clk``. The divider has no reset, so
``mem_clk`` runs through either reset, and its start phase is arbitrary. The
controller uses ``u_memory_divider`` directly as the phase: an l2 cycle in which
it is 1 ends with a falling edge of the memory clock.

The l2 clock period is 17.2 ns in both modes, and the memory clock's 34.4 ns.


Resets
------

Both resets are asserted asynchronously and released through two-flop
synchronizers: ``u_l2_reset_sync`` on ``l2_clock`` for ``rst_n`` and
``u_memory_reset_sync`` on ``memory_clock`` for ``mem_rst_n``. The raw reset
inputs reach only these synchronizers. Every flip-flop with a reset takes the
output of its domain's synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_n`` alone
     - The l2 domain resets at once. ``req_ready`` and ``resp_valid`` fall, and
       the queued requests and responses are lost. The controller's sequencer
       resets at the next l2 clock edge, and the controller drops ``xfer_valid``
       at the first l2 clock edge where ``mem_clk`` falls. A transfer the memory
       interface has already issued completes on the memory port, and its
       response is discarded. The same holds for a transfer that the controller
       handed over at the last such edge before the reset took effect, which the
       memory interface can still issue, whole, at the next rising edge of
       ``mem_clk``. The contents
       of the macros stay, but the slice then sweeps the tags, one set a cycle
       for 256 cycles, which invalidates every line: dirty data that was not
       written back is lost. ``req_ready`` rises at the second l2 edge after
       ``rst_n`` rises, so a request waiting at the port is taken at the third.
       It is looked up once the sweep has ended.
   * - ``mem_rst_n`` alone
     - ``mem_req_valid`` and ``mem_resp_ready`` fall at once and the memory
       interface forgets the transfer in flight. A transfer is in flight until
       the l2 domain takes its response, at the falling edge of ``mem_clk`` after
       the rising edge at which the memory interface took it. The l2 domain takes
       it only if ``mem_rst_n`` had not fallen by the falling l2 clock edge
       between those two edges. Otherwise the transfer is issued again after
       release, and a refill word written to the data array from the discarded
       response is written again. The l2 domain keeps its transfer registers and
       waits, and requests that hit go on being served. After
       release, the memory interface issues the waiting transfer again from the
       start: ``mem_req_valid`` rises after the third rising edge of ``mem_clk``
       that follows the release, so the memory sees it high at the fourth. A
       write that the memory took before the reset is issued a second time. The
       memory is expected to reset with ``mem_rst_n``.
   * - both
     - As each alone. The memory clock keeps running.

No port takes part in a transfer while the logic behind it is in reset:
``req_ready`` and ``resp_valid`` are low throughout an l2 reset, and
``mem_req_valid`` and ``mem_resp_ready`` throughout a memory reset.

Any reset pulse that the reset pins of its synchronizer accept has the full
effect. The synchronizer holds its output low until the second edge of its clock
after the input rises, and the registers that reset at clock edges take the
reset within that time, except ``xfer_valid``, which the controller drops at the
latest at the third l2 clock edge after ``rst_n`` rises. The memory clock stops
only when the l2 clock stops, which leaves both domains as they are, so the
edges always come.

A reset reaches the other domain only through registers that change at fixed
edges, in a reset as at any other time. The transfer registers have no
asynchronous reset and change only at l2 clock edges where ``mem_clk`` falls.
The sequencer that feeds them (``state``, ``victim_step`` and ``beat``) resets
at l2 clock edges, and the address of the missing line is taken into registers
at the lookup, not read from the head of the request queue, which an l2 reset
moves at once. ``memory_done``, ``memory_tag``, ``memory_idle`` and the read
data come from registers that take ``memory_reset_n`` at rising edges of
``mem_clk``, while the port registers behind ``mem_req_valid`` and
``mem_resp_ready`` keep their asynchronous reset. A memory reset that falls just
before a rising edge of ``mem_clk`` can still reach the registers behind a
completion at different times, for example through a memory whose
``mem_resp_valid`` falls at once. The controller therefore takes a completion
only while ``memory_done_enable`` is high, a copy of ``memory_reset_n`` taken at
the falling l2 clock edge after the edge that registered it, by which time such
a reset has reached it. The SDC bounds every path from ``mem_rst_n``, through
the synchronizer's clear to ``memory_reset_n``, to ``memory_done_enable`` at
5 ns, over 3 ns inside half an l2 period (8.6 ns), and the path from
``memory_done_enable`` into the l2 domain is timed over that half period. The data array is written as a response
arrives, so the enable stays off the paths to the SRAMs. Whatever the moment of
a reset, the memory interface therefore takes a transfer whole or not at all, and
the l2 domain sees each completion and its read data whole or not at all.


Timing exceptions
-----------------

The l2 and memory domains have one source and a ratio of 2, so every transfer
between them is synchronous.

**L2 domain to memory domain.** The transfer registers
``u_controller.xfer_*`` change only at l2 edges where the memory clock falls,
and the memory domain samples them at the next rising edge of the memory clock,
one l2 period later. The setup check is therefore one l2 period, as the timer
assumes. The hold check at the l2 edge where the memory clock rises compares a
launch that never happens, so it is moved one l2 cycle earlier with a multicycle
hold of 1 from the start clock. Synthesis renames most of these flip-flops, so
the SDC finds them by the nets that their outputs drive, which keep the register
names. An immediate assertion in ``l2_controller`` checks the rule at every l2
edge.

**Memory domain to l2 domain.** ``memory_done``, ``memory_tag``,
``memory_idle`` and the read data change at rising edges of the memory clock, in
a memory reset too, and are sampled at the next l2 edge. No exception is needed.

**Resets.** Every path from ``rst_n`` and ``mem_rst_n`` is held to 5 ns by a
maximum delay, with no hold check. The memory reset is also followed through its
synchronizer's clear to the output: the SDC turns the timer's preset and clear
arcs on (``sta_preset_clear_arcs_enabled``) and disables them on every other
flip-flop, so the 5 ns limit reaches ``memory_done_enable`` and the registers
that take ``memory_reset_n`` at clock edges. The flow sets the same variable in
each of its OpenROAD stages, and the judge reports the path from ``mem_rst_n``
to ``memory_done_enable`` in every mode and corner. The synchronizer outputs are
also timed from their clock, as resets where they reset flip-flops
asynchronously and as data where they reset them at clock edges.

The request port is timed against the l2 clock's mean arrival at the registers,
with 30% of the period outside the slice on each side. The memory port is timed
at ``mem_clk`` with 20% of the memory period outside on each side, as the core's
bus is.


Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - parameter
     - value
     - meaning
   * - ``QUEUE_DEPTH``
     - 8
     - entries of the request queue, a power of two
   * - ``RESPONSE_DEPTH``
     - 2
     - entries of the response queue, a power of two
   * - ``ID_BITS``
     - 4
     - width of ``req_id`` and ``resp_id``

The sets, ways and word widths follow from the macros and are fixed.


Sizes
-----

A way of 8 KB is 256 sets of two 16-byte beats, 512 words of 64 bits in each of
its two data macros. The check bytes of a word address fill one more 512x64
macro, and two tag entries fit one word of a 256x48 macro, with room for the LRU
bits in one of the two.

Two kinds of path set the l2 period. A lookup starts at a data macro, whose
clock-to-output time is about 6.5 ns at the slow corner (5.3 ns for the tag
macros). The check byte has to reach the decoder from the middle of the upper
row, up to about 1.8 mm away, and the corrected word has to come back to the
lookup registers near the middle through the 4:1 select. A write ends at the
check macro's data input after the merge and the check-bit encoder. A refill
write starts in the memory domain (``memory_idle`` and the read data), whose
clock arrives about 3.2 ns after the l2 clock at the slow corner, so it has the
least time.

A Yosys synthesis mapped to generic gates gives about 11,100 cells besides the
eleven macros, of which about 2,400 are flip-flops, most of them in the request
queue (8 x 177 bits) and the response queue (2 x 134 bits). The flow's synthesis
gives about 17,600 cells. The flow then adds about 4,200 tie cells, most of them
for the macros' BIST inputs and bit masks, and about 2,700 hold buffers, since
the macros need about 0.4 ns of hold on every input at the fast corner.


Simulation
----------

``tests/cases/l2/tb/run.sh`` builds ``l2_slice_tb`` with Verilator and runs the
lines of ``runs.txt``. The bench uses associative arrays and queues of structs,
which Icarus does not support. The kit's SRAM models need ``FUNCTIONAL`` and
``RM_IHPSG13_1P_core_behavioral_bm_bist.v``, and Verilator needs a run-time copy
of the cell models that reads ``$recrem`` as ``$setuphold``, as for the core.

The bench checks every response against a reference model of memory: the data
of every 64-bit word after the writes that were answered, and the expected
status. Its memory model takes requests and answers after random waits. It can
flip bits in a data macro's model to make a single-bit or an uncorrectable
error. After an l2 reset the reference takes the memory model's contents, since
dirty lines are lost.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - test
     - what it checks
   * - ``basic``
     - a miss with refill (four memory transfers), hits without memory traffic,
       six lines in one set with write-backs, and 400 random reads and writes
       over four sets and eight tags
   * - ``ecc``
     - a corrected single-bit error on a read and on a partial write, then a
       clean read of the scrubbed word; an uncorrectable word on a read, a
       dropped partial write, and a full write that repairs it; an uncorrectable
       word in a dirty line written back with ``mem_req_poison``
   * - ``queue``
     - ``resp_ready`` held low until ten requests are taken and ``req_ready``
       stays low for 50 cycles, then released
   * - ``resets``
     - ``rst_n`` alone during a write-back, with a request waiting that must be
       taken at the third l2 edge after release; ``mem_rst_n`` alone during a
       write-back and during a refill, with the waiting transfer taken at the
       fourth ``mem_clk`` edge after release; random traffic before and after
   * - ``all``
     - the four above in turn

Every run also checks that no port handshakes while its domain is in reset,
and ends with reads of lines across the sets. ``+test_mode`` runs the slice on
``clk_test`` (13 ns in the bench, against 10 ns for ``clk_func``).
