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
``tests/cases/core/core.trefoil.toml`` is a complete example::

    [block]
    name = "core"
    odb = "../../../build/core/results/ihp-sg13g2/core/start/6_final.odb"
    gds = ["${FLOW_HOME}/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", ...]
    output = "../../../build/core/finish"

    [kit]
    rules = "../../../trefoil/kit/sg13g2.rules.toml"
    extraction_rules = "${PDK_ROOT}/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
    drc_deck = "${PDK_ROOT}/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc"
    antenna_deck = "${PDK_ROOT}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    diode = "sg13g2_antennanp"
    filler_cells = ["sg13g2_fill_1", "sg13g2_fill_2"]

    [[mode]]
    name = "func"
    sdc = ["flow/func.sdc"]

    [[corner]]
    name = "slow"
    rc = "max"
    liberty = [...]

Every mode is timed at every corner. Give the slow corner the maximum RC and the
fast one the minimum, as sign-off does. A corner's Liberty list holds the cells' view and every
macro's view for that corner. The kit gives the SRAMs' fast views at -55 C only,
while the cells' fast corner is at -40 C, so the fast corner lists both and times
the macros colder than the logic, as sign-off does. The SDC must set the derates that
sign-off expects (5% early and late on cells and nets). Nets that no edit may
touch are marked dont-touch in the database by the flow, or named under
``block.dont_touch``. The reference manual lists every key.

``timing.tns_budget_ns`` stays at its default of zero for every scene unless the
block already fails setup. In that case set it, per scene, below what the stock
finishing costs on the same routed block.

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
and 2 on bad input.

To have the flow write the GDS, put the finished database where the flow expects
a routed one and run its last stages. ``tests/cases/tool/stream.sh`` does this for
the core test block.

Reading the report
------------------

``report.txt`` gives, in this order, each stage's run time with the router's time
apart, the timing of every scene at the start and after each stage, the antenna,
via, density and diode figures, and a table of everything left behind. Each row
of that table names what was left (a violation, a density window or a single
via), what blocks it, and a sentence on why. The blockers are:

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

Replaying
---------

``trefoil replay SETTINGS CHANGES`` applies a change list to a block. On the
block it was made on, every record applies and the result equals the finished
block. After a netlist drop, run ``trefoil finish SETTINGS --replay CHANGES``
instead: the earlier records apply at the start of their own stage where their
objects still exist, are timed like any other change, and the stages then repair
what is left. The report's ``replay`` part lists each earlier record with its
outcome and reason.
