Timing and extraction facts
===========================

Every slack that steers the tool comes from OpenSTA sessions loaded exactly as signoff loads its
own, and from OpenRCX parasitics extracted exactly as signoff extracts them. This section gives
that recipe. It also gives three measured behaviours of OpenRCX and OpenSTA that the tool's
methods for via doubling, fill and per-net updates must work around. The figures were measured
on gcd from the flow's examples, routed by the stock ihp-sg13g2 flow (430 nets, 53 timed
endpoints, 3,305 fill shapes), with OpenROAD 26Q2, OpenSTA 3.1.0 and signoff 1.6d. The probes
are in ``tools/probes/timing`` and ``run_all.sh`` there repeats them. The run is recorded in
``runs/facts-timing.md``.

Extraction
----------

Parasitics are extracted once from a flat copy of the routed database and then scaled for each
corner. The steps are:

1. The database is read. If it holds a hierarchy, it is written as DEF, every access point and
   the chip are destroyed, and the DEF is read back flat. Escaped slashes (``\/``) in instance
   and net names are replaced by plain ones.
2. The resistance of every cut layer is set to the value that the technology LEF states for it
   (Cont 22, Via1 to Via4 20, TopVia1 4, TopVia2 2.2 ohm). The flow's database holds the values
   of its ``set_layer_rc`` script (2 ohm on Via1 to Via4), and these must never reach the
   extraction.
3. ``define_process_corner -ext_model_index 0 X`` is followed by ``extract_parasitics
   -ext_model_file`` with the kit's rules, ``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``
   (the same file as the platform's ``rcx_patterns.rules``), with no other option. Then
   ``write_spef`` is run.
4. For each corner the SPEF's ``*C_UNIT 1 PF`` becomes the corner's scale. If any name in the
   name map holds a slash, ``*DIVIDER /`` becomes ``*DIVIDER |``.

The kit's rules describe one nominal process, so the RC corners are derived from it by scaling
capacitance alone. Ground and coupling capacitance are scaled alike, and resistance is never
scaled.

=================== ====== ====== =============== ==================================
corner              role   RC     capacitance     Liberty
=================== ====== ====== =============== ==================================
slow_1p08V_125C     slow   max    x 1.12          sg13g2_stdcell_slow_1p08V_125C.lib
typ_1p20V_25C       typ    nom    x 1.00          sg13g2_stdcell_typ_1p20V_25C.lib
fast_1p32V_m40C     fast   min    x 0.88          sg13g2_stdcell_fast_1p32V_m40C.lib
=================== ====== ====== =============== ==================================

The kit gives the SRAMs' fast views at 1.32 V and -55 C only (``*_fast_1p32V_m55C.lib``), while
the standard cells' fast corner is at -40 C. The fast corner therefore times the macros 15 C
colder than the logic around them, in the tool, in the flow and in sign-off alike.

The extraction must run in a process that writes nothing back, because OpenRCX drops the
router's patches from the database it works on. signoff's documentation states this, and the
probes did not test it.

Timing sessions
---------------

Each scene (one mode at one corner) is its own OpenSTA session, inside ``openroad``. The session
runs these steps in this order:

1. ``read_liberty`` for the corner's cell library and the macros' views.
2. ``read_db`` of the flat copy.
3. The corner's SPEF is read with ``sta::set_path_divider`` set to the divider in its header, and
   set back to ``/`` afterwards.
4. ``::clock_tree_built`` is set to 1.
5. Three SDC commands are wrapped. ``set_clock_latency`` on a pin is dropped, since it would make
   the clock ideal from that pin. A port load on a supply port is dropped. A derate of exactly 1
   on an instance, cell or net becomes 1.000001.
6. The mode's variables are set as Tcl globals and environment variables, with
   ``SIGNOFF_CORNER``, ``SIGNOFF_ROLE`` and ``SIGNOFF_MODE``. The SDC files are then sourced
   from the project's root.
7. Every clock that is not virtual is propagated. The analysis type is set to on-chip variation,
   and recovery, removal and gated-clock checks are enabled.
8. The SPEF is read again as in step 3. A model reduced before the SDC set its loads would
   otherwise stay in use.

The 5% early and late derates on cells and nets are the SDC's own (``set_timing_derate -early
0.95`` and ``-late 1.05``). signoff checks that they are there, but it does not add them. For the
flow's SRAM views, signoff reads a copy in which the read data's ``max_capacitance`` of
``"6.4e-14"`` is corrected to 0.064, and the tool must read the same copy. Endpoint slacks are
read with ``sta::find_timing_paths -path_delay max`` and ``min`` and ``-group_path_count
10000000``.

On gcd the tool's own scripts reproduced signoff's SPEF files byte for byte, apart from the date.
They also reproduced all 106 setup and hold checks at each of the three corners with a largest
difference of 0.000000 ps. Without the corner scaling the same comparison fails by 57.698 ps at
the slow corner.

Double-cut vias
---------------

OpenRCX takes a kit via's resistance from the via's own RESISTANCE statement. If the via has
none, it uses the resistance of one cut of its cut layer. In neither case does it count the
cuts. Every double-cut via of the kit (Via1_DC1B to Via4_DC2R) states 20 ohm, the same as the
single-cut vias, so swapping one into a net leaves its resistance unchanged. A generated via
(a DEF via built from one of the kit's VIARULEs) is the one case in which OpenRCX divides the
cut resistance by the number of cuts.

================================================ ===== ============= ========
Via2 on net ``_036_``                            cuts  net R (ohm)   change
================================================ ===== ============= ========
Via2_YX as routed                                1     85.3988       0
kit Via2_DC1B                                    2     85.3988       0
generated from via2Array, one cut                1     85.3988       0
generated from via2Array, two cuts               2     75.3988       -10.0
================================================ ===== ============= ========

The tool therefore draws every second cut as a generated via, so that the timer sees the change.
The via is taken from the layer's via rule (via1Array to via4Array) with ``CUTSIZE 190 190`` and
``CUTSPACING 220 220``. ``ROWCOL 2 1`` gives a vertical pair and ``1 2`` a horizontal one, and
``ENCLOSURE`` and ``ORIGIN`` are chosen so that the shapes equal those of the kit variant it
replaces. For Via2_DC1B these are ``ENCLOSURE 10 50 5 60`` and ``ORIGIN 0 205``, and the probe
checks that every box matches. The same applies to a second cut placed beside the router's
first. Signoff extracts the tool's database with the same OpenRCX and reads the same generated
via, so no correction is needed on either side. Two cuts of 20 ohm in parallel give 10 ohm,
which is exactly the change that was measured. The layout and the decks see the same shapes as
with the kit via. Whether the router's check accepts the generated via was not tested.

Fill
----

OpenRCX ignores dbFill shapes. Removing all 3,305 fill shapes of gcd changed none of its 430
nets, and neither did a fill rectangle placed 0.21 um beside a 5.67 um Metal3 run of ``_036_``.
The same rectangle drawn as a VSS special wire raised that net from 1.302 to 1.821 fF. A hand
check on the rules file's Metal3 over Metal2 table at 0.21 um (coupling 0.1172 fF/um, fringe
0.0178 fF/um, against an isolated fringe of 0.0487 fF/um) gives 0.489 fF for the run, against
0.519 fF measured.

Signoff's timing therefore never sees fill. The tool must count coupling to fill itself. Each
fill decision and each stage-end extraction runs on a scratch copy of the database in which
every dbFill shape is also drawn as a box on a special wire of the ground net, with the same
layer and rectangle. Fill is thereby treated as grounded metal, which bounds its coupling from
above. The scratch copy is never written out. The start and closing slack tables are made both
ways, as signoff makes them (fill ignored) and with fill grounded. An endpoint that passes at the
start must pass in both, and the report gives both. A wrapper that checks signoff's results uses
the same grounded-fill extraction beside signoff's own.

Per-net parasitic updates
-------------------------

OpenSTA offers four ways to change parasitics. The installed OpenROAD and OpenSTA expose only
the first three to Tcl, and from Python they are reached only through Tcl. No ``sta::`` command
builds a parasitic network (1,187 in ``openroad``, 1,152 in ``sta``).

============================= ============================================ =============================== ===============
path                          invalidates                                  cost on gcd (edit + update)     slacks
============================= ============================================ =============================== ===============
``read_spef`` of a partial    every delay and arrival (OpenSTA,            4.6 + 39.9 ms                   equal to a full
SPEF with the changed nets    search/Sta.cc, Sta::readSpef, which ends                                     read
                              with Sta::delaysInvalid)
``sta::set_pi_model_cmd``,    the driver pin's delays, arrivals and        0.11 + 2.6 ms                   equal to a full
``sta::set_elmore_cmd``       requireds (Sta::makePiElmore and                                             read
                              Sta::setElmore call Sta::delaysInvalidFrom)
``sta::delays_invalid``       every delay and arrival                      0.8 + 39.1 ms
Sta::makeParasiticNetwork     the net's fanin (Sta::delaysInvalidFromFanin not reachable
                              for the net)                                 from Tcl or Python
============================= ============================================ =============================== ===============

A partial SPEF holds the header, a name map cut down to the names that its nets use, and the
changed nets' ``*D_NET`` sections. Reading it replaces exactly those nets. It must be read with
the divider from its header, as in the session's step 3. Reading one with the default divider
moved output-port slacks on gcd by up to 134.498 ps. The first full update after loading took
64 ms. On core-small (20,049 nets) a partial read took 0.04 s and the full update after it 1.4 to
2.4 s, against 3.5 to 4.0 s for a full read.

The per-net path through Sta::makeParasiticNetwork cannot be reached. A partial SPEF of the
changed nets gives exactly the slacks of a full read, and its cost is that of a full update.
``set_pi_model_cmd`` and ``set_elmore_cmd``, set for every driver of a changed net for rise and
fall, min and max, gave slacks equal to a full read when fed OpenSTA's own values for the changed
net (largest difference 0.000000 ps, on an edit that moved slacks by up to 20.257 ps). That path
needs a reduction of the new network that matches OpenSTA's, with the load pins' Liberty
capacitance included. Getting OpenSTA's own reduction of a new network from the session needs a
read and a delay calculation (36 ms for ``report_dcalc`` after a partial read on gcd), which
costs as much as the full update it is meant to avoid. A pi model set this way replaces the
reduced model of the net and not its network, and any later read of the net rebuilds the
reduction from the network. The tool's timing method uses the partial SPEF alone.

Timing workers
--------------

The probe's worker is an ``openroad`` process that loads one scene as above. It then reads one Tcl command
a line on stdin and answers each with one line on stdout, ``OK`` followed by the result or
``ERR`` followed by the message. ``quit`` ends the loop. Output is flushed after every answer.
On gcd, loading took 494 ms and the worst setup slack through the worker equalled signoff's
(-1.049352 ns).

======================================= ============== ============
request (200 round trips)               median (ms)    max (ms)
======================================= ============== ============
empty command                           0.020          0.062
worst setup slack, nothing changed      0.023          0.094
pi model set again, then worst slack    0.231          2.987
======================================= ============== ============

The pipe costs about 20 us a round trip, which is small next to any timing update.
