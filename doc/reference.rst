trefoil-dfm reference manual
============================

trefoil-dfm finishes a routed and extracted IHP SG13G2 block before sign-off. It
repairs antenna violations, doubles via cuts and inserts metal fill, and it times
every change with OpenSTA at every mode and corner. It runs on OpenROAD's
database, timer, legalizer and router, and makes its own decisions. Nothing in it
depends on the name of a block: everything block-specific comes from the block
settings file.

The tool starts from the block as the stock flow leaves it after detailed routing
and filler cells, with the flow's own antenna repair and density fill switched
off, and it ends before sign-off. Its outputs are the finished block, a change
list that can be replayed, and a report that gives a reason for every violation
and every single via it leaves behind.


Commands
--------

``bin/trefoil`` starts the coordinator inside ``openroad -python``.

.. list-table::
   :header-rows: 1

   * - command
     - action
   * - ``trefoil check SETTINGS``
     - Reads and validates every input and reports the start: antenna
       violations, density windows out of limits by layer, single vias with the
       share that can be doubled by cell master and layer, and timing for each
       scene. Writes ``check.json`` in the output folder, and ``check.txt`` with
       the same figures as tables.
   * - ``trefoil finish SETTINGS [--stages LIST]``
     - Runs the stages in their fixed order and writes the finished block, the
       change list and the report. ``--stages`` runs a subset (for example
       ``vias,fill``), still in the fixed order.
   * - ``trefoil replay SETTINGS CHANGES``
     - Applies a change list to the block named in the settings, and reports
       which records applied and which were rejected, each with its reason.
   * - ``trefoil finish SETTINGS --replay CHANGES``
     - On a new netlist drop: applies the earlier list's records at the start of
       their own stage, as ordinary changes, then runs the stages on what
       remains.
   * - ``trefoil --version``
     - Prints the version, ``trefoil 2.1.0`` in this release.

``--output DIR`` on ``finish`` and ``replay`` replaces ``block.output``. The
change list given to ``replay`` or ``finish --replay`` and the folder given to
``--output`` are resolved from the working folder, not from the folder of the
settings file as the paths inside the settings file are.

The results of ``finish`` and ``replay`` are the block (``NAME.odb``,
``NAME.def``, ``NAME.v``), the front-end overlay ``NAME.frontend_fill.gds``,
``changes.jsonl``, ``report.json``, ``report.txt`` and ``replay.json``, and those
of ``check`` are ``check.json`` and ``check.txt``. When a command starts writing,
it removes its results left in the output folder by an earlier run, so that the
folder never shows a result that this run did not make. A run has finished only
when its report (``report.json``, ``replay.json`` or ``check.json``) is written,
which is its last result.

The output folder is refused as bad input, before anything is written, when

- it holds the change list that ``replay`` or ``finish --replay`` reads,
- one of the results would replace the block's own input (``block.odb``,
  ``block.def`` or ``block.verilog``), or
- for ``replay`` only, it holds a finished run (``report.json``) or a
  ``changes.jsonl`` that no replay wrote (no ``replay.json`` beside it).

A replay may therefore write into a new or empty folder, or over an earlier
replay. A finished run is replayed with ``--output`` naming another folder. A
``finish`` may write over an earlier ``finish`` in its own output folder.

The exit status is given in `Exit conditions`_.


Inputs
------

.. list-table::
   :header-rows: 1

   * - input
     - form
     - bad input
   * - routed block
     - OpenROAD database, or DEF with technology LEF first and cell and macro LEF
     - unreadable file; a DEF whose layers, vias, sites or masters are not in the
       LEF; a block with unrouted signal nets or unplaced instances
   * - libraries
     - Liberty files for each corner, macros included
     - a master of the block that has no Liberty cell in some corner (physical
       cells aside: fill, tap, diode and decap cells without timing arcs)
   * - constraints
     - one or more SDC files for each mode
     - an SDC command that fails, or an object name that matches nothing
       (``sta_warn_unmatched`` is raised to an error)
   * - parasitics
     - extracted by the tool itself (see `Timing method`_)
     - a loaded net left without parasitics after extraction
   * - kit rules
     - the kit rule file (`Kit rule file`_)
     - a missing rule, a value without its rule name, a fill size that breaks
       the kit's fill width rules
   * - kit cells
     - ``kit.diode`` and ``kit.filler_cells``, masters of the LEF or database
     - a diode that is no master, has other than one signal pin or is in no
       GDS of ``block.gds``; a filler name that is no master or not of LEF class
       ``CORE SPACER``
   * - layouts
     - GDS of every cell and macro master, for density
     - a master of the block absent from every GDS
   * - settings
     - the block settings file (`Block settings`_)
     - an unknown section or key, a wrong type, a missing file or variable, a
       ``fill.layers`` entry that is no metal layer with density rules

Inputs are never written. The output folder is created only after every input
has been read and checked. The via rules of every cut layer and the fill and
density rules of every layer in ``fill.layers`` are read at that point too, even
when ``--stages`` leaves their stage out, so a run refused as bad input leaves
no output folder.


Block settings
--------------

A TOML file. Relative paths count from the folder of the settings file, and
``$NAME`` or ``${NAME}`` is replaced by the environment variable of that name. A
path may hold the wildcards ``*``, ``?`` and ``[...]``, which must match at
least one file. An unknown key is an error.

.. list-table::
   :header-rows: 1

   * - key
     - default
     - meaning
   * - ``block.name``
     - required
     - name used in the change list and the report
   * - ``block.odb`` or ``block.def``
     - one required
     - the routed block
   * - ``block.lef``
     - ``[]``
     - LEF files for a DEF, technology first
   * - ``block.verilog``
     - none
     - netlist of the block; written from the database when absent
   * - ``block.gds``
     - required
     - layouts of the cell and macro masters, for density
   * - ``block.dont_touch``
     - ``[]``
     - net names that no edit may touch, in addition to the nets marked
       dont-touch in the database
   * - ``block.output``
     - required
     - output folder
   * - ``[[mode]]`` ``name``, ``sdc``
     - at least one
     - a constraint mode and its SDC files, read in order
   * - ``[[corner]]`` ``name``, ``liberty``, ``rc``, ``role``
     - at least one
     - a delay corner, its Liberty files, its RC corner (``max``, ``min`` or
       ``nom``) and its role (default: the name)
   * - ``kit.rules``
     - required
     - the kit rule file
   * - ``kit.extraction_rules``
     - required
     - the OpenRCX rules file that the sign-off extraction uses
   * - ``kit.drc_deck``, ``kit.antenna_deck``
     - none
     - the kit's KLayout decks used by closing and by ``check``
   * - ``kit.diode``
     - required
     - the antenna diode master
   * - ``kit.filler_cells``
     - required
     - filler masters that a diode may replace
   * - ``timing.derate_pct``
     - 5
     - early and late derate on cells and nets, every scene
   * - ``timing.setup_margin_ns``, ``timing.hold_margin_ns``
     - 0.02
     - protection margin: an endpoint that passes at the start must keep at
       least this slack, or its start slack if that is smaller. The antenna
       stage may go into it where its ranking allows, and the later stages
       then keep what it left (see the antenna stage's timing policy).
   * - ``timing.screen_margin_ns``
     - 0.3
     - nets whose worst slack in every scene exceeds this take their changes in
       batches (see `Screening`_)
   * - ``timing.tns_budget_ns``
     - 0 for every scene
     - the setup TNS cost that the finished block may show in each scene (key
       ``mode/corner``, a finite number of ns, signed, so a negative value asks
       for a gain). Set it from the stock finishing judged on the same routed
       start, whose cost is its start TNS less its finished TNS: the larger of 0
       and that cost less 0.001 ns where the cost is at or above 0 (a cost below
       1e-6 ns counting as 0), and the cost less 0.001 ns where it is below 0.
       The antenna stage ranks by it without being held to it, and the via and
       fill stages and closing are held to it.
   * - ``antenna.diode_area_pct``
     - 2.0
     - diode area allowed, as a share of the start's standard-cell area
   * - ``antenna.reroute``, ``antenna.reroute_batch``
     - ``true``, 200
     - whether reroutes are candidates, and the largest batch of nets per call
   * - ``vias.double_cut_target_pct``
     - 95
     - share of double-cut signal vias the stage aims at and reports against
   * - ``vias.neighbour_reroute``
     - ``false``
     - whether vias blocked by another net's wire have that net rerouted around the
       planned pair (see the via stage's neighbour reroutes)
   * - ``vias.neighbour_nets_per_call``, ``vias.neighbour_calls``
     - 800, 3
     - the most blocker nets in one router call, and the most calls a run
   * - ``fill.layers``
     - Metal1 to TopMetal2
     - layers that receive fill
   * - ``fill.keepout_um``
     - ``[[0.3, 1.0], [0.1, 2.0], [0.0, 3.0]]``
     - pairs of worst slack (ns) and keep-out (um): a net whose worst slack is
       below a pair's slack keeps fill at least that far away, the widest
       applicable pair winning. Dont-touch nets take the widest keep-out of all.
   * - ``run.workers``, ``run.threads``
     - 4, 8
     - timing workers started at once, and threads for extraction and routing
   * - ``run.time_limit_minutes``
     - 40
     - run time of one pass, reroutes excluded; reported against, not enforced
   * - ``run.stages``
     - all
     - stages that ``finish`` runs by default

A scene is one mode at one corner and is named ``mode/corner``.


Kit rule file
-------------

``trefoil/kit/sg13g2.rules.toml`` holds every rule value that the stages use,
typed in from the kit's DRC deck and technology LEF. Each value is a table with
``value``, ``unit``, ``rule`` (the rule's name in the deck, or the LEF keyword)
and ``source`` (the document and section it comes from). Its format is described
beside it, in ``trefoil/kit/README.rst``. A value without its rule name is bad
input.


Processes
---------

The coordinator is a Python program inside ``openroad -python``. It owns the
database and all geometry and makes every decision. Timing comes from one worker
for each scene, each its own OpenSTA process holding the netlist, that scene's
Liberty, SDC and parasitics, with the SDC's derates on cells and nets early and
late (the settings' derate is added only when the SDC sets none). One session per scene matches how sign-off times the block, because a
session with several corners mixes generated-clock latencies between them. The
workers run in parallel.

The workers, their requests and the timing method are described in the next
section.


.. include:: timing.rst


Stages
------

The stages run in a fixed order because they compete for the same space:
antenna repair first, since it needs cell sites and may reroute; second cuts on
the final wires; fill in the space that is left; then closing. Each stage ends
with a full extraction, full timing and its own resolution. An endpoint that
passed at the start and now fails, or, after any stage but antenna repair, an
endpoint below its limit or a scene whose TNS cost leaves the ledger, is traced
through its data path, its launch and capture clock paths and any generated
clock's source path to the changes whose ``affected_nets`` lie on them. The
changes traced are those of the stage that ends, and in closing those of the via
and fill stages, never the antenna stage's, whose limits the later stages keep
(see the antenna stage's timing policy). Those changes are undone or replaced
before the next stage uses the space. Undoing a change first undoes the changes
that depend on it.

Antenna repair
~~~~~~~~~~~~~~

Violations are found with OpenROAD's antenna checker under the technology LEF's
rules, with the macros' own pin data, and with the kit's KLayout antenna deck.
For each violating net the candidates are a layer jump near the gate, a diode on
a free site near the gate (placed by removing filler cells, legalized with all
other cells locked, joined by the router), and a reroute with layer limits. Each
is timed in all scenes. Reroutes go in batches. Before each router call the
wires of every net in its window are saved, and every net that moved is added to
the batch's record, which is undone as a unit. Dont-touch nets are fixed before
the router runs and compared afterwards. After every reroute batch the antenna
check runs again. Diode area stays within ``antenna.diode_area_pct`` of the
start's standard-cell area.

Redundant vias
~~~~~~~~~~~~~~

Every single-cut via on a signal or clock net that is not dont-touch is a
candidate. The variants are the kit's double-cut vias of its layer (screened once
against the deck's enclosure rules), a second cut beside the first on the net's
own wire, and a replacement that moves both cuts within the pin and redraws the
stub. Each variant passes the legality screen against the shape index: metal and
cut spacing, adjacent cuts, enclosure, minimum area, die edge, macro
obstructions and pins. Swaps are judged by setup and hold in every scene, clock
nets included. Where only other nets' wires block a via, those nets are rerouted
around the planned pair in batched router calls, each call kept as one
``reroute`` record of the stage and timed like any other, and the pair is then
screened and placed as above. Dont-touch and clock nets are never moved.
Antennas are checked again at the end of the stage.

Timing-aware fill
~~~~~~~~~~~~~~~~~

Density is computed for every metal layer in the deck's windows and over the
whole block, counting cell and macro layouts from their GDS. Fill shapes follow
the kit's filler rules. The keep-out around each net is set by its worst slack
over all scenes (``fill.keepout_um``). Where fill costs timing it is moved within
its window, so that every window stays within the deck's limits. Density within
limits is a condition for ending the stage. A fill record depends on every
change whose undo would put a shape back within the filler's space to metal of
its rectangles, so that fill drawn in space freed by a reroute or a second cut
is undone with that change and its window filled again. Filler undone for a deck
marker leaves empty only the rectangles at fault.

Closing
~~~~~~~

After the last stage the block is extracted again and every scene is timed in
full. The kit's DRC deck runs on windows around every changed shape, and each
marker that the start did not have is mapped to its change record by overlap and
resolved. Both antenna checks run on the whole block. A late edit is followed by
another pass of extraction, full timing, DRC and antenna checks, and closing ends
only after a pass that makes no edit.

The deck has no rule between two nets, so closing also runs the router's own
check (``drt::check_drc``), which sees shorts and spacing between nets. It runs
in a process of its own on the block as it stands, over the bounding box of the
deck's windows around the applied records, or over the whole block when that box
covers more than half of it. The start is checked once over the whole block. A
marker of the block now is new when the start has no marker of the same type,
layer, sources and box. Each new marker is mapped to the applied records whose
boxes it overlaps and, when the marker names nets, that change one of them (in
``nets`` or as their ``net``). Those records are undone with the reason
``closing: TYPE/LAYER`` (for example ``closing: Short/Metal3``), as for a deck
marker, and a new marker that matches no record is left with its rule. A check
that stops, runs past 60 minutes or writes a report whose markers do not add up
to the router's own count fails the run. The check's time counts in closing's
run time, and its figures are in the report's ``router_drc`` part.


Change list
-----------

JSON Lines. The first line is a header::

    {"kind": "header", "format": "trefoil-changes/1", "block": "core", "dbu": 1000,
     "start_digest": "..."}

``start_digest`` identifies the block the list was made on. Every other line is
one change record, in the order in which the run made or replayed the records,
so a record always follows the records it depends on. Coordinates are integers in
database units.

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - ``id``
     - unique, a stage letter and a number (``A000012``, ``V001234``, ``F000077``).
       A replayed record keeps its id, and a run's own records are numbered
       above every id of the list it replays.
   * - ``stage``
     - ``antenna``, ``vias``, ``fill`` or ``closing``
   * - ``kind``
     - ``via_swap``, ``via_redraw``, ``diode``, ``layer_jump``, ``reroute`` or
       ``fill``
   * - ``objects``
     - names of what the record changes (net, instance, pin, layer)
   * - ``expect``
     - what must be found before the record applies (see the table below)
   * - ``after``
     - what the record leaves
   * - ``nets``
     - every net whose wires changed, the router's moves included
   * - ``affected_nets``
     - every net whose parasitics the change affects, neighbours included
   * - ``depends_on``
     - records that must stand for this one to stand
   * - ``timing``
     - the slack effect seen, by scene: ``{"func/slow": {"setup": ds, "hold": dh}}``
   * - ``status``
     - ``applied``, ``undone`` or ``rejected``
   * - ``reason``
     - why a record was undone or rejected

.. list-table::
   :header-rows: 1

   * - kind
     - expect
     - after
   * - ``via_swap``
     - net, via master and location of a single-cut via on the net's wire
     - the double-cut via master at the same location
   * - ``via_redraw``, ``layer_jump``
     - for each net, a digest of its wire
     - for each net, its new wire as a list of segments and vias
   * - ``diode``
     - the filler instances to be removed, the net and the gate pin
     - the diode instance (master, location, orientation) and its stub wire
   * - ``reroute``
     - for each net in ``nets``, a digest of its wire
     - for each net in ``nets``, its new wire
   * - ``fill``
     - the layer and window, and that no shape lies within the keep-out
     - the fill rectangles

A wire is written as the database wire decoder's item list, in decoder order:
``["path", layer, wire type]``, ``["point", x, y]``, ``["point_ext", x, y,
extension]``, ``["tech_via", master]`` or ``["via", master]``, ``["junction",
index, wire type]``, ``["rect", x0, y0, x1, y1]`` (a patch relative to the last
point), ``["iterm", pin, instance]``, ``["bterm", pin]`` and ``["rule", name]``.
A plain list of segments and vias would lose the router's patches, the wire
extensions and the junctions, so it could not be encoded back into the same wire.
A via sits at the point before it. The digest of a wire is the first 16 hex
digits of the SHA-256 of this list in canonical JSON.


Replay
------

``trefoil replay`` reads the change list and applies its applied records in
order. A record applies only where every object it names exists and every
expectation holds, and its new shapes pass the same legality screen as a
candidate and keep clear of every other net (see `Shapes against other nets`_).
Otherwise it is rejected with the reason (``net missing``, ``via moved``, ``wire
changed``, ``site taken``, ``illegal: metal short``, ``illegal: metal spacing``,
``illegal: RULE``). A record whose
dependency was rejected is rejected too, and so is one whose dependency is not
in the run (a record of a stage that ``finish --stages`` leaves out). The records are not timed. The timer is
still loaded on the block as given before the first record applies, so a block
whose timing inputs do not load is refused as bad input.

On the same block in a fresh run every record applies and the result equals the
finished block by the block digest, which covers every instance with its master
and place, the wire of every signal net and every fill shape. The replay writes
to its output folder the block (``NAME.odb``, ``NAME.def`` and ``NAME.v``), the
records that applied (``changes.jsonl``), its log and ``replay.json``. When
``fill`` is one of the settings' stages (``run.stages``), it also draws the
front-end fill on the replayed block as the fill stage draws it, and writes it as
``NAME.frontend_fill.gds``, the overlay that the stream step merges. On the same
block this overlay holds the same shapes as the finished block's.

The output folder is ``block.output`` unless ``--output`` is given, and it is
refused as given in `Commands`_, because the replay's block and
``changes.jsonl`` would overwrite the run being replayed or another finished run.

.. list-table::
   :header-rows: 1

   * - key
     - content
   * - ``format``
     - ``trefoil-replay/1``
   * - ``block``, ``changes``
     - the block name, and the path of the change list replayed
   * - ``applied``, ``rejected``
     - numbers of records
   * - ``digest``
     - the block digest of the replayed block
   * - ``frontend``
     - only when the overlay is written: Activ and GatPoly density ``before`` and
       ``after``, filler shapes and area, rules out of limits at ``start`` and
       ``end``, the path of the ``overlay`` and its ``seconds``, as in the
       report's ``density`` part
   * - ``records``
     - each applied record of the list in order, with its ``id``, ``status`` and,
       when rejected, ``reason``

Shapes against other nets
~~~~~~~~~~~~~~~~~~~~~~~~~

The records of one block can meet other nets on another block, because a netlist
drop reroutes nets that the records never saw. Every shape that a replayed record
writes is therefore compared with the shapes of other owners in the shape index
before the record is kept:

.. list-table::
   :header-rows: 1

   * - record
     - shapes compared
     - compared with
   * - ``reroute``, ``layer_jump``, and the stub of a ``diode``
     - the wire segments, patches and via boxes of each net's new wire that its old
       wire did not hold
     - wires, vias, pins, cell obstructions and supply straps of other owners
   * - ``diode``
     - the pins of the diode as placed
     - wires and vias of other nets
   * - ``via_swap``, ``via_redraw``
     - the new via's cuts and metal, in the via stage's legality screen
     - as in the stage
   * - ``fill``
     - the filler rectangles, in the fill stage's screen
     - all drawn metal, at the fill-to-metal spacing (``illegal: MnFil.c``)

The shapes of the record's own nets are left out, since the record replaces their
wires, and so is the record's own diode. A shape that touches or overlaps a shape
of another owner is a short. A metal shape closer to a wire or via of another net
than the technology LEF's spacing table gives, for the wider of the two and their
parallel run length, breaks spacing. Non-default rules are not applied, as in
the router's check. Corners are measured diagonally. On a cut
layer the kit's cut spacing applies between cuts of different nets. Spacing to
pins, cell obstructions and supply straps is not judged here, because the cells
and the grid are drawn to it with their own context, and the router's check in
closing judges it. The reasons are:

.. list-table::
   :header-rows: 1

   * - reason
     - when
   * - ``illegal: metal short``
     - a written shape touches or overlaps a shape of another owner on its layer
   * - ``illegal: metal spacing``
     - a written metal shape is closer to a wire or via of another net than the
       spacing table allows, and no written shape shorts
   * - ``illegal: RULE``
     - a written cut is closer to a cut of another net than the kit's cut spacing
       (``illegal: V2.b``)

A short is reported ahead of spacing. The wires are written, compared and, when a
shape fails, written back as they were, and a diode whose pins or wires fail is
removed and its fillers placed again, so a rejected record leaves the block and
the shape index as they were. Each rejection is logged with the other owner, the
layer and the shape.

One router call moves several nets, and each of its records carries only its own
net's wire, so on the block the list was made on a record's new wire can lie on
the old wire of a net that a later record of the same call replaces. Before a
list is applied, the replay therefore notes, for every net, the later records that
replace its wire and the digest they expect. A meeting with a wire or via of
another net is waived when the next record that replaces that net's wire expects
it exactly as it stands, and that record's new wire is then held against this
one's when it applies. When that later record is rejected for a reason of its
own, the meeting stays on the block and the log names the records that stay on
the old wire. In a ``finish --replay`` the router's check in closing (see
`Closing`_) then finds the short and undoes them.

On a new netlist drop (``finish --replay``) the start table and the ledger are
taken before any record applies, and old records are applied at the beginning of
their own stage as ordinary changes: those that apply are timed together, and
each that the timer refuses is rejected with the timer's reason, together with
every old record of the stage that depends on it (reason ``replay: depends on
rejected ID``). The rejected records are undone latest first. An editor's undo
puts back what the block held just before its record, so a chain of records on
one net is undone in reverse and the net's wire returns to the one that the
chain's first record found. That is checked for every net named in a rejected
record's ``expect`` and in no later record of the stage that stays, and a wire
that is not put back stops the run with status 3.
The stage then runs on what remains, so diodes, second cuts and fill keep the
stage order, and the fill stage writes the overlay as in any finish. The report's
``replay`` part lists every old record with its outcome.

In the run's own list each stage's records begin with the old records of that
stage that applied, with their old ids, ``expect`` and ``after``, those rejected
afterwards by the timer or a dependency among them with status ``rejected``, and
go on with the stage's own records. Old records that did not apply are only in
the report's ``replay`` part. Replayed on the drop's start, the list gives the
finished block, like the list of any other run.


Report
------

``report.json`` and ``report.txt`` in the output folder. The JSON has these
parts:

.. list-table::
   :header-rows: 1

   * - key
     - content
   * - ``format``
     - ``trefoil-report/1``
   * - ``block``, ``settings``, ``command``
     - the block name, the settings file, and the command line as given (for
       example ``trefoil finish core.toml``, with ``--stages`` only when it was
       given)
   * - ``stages``
     - for each stage: run time (reroutes apart), changes applied, undone and
       rejected
   * - ``run_time``
     - the pass time without the router against ``run.time_limit_minutes``; by
       stage, the router's calls and seconds, its slowest call and that call's
       slowest detailed-routing pass; the thread setting, the coordinator's CPU
       seconds, the CPU seconds of the child processes that have ended, and the
       machine's load average when the report was written
   * - ``router``
     - every router call: stage, label, nets asked for and moved, seconds in all,
       in global and in detailed routing, and the slowest detailed-routing pass
   * - ``timing``
     - for each scene, at the start and after each stage: setup and hold WNS,
       TNS and failing endpoints; endpoints newly failing; the ledger (see
       below)
   * - ``antenna``
     - violations at the start and at the end by checker, each one left with
       its reason, and the stage's ``policy`` figures (see the antenna stage's
       figures)
   * - ``vias``
     - signal vias, double-cut and single, by layer and by master; each single
       via left with what blocks it
   * - ``density``
     - windows out of limits by layer at the start and at the end, and each one
       left with its reason
   * - ``diodes``
     - count, area and the limit
   * - ``parasitics``
     - error of the per-net updates against the full extraction
   * - ``drc``
     - for each closing pass: windows, whether the whole chip was checked, tiles,
       deck runs, markers at the start and now, new markers and seconds
   * - ``router_drc``
     - for each closing pass, the router's check: whether the whole block was
       checked or else the ``box``, markers at the start and now, new markers and
       seconds
   * - ``leftovers``
     - every violation and single via left behind: kind, objects, blocker
       (``rule``, ``neighbor``, ``dont_touch``, ``timing``, ``no_space``,
       ``macro``, ``pin``, ``diode_budget``, ``router``, ``unsupported``) and a
       sentence of detail

``timing.ledger`` holds one entry for each scene. Every TNS and cost is in ns,
rounded to 6 decimals, taken from the full timing of a stage end in the blind
variant, and a cost is the earlier TNS less the later one, so that a gain is
negative. A stage that ends more than once (a second attempt, closing's passes)
counts from its last stage end:

.. list-table::
   :header-rows: 1

   * - key
     - content
   * - ``start_tns``, ``now_tns``
     - setup TNS at the start and at the last stage end
   * - ``budget``
     - ``timing.tns_budget_ns`` of the scene
   * - ``spent``
     - for each stage that ran (``antenna``, ``vias``, ``fill``, ``closing``),
       the TNS at the stage end before it (the start for the first) less the TNS
       at its own stage end
   * - ``cost``, ``within``
     - ``start_tns`` less ``now_tns``, and whether the cost is at most the
       budget plus 1e-6 ns
   * - ``grounded``
     - where the block holds fill, the same keys for the grounded variant
       against its own start table, a stage end without fill counting with its
       blind TNS

The spent values add up to the cost within 1e-6 ns. ``timing.ledger.SCENE.spent.antenna`` is the
setup TNS that the antenna stage spent (positive) or gained (negative) in the scene.

``report.txt`` gives the same figures as tables: the stages, the run time with
the router's time per stage beside the pass time, the timing of each
scene at the start and after each stage, the TNS ledger with one row for each
scene and the columns start TNS, budget, one ``spent STAGE`` column for each
stage that ran, cost and within (``yes`` or ``no``), the passes of the closing DRC and router
checks, antenna violations and nets by checker at the start and at the end with
the repairs applied, the diodes, signal vias by layer with the double-cut share
against its target and the single vias left by blocker, density before and after
fill with the windows out of limits by layer and rule, the parasitic figures, and
every violation and single via left behind with its blocker. The per-master via
counts, each antenna violation, each router call and the deck runs are in the
JSON only.

The run time is elapsed time, so it stretches when other jobs load the machine.
The load average and the CPU seconds beside it show how far. Child processes
that are still running when the report is written (the timing workers) are not
in the CPU figure.


Exit conditions
---------------

.. list-table::
   :header-rows: 1

   * - status
     - meaning
     - written
   * - 0
     - the command ran to its end and, for ``finish``, every bar below held
     - all results
   * - 1
     - ``finish`` ran to its end but a bar below is missed, or its report lacks
       a part
     - all results
   * - 2
     - bad input, including a refused output folder (see `Commands`_)
     - nothing
   * - 3
     - a check inside the run failed or could not run: a tool that failed,
       timed out or is missing, a timing worker that died or answered out of
       protocol, a report or file that could not be read or written, or a replay
       that did not put back a wire
     - the log, and the stages' own working files
   * - 4
     - an internal error of the tool, with its traceback on standard error
     - the log, and the stages' own working files

Status 2 and 3 print one line on standard error, ``trefoil: error: ...``, and
status 3 begins it with ``check failed:``. Status 4 prints the traceback and then
``trefoil: internal error: ...``. On status 3 and 4 the run's results (see
`Commands`_) are removed from the output folder, an earlier run's included, so
nothing is reported as finished, and the timing workers are stopped.

``finish`` exits with status 1 when, judged by its own closing checks, an
endpoint that passed at the start fails or ends below its limit, a scene is
outside its ledger, an antenna violation or density window is left that is not
shown to be unfixable, or the diode area exceeds its limit. An endpoint's limit
is the one the antenna stage left (see its timing policy), and a scene is outside
its ledger whatever stage spent the cost.


Acceptance
----------

Every figure is judged on the whole block after extraction, by other tools in a
fresh process: signoff's timing, antenna, routing, placement, equivalence and DRC
checks with the kit's density rules, and the kit's KLayout antenna deck. The
start, the stock finishing on the same routed block (the baseline) and the
finished block are judged alike.

.. list-table::
   :header-rows: 1

   * - bar
     - limit
   * - antenna violations, both checkers
     - 0, except listed cases shown to be unfixable
   * - density windows out of the deck's limits, every metal layer
     - 0, except listed cases shown to be unfixable
   * - double-cut share of signal vias
     - at least 95%, every single via reported with what blocks it
   * - endpoints that pass at the start and fail after finishing
     - 0, setup and hold, every mode and corner
   * - setup TNS cost for each mode and corner
     - less than the baseline's cost, and 0 where the baseline's is 0
   * - slew, capacitance and DRC violations
     - no more than at the start
   * - added diode area
     - at most 2% of the start's standard-cell area (no fill, decap, tap or
       macro)
   * - placement and logic
     - legal; netlist proved equal to the start's, diodes aside
   * - run time of one pass on the core
     - 40 minutes, reroutes alone excluded
   * - replay on the same block
     - every record applies, the result is identical


Facts measured on the kit
-------------------------

.. include:: facts-timing.rst
.. include:: facts-geometry.rst
