Antenna repair stage
====================

The antenna stage clears the block's antenna violations with layer jumps, diodes
and reroutes, chosen net by net, and times every change in every scene through the
timing judge. It is the first stage because a diode needs a free site and a reroute
may move any wire, and the later stages use what is left. Its code is
``trefoil/stages/antenna.py``; the router calls are in ``trefoil/routing.py`` and
the wire encoding used by undo and replay in ``trefoil/wires.py``.


Checkers
--------

Three checkers find violations. A net flagged by any of them is repaired, and the
stage is done with a net only when all three pass it. OpenROAD's checker and the
macro pins are judged on the whole block at the start and at the end, and on the
nets that changed after every router call and after every stage end. The kit's deck
runs at the start and at the end only, and only on the nets where it can see
something that OpenROAD's checker cannot (see `Scope of the deck`_).

OpenROAD's checker
~~~~~~~~~~~~~~~~~~

``check_antennas -verbose`` runs on the whole block, or with ``-net`` on each
changed net in turn, under the technology LEF's rules:

.. list-table::
   :header-rows: 1

   * - layers
     - LEF keyword
     - value
   * - Metal1 to TopMetal2
     - ``ANTENNACUMAREARATIO``
     - 200
   * - Metal1 to TopMetal2
     - ``ANTENNACUMDIFFAREARATIO``
     - PWL (0, 200) (0.159, 200) (0.16, 3200) (100, 2000000)
   * - Via1 to TopVia2
     - ``ANTENNAAREARATIO``
     - 20
   * - Via1 to TopVia2
     - ``ANTENNADIFFAREARATIO``
     - PWL (0, 20) (0.159, 20) (0.16, 80) (100, 50000)

Its report is read line by line into net, pin (with master), layer and ratio. Each
ratio line is paired with the ``Required ratio`` line after it, whose basis names
the ratio (``Gate area`` PAR, ``Cumulative area`` CAR, ``Side area`` PSR,
``Cumulative side area`` CSR). A violation is a pair marked ``(VIOLATED)``. A line
of any other form fails the check, and so does a count of violating nets in the
commands' answers that is missing or differs from the violating nets in the report.

The verbose report gives every ratio of every gate pin, so the same report also
serves the macro pins and the deck's scope.

Macro pins
~~~~~~~~~~

OpenROAD's checker reads only the ``ANTENNAGATEAREA`` of a macro's input pin and
ignores its ``ANTENNAMAXAREACAR``, the cumulative ratio already built up inside the
macro (measured on a block with a kit SRAM: removing or scaling the other antenna
values of the SRAM's LEF changed no ratio). For every input pin of a macro that has
``ANTENNAMAXAREACAR``, the macro's value is added to the pin's CAR from the report
on every routing layer at or above the layer the value is given for. A sum above the
required ratio is a violation with rule ``ANTENNAMAXAREACAR``. A macro pin on a
checked net that is missing from the report fails the check.

The kit's deck
~~~~~~~~~~~~~~

The kit's KLayout deck (``kit.antenna_deck``) runs in a stricter copy made at run
time. The plain deck counts every diffusion on a net as protection, even one that
only a higher layer joins to the gate, so it passes gates that are exposed while
the lower layers are etched. The copy makes three edits, each of which must find
its text in the deck or the check fails:

- the net-wide diode flag is always 0, so rules ``Ant.b`` (cumulative metal ratio
  200) and ``Ant.d`` (cumulative via ratio 20, summed over Via1 to TopVia2) apply
  to every gate;
- each layer's ratio is taken together with the diffusion joined at that layer;
- a layer's ratio counts as 0 where that diffusion is larger than 0.16 um2 (rule
  ``Ant.g``, the minimum diode).

The deck runs on a GDS written from the database with the cells' and macros'
layouts (``block.gds``). Its markers are gate polygons. Each is traced to its net
through the layout's connectivity from GatPoly up to TopMetal2, to a text label
that is put on the first point of the wire of every net in the GDS; the pin is the
input pin of that net whose instance holds the marker. The GDS layers of the trace
come from the kit rule file (``kit.gate_poly``, ``kit.contact``,
``layer.NAME.gds``, ``via.NAME.gds``), and so do the deck's limits
(``antenna.deck``) and its diode area (``diode_credit_area``) that the copy's
edits use.

Note that on a net from a block input no diffusion lies in the block, so the plain
deck applies ``Ant.d`` there as well, while the LEF limits each via layer alone. A
block can therefore pass OpenROAD's checker and fail the deck. The figure
``cumulative_via`` counts the deck's ``Ant.d`` markers.

Scope of the deck
~~~~~~~~~~~~~~~~~

With the strict edits, the deck and the LEF rules judge a gate alike in all but
three respects: the deck adds the via ratios of all layers below the one where a
diffusion joins (the LEF limits each via layer alone), it measures areas on the
drawn layout rather than from the LEF, and it sees the gates inside a macro. The
deck therefore runs on these nets only:

.. list-table::
   :header-rows: 1

   * - reason
     - nets
   * - ``input``
     - nets with a block input or inout port, which have no diffusion in the block
   * - ``macro``
     - nets with a pin on a macro
   * - ``metal_ratio``
     - nets where some gate's cumulative metal ratio, summed as the deck sums it,
       reaches 80% of ``Ant.b`` (160)
   * - ``via_ratio``
     - nets where some gate's cumulative via ratio, summed as the deck sums it,
       reaches 80% of ``Ant.d`` (16)

The deck's sums are formed from the verbose report. Going up the layers of each pin,
a metal layer adds its partial ratio when the CAR's required ratio is no higher than
200, and a via layer adds its partial ratio when its required ratio is no higher
than 20. A higher required ratio means that a diffusion of 0.16 um2 or more joins
the gate at that layer (see the PWL tables above), where the strict deck counts 0.
The largest sum of any pin is the net's ratio. The margin of 20% covers the
difference between the LEF's and the layout's areas, which was at most 1.8% on the
15 violating nets of core-small.

The deck does not run on the whole block but on a GDS of the nets in scope alone:
their wires, vias and port pins, and every cell and macro that has a pin on them,
placed whole, so that the layout keeps its hierarchy. Every shape that the deck
joins to a gate of such a net is in this GDS, so its ratios are those of the whole
block. Gates of other nets in these cells are isolated there, so a marker traced to
a net outside the scope, or traced to no net, is dropped and counted. When the scope
holds more than half of the routed nets, the whole block is written instead, and
then every marker is kept.

The deck's findings are kept net by net. At the end of the stage it runs again on
the nets in scope among those that a record of the stage changed, applied or
undone (the nets of the record, those in its wires, and the diode's net); for the
other changed nets its findings are dropped, and every other net keeps what the
start found.

The deck on the nets in scope gave the same markers, shapes and values as the deck on
the whole block, on the starts of both test blocks:

============ ============================= ======= ====== ============ ==========
block        nets in scope (input, macro,  markers nets   whole block  scope
             ratio)
============ ============================= ======= ====== ============ ==========
core-small   414 (39, 346, 35)             110     15     241 s        18 s
core         1,656 (39, 1,595, 66)         686     53     377 s        54 s
============ ============================= ======= ====== ============ ==========


Candidates
----------

Violations are grouped by net: the pins with their violating layers, the lowest
violating metal layer (a via layer counts as the metal below it) and the checkers
that saw them. A net is driven when one of its output pins has an
``ANTENNADIFFAREA``. Dont-touch nets are not edited.

.. list-table::
   :header-rows: 1

   * - order
     - kind
     - nets
     - layers of the net's new route
   * - 1
     - ``layer_jump``
     - driven
     - from one above the lowest violating metal to the top of the signal range, so
       that the lower layers keep only the short pieces at the pins
   * - 2
     - ``diode``
     - all
     - a diode is placed near the gate and the net is rerouted to join it (see
       below)
   * - 3
     - ``reroute``
     - driven
     - from the bottom of the signal range up to the violating metal, so that the
       driver joins every gate on that layer
   * - 4
     - ``reroute``
     - driven
     - from two above the violating metal (the next layer of the same direction) to
       the top of the signal range
   * - 5
     - ``diode``
     - all
     - the top two layers of the signal range, where the first diode's route starts
       lower (see below)

A jump or a reroute cannot help a net without a driver's diffusion, since the whole
net's area stays on its gates once the top layer joins it, so such a net gets only
diodes. A route needs two layers of the signal range at least, one of each
direction, so a candidate whose lowest layer is the top of the range is dropped.

Diodes
~~~~~~

The diode master is ``kit.diode``. Its spot is the run of abutting filler cells
(``kit.filler_cells``) nearest the gate pin, measured from the pin's centre along
x and y, within 25 um of it, or within 100 um where no run fits nearer (both doubled
for a macro pin). A diode away from its gate still protects it, because the gate
keeps only its stub below the layer on which the route joins the diode (see below),
and the checkers judge the result. The diode's origin is put as
close to the pin as the run allows and on the site grid. The fillers it overlaps
are removed and the rest of their span is refilled with the widest fillers that
fit. The batch's diodes are then legalized together with every other instance
locked (``detailed_placement``); a diode that the legalizer moves is taken out
again and its fillers put back. The diode's supply pins join the supply nets of the
gate's cell and its signal pin joins the net. The net is then rerouted with its
lowest layer one above the lowest violating metal (within the signal range), so that
the gate keeps only its stub below that layer and the diode is joined on the layer
where the rest of the net is. Left to itself, the router often joins the diode
above the violating layer, which leaves the gate exposed.

Where the violating metal is the top of the signal range, no layer lies above it
and the first diode's route starts at the bottom of the range. The router may then
bring the net's long run to the gate on a low layer and join a distant diode by a
hop on a higher one. On core-small the input ``req_ready`` ran 119 um on Metal5 into
``hold7791/A`` at the start (CAR 222.6 against 200). The nearest filler run lay 45 um
aside and 23 um below the gate, the router brought the run in on Metal3 and joined
the diode on Metal4 alone, so the gate was left at CAR 266.0 on Metal3. The second
diode's route therefore keeps to the top two layers of the signal range (Metal4 and
Metal5 on both test blocks), and the gate and the diode keep only their stubs below
them.

The diode area is held within ``antenna.diode_area_pct`` of the block's
standard-cell area at the start, counted from the masters' sizes without fillers,
decaps (``CORE SPACER``), tap and end cells, macros and pads.

Timing
~~~~~~

Every change is timed through the judge. A diode reaches the judge's workers as the
netlist edits of the worker protocol, ``make_instance`` (instance, master) and
``connect`` (instance, signal pin, net); its supply pins are not sent. The judge
undoes them with ``delete_instance`` and ``disconnect``. Which candidate a net takes,
and what timing may refuse, are set by the stage's timing policy (see `Timing
policy`_).

After a batch is undone, ``criticality`` is asked at once, before the next batch is
applied, because the judge brings its workers to the database on its next
question and would otherwise take the next batch as its baseline.


Timing policy
-------------

Antenna repair is the tool's first requirement, so timing decides which candidate a
net takes and never whether the net is repaired, with one exception: a candidate
that makes a passing endpoint fail is refused. A violation therefore stays only
where every candidate makes a passing endpoint fail (in its own measurement, through
the router's moves of other nets in its own call, or against the stage's earlier
records after the net was retried without them), breaks a rule (it leaves the
violation, the router fails or leaves markers, no diode fits or the diode area is
spent), touches a dont-touch net, or appeared after the last round. Setup TNS that
the stage spends is drawn from the ledger and reported, but the ledger refuses no
ranked candidate of this stage. The acceptance bar allows a setup TNS cost below the
stock repair's and forbids only a passing endpoint that fails, and a stage that
refuses every cost on a failing endpoint leaves violations that are not unfixable:
on the L2 slice, whose start fails setup, 11 of the 13 nets left in release 2.0 were
blocked by timing, and on the core's netlist drop none of the tool's own antenna
records stayed.

Effects and what they decide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An endpoint is protected when its start slack is at least 0 in that scene and
check. Its limit is ``timing.setup_margin_ns`` or ``timing.hold_margin_ns``, or its
start slack where that is smaller (see the timing method). The effects of a ranked
member are judged by the antenna stage, and those of every change of the later
stages, as follows:

.. list-table::
   :header-rows: 1

   * - effect, in any scene
     - antenna stage, ranked member
     - vias, fill and closing
   * - a protected endpoint ends below 0 ns
     - refused
     - refused
   * - a protected endpoint ends at or above 0 ns but below its limit
     - ranked (intrusion), kept if chosen
     - refused
   * - an endpoint that fails hold at the start loses hold slack
     - ranked (hold cost), kept if chosen
     - refused
   * - the setup TNS falls (a cost)
     - ranked (setup cost), spent from the ledger
     - refused where the scene ends beyond its ledger
   * - the setup TNS rises (a gain)
     - ranked (a negative setup cost), credited to the ledger
     - credited to the ledger

A member of a net that is not ranked is judged by the whole verdict of the timing
method (margins, failing hold and the ledger, as in the later stages). A member that
this verdict refuses for timing gets no blocker: its net becomes ranked, keeps its
candidates, this one included, and has them measured in the same round.

A slack or TNS difference of less than 1e-6 ns is no change, since slacks are read
to 1 fs.

The stage leaves limits that the later stages keep. They are taken from the last
stage end of the stage, after which it undoes nothing, in both parasitics variants.
Where that stage end has only the blind variant (a start without fill), the grounded
variant takes the blind slacks.

- A protected endpoint whose slack there is at or above 0 takes the smaller of its
  limit and that slack. One below 0 keeps its limit.
- An endpoint that fails hold at the start takes its hold slack there as the slack
  it must not lose.
- An endpoint that fails setup at the start is traced for the ledger, in the later
  stages, when it lost slack against its slack there.

The later stages and closing judge against these limits, so what the stage spent of
a margin is kept and never spent twice, and closing's exit condition on a newly
failing endpoint still means a slack below 0 against the start. The ledger is not
reset: it counts from the start table in every stage.

Measuring a candidate
~~~~~~~~~~~~~~~~~~~~~

A net is ranked when its worst setup slack from ``criticality`` is below 0 in some
scene, when it or a neighbour of its present wire (see `Neighbours`_) has a setup
slack below ``timing.screen_margin_ns`` in some scene, when the whole verdict
refused one of its members (see above), or when replay rejected its record for
timing (see `Replay on a new netlist`_). Every other net takes its first candidate
that passes the whole verdict.

The trials of all ranked nets for the same place in their lists share one router
call, as before, but each candidate is measured alone. After the call the records
are applied to the judge's workers (``try_changes`` in measuring mode). A changed
net is claimed by the members that name it in ``nets`` or ``affected_nets``, except
a net that the router moved besides the members (a net of the batch record). Such a
net is claimed by the members whose net lies within coupling reach of its changed
shapes, the wire shapes in its old wire or in its new wire but not in both, and
each of them lists it in its ``affected_nets``. A member that lies only beside its
unchanged wire does not claim it, because the router redraws some nets in the same
way on every call (on the core, the clock root ``u_core.core_clock`` at the clock
multiplexer's output pin) and that redraw is no member's cost. A changed net that
no record names is claimed by the members whose nets it couples to in either
extraction. A member's own net is claimed by that member alone. A changed net that
two or more members claim and that is none of theirs is left out of every measured
state, because its one new section holds the coupling of every member beside it and
would charge each of them with all of it. Only the joint state of an applied batch
shows it (see `Applying the choice`_). The workers are timed in these states, each a
partial SPEF read, the netlist edits of the diodes shown and a full timing update
(one probe):

1. the reference: every changed net that the batch record names and that no member
   claims is shown, and every member's claims and diodes are hidden;
2. for each member in turn, the reference with that member's claimed nets and its
   diode shown.

A changed net that no record names and that couples to no record's net is hidden in
every measured state as well. The probe budget of a batch's trial (24) does not apply, and a
measurement spends one probe more than the batch has members. On the core a full
timing update takes 1.0 to 1.6 s for the four scenes (see the timing method's
costs), so a trial of 45 members adds about a minute.

Every effect of a member is taken against the reference's endpoint tables (R), not
against the state before the router call, so that what the router did to nets far
from the member and what the workers held before is not charged to the member. Note
that one extraction serves every state, so the coupling of a member's new wire onto
a net that the router moved elsewhere is in that net's new section and stays in the
reference. It is seen at the stage end only. For each scene ``s``, with ``C`` the
member's tables:

.. list-table::
   :header-rows: 1

   * - figure
     - definition (ns)
   * - breaks
     - some protected endpoint has ``C < 0`` and ``C < R - 1e-6``, in setup or
       hold
   * - intrusion
     - the sum over protected endpoints, both checks and every scene, of
       ``max(0, min(limit, R) - max(C, 0))``, where ``C`` is below ``limit``
   * - hold cost
     - the sum over scenes of the hold TNS of ``R`` less the hold TNS of ``C``,
       where the hold TNS of a state is the sum of its negative hold slacks over
       the endpoints that fail hold at the start
   * - setup cost ``c(s)``
     - the setup TNS of ``R`` less the setup TNS of ``C``, positive for a loss
       and negative for a gain
   * - near-margin loss
     - the largest ``R - C`` of setup slack, over every scene and every endpoint
       whose ``C`` is below ``timing.screen_margin_ns``, and 0 where none lost
       slack

A member that breaks an endpoint is refused, and the reason names the scene, the
endpoint, the check and both slacks. The nets on the worst path of that endpoint
in the member's state are kept with the refusal (see `Retry without earlier
records`_). A member that breaks nothing passes its trial whatever it costs. The
record's ``timing`` keeps, for every scene, ``setup`` and ``hold`` (the change of
the worst slack over the record's nets, as before) and ``tns``, which is ``-c(s)``
rounded to 6 decimals, so that a positive value is a gain as in the other fields.

Ranking
~~~~~~~

The members of a ranked net that cleared their violation and were not refused are
ranked by a key compared element by element. Each element is first rounded to whole
femtoseconds (``round(value_ns * 1e6)`` in Python) and then to whole picoseconds
away from zero, so that a cost of 1 fs counts as 1 ps and a gain of 1 fs as -1 ps.
A cost therefore never ties with a gain or with 0, and the place in the list decides
only between figures within the same picosecond. Sums and maxima over scenes are
formed from the femtosecond values and rounded once. The overrun of a scene is
formed in femtoseconds as ``max(0, round((spent(s) - budget(s)) * 1e6) +
round(c(s) * 1e6))``.

The ledger's spend of a scene, ``spent(s)``, is the scene's setup TNS at the start
less its setup TNS in the workers when the net is chosen, after every trial of the
round is undone, and ``budget(s)`` is ``timing.tns_budget_ns`` of the scene.

.. list-table::
   :header-rows: 1

   * - order
     - element
     - reason
   * - 1
     - overrun: the largest ``max(0, spent(s) + c(s) - budget(s))`` over the scenes
       that fail setup at the start
     - the TNS bar is judged scene by scene against the stock finishing, so a
       candidate that keeps every scene within its budget is worth more than any
       margin
   * - 2
     - intrusion
     - the margin guards the bar on newly failing endpoints, which has no
       allowance, and every later stage shares it
   * - 3
     - hold cost
     - a failing hold path fails at every frequency, and no later change can pay
       it back
   * - 4
     - the largest ``c(s)`` over the scenes that fail setup at the start
     - within the budget, the worst scene still decides how much is left for the
       later stages
   * - 5
     - the sum of ``c(s)`` over those scenes
     - among candidates of equal worst scene, the one that spends least in all
   * - 6
     - near-margin loss
     - on a start that passes, the setup slack kept on paths near their limit
   * - 7
     - the place in the net's list (jump, diode, reroutes, second diode)
     - the tie goes to the earlier candidate, so that a wire edit is not traded
       for a diode on less than 1 ps

Elements 1, 4 and 5 run over the scenes whose setup TNS at the start is below 0. In
a scene that passes setup at the start, ``c(s)`` is 0 for every member that is not
refused, since an endpoint that passes can only add to TNS by failing, and a max
over such scenes would hide every gain behind a 0. Where no scene fails setup,
elements 1, 4 and 5 are 0. A gain is a negative cost and wins over a cost of 0.

The first member of the order is applied in the same round, and the others follow in
the order of the key should it be refused when applied.

A hold cost on a clock net is treated like any other. A candidate on a capture
clock's leaf net that delays the clock gains setup at the registers it captures
and loses setup at the paths they launch, and ``c(s)`` holds the sum of both. The
hold slack that it takes from the same registers is free while every such endpoint
stays at or above its limit. Within the budget it ranks behind every candidate
without an intrusion as soon as one endpoint goes below its limit, and it is refused
when one goes below 0. On the L2 slice the stock repair gained 0.250 ns of setup TNS
at the slow corner with seven diodes on the check macro's clock leaf net, whose
capture clock they delayed by 94 ps, and the hold WNS at the fast corner was
+0.106 ns after it (+0.103 ns at the start). With the budget set from that baseline
(-0.251 ns), such a diode has an overrun of 1 ps against 251 ps for a candidate that
gains nothing, so it is taken.

Applying the choice
~~~~~~~~~~~~~~~~~~~

The chosen members of ranked nets go in batches of their own, apart from the members
of nets that are not ranked. A batch of chosen members is timed with every member
shown, and then measured as a trial is, whatever the joint state shows. The record
keeps the ``tns`` of this applied measurement, and the key of each member is formed
again from it (with ``spent(s)`` taken before the batch). The batch is judged in
this order:

1. If the reference makes a protected endpoint fail that passed before the router
   call, the router's moves of other nets are at fault: the batch is undone and
   split in halves, and a single member whose call still does so is refused with
   the blocker ``timing``. Its detail names the moved net on the endpoint's traced
   path, the scene, the endpoint and the check.
2. A member that breaks an endpoint against the reference is refused and goes on to
   its next candidate.
3. A member whose applied key is greater than the trial key of the next candidate
   in its net's order is undone without a blocker and its net takes that candidate.
   This happens once for a net in the stage, and the candidate taken then is kept
   whatever its applied key, unless rule 1, 2 or 4 refuses it.
4. If the joint state makes a protected endpoint fail that the reference and every
   member alone keep, the members that own a net on its traced path are split in
   halves and retried in later batches, without a blocker, down to single members.
   This is how the coupling of several members onto one neighbour is judged, and a
   single member claims its neighbours alone, so its measurement holds all of its
   own effect.

Whenever a member is refused or undone, the batch is undone and its other members are
routed again as a new batch, as for a member that leaves its violation. A member is
therefore refused for timing only by its own measurement or by the reference of a
call of its own. The judge's probe budget and its rule that rejects every record on a
traced path when hiding them all does not clear the failure are not used for ranked
members, because neither measures a record's own effect. Of the 42 nets left on the
core's netlist drop that name the same protected endpoint, 16 were rejected when a
call's 24 probes were spent and 26 by that rule, all with the first failure of their
call as the reason.

Retry without earlier records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Whether a candidate breaks an endpoint can depend on the stage's records applied
before it. Before a net is given the blocker ``timing``, the stage looks for the
applied records of the stage, of other nets, that own a net on the traced path of an
endpoint that one of its candidates broke. Where there are such records, the net is
retried once in the stage: the batches of those records are undone, their nets are
reopened with the candidate they had, and the retried net takes its whole candidate
list again and goes first in the next round, in batches before every other net. The
reopened nets then meet the retried net's repair in their own measurement and may
move on to their next candidates. A net that is left with the blocker ``timing``
after its retry, or without one because the stage had no round left, names in its
detail the records it conflicted with.

The judge's stage end names as suspects only records of the antenna stage that own a
traced net of a protected endpoint that ends below 0. A scene beyond its ledger and
an endpoint within its margin make no suspect in this stage. When the last stage end
of the second attempt names suspects, they are undone and one more stage end is
taken, so that the limits left for the later stages are those of the block as the
stage leaves it.

Replay on a new netlist
~~~~~~~~~~~~~~~~~~~~~~~

Records replayed at the start of the stage (``finish --replay``) on the block whose
start digest is the change list's own are judged as an applied batch of chosen
members by rules 1 and 2 alone, each refused record being rejected, so that a replay
on the same block gives the same block.
On a block whose start digest differs (a new netlist), the replayed antenna records
are judged by the whole verdict, as members of nets that are not ranked. A record
that it refuses is rejected with the timer's reason, and its net is ranked when the
stage finds its violation again.

Ledger
~~~~~~

The ledger of a scene is the setup TNS at the start less the setup TNS now, the
scene's cost, held against ``timing.tns_budget_ns`` of the scene. Each variant of
the parasitics is held against its own start table. The antenna stage spends from it
and credits its gains to it, ranks its candidates by the overrun they would cause,
and refuses a member by it only when the net is not ranked. The antenna stage's
spend in a scene is the setup TNS at the start less the setup TNS at its last stage
end, from the fresh workers of that stage end. The via stage, the fill stage and
closing keep the rule of the timing method: a batch that ends with the scene beyond
its budget is refused, and where the scene is beyond it already, a batch may not make
it worse. At the stage end of the via or fill stage, and in closing, only records of
the via and fill stages are suspects, and only those of the stage itself at its own
stage end. A stage whose own records did not cause an overrun keeps them, and the
overrun is reported: closing exits with status 1 when a scene ends beyond its budget.
A cost that the antenna stage spends can thus be paid back only by gains of the later
stages, and the via stage gained setup TNS at the slow corner on both blocks that
fail setup (0.036 ns on the L2 slice, 0.985 ns on the core's drop, by the tool's own
stage ends in release 2.0).

The block owner sets the budget from the stock finishing (the baseline) judged on
the same routed start. For each scene, the baseline's cost is the start's setup TNS
less the baseline's:

- where that cost is at or above 0, the budget is the larger of 0 and the cost less
  0.001 ns, and a cost below 1e-6 ns counts as 0;
- where it is below 0 (the baseline gains), the budget is the cost less 0.001 ns,
  and the tool must then gain more than the baseline did.

The tool's cost at or within the budget is then below the baseline's wherever the
baseline costs more than 0.001 ns, and exactly 0 wherever it costs nothing. Where the
baseline costs between 1e-6 ns and 0.001 ns, the budget of 0 asks for no cost at all,
which is below the baseline's.

On a scene that passes setup at the start, the budget is 0 and the tool's cost
there is 0 whatever the other rules do, because the setup TNS of a scene without
failing endpoints falls only when an endpoint fails, and that is refused in every
stage. A start that passes everywhere (the core) is held at a cost of exactly 0 in
every scene for the whole tool.

On a start that fails setup and keeps the default of 0, the antenna stage takes each
ranked net's candidate of least overrun, which is one that gains or costs nothing
where there is one, the via and fill stages may then only spend what has been
gained, and ``finish`` exits with status 1 when the antenna stage's spend is not
paid back by the end.

Worked cases
~~~~~~~~~~~~

The figures below show the rules at work and are not measurements. Costs are in
picoseconds after rounding, in the order ``func/slow``, ``test/slow``, and keys in
the order of the ranking's elements.

A start fails setup by 1.5 ns on 51 endpoints at the slow corner in both modes and
passes at the fast corner, and the budget is 0 with nothing spent. A violating
driven net lies on a failing path, so it is ranked. The jump costs (4, 4), the diode
(11, 11), the low reroute takes a hold endpoint of ``func/fast`` from +0.012 ns to
-0.001 ns and the high reroute gains (-2, -1). The low reroute is refused. The
overruns are 4 for the jump, 11 for the diode and 0 for the high reroute, which is
applied, and it credits about 2 ps to the ledger of ``func/slow`` and 1 ps to that
of ``test/slow``.

Every candidate of a net costs setup: the jump (6, 6), the diode (2, 7), the high
reroute (5, 5). With the default budget and nothing spent, the overrun is the
largest cost, and the high reroute is taken, 5 against 6 and 7, although the
diode's sum (9) is below the reroute's (10). The stage ends 5 ps beyond the ledger
in both scenes. The via and fill stages may then make neither scene worse, and
``finish`` exits with status 1 unless later gains bring both scenes back within 0.

The budgets are 0.799 ns for ``func/slow`` and 0 for ``test/slow``, nothing is
spent, and a net's jump costs (5, 0) while its diode costs (0, 2). The jump's overrun
is 0 and the diode's 2, so the jump is taken, and both scenes stay within their
budgets, where the largest cost alone would have taken the diode.

A reroute gains (-2, -2) and takes a protected setup endpoint from +5 ps to +1 ps
(intrusion 4), the jump costs (3, 3) and the diode (1, 1), with the budget 0 and
nothing spent. The reroute's key is (0, 4, 0, -2, -4, 4, 3), the diode's
(1, 0, 0, 1, 2, 1, 2) and the jump's (3, 0, 0, 3, 6, 3, 1): the reroute is taken,
keeps the endpoint passing and the ledger within its budget.

A diode on a capture clock's leaf net gains (-250, -250) and takes the hold slack of
a fast-corner endpoint from +0.103 ns to +0.043 ns. The hold endpoint stays above
its limit of 0.02 ns, so with the budget 0 the diode's key is
(0, 0, 0, -250, -500, 0, 2) and it wins over a jump whose key is
(0, 0, 0, 0, 0, 0, 1). Had the hold slack ended at +0.012 ns, the intrusion of 8 ps
would rank the diode behind the jump, both having no overrun. With the budget at
-0.251 ns the jump's overrun is 251 and the diode's 1, so the diode would still be
taken, and at -0.249 ns the diode's overrun is 0 whatever its intrusion. Had the
hold slack ended at -0.001 ns, the diode would be refused.

On a start that passes in every scene (the core), every member that is not refused
has a setup cost of 0 everywhere. Intrusion and near-margin loss order the
candidates, then their place in the list. The budget is 0, the stage's spend is
exactly 0 in every scene, and the report shows it.

Report
~~~~~~

The stage's spend in each scene is given in ``report.json`` under
``timing.ledger.SCENE.spent.antenna`` and in the ``spent antenna`` column of the
ledger table of ``report.txt`` (see the reference manual's report). The stage's
figures add ``policy`` (see `Figures`_), and a net left with the blocker ``timing``
gives in its detail, for each candidate, the scene, endpoint, check and slacks that
refused it, and the records it conflicted with.

Screening before routing
~~~~~~~~~~~~~~~~~~~~~~~~

This is a statement of method to be measured, not a measured result. Ranking routes
every candidate of a ranked net once, which raised the core's antenna router time
from about 370 s to 981 s in release 1.0. A screen before routing can keep the
ranking's result exactly where it only decides which trials can be skipped. Before
routing, the timer can give the worst slack of the net and of every net within the
coupling reach of its present wire in every scene (``criticality``), and, for a
diode, the cost of its pin capacitance, by sending the diode's netlist edits to the
workers on the present parasitics with no new wire. Neither bounds a wire's cost,
since the new wire and the diode's join are unknown until the router has drawn them,
so a candidate must still be routed whenever its cost could change the order. An
exact rule is to measure the candidates of a ranked net in list order and stop at
the first whose key is the least that any candidate can reach: all elements 0 on a
start that passes setup, and on a start that fails, only where neither the net nor
its neighbours lie on a failing path, since only there can no later candidate gain.
The router calls are shared by place in the lists, so the saving is in the calls
that no net needs any more, and how many calls the core and the L2 slice would save
has to be measured.


Batches and the router
----------------------

Changes go in batches of at most ``antenna.reroute_batch`` nets, one router call
each. Reroutes, jumps and the diodes' joins share the batch. With
``antenna.reroute`` off, jumps and reroutes are not tried.

A router call works in an OpenROAD process of its own, on a copy of the database
written just before, so that the coordinator's database stays the only state and a
failing router leaves it untouched:

1. Dont-touch nets are flagged in the copy and their wires are kept aside, because
   the router honours neither the flag nor a fixed wire.
2. For each group of nets with the same layer range, the layers are set, the nets'
   wires are removed and the global router routes those nets alone. The global
   router keeps every net it was given, so each group's guides are saved after its
   own pass and put back at the end.
3. The detailed router runs on the block within the signal layer range.
4. A dont-touch net whose wire the router changed gets its kept wire back, and the
   router's check (``drt::check_drc``) then counts the markers of the block as it
   stands. On the core the router redraws the connection of ``u_core.core_clock`` to
   the clock multiplexer's output pin in the same way on every call, whatever the
   batch holds.
5. Every signal net whose wire changed shape is returned with its wire, the block
   vias it uses and its guides, together with the count of the router's DRC
   markers and any net left unrouted. The detailed router rewrites some wires it
   did not move, in another order; a net whose digest changed but whose merged
   shapes are the same on every layer keeps its old wire and does not count as
   moved.

The coordinator rebuilds each returned wire and checks that its digest is the one
returned. The signal layer range is the kit rule file's ``router.signal_layers``
where it has one. Otherwise it is inferred from the block: the lowest layer that
carries at least 1% of the signal wire length, and the highest routing layer below
the lowest power stripe or ring above the highest signal layer (the highest signal
layer where none lies above).

A batch is undone as a unit, split in halves and retried down to single members
when the router fails or runs past 6 hours, moves a dont-touch net, leaves a net
unrouted, or leaves more DRC markers than the block had. The block's own count is
taken with the router's check the first time a batch leaves any.

Otherwise OpenROAD's checker with the macro pins runs on the nets the router moved
and on the members' nets, the only nets whose ratios the batch can change, and all
of the batch's records are timed. A member stands when its verdict passes and its
violation is gone: for a diode, its gate pin is clear; for a jump or a reroute, the
net is clear. A violation that only the deck saw counts as gone here, and the deck
judges it at the end. A member that is refused for timing (see `Applying the
choice`_) or leaves its violation is no repair. The batch is then undone, the failing members go on to their next
candidate, and the others are retried as a new batch, so that a candidate which did
not clear its violation never stays in the block or counts as a change. Its record
stays ``undone`` with the reason ``KIND left the violation in place``. When only the
record of the nets the router moved besides the members fails, the batch is split in
halves.

A net that the router moved and that now violates joins the work as a new net, and
a net cleared earlier that a later batch breaks again is reopened.

Rounds and stage end
~~~~~~~~~~~~~~~~~~~~

A round first runs the nets retried without earlier records (see `Retry without
earlier records`_), then gives every other open net that is not ranked its next
candidate, and every ranked net its trials and then its least candidate. Up to 4
rounds run, then the judge's stage end (full extraction and timing) names the
records of the stage that made endpoints that passed at the start fail. The batch of
each is undone, its members are reopened and a suspect member goes on to its next
candidate. OpenROAD's checker with the macro pins then runs on every net that a
record of the stage changed, and a net that it still flags goes on to its next
candidate. When anything was reopened, a second attempt of up to 4 rounds and a
second stage end follow, and a third stage end when the second named suspects.

OpenROAD's checker with the macro pins then runs on the whole block and the kit's
deck on the changed nets in its scope. A net that either still flags goes on to its
next candidate without another attempt, so its violation is left. The router's check
on the whole block closes the stage. When no batch was routed, the deck and the
router's check do not run again and the end figures are the start's.


Change records
--------------

.. list-table::
   :header-rows: 1

   * - kind
     - objects
     - expect
     - after
   * - ``diode``
     - net, gate pin, diode instance, lowest layer
     - the fillers removed (name, master, location, orientation), the net and the
       pin; the net's wire digest
     - the diode (name, master, location, orientation, signal pin, supply nets),
       the new fillers and the net's new wire
   * - ``layer_jump``
     - net, violating layer, lowest and highest layer, gate pin
     - the net's wire digest
     - the net's new wire
   * - ``reroute`` (member)
     - net, violating layer, lowest and highest layer
     - the net's wire digest
     - the net's new wire
   * - ``reroute`` (batch)
     - the member records of the batch
     - the digest of every other net the router moved
     - their new wires

A wire is kept as its decoded item list with its digest and the definitions of the
block vias it uses (generate rule and parameters, or boxes). A member record's
``nets`` is its own net; the batch record's ``nets`` are the other nets the router
moved, clock-tree nets among them. ``affected_nets`` adds the neighbours (see
`Neighbours`_). A diode is named ``trefoil_diode_ID`` and its new fillers
``trefoil_fill_ID_N``, after the record's id. Records of trials and of rejected
batches stay in the list as ``undone`` with the reason (``trial``, ``rejected in its
batch``, ``KIND left the violation in place``, ``suspect at the stage end``, ``batch
undone``, ``not routed``, ``depends on ID, undone``).

Dependencies
~~~~~~~~~~~~

The batch record depends on the batch's members. A record also depends on the last
applied record of the stage that set the wire of one of its nets, and a diode on the
diodes whose new fillers it removes, because its expectations hold only after them.
Undoing a batch first undoes every later batch that depends on one of its records;
the members of those are reopened with the candidate they had, and their records are
left ``undone`` with the reason ``depends on ID, undone``.

Neighbours
~~~~~~~~~~

``affected_nets`` lists the record's own nets and every net whose parasitics the
change can move. OpenRCX numbers the nodes of a net afresh when its wire changes,
which rewrites every coupling to the net, and it takes the metal above and below a
wire as the wire's context on every layer. A neighbour is therefore a net with a
wire or a via within the coupling reach of any shape of the old or the new wire of
one of the record's nets, on any routing layer, measured as a gap along x and y. For
a diode the shapes of the new cell count as well. The shapes of other nets are found
in the shape index (``trefoil/shapes.py``), which the stage keeps up to date with
every wire, diode and filler it changes and hands on to the next stage.

The reach between two layers is that of the lower one: the larger of the largest
spacing of its tables in ``kit.extraction_rules`` and 10 pitches, the lateral
context that ``extract_parasitics`` searches with its default ``-cc_model``, which
the extraction keeps.

============ ====================== ========== ==========
layer        largest table spacing  10 pitches reach
============ ====================== ========== ==========
Metal1       2.16 um                4.20 um    4.20 um
Metal2       2.52 um                4.80 um    4.80 um
Metal3       2.52 um                4.20 um    4.20 um
Metal4       2.52 um                4.80 um    4.80 um
Metal5       2.52 um                4.20 um    4.20 um
TopMetal1    19.68 um               22.80 um   22.80 um
TopMetal2    24.00 um               40.00 um   40.00 um
============ ====================== ========== ==========

The rule was measured by extracting the start and the finished block and comparing
every net's section:

============ ======= ============ ================ ============== ===============
block        records nets rewired sections changed named by rule  named, unchanged
============ ======= ============ ================ ============== ===============
core-small   18      36           3,501            all            2,281
core         59      80           6,162            all            4,280
============ ======= ============ ================ ============== ===============

On core-small, a reach of the tables' largest spacing alone missed 12 changed
sections, all within 5 um of a changed shape, and neighbours taken only on the same
and the next layers and only around the changed shapes missed 459.

Replay
~~~~~~

A diode applies only when the net, the pin and every removed filler (same master,
location and orientation) are found and the diode's name is free (``net missing``,
``site taken``). Every record with wires applies only when each net's wire has the
expected digest (``wire changed``); its block vias are created where missing, and
an existing via of the same name must have the same definition. The new wires are
then rebuilt item by item and must come back with their recorded digests. How the
replayed records are timed is given in `Replay on a new netlist`_.

The shapes that the new wires add to each net, and the pins of a new diode, must
then keep clear of every other net in the shape index (``illegal: metal short``,
``illegal: metal spacing``), as the reference manual's replay section describes.
A record that fails gets its old wires back, and its diode is removed and its
fillers placed again before it is rejected.


Leftovers
---------

Every violation left at the end is reported with one blocker:

.. list-table::
   :header-rows: 1

   * - blocker
     - when
   * - ``dont_touch``
     - the net is dont-touch, or the router moved a dont-touch net while repairing it
   * - ``diode_budget``
     - the net needs a diode and the diode area limit is reached
   * - ``no_space``
     - no filler run fits the diode within reach, or the legalizer moved it
   * - ``timing``
     - every remaining candidate made an endpoint that passed at the start fail,
       in its own measurement, through the router's moves of other nets in a call
       of its own, or as a stage-end suspect, also after its retry without the
       stage's earlier records (see `Timing policy`_)
   * - ``router``
     - the router failed, left the net unrouted or left DRC markers
   * - ``rule``
     - the last candidate left the violation in place, or a checker still flags the
       net at the stage end, the deck among them
   * - ``macro``
     - as ``no_space`` or ``rule``, where every violating pin is a macro's pin
   * - ``unsupported``
     - ``antenna.reroute`` is off, or the violation appeared after the last round


Figures
-------

``census`` (for ``trefoil check``) and ``run`` return these figures. The census is
the stage's start check; in one process it is made once and shared with ``run``.

.. list-table::
   :header-rows: 1

   * - key
     - content
   * - ``openroad``, ``macro``, ``deck``
     - violations and nets by checker (``start`` and ``end`` in ``run``); for the
       deck also unnamed markers, ``cumulative_via``, its time and ``runs``, one
       entry for each deck run with the nets in scope by reason, whether the whole
       block was written, the markers, those kept and dropped, and the times; for
       macros the pins checked
   * - ``violations``, ``deck_unnamed``
     - each violation at the start (census only)
   * - ``cell_area_um2``, ``diode_budget_um2``
     - the standard-cell area and the diode area allowed
   * - ``diodes``
     - count, area, limit and the cell area
   * - ``changes``, ``undone``, ``ranked``
     - records applied by kind, records undone, and the nets ranked (see `Measuring
       a candidate`_), those that became ranked during the stage included
   * - ``policy``
     - the figures of the timing policy (see below)
   * - ``router_calls``, ``reroute_seconds``, ``router_check_seconds``,
       ``router_drc``, ``dont_touch_restored``
     - router calls and their time (outside the stage's time budget), the time of
       the router's checks, the router's DRC markers at the end (null when no batch
       was routed), and the dont-touch nets whose wires were put back after a call
   * - ``leftovers``, ``seconds``, ``seconds_without_router``
     - violations left, the stage's time, and that time without the router's
       calls and checks

``policy`` holds counts and, for each scene, the spend:

.. list-table::
   :header-rows: 1

   * - key
     - content
   * - ``measured``, ``probes``
     - members measured alone, in trials and in applied batches, and the probes
       spent on measuring (references, members and joint states)
   * - ``refused_break``
     - members refused because they broke a protected endpoint against their
       reference
   * - ``refused_reference``
     - members of a call of their own refused because its reference broke one
   * - ``split_joint``
     - members split and retried because the joint state of their batch broke one
   * - ``promoted``
     - members that the whole verdict refused, whose nets became ranked
   * - ``swapped``
     - chosen members undone because their applied key was greater than the next
       candidate's trial key
   * - ``retried``
     - nets retried without the stage's earlier records
   * - ``intruding``, ``hold_costing``
     - nets whose kept member, as measured when applied, has an intrusion or a hold
       cost of 1 ps or more
   * - ``scenes``
     - for each scene ``spent``, the stage's spend in ns as in the ledger (6
       decimals), and ``limits_lowered``, the protected endpoints (counted once
       for each check) whose limit the stage lowered in the blind variant

The stage writes its working files under ``OUTPUT/antenna``: ``start`` holds the
start's checker report, the deck copy, the GDS and the deck's report database;
``run`` holds the reports of the batches and the end; ``route`` holds every router
call's request, log, DRC report and answer.


Run time
--------

The stage's own time is counted without the router's calls and checks, which lie
outside the run's time budget. Measured with 4 threads and 3 timing workers for 4
scenes, with the ranking of near-margin nets and the second diode:

================================================== ============== ==============
figure                                             core-small     core
================================================== ============== ==============
nets flagged at the start (OpenROAD, macro, deck)  15, 0, 15      50, 34, 53
nets ranked                                        0              45
nets left at the end                               0              1
records applied                                    17             63
router calls, their time                           3, 470 s       10, 2,231 s
router's checks                                    24.6 s         24.3 s
stage                                              612 s          2,625 s
stage without the router                           118 s          370 s
deck at the start (nets in scope)                  11.1 s (414)   41.9 s (1,656)
deck at the end (nets in scope)                    4.4 s (6)      35.1 s (39)
================================================== ============== ==============

The net left on the core is ``test_mode``, which is dont-touch. Without the ranking the
core took 3 router calls (531 s) and 170 s without the router. The trials of the 45
ranked nets took four router calls, and two members that left their violations in the
applied batch sent it through the router twice more.

Before the deck's scope was introduced, the deck ran on the whole block at the
start and after each of up to two attempts, and once more in ``trefoil check``,
taking 241 s a run on core-small; OpenROAD's checker ran on the whole block after
every batch, with one more call for each macro net. On the core the
time without the router goes mostly to the two deck runs, the judge's stage end
(about 30 s), the shape index (27 s), which the via stage would build otherwise, and
the verdicts of the batches with the extraction that brings the judge back after
each trial.
The deck's time on the core is that of the SRAM layouts, which every macro net
brings into its GDS.


Test case
---------

``tests/cases/antenna/make_case.py`` writes a block of 440 um by 440 um on the
kit's LEF and, with ``--run``, places and routes it with ``flow.tcl`` on Metal2 and
Metal3 only. It holds two kinds of long net: block inputs that run 300 um on Metal3
into a flop's data pin (``sg13g2_dfrbpq_1``, gate area 0.1092 um2), which only a
diode repairs; and flop-to-flop nets whose 300 um Metal2 run reaches the data pin
while a Metal2 blockage above every other driver makes the route leave it on
Metal3, so that the Metal2 run belongs to the gate alone and a layer jump repairs
it. The generated netlist, layout and logs stay under the build folder.

Further options build the case of a diode that passes its timing but leaves its
violation. ``--layers`` sets the routing layers of the start, and the pins go on the
lowest layer of each direction in that range. ``--avoid`` keeps the inputs' runs off
a layer with blockages that are removed after routing, so that a reroute may use it.
``--clear`` fills zones of rows around each input flop with decaps, so that no diode
spot lies there, and ``--wall`` puts a blockage beside each input flop. The unit test
builds one input on Metal2 to Metal5 with Metal3 avoided (its run lies on Metal5, the
top of the signal range), decaps that keep every diode spot about 40 um from the
flop and a Metal2 wall between them. The first diode is then joined on Metal4 alone
and leaves the gate exposed on Metal3, and the second diode clears it.
