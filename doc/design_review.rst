Design review
=============

The plan was reviewed before design work by reading the requirements and the
plan and working concrete cases through it. A second round of cases came from a
later reading of the plan. Each row gives the failing case, its severity, the fix
in the design (or the reason for none) and the test or run that covers it. A row
whose test or run does not exist yet, or has not passed, is marked open.
Where a fix changed the design, the reference manual describes the design as it
now stands.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An endpoint already at -30 ps has a violating antenna net on its path. A
       rule that no slack may drop below the margin either refuses every repair
       (and the violation is left without being unfixable) or accepts any cost,
       and nothing holds the setup TNS bar.
     - serious
     - A TNS ledger per scene, with the cost allowed set below the stock
       finishing's measured cost and zero where that cost is zero. Candidates on
       failing nets are ranked by TNS cost, and every stage ends inside the
       ledger.
     - ``test_judge`` (protection margin, TNS cost outside and inside the
       ledger), ``test_antenna_parts`` (TNS cost ranking); TNS table of the
       full-size run against the baseline (``runs/core-finish.md``)
   * - R2
     - Closing undoes a reroute after fill and second cuts have used the space
       it freed. The old wires short to Metal5 fill or break spacing to a
       neighbour's second cut, and removing fill near a critical net drops a
       window below its minimum density.
     - serious
     - New failures are resolved at the end of each stage, before the next
       stage uses the space. Records carry their dependencies, and undo cascades
       to dependents. Fill that costs timing moves within its window, and
       density is an exit condition.
     - ``test_records``, ``test_editors`` and ``test_closing`` (undo cascades
       to dependents), ``test_fill`` (refill after a closing undo),
       ``test_review_rows`` (a real reroute undone by closing after second cuts
       and fill used the space it freed: the second cuts on its wire and the
       fill drawn in the freed space depend on it and are undone with it, the
       window is filled again to 36.0% on Metal2 and 36.1% on Metal3, and no
       short or spacing error is left). A fill record undone for a deck marker
       leaves empty only its rectangles at fault.
   * - R3
     - A batched reroute of net P rips up and re-lays clean net Q, whose new
       Metal3 run breaks the antenna rule and fails a +4 ps path. Q is in no
       record, so closing cannot undo it, replay puts P on Q's old track, and a
       dont-touch net may move.
     - serious
     - Every net in the router's window is saved before each call, and every net
       that moved goes into the batch's record, undone as a unit. The antenna
       check runs after every batch. Dont-touch nets are fixed before routing,
       compared after, and left out of via and fill edits.
     - replay of the full-size run (``runs/core-finish.md``); ``test_antenna``
       replay rejections; ``test_review_rows`` (every net compared around a
       router call that rips up a neighbour: each net that changed is in the
       router's result and the batch's records, the batch is undone as a unit,
       and a dont-touch neighbour keeps its wire)
   * - R4
     - The start slack table comes from a supplied SPEF and later tables from
       the tool's own extraction, so every net shifts at once and endpoints near
       zero cross both ways. The kit holds one extraction model, so maximum and
       minimum RC cannot come from it alone. A SPEF from another run loads with
       warnings only.
     - serious
     - The start table comes from the tool's own extraction, made as the judge
       makes it. A supplied SPEF only feeds a correlation report. ``check``
       fails on any unannotated net or unmatched SDC object.
     - ``runs/correlation-core.md`` (every endpoint equal to sign-off's, 0.000
       ps, in every scene); ``test_cli`` (master without Liberty, unmatched
       and failing SDC)
   * - R5
     - Second cuts on a clock leaf net move the capture edge about 1 ps each,
       and four on one branch fail a +3 ps setup path. Swaps near the
       divide-by-two flop move the whole generated clock. Vias were judged for
       hold only, and tracing followed data paths only.
     - serious
     - Via swaps are judged by setup and hold in every scene. Tracing follows
       the data path, the launch and capture clock paths and the generated
       clock's source path.
     - ``test_judge`` (a clock-branch change judged by hold and traced through
       the capture clock); ``test_review_rows`` (a longer source branch of a
       divide-by-two clock fails a hold check in the bus clock's domain, is
       refused, and tracing names the branch and blames its record)
   * - R6
     - The router's check does not see pre-existing fixed shapes or fill, so a
       closing reroute beside Metal2 fill goes unseen until the acceptance deck.
       One of the kit's double-cut Via1 masters has 0.005 um of Metal1
       enclosure at one end against a rule of 0.01 um. No DRC count was kept at
       the start.
     - serious
     - The kit's DRC deck runs on the start and on windows around every change,
       and each new marker is mapped to its record by overlap. Kit vias are
       screened once against the deck's enclosure rules. Closing reroutes clear
       fill from their window and fill it again.
     - ``test_drc`` (planted spacing and filler errors found and mapped to
       their records, Via1_DC2L screened out), ``test_drc_tiles`` (tiles, marker
       ownership, a deck that is not the main one fails); closing's deck on the
       whole finished core and core-small, no new marker, and sign-off's router and
       KLayout counts at start and finish, 0 and 0 (``runs/core-finish.md``,
       ``runs/closing-drc.md``)
   * - R7
     - Each candidate sent as a SPEF fragment makes every worker time the whole
       block again, because reading SPEF invalidates every delay. 250,000 vias at
       a second each is 69 hours against 40 minutes.
     - serious
     - Parasitic changes go through the timer's per-net path only. Nets clear of
       the screening margin take changes in batches with bisection, and only
       near-margin candidates are timed alone.
     - time per stage of the full-size run (``runs/core-finish.md``); the
       per-net path is a partial SPEF read of the changed nets (reference
       manual, Timing method)
   * - R8
     - A second cut beside the router's first does not fit on the flop's CLK or
       RESET_B pin (0.57 um of Metal1 room against 0.62 needed), and 51 of 279
       signal pins of the library have no room for one. Flops alone leave about
       6,000 single vias, half of the 5% allowance.
     - serious
     - A replacement variant that moves both cuts within the pin and redraws the
       stub, and generated minimum-enclosure pairs. ``check`` reports the share
       that can be doubled by master and layer.
     - ``test_vias`` (flop clock pin); doubled share of the full-size run,
       below 95% (README known issues)
   * - R9
     - The 2% diode budget had no fixed denominator: with fill and decap cells it
       allows about 2,000 diodes, with macros several times more.
     - minor
     - The denominator is the start's standard-cell area without fill, decap,
       tap cells or macros, as the judge counts cell area.
     - ``test_antenna_parts`` (cell-area denominator); diode area in the
       full-size report
   * - R10
     - The budget left every router call out of the 40 minutes, where only
       reroutes may be left out, so the final DRC and router checks must fit.
     - minor
     - Only reroutes are excluded from the run time.
     - run time per stage of the full-size run, 20.0 minutes without reroutes
       against 40 (``runs/core-finish.md``)
   * - R11
     - The kit's KLayout antenna deck applies a cumulative via ratio on nets from
       block inputs, where the LEF limits each via layer alone, so a block can
       pass OpenROAD's checker and fail the deck.
     - minor
     - Both the LEF checker and the kit deck are cleared and judged.
     - the deck's count at start and finish (``runs/core-finish.md``)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - If the extraction gives a double-cut via the resistance of a single one,
       six doubled vias on a hold path that passes by 1 ps remove about 1.35 ps
       that neither the workers nor the judge see. If it ignores fill, fill costs
       nothing anywhere.
     - serious
     - Measured on the kit first (see the reference manual, facts measured on
       the kit). Where the extraction does not scale via resistance by cut count
       or ignores fill, the same stated correction is applied in the tool's
       extraction and in the judge's, and tested on a hand-calculated net.
     - ``runs/facts-timing.md`` and ``tools/probes/timing/via_check.py``
       (10,381 of 10,417 swapped nets drop by exactly 10 ohm per two-cut via);
       ``test_review_rows`` (Metal3 fill beside a net costs its endpoint 10 ps
       in the grounded table and is refused, where the blind table sees no
       change); open: the external judge times fill-blind only, as sign-off does
   * - S2
     - Closing times the block and then makes late edits (restoring a single
       cut that the deck flags on a capture clock branch), which are never timed
       again, so a 1 ps hold margin can turn into a failure that the report
       does not show.
     - serious
     - Closing repeats extraction, full timing, DRC and antenna checks after any
       late edit and ends only after a pass that makes no edit.
     - four ``test_closing`` tests with late edits
   * - S3
     - After a netlist drop, replay applies an old diode that now costs 5 ps on
       an endpoint with 3 ps of slack. The stages then take the damaged block as
       their start, so the endpoint is not protected and the ledger starts from
       the damaged TNS.
     - serious
     - The start table and the ledger are taken before replay, and old records
       are applied at the start of their own stage as ordinary changes, timed
       and undone like any other.
     - ``test_commands`` (replay takes the start table first);
       ``finish --replay`` built; open: a run on a changed netlist
   * - S4
     - A layer jump on net A runs beside net B and costs B's endpoint 3 ps, but
       only A's parasitics reach the workers, and the record lists only A, so
       the failure cannot be traced to its change.
     - serious
     - Each record lists every net whose parasitics it affects, neighbours
       included (``affected_nets``). Workers get new parasitics for all of them,
       and tracing uses that list.
     - ``test_vias`` and ``test_fill`` (nets inside and outside the stated
       reach); the judge's count of changed nets that no record names, 0 over
       every via and fill batch of core-small (``runs/core-small-finish.md``);
       the antenna stage on the full core, 6,162 of 6,162
   * - S5
     - The core's bus runs on an internal divided clock with no clock or phase
       at its boundary. A device that divides the core clock itself in the
       opposite phase sees a request accepted twice.
     - serious
     - The core forwards the bus clock on an output port (``bus_clk``), and the
       bus timing, port constraints and testbench count from it.
     - the core testbench's single-acceptance check on every run
       (``tests/cases/core/tb``)

Third round
-----------

Later work changed the antenna stage, the replay and the settings checks. Its cases
came from tests written from the specification, a trial of the user guide on the CI
block and a study of the full core's setup margin.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Only nets that fail setup compare their candidates, so a passing net takes
       its first candidate that keeps the margin. On the full core a layer jump
       and a diode laid beside the worst path's nets cost it 69 ps through
       coupling (+0.166 to +0.073 ns) where the diode's alternative cost nothing.
     - serious
     - A net is ranked when it or a net beside its wire is within the screening
       margin: each candidate is routed, timed and undone, and the cheapest that
       clears the violation is applied, with a 1 ps tolerance towards the
       earlier one.
     - ``runs/setup-margin.md`` (+0.158 ns after the antenna stage);
       ``test_antenna_parts`` (candidate list and choice)
   * - T2
     - A diode that passes timing but is joined above the violating layer leaves
       the cumulative ratio at 266 against 200, and it was counted as a repair,
       so the net had no further candidate.
     - serious
     - A candidate that leaves its violation is undone and the net goes on to its
       next one, which includes a second diode routed on the top two layers.
     - ``test_antenna`` (the reproduction case); ``runs/antenna-req-ready.md``
   * - T3
     - A replay without ``--output`` wrote into the finished run's folder and
       replaced its database and change list. A misspelt diode or filler master
       passed ``check``, and ``finish`` created its output before failing on it.
     - serious
     - Replay refuses an output folder that holds the list it reads. Kit cells,
       cut rules and fill rules are checked before any output is written.
     - ``test_cli``; ``runs/user-guide-trial.md``
   * - T4
     - A record whose dependency belongs to a stage that ``finish --replay
       --stages`` leaves out stopped the run with a change-list error after it
       had been applied.
     - minor
     - It is rejected before it applies, naming the missing dependency.
     - ``test_commands``
   * - T5
     - The router moves about one net it was not asked for with each blocker net
       it reroutes for a second cut, and the deck then finds spacing markers on
       the new wires. Closing undoes the markers' records, and since a reroute
       depends on every earlier record of its nets, the whole reroute and its
       13,550 dependents went (88.29% to 89.35% in the stage, 88.16% at the end).
     - serious
     - The neighbour reroutes are off by default (``vias.neighbour_reroute``).
       Open: the cause of the markers, and a closing undo that keeps a reroute
       when the marker lies on an earlier record that it replaced.
     - ``test_vias_neighbours`` (records, order, dependencies, undo);
       ``runs/double-cut-neighbours.md``


Fourth round
------------

The cases of this round came from the tool's first run on two more blocks: the L2
slice, whose start fails setup at its clock limit, and the core after its netlist
drop, finished with the released core's change list replayed first.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - On the L2 the stock antenna loop gains 0.250 ns of setup TNS at the slow
       corner: seven diodes on the check macro's clock leaf net delay its capture
       clock by 94 ps. The TNS bar, read as a signed cost, then asks the tool to
       gain more than a clock skew that the stock repair made by accident.
     - serious
     - None in the tool, which neither skews clocks nor repairs timing. The bar
       is kept as specified and read signed (``tools/bars.py``).
     - ``test_bars``; ``runs/l2-start.md``; ``runs/l2-finish.md``
   * - U2
     - Antenna router calls on the L2 take up to 44 minutes. In the first run,
       4 of the 22 calls (batches 3, 4, 10 and 12) spent 6,424 s of the router's
       12,389 s in the detailed router's "guides tiles" pass, which ran on one
       thread over the 85 to 94 violations left after the second pass.
     - serious
     - Found: every call starts with 34 to 49 router markers on pins whose
       connections the router draws again, so it reaches a fourth pass, and at 94
       or fewer violations it takes the guides-tiles pass, which routes the union
       of the global guides under each marker in one worker. The L2's channel
       nets have single guides up to 1,390 um long, so those unions span whole
       channels. The router worker now cuts every guide longer than 7 gcells at
       gcell lines before detailed routing. Batch 4 run again from its request on
       the L2 start: that pass 1,533 s to 19 s, the call 2,668 s to 1,225 s, both
       clean. Not yet run in a whole L2 finish. The report gives the router's
       time per stage beside the pass time.
     - ``runs/pass-time-l2.md``; ``test_run_time``; open for a whole L2 finish
   * - U3
     - After a batch whose trial undid 106 of 132 reroutes, the next batch's
       extraction changed 10,839 nets that no record names; 8,571 of them couple
       to a record's net and are blamed on it. On the drop the tool's report
       counts 7,146 changed nets that no record explains.
     - serious
     - Found and fixed. After a trial with a rejection the stage asked for the
       slacks with the whole batch still applied, and the judge re-extracted and
       emptied its set of records that the workers hold, so the undo that
       followed did not put the workers out of step and they kept the undone
       batch. The judge now counts every record applied at a full extraction as
       held, and a held record that is no longer applied makes it extract again
       before its next answer. On the drop's start the workers then equal fresh
       sessions after the undo (0 endpoints and 0 nets apart, against 14,893 and
       6,447 with the release code), and the next trial finds no unnamed net.
     - ``test_trial_state`` (seen failing on the release 2.0 code in 8 cases);
       ``runs/antenna-trial-state.md``
   * - U4
     - ``finish --replay`` on the drop wrote the wires recorded on the core for
       three replayed antenna diodes, and they short nets that the drop's ECO had
       rerouted: 6 shorts, 21 router markers on the finished drop, where the
       start had none. Replay checks a record's own net and site, not the wires
       it writes against other nets, and closing's KLayout deck has no check
       between nets.
     - critical
     - Fixed. Every wire and diode pin that a replayed record writes is checked
       against the other nets' shapes (``illegal: metal short``, ``illegal: metal
       spacing``), and closing runs the router's own check over the applied
       records' area against the start's markers and undoes the records that a
       new marker names. The core's list on the drop's start now rejects 19
       antenna records for shorts, the three at fault among them, and the
       replayed block has no router marker (174 before). On the release's
       finished drop the closing check finds 23 new markers and maps 16 to the
       three diodes; the other 7 lie on the two wires of row U6. The drop has not
       been finished again with the fix.
     - ``test_replay_shorts``, ``test_netcheck_screen`` (seen failing on the
       release 2.0 code); fault F009; ``runs/replay-shorts.md``; open for a
       finished drop
   * - U5
     - On the drop, whose start fails setup on 51 endpoints, none of the tool's
       own antenna records stayed: 44 of 45 nets were ranked, 178 records were
       undone, and 42 of the 45 leftovers name one protected endpoint (+0.0102 ns
       at the start) at the same -0.0056 ns whatever net the trial moved.
     - serious
     - Found. The -0.0056 ns was the first violation of one applied batch,
       stamped on all 40 of its records; those candidates had passed a trial
       judged on workers that still held the previous trial (row U3), and the
       others were rejected when a call's 24 probes ran out or by the rule that
       rejects every record on a traced path. The loss itself is real: the diode
       on ``net6344``, on the endpoint's data path, costs 19.7 ps alone. With the
       antenna timing policy each candidate is measured alone against its router
       call's reference, a neighbour of several members is judged only in the
       joint state, and a member is refused only when an endpoint that passed
       fails. On the drop's start no member then broke that endpoint in any
       trial, but the stage did not end in the time given (see row U10).
     - ``test_trial_state``; ``test_antenna_policy``;
       ``runs/antenna-trial-state.md``; ``runs/antenna-policy.md``; open for a
       finished drop
   * - U6
     - ``trefoil replay`` of the drop's finished list (a run that began with
       ``--replay``) on the drop's start rejected 78 of 101,959 records (32
       ``via moved``, 15 ``metal short``), so the finished list is not
       replayable on its own block.
     - serious
     - Found and fixed. ``finish --replay`` undid the records that the timer
       refused in list order, and each wire editor's undo puts back the wire
       that the net had just before its own record, so two chains of replayed
       diodes left the core's intermediate wires on ``net5870`` and
       ``net5976``. The drop's own vias and fill were then placed on those wires,
       which no record holds. Refused records and those that stand on them are
       now undone latest first, every net they named is checked to be back
       (status 3 otherwise), and the run's own records are numbered above the
       replayed list's ids. The release list with the two missing wires added as
       one record replays with 0 rejected, and a drop finished by the fixed tool
       with antenna reroutes off replays all 101,943 records to an identical
       block.
     - ``test_replay_replaying`` (seen failing on the release 2.0 code);
       ``runs/replay-replaying.md``; open for a finished drop
   * - U7
     - The records of one router call each carry only their own net's wire, so
       when a list is replayed record by record, a record's new wire can lie on
       the old wire of a net that a later record of the same call replaces.
       Checked record by record against other nets, the core's own list on its
       start lost 11 antenna records (527 with those that depend on them).
     - serious
     - The replay plans the list before it applies it, and the check of written
       shapes waives a meeting with a wire that a later record replaces exactly
       as it stands. Where that later record is rejected, the meeting is left and
       closing's router check finds it. The core's list on its start then
       replays with 0 rejected to an identical block.
     - ``test_netcheck_screen``; ``runs/replay-shorts.md``
   * - U8
     - The via stage, the neighbour reroutes and the fill stage undo the records
       that the judge refused and apply their next batch without a question in
       between. The judge brings its workers to the database at the start of the
       next ``try_changes``, when that batch is applied already, so the batch
       becomes its own baseline and is accepted at no cost (a detour costing
       20.2 ps and failing an endpoint accepted at 0.0 ps on a unit block).
     - serious
     - Fixed in both places: the stages ask the judge once after such an undo,
       and a ``try_changes`` that finds the workers out of step takes its own
       batch out of the database while it brings them in step. No via batch was
       refused in the release runs, so no released figure is known to be
       affected.
     - ``test_judged_after_refusal`` (seen failing on the release 2.0 code)
   * - U9
     - Every antenna router call on the drop redraws the core clock's root nets
       at the clock multiplexer, which costs the protected SRAM address endpoint
       1.2 ps, and that endpoint's limit is its start slack (+0.0102 ns).
     - serious
     - The policy's measurement keeps the router's moves of nets that no member
       lies beside in the reference, so the cost is not charged to a member. The
       router still moves those nets, and holding them fixed in the router call
       was not tried.
     - ``runs/antenna-trial-state.md``; open
   * - U10
     - On the drop, members of an applied batch of chosen candidates leave their
       violation after the joint route, and each time the whole batch is undone
       and routed again: 14 router calls in the time the run was given, and the
       stage did not end.
     - serious
     - Not fixed: a member that leaves its violation should leave the batch
       without undoing the others.
     - ``runs/antenna-policy.md``; open
   * - U11
     - A diode record's undo, and its rejection in replay, put back the filler
       cells that it had removed without connecting their supply pins.
     - minor
     - Not fixed. Filler cells have no signal pins and the finished blocks pass
       the equivalence and routing checks, but the supply connections in the
       database are incomplete.
     - open
   * - U12
     - The core's SDC sets its hold multicycle on ``u_core.u_cache_controller.xfer_*``,
       which finds 39 of the 69 transfer registers; synthesis gave the 30
       ``xfer_address`` flip-flops numbered names.
     - minor
     - The SDC now selects them by the nets their outputs drive, as the L2's SDC
       does, which finds all 69 (row W4).
     - ``runs/core-start.md``, ``runs/reset-crossing.md``
   * - U13
     - ``finish --replay`` of a jump and a detour standing on it, on a unit block
       whose output passes by 0.4 ps at the start: the detour is refused, but
       the jump, which fails the output by 0.9 ps, stays; the antenna stage end
       names it as a suspect and does not undo it, the via stage's suspects
       (its own vias on the net) are undone instead, and the run ends with a
       newly failing endpoint (exit 1).
     - serious
     - Not fixed. Found when the replay test's clock was set for the antenna
       timing policy, under which the margin no longer refuses an antenna
       record.
     - ``test_replay_replaying``, its case at 0.5845 ns (listed as a known
       failure); open
   * - U14
     - The block digest read the fill shapes in database order, which an undone
       fill record changes, so a replay that gives the same block could report
       another digest (the unit case of ``test_replay_replaying``).
     - minor
     - Fill shapes are digested in sorted order. A start holds no fill, so the
       start digests of earlier lists do not change.
     - ``test_replay_replaying``

Fifth round
-----------

The antenna stage's timing policy for a start that fails setup was reviewed from
the requirements and its section of the antenna stage's reference before it was
built, by working concrete cases through it: a start failing setup by 1.5 ns on 51
endpoints, a net whose every candidate costs, a clock-leaf diode that gains setup
and costs hold, a start that passes everywhere, two nets whose repairs conflict, and
the ledger across stages. The text was mended for every row before the code was
written. In the table, c(s) is a candidate's setup TNS cost in a scene.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A diode costs 2 ps on a failing path with a budget of 0; the via stage
       gains 0.5 ps and ends outside the ledger, and its tracing blames the diode
       (undoing the repair after the only stage that makes it) or the via records
       on the path, which gained.
     - critical
     - A stage end names suspects only among its own records, and closing only
       among via and fill records. After the antenna stage, lost slack is
       measured against its last stage end. A stage whose records caused no
       overrun keeps them, and closing reports the overrun (exit 1).
     - ``test_antenna_policy`` (suspects by stage, seen failing on the release
       2.0 code); open for a full finish of a failing start
   * - P2
     - Two failing scenes with budgets 0.799 and 0 ns; X costs (5, 0) ps and Y
       (0, 2) ps. Ranking by the worst c(s) takes Y and overruns the zero
       budget, where X keeps both scenes within.
     - serious
     - A first key element, the overrun: the largest over failing scenes of
       max(0, spent + c(s) - budget), in fs.
     - ``test_antenna_parts`` (key order, written with the code)
   * - P3
     - A reroute that gains 2 ps but takes a passing endpoint from +5 to +1 ps
       ranks behind a diode costing 1 ps, which overruns a zero budget; a clock
       diode gaining 260 ps loses to a jump for 1 ps of hold on an endpoint
       failing at the start.
     - serious
     - The overrun ranks ahead of intrusion and hold cost; both cases are worked
       in the reference.
     - ``test_antenna_parts`` (written with the code); open for the L2
   * - P4
     - A reroute's router call moves a failing-path net by a 30 ps detour, which
       goes into the reference and is never charged to the reroute; a net beside
       two members carries both couplings.
     - serious
     - A moved net is charged to the members beside its changed shapes, and a
       neighbour of several members is judged only in the joint state, split
       down to single members. The coupling of a member onto a net moved
       elsewhere stays in the reference and is seen at the stage end.
     - ``runs/antenna-policy.md`` (28 false breaks on the drop before, 0 after)
   * - P5
     - A chosen reroute routed afresh in the applied batch costs 30 ps and takes
       a hold endpoint from 25 to 3 ps, where its trial gained 2 ps; the record
       keeps the trial's figures.
     - serious
     - Every applied batch of chosen members is measured again, the record keeps
       the applied cost, and a member whose applied key is worse than the next
       candidate's trial key is swapped once.
     - ``test_antenna_policy`` (the applied cost kept); the swap is open
   * - P6
     - Two nets whose cheapest repairs each keep an endpoint at +3 ps but
       together fail it: which net is left with blocker ``timing`` depends on the
       order of a split, though another candidate repairs both.
     - serious
     - Before a net takes the blocker ``timing`` it is retried once without the
       earlier records of other nets on the traced path, and the detail names
       them.
     - open
   * - P7
     - An unranked net's jump runs 200 um beside a failing-path net (80 ps of
       TNS), or takes a hold-critical net to +2 ps, unranked and unmeasured.
     - serious
     - Unranked members get the judge's whole verdict, and a refusal makes the
       net ranked, measured in the same round.
     - open
   * - P8
     - On a netlist drop a replayed diode costs 40 ps on a path that now fails,
       where a jump would cost 2 ps, and is kept because replay refuses only a
       break.
     - serious
     - Replay on the same start keeps the policy's rules; on a new netlist a
       replayed record gets the whole verdict, and a net whose record is
       rejected is ranked.
     - open for a finished drop
   * - P9
     - A baseline cost of 0.4 ps gives a budget of -0.6 ps, so a tool cost of 0
       is outside the ledger.
     - minor
     - For a cost of 0 or more the budget is max(0, cost - 0.001 ns), a cost
       below 1e-6 ns counting as 0.
     - ``test_config``
   * - P10
     - A cost of +0.4 ps and a gain of 0.4 ps both round to 0 and tie, and float
       sums decide exact halves.
     - minor
     - Key elements are rounded to fs, then to whole ps away from zero.
     - ``test_antenna_parts`` (written with the code); ``test_antenna_policy``
   * - P11
     - A member refused because its router call's moves of other nets fail an
       endpoint is reported as refused by its own measurement.
     - minor
     - The blocker's definition and detail name the moved net, the endpoint and
       the scene.
     - open
   * - P12
     - Limits lowered at the antenna stage end are not said to apply to the
       grounded variant, so fill near the endpoint is refused and traced.
     - minor
     - They apply to both variants; without fill the grounded variant takes the
       blind slacks.
     - ``test_judge`` (the blind variant); open for the grounded variant
   * - P13
     - The list of reasons a violation may stay omits the router's moves, the
       retry and violations that appear after the last round.
     - minor
     - Added to the reference's list.
     - text only

Sixth round
-----------

The cases of this round came from the release 2.1 runs of the core, the L2 slice and
the core's netlist drop, each in a fresh clone of the release commit
(``runs/release-2.1.md``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The antenna timing policy measures every candidate of a ranked net alone. On
       the core, whose start passes every scene but is within the screening margin,
       45 ranked nets cost 305 measured records and the stage took 2,212 s outside
       the router against 248 s in release 1.0, with nothing spent: the pass took
       60.3 minutes against 40 (18.7 in release 1.0). On the L2 a probe takes about
       6 s and ten trial rounds took 7,005 s, more than the router's 13 calls, and
       the trials had not ended after 3 hours 49 minutes.
     - serious
     - Not fixed.
     - ``runs/release-2.1.md``; open
   * - V2
     - On the drop a protected endpoint starts at +0.0004 ns, and in 35 of 43 trial
       rounds the router's moves of nets that no member lies beside (the core
       clock's root and delay nets among them, row U9) broke it by under 1 ps. From
       the 22nd router call on each call carried one or two nets (whether through
       splits after these breaks or the nets' longer candidate lists was not
       traced), and the antenna stage had not ended after 46 calls and 3 hours.
     - serious
     - Not fixed.
     - ``runs/release-2.1.md``; open

Seventh round
-------------

The cases of this round came from a reading of both test blocks' resets, in which a
reset of one clock domain falls within the setup and hold window of the other
domain's clock edge, and from the layouts rebuilt after the fix
(``runs/reset-crossing.md``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - Core: ``rst_n`` falls in the core cycle after the cache controller handed a
       write-back word to the bus interface, and its clear reaches the request
       registers' inputs before the next rising edge of ``bus_clk`` but
       ``xfer_valid`` after it. The device takes a write of zero to address 0.
       The L2 has the same case with ``rst_n``.
     - serious
     - The transfer registers have no asynchronous reset, and ``xfer_valid`` and
       ``xfer_tag`` clear at a core (l2) edge where the bus (memory) clock falls.
       The sequencer that feeds them resets at clock edges, and the L2 takes the
       missing line's address into registers at the lookup instead of reading the
       queue head, which the reset moves at once.
     - ``make core-tb-resets`` and ``make l2-tb-resets``, their ``rst_n``
       sweeps (``runs/reset-crossing.md``)
   * - W2
     - Core: ``bus_rst_n`` falls 50 ps before the core edge that takes a refill
       word, and ``move`` reaches ``beat`` later than the transfer registers. Word
       1 of the line is never fetched and the line holds a stale word under a
       valid tag. The L2 has the same case with ``mem_rst_n``.
     - serious
     - ``bus_done``, ``bus_tag``, ``bus_idle`` and the read data (``memory_*``)
       come from registers that take the reset at rising edges of their own clock;
       the port registers behind ``req_valid`` and ``resp_ready`` still fall at
       once.
     - ``make core-tb-resets`` and ``make l2-tb-resets``, their ``bus_rst_n``
       and ``mem_rst_n`` sweeps (``runs/reset-crossing.md``)
   * - W3
     - A device (memory) that changes ``resp_valid`` or the read data
       asynchronously in its own reset can still make the bus interface register a
       response and the read data from different values.
     - serious
     - Fixed as X1 (the severity was raised: wrong data at a reset).
     - see X1
   * - W4
     - Without their reset, synthesis renamed 63 of the core's 69 transfer
       registers, and the SDC's hold multicycle, set by cell name, covered 6. The
       first core-small start of the fixed RTL failed setup by 2.418 ns on 37
       endpoints.
     - serious
     - The SDC finds the registers by the nets their outputs drive (69 of 69), and
       the start met setup by 0.7305 ns. How the missing exception caused the
       setup loss was not traced.
     - ``runs/reset-crossing.md``
   * - W5
     - The rebuilt core start fails setup by 0.2651 ns on two instruction cache
       address pins (it passed by 0.1659 ns before), and the rebuilt L2 start by
       1.4137 ns on 33 endpoints (0.217 ns on 3 before), on paths of the kinds that
       were worst before.
     - minor
     - Fixed as X2 and X3, with the blocks built again.
     - see X2 and X3


Eighth round
------------

The cases of this round came from a device that resets at once, from the starts
rebuilt after the seventh round's fix, and from the runs that rebuilt them
(``runs/reset-completion.md``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - Core: the device's ``resp_valid`` falls at once with ``bus_rst_n``, 50 ps
       before the rising edge of ``bus_clk`` that takes a refill response. It
       reaches the load enables of ``bus_rdata[15:0]`` before that edge and those
       of ``bus_rdata[31:16]`` and ``bus_done`` after it, and the core writes
       0x11110237 for 0x11111111 into the line. The L2 has the same case with
       ``mem_resp_valid`` and ``mem_rst_n``.
     - serious
     - A flip-flop on the falling core (l2) clock edge samples the synchronized
       reset between the edge that registers a completion and the edge that takes
       it, and the sequencer takes a completion only with that copy high. The
       transfer is otherwise issued again after release, and its refill word
       written again.
     - ``make core-tb-resets`` and ``make l2-tb-resets``, the sweeps of a device
       (memory) that resets at once
   * - X2
     - The core start of the seventh round fails setup by 0.2651 ns, the RTL before
       it meeting by 0.1659 ns on the same machine. Hold repair at the clock tree
       stage put a 0.99 ns delay cell on the worst path, where the placement
       estimate showed 0.87 ns more slack than sign-off.
     - minor
     - A setup slack margin of 0.9 ns in the core's flow. The start meets setup by
       0.9769 ns, hold by 0.0956 ns.
     - ``runs/reset-completion.md``
   * - X3
     - The L2 start of the seventh round fails setup by 1.4137 ns, the RTL before it
       by 0.2172 ns on the same machine. The judge's extracted capacitance is 1.20
       times the flow's placement estimate (the core's 1.01), so repair took the
       lookup paths for met; a margin of 0.8 ns alone made it worse (1.9361 ns).
     - minor
     - The L2's own layer figures, the capacitance 1.2 times the core's, and a
       setup slack margin of 0.8 ns. The start meets setup by 1.0527 ns.
     - ``runs/reset-completion.md``; the committed L2 flow built from scratch
       with the ninth round's SDC: +1.3983 ns (``runs/reset-path.md``)
   * - X4
     - The judge's summary stops with "gives no elapsed time" when a flow step ran
       for an hour or more, since GNU time then gives whole seconds.
     - minor
     - The pattern takes seconds with or without a fraction.
     - ``test_judge_run_times``


Ninth round
-----------

The cases of this round came from the constraints of the eighth round's fix and
from the drop's start rebuilt on it (``runs/reset-path.md``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Y1
     - Core: a ``bus_rst_n`` that falls just before a rising edge of ``bus_clk``
       must reach ``bus_done_enable`` before the next falling core clock edge,
       but the SDC's 5 ns limit ended at the synchronizers' ``RESET_B`` pins.
       OpenSTA follows no clear arc to the synchronizer's output unless
       ``sta_preset_clear_arcs_enabled`` is set, so ``report_checks -from
       [get_ports bus_rst_n] -to`` the enable's D input found no path. The L2 has
       the same case with ``mem_rst_n`` and ``memory_done_enable``.
     - serious
     - The SDCs turn clear arcs on and disable them on every flip-flop but the
       synchronizer's second stage, so the 5 ns limit reaches the enable. The
       flow sets the variable in every OpenROAD stage. The judge times the path
       at every mode and corner and stops where it is not timed.
     - The judge's path table (``signoff/core.paths.toml``,
       ``signoff/l2.paths.toml``): no timed path with the SDC before the fix,
       +3.678 ns after it on the same core start; ``test_judge``
   * - Y2
     - The drop's start, rebuilt on the eighth round's core start, fails setup by
       0.5144 ns (30 endpoints), more than the 0.3829 ns stated before. Its
       repair on the routed block's extracted parasitics read +0.206 ns at the
       slow corner, and routing the nets that the repair changed, which it had
       timed on their placement estimate, lost 0.72 ns.
     - minor
     - The repair on the routed block keeps the core flow's setup margin
       (0.9 ns). The ECO reads the block's own SDC again before each repair,
       since the core's written SDC leaves the new flip-flops' clear arcs on.
       Further repair rounds while the block fails setup stopped OpenROAD
       (SIGSEGV in the global router's callback) and are taken back.
     - ``runs/reset-path.md``: the drop start judged at -0.2590 ns on 7
       endpoints; open for the loss in routing the repair's nets (1.23 ns)
