trefoil-dfm user guide
======================

A block owner runs trefoil-dfm once the block is routed, its filler cells are
placed and the flow's own antenna repair and density fill are switched off. In
OpenROAD-flow-scripts that is a run with ``SKIP_ANTENNA_REPAIR=1``,
``SKIP_ANTENNA_REPAIR_POST_DRT=1`` and ``USE_FILL=0``, taken from its final
database. The tool finishes that database and hands it back to the flow's last
stages, which write the GDS for sign-off.

Settings
--------

One TOML file describes the block. The core test block's
``tests/cases/core/core.trefoil.toml`` is a complete example. A block with two
modes and one SRAM macro, timed at the slow and the fast corner, is described
like this::

    [block]
    name = "my_block"
    odb = "results/6_final.odb"
    gds = [
        "${FLOW_HOME}/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
        "${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds",
    ]
    output = "finish"

    [kit]
    rules = "/path/to/trefoil-dfm/trefoil/kit/sg13g2.rules.toml"
    extraction_rules = "${PDK_ROOT}/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
    drc_deck = "${PDK_ROOT}/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc"
    antenna_deck = "${PDK_ROOT}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    diode = "sg13g2_antennanp"
    filler_cells = ["sg13g2_fill_1", "sg13g2_fill_2"]

    [[mode]]
    name = "func"
    sdc = ["constraints/func.sdc"]

    [[mode]]
    name = "test"
    sdc = ["constraints/test.sdc"]

    [[corner]]
    name = "slow"
    rc = "max"
    liberty = [
        "${FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
        "${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
    ]

    [[corner]]
    name = "fast"
    rc = "min"
    liberty = [
        "${FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
        "${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib",
    ]

    [run]
    workers = 4
    threads = 4

Relative paths count from the folder of the settings file, and that includes
the SDC files and the kit rule file. The kit rule file ships with the tool in
``trefoil/kit``, so a settings file kept beside the block names it by an
absolute path or a path relative to the settings file. ``$NAME`` and
``${NAME}`` are taken from the environment.

Every mode is timed at every corner. Give the slow corner the maximum RC and the
fast one the minimum, as sign-off does. A corner's Liberty list holds the cells' view and every
macro's view for that corner. The kit gives the SRAMs' fast views at -55 C only,
while the cells' fast corner is at -40 C, so the fast corner lists both and times
the macros colder than the logic, as sign-off does. The SDC must set the derates that
sign-off expects (5% early and late on cells and nets). Nets that no edit may
touch are marked dont-touch in the database by the flow, or named under
``block.dont_touch``. The reference manual lists every key.

The views are found in these places:

.. list-table::
   :header-rows: 1

   * - view
     - location
   * - cell Liberty
     - ``${FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_<corner>.lib``
   * - cell GDS
     - ``${FLOW_HOME}/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds``
   * - SRAM Liberty
     - ``${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/<macro>_<corner>.lib``
   * - SRAM GDS
     - ``${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/gds/<macro>.gds``
   * - KLayout decks
     - ``${PDK_ROOT}/ihp-sg13g2/libs.tech/klayout/tech/drc``

The flow platform's own ``gds`` and ``lib`` folders hold only some of the SRAMs,
so macros are taken from the kit's ``sg13g2_sram`` folder. Every master of the
block needs its layout in ``block.gds``. Every master also needs a Liberty cell
at every corner, except the fill, tap, decap and diode cells.

Every ``[[corner]]`` needs ``name``, ``liberty`` and ``rc``. Its ``role``
defaults to its name and reaches the SDC, with the corner and mode names, as
``SIGNOFF_ROLE``, ``SIGNOFF_CORNER`` and ``SIGNOFF_MODE``. When the SDC
branches on the role, name the corners ``slow`` and ``fast`` or set ``role``
to those words. Each ``[[mode]]`` reads its SDC files in the order given, from
the settings file's folder. An SDC that sources a file beside itself should
therefore find it through ``[info script]``.

``kit.filler_cells`` lists the filler masters that a diode may replace. The
fillers placed in the block are the ones to list, usually ``sg13g2_fill_1`` and
``sg13g2_fill_2``. Note that a filler name matching no master is not reported,
and that ``check`` does not look at ``kit.diode``, so a misspelt diode is first
reported by ``finish``.

Every scene has its own timing process of one thread, and at most
``run.workers`` of them compute at once. ``run.threads`` is used by extraction,
the router and the KLayout decks. The defaults are 4 workers and 8 threads. On a
machine that runs other jobs, set both to the cores the run may take.

``timing.tns_budget_ns`` stays at its default of zero for every scene unless the
block already fails setup. In that case judge the stock finishing on the same routed
block and set each scene's budget from its cost (the start's setup TNS less the
baseline's): the larger of 0 and the cost less 0.001 ns where the cost is 0 or more
(a cost below 1e-6 ns counting as 0), and the cost less 0.001 ns, a negative budget,
where the baseline gains. The antenna stage repairs regardless of
the budget, spending from it or adding its gains, and the later stages may spend only
what is left, so with the default of 0 on a failing start ``finish`` exits with 1
unless the later stages win back what the antenna stage spent. The report's ledger
table gives each stage's spend in every scene.

Running
-------

Start with ``check``. It reads every input, stops with one message on bad input,
and writes ``check.txt`` with the antenna violations, the density windows out of
limits, the single vias and the share that could be doubled, and the timing of
every scene::

    bin/trefoil check tests/cases/core/core.trefoil.toml

Then finish the block::

    bin/trefoil finish tests/cases/core/core.trefoil.toml

The output folder then holds the finished database, DEF and netlist (named after
the block), ``changes.jsonl``, ``report.txt`` and ``report.json``. The exit status
is 0 when every bar of the run held, 1 when the report lists a bar that did not,
2 on bad input or a refused output folder (nothing is written), 3 when a check
inside the run failed or could not run, and 4 on an internal error of the tool. On
3 and 4 no finished result is left in the output folder.

``check`` and ``finish`` write to the same folder (``block.output``), and
``finish`` leaves ``check.txt`` and ``check.json`` in place. The folder also
holds ``trefoil.log`` with the progress from the first stage on, the front-end
fill overlay (``NAME.frontend_fill.gds``) and the working folders ``antenna``,
``drc`` and ``timing``. The same progress is printed while the run goes. The
line ``no cut resistance in the kit rule file for Cont, database value kept``
is printed on every run and needs no action.

On 4 cores a block of 1.2 mm by 0.5 mm with two SRAMs and about 71,000 signal
vias takes 4 minutes for ``check``, 19 minutes for ``finish`` and 2 minutes for
``replay``.

To have the flow write the GDS, put the finished database where the flow expects
a routed one and run its last stages. ``tests/cases/tool/stream.sh`` does this for
the core test block.

Reading the check
-----------------

``check.txt`` gives the figures as tables, and ``check.json`` holds them all
under these keys, which are the ones to read first:

.. list-table::
   :header-rows: 1

   * - key
     - content
   * - ``antenna.openroad``, ``antenna.deck``, ``antenna.macro``
     - violations and nets by checker (OpenROAD's checker, the kit's KLayout
       deck, the macros' own pin data)
   * - ``antenna.violations``
     - each violation with net, pin, layer, ratio and limit
   * - ``antenna.diode_budget_um2``
     - the diode area allowed
   * - ``fill.out_of_limits``
     - windows out of limits, by layer and deck rule
   * - ``fill.density``, ``fill.frontend``
     - whole-block density of every metal layer, and of Activ and GatPoly
   * - ``vias.single``, ``vias.doublable``, ``vias.reachable_pct``
     - single-cut signal vias, those with a legal double-cut variant, and the
       share of all signal vias that doubling can reach
   * - ``vias.by_layer``, ``vias.single_at_pins``, ``vias.blocked_by``
     - the same by via layer and by cell master and pin, and what blocks the
       rest
   * - ``timing.scenes``
     - setup and hold WNS, TNS and failing endpoints of every scene at the start
   * - ``timing.workers``
     - each scene's load times, and ``derate`` set to ``sdc`` when the SDC's
       own derates are used

The deck counts markers and OpenROAD counts pin and layer pairs, so compare the
checkers by their ``nets``. When ``vias.reachable_pct`` is below
``vias.double_cut_target_pct`` (95%), ``finish`` will end near the reachable
share, and the single vias left are listed with their blockers. A block whose
global density rules (``M1.j`` and the like) are out of limits at the start is
normal, since the flow's fill is switched off.

Reading the report
------------------

``report.txt`` gives, in this order, each stage's run time with the router's time
apart, the timing of every scene at the start and after each stage, the antenna,
via, density and diode figures, and a table of everything left behind.

The timing rows marked ``fill grounded`` are timed with every fill shape
extracted as grounded metal, and the other rows as sign-off extracts the block,
with fill ignored. An endpoint that passes at the start must pass in both. The
``Closing DRC`` table compares the kit deck's markers with those of the start,
and only its ``new`` column counts against the run. The antenna, via and density
parts are printed as the report's JSON.

Each row of the table of leftovers names what was left (a violation, a density
window or a single via), what blocks it, and a sentence on why. The blockers
are:

.. list-table::
   :header-rows: 1

   * - blocker
     - meaning
   * - ``rule``
     - a kit rule forbids every candidate
   * - ``neighbor``
     - another net's shape is in the way
   * - ``dont_touch``
     - the net may not be edited
   * - ``timing``
     - every candidate costs an endpoint its margin, or the scene its ledger
   * - ``no_space``
     - no free site or track within reach
   * - ``macro``
     - a macro's pin or obstruction is in the way
   * - ``pin``
     - the cell's pin leaves no room
   * - ``diode_budget``
     - the diode area limit is used up
   * - ``router``
     - the router could not complete the change
   * - ``unsupported``
     - the case lies outside what the tool does

Most rows are single vias, so the table runs to thousands of lines. Count
``leftovers`` in ``report.json`` by ``kind`` and ``blocker`` and read the
antenna and density rows in full. The headline figures are found under these
keys of ``report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - key
   * - antenna violations at the start and the end
     - ``antenna.start`` and ``antenna.end``, by checker
   * - double-cut share
     - ``vias.end.multi_pct`` against ``vias.target_pct``
   * - density windows out of limits
     - ``density.out_of_limits.start`` and ``.end``, with each layer's density
       before and after in ``density.layers``
   * - timing
     - ``timing.scenes``, ``timing.new_failures``, ``timing.outside_ledger``
   * - diodes
     - ``diodes`` (count, area and limit)
   * - block digest
     - ``digest``

The double-cut share is reported against its target but does not set the exit
status, so a run can end with status 0 below 95%. A violation left on a
dont-touch net counts as shown to be unfixable. The ``command`` field is the
command line as given.

Error messages
--------------

Bad input stops ``check`` or ``finish`` with status 2 and one line on standard
error that starts with ``trefoil: error:``. Settings are checked in under a
second, libraries and layouts in a few seconds, and the SDC once the timing
workers have loaded.

.. list-table::
   :header-rows: 1

   * - message
     - meaning and remedy
   * - ``run: unknown key thread``
     - the key is misspelt or in the wrong table. The keys are listed in the
       reference manual.
   * - ``corner[1]: missing key rc``
     - a required key is missing. Tables are counted from 0 in file order.
   * - ``corner[1].rc: expected one of max, min, nom``
     - a value outside its allowed set
   * - ``kit.extraction_rules: environment variable PDKROOT is not set``
     - a variable in a path is not set in the environment
   * - ``mode[1].sdc: no such file /blocks/my_block/test.sdc``
     - the file does not exist at the path resolved from the settings file's
       folder
   * - ``block.gds: ... matches no file``
     - a wildcard pattern matched nothing
   * - ``master RM_... has no Liberty cell at corner fast``
     - the corner's Liberty list lacks that master's view
   * - ``master RM_... is in no GDS of block.gds``
     - the master's layout is missing from ``block.gds``
   * - ``timing: func/fast: 2 unmatched SDC object(s), first STA-366 port
       'no_such_port' not found.``
     - an SDC object matches nothing in that scene. Every scene with the fault
       is named.
   * - ``kit.diode: no master sg13g2_antenna``
     - the diode master does not exist. Only ``finish`` reports it.
   * - ``no such change list out/changes.jsonl``
     - the change list of ``replay`` is found from the working folder, not
       from the settings file's folder

Replaying
---------

``trefoil replay SETTINGS CHANGES`` applies a change list to a block. On the
block it was made on, every record applies and the result equals the finished
block. After a netlist drop, run ``trefoil finish SETTINGS --replay CHANGES``
instead: the earlier records apply at the start of their own stage where their
objects still exist, are timed like any other change, and the stages then repair
what is left. The report's ``replay`` part lists each earlier record with its
outcome and reason.

Give ``replay`` an output folder of its own with ``--output``. Without it the
replay writes to ``block.output``, and it refuses to start (status 2) when that
folder holds the change list it reads, since it would replace the finished
block and its change list. The change list and ``--output`` are taken from the
working folder, not from the settings file's::

    bin/trefoil replay my_block.trefoil.toml finish/changes.jsonl --output replay

``replay.json`` gives the numbers of records ``applied`` and ``rejected`` and the
block ``digest``. The replay is identical when nothing is rejected and its
digest equals the ``digest`` of the finish's ``report.json``. Undone records
of the list are not replayed, so ``applied`` is the number of applied records
in the list. The two front-end fill overlays differ in their GDS time stamps,
so they are compared by shape (for example with KLayout's ``strmcmp``), not by
bytes.
