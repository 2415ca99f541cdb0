Timing method
-------------

Every slack that steers a decision comes from OpenSTA sessions loaded as sign-off loads its
own, on parasitics that OpenRCX extracts as sign-off extracts them. The tool has no delay model
of its own. The recipe and the behaviours of the two tools that it rests on are given in `Facts
measured on the kit`_. The judge is ``trefoil/timing/judge.py``, the workers are
``trefoil/timing/worker.tcl`` behind ``trefoil/timing/pool.py``, and the extraction is
``trefoil/extract.py``.

Extraction
~~~~~~~~~~

The coordinator's database is never extracted, because OpenRCX drops the router's patches from
the database it works on and the cut resistances must be changed for it. Each extraction writes
the database as it stands to a scratch folder and runs ``openroad`` on that copy in a process of
its own. The steps are those of sign-off:

1. A database with hierarchy is written as DEF and read back flat. Escaped slashes in instance
   and net names become plain ones.
2. The flat copy is written out for the workers when they are to be loaded afresh.
3. Every cut layer gets the resistance of the kit rule file's ``via.LAYER.resistance``, which is
   the technology LEF's value. A cut layer without an entry keeps its database value and is
   logged (``Cont`` is such a layer, and no routed wire uses it).
4. ``define_process_corner -ext_model_index 0 X`` and ``extract_parasitics -ext_model_file``
   with ``kit.extraction_rules``, then ``write_spef``.

The SPEF is split into one section for each net. Each corner's file is written from it with the
capacitance scale of the corner's RC in ``*C_UNIT``, and with ``|`` as divider where a name holds
a slash. Resistance is never scaled. The scales are sign-off's, and they apply only to the kit's
own rules file (``IHP_rcx_patterns.rules``). Any other rules file is taken unscaled, with a
warning, as sign-off takes it.

======== ===================
RC       capacitance scale
======== ===================
``max``  1.12
``nom``  1.00
``min``  0.88
======== ===================

The SPEF and the timer spell a name without the backslashes with which the database escapes a
bracket or a slash that is part of it (``u_core.bus_rdata\[10\]`` in the database is
``u_core.bus_rdata[10]`` in the timer). The names in change records are turned into that form,
and names go back to the database's form in what the stages receive.

Two variants are extracted whenever the block holds fill. The blind one is the block exactly as
sign-off extracts it, in which OpenRCX ignores every dbFill shape. In the grounded one, every
dbFill shape is also drawn as a box on a special wire of the block's ground net, with the same
layer and rectangle, so that fill counts as grounded metal. That bounds its coupling from above.
Both variants run at once, each in its own process with one thread. Without fill the two are the
same and only the blind one is made.

Workers
~~~~~~~

Each scene (one mode at one corner) has its own worker, an ``openroad`` process with one thread
that serves one session. At most ``run.workers`` workers compute at the same time. A worker is
loaded in sign-off's order:

1. ``read_liberty`` for each of the corner's files, in the order the settings give them. An SRAM
   view whose read-data ``max_capacitance`` reads ``"6.4e-14"`` is read from a copy that says
   0.064, as sign-off mends it.
2. ``read_db`` of the flat copy, and ``read_spef`` of the corner's blind SPEF with the path
   divider that its header names.
3. ``::clock_tree_built`` is set, and the same three SDC commands as in sign-off are wrapped (a
   clock latency on a pin is dropped, a load on a supply port is dropped, and a derate of exactly
   1 on an instance, cell or net becomes 1.000001).
4. ``SIGNOFF_CORNER``, ``SIGNOFF_ROLE`` and ``SIGNOFF_MODE`` are set from the settings' corner
   name, role and mode name, as Tcl globals and environment variables. The mode's SDC files are
   sourced in order from the folder of the settings file.
5. Every clock that is not virtual is propagated. On-chip variation, recovery and removal
   checks and gated-clock checks are switched on.
6. If the SDC set no derate, ``timing.derate_pct`` is applied early and late to cells and nets.
   The core's SDC sets its own 5%, so nothing is added there.
7. The SPEF is read again, because a model reduced before the SDC set its loads would stay in use.

The load is bad input, and ``start`` stops with an input error, when an SDC command fails, when
the SDC draws a warning that sign-off counts as an unmatched name (``not found``, ``no valid``,
``ignored``, ``unknown``, ``extra positional``, ``required``, ``not allowed on``, ``not
supported``), when a loaded net has no parasitics by sign-off's count from
``report_parasitic_annotation -report_unannotated``, or when a master on a signal net has no
Liberty cell (antenna diodes aside). After a later full extraction the same findings stop the run
as a failed check instead, since they can then only come from the tool's own edits.

The workers are started afresh from a new flat copy at the start and at every stage end. Between
these points they follow the database through partial SPEF reads and netlist edits. A fresh start
matters because the SDC asks the timer for clock arrivals while it is read (``at_mean_arrival``
picks the register nearest the mean arrival as the reference pin of the ``halted`` output), and
sign-off makes that choice on the finished block.

Worker protocol
~~~~~~~~~~~~~~~

The coordinator writes one JSON object per line to a worker's standard input. The worker answers
each with one JSON object per line on a pipe of its own, named by ``TREFOIL_ANSWERS``, so that the
timer's messages on standard output go to the worker's log and never mix with the answers. Every
request carries an ``id`` and every answer repeats it with ``ok`` and either ``result`` or
``error``. A worker that exits, answers out of order, answers an error or answers text that is not
JSON stops the run with an error that quotes the end of its log. Starting is allowed 120 s, and
every answer 3600 s.

.. list-table::
   :header-rows: 1

   * - op
     - arguments
     - result
   * - ``load``
     - ``odb`` (the flat copy), ``liberty`` (list), ``sdc`` (list), ``spef``, ``vars``,
       ``root``, ``derate_pct``
     - ``nets`` (the count of the block's nets), ``unannotated``, ``unmatched``, ``no_view``
       (lists of names), ``derate`` (``sdc`` when the SDC set one, else ``settings``),
       ``load_ms``, ``update_ms``
   * - ``read_spef``
     - ``spef``, a whole or a partial SPEF
     - ``ms``; the named nets' parasitics are replaced
   * - ``endpoints``
     - none
     - ``{"pin": [setup, hold]}``, the worst slack over every path group in ns, ``null`` where
       unconstrained
   * - ``net_slack``
     - ``nets`` (all signal and clock nets when absent)
     - ``{"net": [setup, hold]}``, see `Criticality`_
   * - ``clock_nets``
     - none
     - the names of the nets on a launch or capture clock path or a generated clock's
       source path, as the walk of `Criticality`_ finds them
   * - ``make_instance``, ``delete_instance``, ``connect``, ``disconnect``
     - ``instance``, ``master``, ``pin``, ``net``
     - the session's netlist follows the database; an edit that names nothing is an error
   * - ``paths``
     - ``endpoints``: ``[[pin, "setup" or "hold"], ...]``
     - a list in the order asked, one object for each pair with ``endpoint``, ``check``,
       ``slack`` (ns, ``null`` without a path) and ``nets``, the nets of the worst path (see
       `Tracing`_)
   * - ``quit``
     - none
     - the worker exits

Start table, protection and ledger
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The start table holds the setup and hold slack of every constrained endpoint in every scene,
read as sign-off reads it: every path end of ``sta::find_timing_paths`` with
``-group_path_count 10000000``, the worst for each endpoint, rounded to 1 fs. It is made for each
parasitics variant. Without fill at the start the grounded table is the blind one.

An endpoint whose start slack is at least 0 is protected. It must keep ``timing.setup_margin_ns``
(setup) or ``timing.hold_margin_ns`` (hold), or its start slack where that is smaller. A hold
endpoint that fails at the start must not lose slack. A setup endpoint that fails at the start
is held by the scene's ledger alone: the setup TNS may not fall by more than
``timing.tns_budget_ns`` of the scene (0 by default) below the start's. TNS is the sum of the
negative setup slacks of the endpoints. The antenna stage judges the effects of a ranked net's
changes by its own timing policy, in which only an endpoint that passed at the start and now fails
refuses a change, and it leaves the limits that the later stages keep: the margins it spent, the
hold slack that a failing hold endpoint must not lose, and the setup slack against which a failing
setup endpoint is traced for the ledger. Differences below 1e-6 ns are no change, because slacks
are read to 1 fs. Each variant is held against its own start table.

Criticality
~~~~~~~~~~~

The criticality of a net is its worst setup and hold slack over all scenes. For a data net it is
the slack at its driver, which is the worst of every path through the net. A clock net is on the
launch or capture clock path of the registers below it, so it also takes the worst slack of those
registers' endpoints and outputs. For this the worker walks up from every register clock pin
through the clock network, skipping arcs that case analysis disables. At a generated clock's
defining pin the walk follows the clock's source path (buffers and a divider's clock-to-output
arc) back to the master clock. A port timed against a clock hands its slack to the nets on that
clock's path in the same way. Nets without a constrained path are left out.

Timing a batch
~~~~~~~~~~~~~~

``try_changes`` receives records that are already applied to the database. In measuring mode,
which the antenna stage uses for its ranked nets, it times the states that the antenna stage's
timing policy gives. Otherwise it works in these steps:

1. The records' netlist edits (diodes) are sent to every worker.
2. The block is extracted in full, grounded where it holds fill and blind otherwise.
3. The nets whose sections differ from what the workers hold are found by comparing the
   sections, and only those are read into every worker as one partial SPEF. This gives the same
   slacks as a full read.
4. Each changed net is owned by the records that name it in ``nets`` or ``affected_nets``. A
   changed net that no record names is owned by the records whose nets it couples to in either
   extraction. One that couples to no record's net is shown only while the whole batch is. Such
   nets are counted and logged, since a record should name them.
5. The endpoints are read and compared with the start table. Where the workers' state before the
   batch already broke a limit, an endpoint counts only where the batch made it worse.
6. Each violation is traced (see `Tracing`_) and the records owning a traced net are the
   culprits. They are hidden by reading their nets' earlier sections back and undoing their
   netlist edits. A net goes back only when every record that owns it is hidden. A net whose
   own wire a record moved (it is in that record's ``nets``) follows the records that moved it
   alone, because its new section carries the move. Otherwise a record that merely lies beside
   the net would be shown with another record's reroute and rejected for it.
7. With the culprits hidden the batch is timed again. If it still fails, every culprit is
   rejected. If it passes, the culprits are shown again group by group. A record on a net within
   ``timing.screen_margin_ns`` of failing is shown alone, and the rest are shown together and
   halved whenever a group brings a failure back. A single record that brings it back is
   rejected, with the worst violation of its own probe as the reason.
8. When tracing finds no culprit, the whole batch is hidden. If the failure stays, it is not the
   batch's, and the batch is kept. Otherwise the batch is isolated as in step 7.
9. Steps 5 to 8 repeat until a timing shows no violation.

Each probe of steps 7 and 8 is a partial SPEF read and a full timing update. One call spends at
most 24 probes. Any group left over then is rejected as a whole, with a reason that says so.

Sections taken from the extraction of the whole batch are exact only when every record or none
is shown. A net that did not move but lies beside several records carries all of their coupling
in its new section, and it is shown as soon as one of them is, so a record shown alone can fail
on its neighbours' changes. A batch of at most 500 wire records (reroutes, layer jumps and
diodes), each on nets of its own, is therefore probed exactly. For every probe that hides some
of its records, those records are undone in the database, the block is extracted, and the
records are applied again. The nets whose sections differ from what the workers hold are read
from that extraction. Each such probe costs one more extraction, and a state probed twice is
extracted once. Other batches, such as via swaps, are probed with the sections of the whole
batch as described in step 6.

The workers keep the accepted records. The caller undoes the rejected ones in the database, and
the workers hold those nets' earlier sections already. Where a net was owned both by a rejected
and by an accepted record, the workers keep its new section, which can carry the rejected
record's coupling. After a batch with a rejection the workers are therefore brought in line with
the database by a full extraction before the next decision.

Each verdict carries ``deltas``, the change of the worst setup and hold slack over the record's
nets in every scene, and for a rejected record the nets of its own on the traced paths
(``nets``). The slacks after are those of the final state for an accepted record, and of the
first timing of the batch for a rejected one.

Per-net updates are partial SPEF reads of sections from a full extraction. OpenSTA's own per-net
path (``sta::set_pi_model_cmd`` and ``sta::set_elmore_cmd``) would update in milliseconds rather
than seconds, but it needs a reduction of the changed networks that matches OpenSTA's, and that
agreement has not been measured. It is not used.

Tracing
~~~~~~~

The nets of a violation are those on the worst path to its endpoint: the data path with its
launch clock path (the pins of the path end's path), the capture clock path (the target clock
path), and the walk of `Criticality`_ above the first pin of each, which adds the source paths of
generated clocks. At most 200 endpoints are traced for each scene and kind of violation, the
furthest below their limits first. For a scene outside its ledger the endpoints traced are those
that fail at the start and lost slack, against the start before the antenna stage ends and against
the antenna stage's last stage end after it.

``forget`` and resynchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``forget`` undoes the netlist edits of records that the caller undid in the database. If the
workers held a forgotten record's parasitics, they are brought in line by a full extraction and
a partial read before the next ``criticality`` or ``try_changes``.

The judge keeps the set of records whose parasitics the workers hold. A full extraction that
brings the workers in line holds every record applied in the database at that moment, a trial's
rejected records that the caller has yet to undo included. Any record of that set that is no
longer applied puts the workers out of step, whether or not the caller forgot it, and the next
question brings them in line first. The workers therefore never keep the wires of an undone
batch, and the next batch is compared with the database it was applied to. The next question
must still come before the next batch is applied, or that batch would be part of its baseline.

Stage end
~~~~~~~~~

``stage_end`` makes the decision that no batch decision replaces:

1. The block is extracted in full, in both variants where it holds fill.
2. The error of the per-net updates is measured. The nets whose sections the workers hold differ
   from the full extraction are counted, with their largest difference in total capacitance and
   resistance. The endpoints are read before and after the full sections are read in, and the
   largest slack difference in each scene is the error. The measurement is skipped, and says
   why, when the workers hold records that were undone since their last update.
3. Fresh workers are loaded on the new flat copy and the blind parasitics, and the blind table is
   compared with its start table. Then the grounded parasitics are read where there is fill, and
   that table is compared with its own start table.
4. Every violation is traced in the sessions of its variant.
5. The suspects are the applied records that own a traced net, or that own a net coupled to a
   traced net whose parasitics moved since the start and that no record owns. They are taken from
   the records of the stage that ends, and in closing from those of the via and fill stages. At
   the antenna stage's end only protected endpoints below 0 are traced.
6. The figures of each scene are stored under the stage's name, and under ``STAGE, fill
   grounded`` for the grounded variant.
7. At the antenna stage's end, the limits that the later stages keep are set from its tables.

It returns the scene figures, the violations as new failures (scene, parasitics variant,
endpoint, check, start slack, slack, limit, kind and the traced nets), the scenes outside the
ledger with their cost, and the suspects.

Report parts
~~~~~~~~~~~~

The ``timing`` part holds, for each scene, WNS, TNS and failing count of setup and hold at the
start and after each stage, the last stage end's new failures and scenes outside the ledger, the
ledger, the margins, the workers' load and first update times, and the judge's counters
(batches, records, rejections, probes, extractions, nets named by no record, failures that no
record of their batch caused). The ``parasitics`` part holds the per-net update error of every
stage end, the number of extractions and their time.

Costs
~~~~~

Measured with four scenes in parallel, one thread each, on a machine shared with other jobs, so
the times vary by up to a factor of two. core-small has 19,917 nets and 2,611 endpoints, the
core 17,487 nets and 1,906 endpoints.

============================================== ================ ================
step                                           core-small       core
============================================== ================ ================
start (extraction, workers, tables)            16 to 25 s       21 to 25 s
extraction, one variant, with its scratch copy 3.3 to 6.7 s     3.6 to 5.6 s
worker load and first update                   8.6 to 18.5 s    11.7 to 13.0 s
partial SPEF read                              0.04 to 0.11 s   0.07 s
full timing update                             1.2 to 2.4 s     1.0 to 1.6 s
full SPEF read                                 3.4 to 4.0 s     2.5 s
endpoint table                                 0.2 to 0.4 s     0.18 s
criticality of every net                       0.9 to 1.3 s     1.0 s
batch of 20,000 via swaps, none rejected       10.5 to 14.1 s
batch of 28 fill records, grounded             18.6 s
batch of 2 fill records, one rejected          13.3 s           20.4 s
stage end without fill                         19 to 27 s
stage end with fill (both variants)            38 to 45 s       30 s
============================================== ================ ================
