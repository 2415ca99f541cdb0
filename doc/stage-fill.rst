Timing-aware fill
=================

The fill stage brings every metal layer of the block within the density limits of
the kit's density deck. It draws filler rectangles as ``dbFill`` shapes in the
space that antenna repair and via doubling have left, so the finished DEF
carries them. Each net is kept clear of fill by a distance that follows its
worst slack, and fill that still costs timing is moved away from the nets on the
failing paths and drawn again elsewhere in its tile. Activ and GatPoly, which
the database does not hold, are filled outside the cells and written as a GDS
overlay for the stream step. In every pass of closing the stage measures the
density again where the block changed and fills what fell short. The stage is
``trefoil/stages/fill.py``. It reads the block as a layout through
``trefoil/layout.py``, which also serves the density census of ``trefoil check``
and the windowed DRC of closing (``trefoil/drc.py``).


Block layout
------------

Density and fill are computed on the block as the kit's decks see its GDS. The
layout holds the GDS of every cell and macro master (``block.gds``) placed at
its instance's location and orientation, and from the database the wires of
every net (segments, vias and the router's ``RECT`` patches), special wires and
their vias, block pins and existing fill. Every wire, via and pin shape keeps
the index of its net. GDS layers come from the kit rule file.

============ ====================== ==========================================
shapes       rule file entry        GDS (Metal2 as the example)
============ ====================== ==========================================
drawn metal  ``layer.NAME.gds``     10/0
pin          ``layer.NAME.pin``     10/2, written only when the entry exists
filler       ``fill.NAME.gds``      10/22
nofill       ``fill.NAME.nofill``   10/23
slit         ``fill.NAME.slit``     taken out of the density when the entry exists
cuts         ``via.NAME.gds``       Via1 19/0 to TopVia2 133/0
chip area    ``kit.boundary``       189/0
TRANS        ``kit.trans``          26/0
NoMetFiller  ``kit.no_metal_fill``  160/0
============ ====================== ==========================================

A master without a cell in any of the GDS files is bad input. Written out with
``BlockLayout.write_gds``, the layout equals the flow's own stream of the same
DEF on every drawing, pin and filler layer.


Density
-------

The metal of a layer is its drawn shapes and filler, merged, less slits, exactly
as the deck counts it. The chip area is the bounding box of the prBoundary
shapes where the layout has any, and otherwise the layout's extent (the die box
and every shape). The flow draws no prBoundary, and sign-off inserts the extent
in its place.

Windows are placed as the deck places them. With window size *W* and step *S*
(``density.NAME.window`` and ``step``, 800 and 400 um), windows start at the
chip's lower left corner and repeat every *S* while they fit. Where the last
window does not reach the top or the right edge, a row or a column of windows
ending exactly on that edge is added, and one window in the top right corner.
Windows that are not wholly inside the chip are dropped, so a block narrower
than *W* in either direction is judged only by the global rules. A window's
density is its metal area over *W* squared.

=========== ============= ============= ============== ==============
layer       global min    global max    window min     window max
=========== ============= ============= ============== ==============
Metal1      M1.j 35%      M1.k 60%      M1Fil.h 25%    M1Fil.k 75%
Metal2 to 5 Mn.j 35%      Mn.k 60%      MnFil.h 25%    MnFil.k 75%
TopMetal1   TM1.c 25%     TM1.d 70%     none           none
TopMetal2   TM2.c 25%     TM2.d 70%     none           none
=========== ============= ============= ============== ==============

A rule is broken when the density is below the minimum or above the maximum.
``census`` returns the figures below for ``trefoil check``.

.. list-table::
   :header-rows: 1

   * - key
     - content
   * - ``chip_um``
     - the chip box in um
   * - ``windows``
     - number of density windows
   * - ``density``
     - global density of each of the seven layers, as a ratio
   * - ``out_of_limits``
     - for each layer, the number of broken rules by rule name
   * - ``total_out_of_limits``
     - the sum over all metal layers
   * - ``frontend``
     - ``density``, ``out_of_limits`` and ``total_out_of_limits`` of Activ and
       GatPoly (see `Front-end fill`_)


Filler shapes
-------------

Each layer has three filler sizes, tried in this order: the flow's filler size
(``fill.NAME.flow_width`` by ``flow_height``), then its long side by the minimum
width, then its short side by the minimum width. The long side runs along the
layer's routing direction. A size that repeats an earlier one is dropped.

=========== =============================== ==============================
layer       sizes (um, along by across)     limits
=========== =============================== ==============================
Metal1 to 5 5.0 x 2.0, 5.0 x 1.0, 2.0 x 1.0  MnFil.a1 1.0 to MnFil.a2 5.0
TopMetal1,2 10.0 x 5.0, 5.0 x 5.0            TMnFil.a 5.0 to TMnFil.a1 10.0
=========== =============================== ==============================

Every size is laid out on three grids. A grid's pitch is the size plus the
filler space, and the grids are shifted from each other by a third of the pitch,
rounded down to the manufacturing grid (``kit.grid``, 0.005 um). The grids begin
at the chip's lower left corner inset by the space to metal, and end where a
rectangle would come closer than that to the chip's edge.


Where fill may go
-----------------

A rectangle of a grid is a candidate when it keeps every distance in the table.
Distances are measured as the larger of the horizontal and vertical gap, which is
never more than the Euclidean distance that the deck measures, and a rectangle
may lie at exactly the distance.

========================================= ======================= ===========
from                                      distance                rule
========================================= ======================= ===========
drawn metal of the layer, cells included  space to metal          MnFil.c 0.42, TMnFil.c 3.0
macro obstructions, block obstructions,   space to metal          (blockage)
nofill shapes, NoMetFiller
TRANS                                     space to TRANS          MnFil.d 1.0, TMnFil.d 4.9
existing filler, and the candidates of    filler space            MnFil.b 0.42, TMnFil.b 3.0
every earlier grid
shapes of a net with a keep-out, on the   the net's keep-out
layer and the layers just above and below
========================================= ======================= ===========

The last row is what makes the fill timing-aware, because fill over or under a
wire adds area and fringe capacitance of the same order as fill beside it.

Keep-outs
~~~~~~~~~

The timer's ``criticality()`` gives each signal and clock net its worst setup
and hold slack over every scene, taken once when the stage starts, and
``clock_nets()`` the nets on a launch or capture clock path or a generated clock's
source path in any scene. For a net on a clock path the slack that sets the
keep-out is the smaller of its setup and hold slack. For any other net it is the
setup slack alone, because fill only adds delay to a data net, and a later data
arrival cannot cost a hold check. The timer judges every fill record in both
variants all the same, so a hold path that fill does hurt is still caught. Each
pair of ``fill.keepout_um`` whose slack the net's slack is below applies, and the
widest applicable keep-out wins. Where the timer cannot name its clock nets, every
net counts its hold slack.

================================ =========== =========
worst slack (default table)      keep-out    note
================================ =========== =========
0.3 ns or more                   none        the filler rules alone
below 0.3 ns                     1.0 um
below 0.1 ns                     2.0 um
below 0.0 ns                     3.0 um
dont-touch net                   3.0 um      the widest band
================================ =========== =========

When fill has hurt a net (see `Timing`_), the net is escalated. Its keep-out
moves to the next wider band, and beyond the widest band grows by 1 um at a
time. A net is never escalated past twice the widest band (6 um by default).


How much fill, and where first
------------------------------

The chip is cut into tiles of the window step (400 um) from its lower left
corner, and every tile of every layer in ``fill.layers`` is filled on its own.
The candidates of a tile, by the centre of the rectangle, are taken in this
order:

1. Rectangles with no signal or clock shape within the narrowest keep-out band
   (1.0 um by default), on the layer or the layers just above and below, come
   before the rest.
2. Then by grid, the larger sizes first and each size's grids in turn.
3. Then by a spreading key, the fractional part of
   0.7549 i + 0.5698 j for the rectangle's column i and row j, so that a tile
   that takes only part of its candidates is filled evenly.

Each tile is given a target density and takes the fewest candidates, in order,
that bring it there. The targets keep one point of margin (``MARGIN``, 0.01)
from each limit. Every tile first gets the global minimum plus the margin (36%
on Metal1 to Metal5, 26% on the top metals). When tiles that lack space hold the
global density below that, all targets are raised together, by bisection, until
the global density reaches it. Then every window below its minimum plus the
margin raises the targets of the tiles it overlaps by 2 points at a time. No
target exceeds the smaller of the global and window maximum, less the margin
(59% on Metal1 to Metal5, 69% on the top metals), and no tile takes fill beyond
that.


Timing
------

The stage draws the fill of all open tiles, records each tile's fill as one
change record, applies it, and asks ``context.timing.try_changes`` for verdicts.
A rejected record is undone in the database, marked ``undone`` with the reason
``timing: ...``, and its tile is opened again. The nets that the verdict names
(``Verdict.nets``) are escalated. Where the verdict names none, the record's
affected nets below the screening margin (``timing.screen_margin_ns``) are
escalated, or all of its affected nets when none is. A round redraws the open
tiles with the new keep-outs, and at most four rounds run.

Then ``context.timing.stage_end("fill")`` runs. Its suspects of this stage are
undone with their dependents and the workers told to forget them. The nets on
the failing paths are escalated. They are the nets that the failures name (a
``nets`` list in an entry of ``new_failures``), and the suspects' affected nets
whose setup or hold slack is now below the protection margin, or below its start
slack if that is smaller. Where none of the suspects' nets is below, those
within the screening margin are taken, as for a rejected record. The suspects'
tiles are redrawn and timed, and ``stage_end`` runs again. The stage stops when
a pass has no suspect, when no net could be escalated, or after four passes, and
in the last two cases the suspects stay undone.

Affected nets
~~~~~~~~~~~~~

Grounded filler changes the parasitics of nets that have no shape near it on its
own layer or the layers next to it. OpenRCX takes a wire's context from the layers
above and below it, through the gaps in the layers between, and from ten tracks to
either side on its own layer (the default of ``extract_parasitics -cc_model``). A
Metal1 wire under TopMetal2 filler can therefore change where Metal2 to TopMetal1
leave a gap over it.

A record's affected nets are the signal and clock nets with a shape on any metal
layer within 5 um (``CONTEXT_UM``) of one of its rectangles, touching included. The
widest keep-out band replaces the 5 um where it is wider, and on the record's own
layer the reach is at least ten of the layer's routing pitches (``CONTEXT_TRACKS``,
22.8 um on TopMetal1 and 40 um on TopMetal2). Its ``nets`` list is empty, since fill
changes no wire. In the blind variant OpenRCX ignores filler, so fill changes no
net there and only the grounded extraction decides the list.

The reach was set on the first fill batch of ``finish --stages fill`` on
core-small, which fills every tile of every layer at once (28 records). The batch
was applied and timed by the judge, and the nets that it found changed were
compared with the records' lists. Under the earlier rule, the widest band on the
record's layer and the layers next to it, 2,195 changed nets were named by no
record. None of them had a shape within 3 um of filler on its own layer or a
neighbouring one. 1,777 overlapped in plan view with filler two to six layers
away, mostly Metal1 and Metal2 wires under Metal4 to TopMetal2 filler, and all lay
within 5 um of filler on some layer. Their total capacitance moved by 0.004 fF at
the median and by at most 5.1 fF (``test_mode``). Under that rule the four TopMetal2
records named no net at all.

========================================== =========== ============= ===========
rule                                       named nets  record-nets   unnamed
========================================== =========== ============= ===========
3 um on the record's layer and next to it  16,365      43,738        2,195
5 um on every layer                        19,823      107,004       0
========================================== =========== ============= ===========

A record-net is one net named by one record. The batch changed 17,208 nets, and
under the new rule 2,615 nets are named that did not change (1,352 before), which
is the price of not modelling the shielding by the layers between. Keep-outs still
apply on the record's layer and the layers next to it only. A net that filler two
or more layers away has hurt is therefore escalated without moving that filler, and
its tile is drawn the same way again until the rounds run out.

The whole ``finish --stages fill`` on core-small then ran one fill batch and no
refill in closing, as before. The judge counted no unnamed net, against 2,195 with
the earlier rule, and the fill and the block digest were the same under both rules.


Change records
--------------

One record of kind ``fill`` holds the fill of one layer in one tile. Coordinates
are database units.

================= =============================================================
field             content
================= =============================================================
``id``            ``F`` and a number
``objects``       ``layer`` and ``window``, the tile as ``[x0, y0, x1, y1]``
``expect``        ``layer``, ``window`` and ``keepout``: net name to keep-out in
                  database units, for every net that had a keep-out when the
                  record was made and has a shape on the layer or the layers
                  just above and below within that keep-out of the tile. A net
                  without such a shape is left out even when it has a keep-out.
``after``         ``rects``, the filler rectangles
``nets``          empty
``affected_nets`` as above
``depends_on``    every applied record of another kind whose undo would put a
                  shape of the layer back within the space to metal (MnFil.c)
                  of one of the rectangles, overlap included (see below)
================= =============================================================

Filler is drawn clear of the block as it stands, which may be space that an
earlier record freed. The shapes that a record took away are the wires that its
nets had before it, for a reroute, layer jump or diode, and the single-cut via
that it replaced, for a via swap or redraw. The wires are the states that the
record's editor keeps for its undo, and each must match the record's ``expect``
digest. A record whose old shapes cannot be read fails the stage. A rectangle
counts as within the space when its gaps to the old shape along x and along y are
both below the space, which includes a few diagonal pairs that the deck would
pass. Undoing such a record therefore undoes the fill record too, before the old
shape returns, and the fill is drawn again as described under `Closing`_.

The editor's ``apply`` runs the checks below in order, against the block as it
stands, and raises ``Rejected`` with the reason of the first that fails. A
keep-out net that no longer exists is skipped. On success it creates one
``dbFill`` for each rectangle.

.. list-table::
   :header-rows: 1

   * - reason
     - when
   * - ``unsupported layer NAME``
     - the layer is not Metal1 to TopMetal2
   * - ``illegal: empty filler rectangle``
     - a rectangle without area
   * - ``illegal: filler outside its window``
     - a rectangle's centre is outside the tile
   * - ``illegal: filler outside the die``
     - a rectangle leaves the die box
   * - ``illegal: MnFil.a1``
     - a side is under the minimum width
   * - ``illegal: MnFil.a2``
     - a side is over the maximum width
   * - ``illegal: MnFil.c``
     - drawn metal of the layer closer than the space to metal, overlap included
   * - ``illegal: filler over a blockage or nofill area``
     - a blockage or nofill shape closer than the space to metal
   * - ``illegal: MnFil.d``
     - TRANS closer than the space to TRANS
   * - ``illegal: MnFil.b``
     - existing filler closer than the filler space
   * - ``illegal: keep-out of net NAME``
     - a shape of a keep-out net, on the layer or next to it, closer than its keep-out

``undo`` removes exactly the record's rectangles. Fill needs no netlist edit, so
``timing_edits`` is empty. The editor keeps one layout of the block between
calls and builds it again whenever a record of another kind has been added or
has changed its status since.


Leftovers
---------

Every rule still broken at the end is left with kind ``density``, objects
``layer``, ``rule`` and ``window`` (the chip box for a global rule), and one of
these blockers.

=============== ================================================================
blocker         when
=============== ================================================================
``unsupported`` the layer is not in ``fill.layers``, or the density is above a
                maximum with drawn metal alone
``timing``      the candidates without any keep-out would cover the shortfall
``rule``        closing undid filler in the window for a deck marker, and the
                places at fault are left empty (see `Closing`_)
``macro``       obstructions and nofill areas cover more than half of the window
``no_space``    otherwise, with the density that the filler rules still allow
=============== ================================================================

The blockers are tried in this order. Activ and GatPoly rules still broken are
left the same way with ``unsupported`` or ``no_space``.


Figures
-------

``run`` returns these figures, which the report keeps under ``density``.

.. list-table::
   :header-rows: 1

   * - key
     - content
   * - ``layers``
     - for each layer, global density ``before`` and ``after``, ``fill_shapes`` and ``fill_area_um2``
   * - ``out_of_limits``
     - broken rules by layer and rule name, at ``start`` and ``end``
   * - ``windows``
     - number of density windows
   * - ``changes``
     - the stage's records by status
   * - ``keepout_nets``
     - nets with a keep-out at the end
   * - ``escalated_nets``
     - nets whose keep-out was widened
   * - ``rounds``
     - rounds of drawing and timing
   * - ``timed``, ``rejected``
     - records sent to the timer, and those it rejected
   * - ``stage_end_passes``
     - calls of ``stage_end``
   * - ``suspects``
     - records that ``stage_end`` named
   * - ``seconds``
     - run time of the stage
   * - ``frontend``
     - for Activ and GatPoly, ``layers`` (as above), ``out_of_limits`` at ``start``
       and ``end``, the path of the ``overlay`` and its ``seconds``

Each closing pass appends its own figures to ``closing``, a list in the same
part of the report: ``changed_records`` (records whose status changed),
``boxes_measured`` (tiles and windows measured again), ``refilled_tiles``,
``added`` and ``undone`` (new records that stayed applied and that timing
refused), ``frontend_refilled`` and ``seconds``.


Closing
-------

Closing calls ``closing_pass`` after the timing and the windowed DRC of each of
its passes. The stage keeps the metal area of every layer in each tile and in
each deck window, taken from the whole layout when the stage ends. The tiles cut
the chip without overlap, so their sum is the layer's area. A pass starts from
the records whose status has changed since the last measure.

* A fill record adds or takes away exactly its rectangles in the tiles and
  windows they overlap, because filler lies clear of all other metal.
* Around any other record the tiles and windows that it touches are measured
  again from the layout, on every layer. A record touches the places it names
  (see `Windowed DRC`_) grown by 5 um, and the shapes that its nets have now, so
  that a wire put back by an undo is counted where it lies.
* Every window below its minimum is measured again as well.

Fill records that closing undid are treated by their reason. For
``closing: on a newly failing path`` their nets are escalated as the stage does
for suspects. For ``closing: RULE`` (a deck marker) the rectangles at fault are
banned, and no later filler comes within the filler space of one. Closing passes
no marker to the stage, so the fault is found again from the block as it stands.
Each rectangle of the record is checked on its own as the editor checks a record
(drawn metal and blockages within the space to metal, TRANS within the space to
TRANS, other filler within the filler space), and the rectangles that fail are
the ones that a marker of these rules touches or lies within the rule's distance
of. When no rectangle fails, the deck has seen a fault that the screen does not
model, and every rectangle of the record is banned. A fill record undone because
a record it depends on was undone (``depends on ID, undone``) bans nothing, so
its tile is filled again around the shapes that came back. The keep-out of each
net is the wider of the one from the start slack with its escalations and the
one from its slack in this pass.

A tile of a layer in ``fill.layers`` is filled again when a changed record
touches it and the layer is below its global minimum, or a window over the tile
is below its window minimum. Other tiles have no more room than when they were
last filled. The tiles are drawn, recorded and timed as in the stage, for at most
four rounds, and rejected records are undone. ``closing_pass`` returns the new
records that stay applied, so an empty list means that the pass changed nothing.

The stage then replaces its own density leftovers in ``context.leftovers`` with
those of the block as it stands, so each rule broken at the end is left exactly
once. A leftover whose density has not moved keeps the blocker found before.
When an instance outline has changed, the front-end fill is drawn again and its
overlay written anew.


Front-end fill
--------------

The density deck also judges Activ and GatPoly, and the cells alone fall short
of the Activ minimum (26.9% on gcd and 30.8% on core-small, against 35%). The
stock finishing does not help, because the platform's fill configuration
(``fill.json``) lists Metal1 to TopMetal2 only. The database has no front-end
layers, so the stage draws Activ and GatPoly filler itself and writes it as
``NAME.frontend_fill.gds`` in the output folder, where NAME is ``block.name``.
The overlay holds one cell named like the block's top cell, with the filler as
plain rectangles on Activ:filler (1/22) and GatPoly:filler (5/22).

The flow's stream step (``def2stream.py``) reads every file of ``in_files``
into the layout of the DEF, and a cell of the same name is merged into the
block's own top cell. The overlay is therefore merged by adding it to
``GDS_FILES`` after the cell and macro layouts, and its shapes end up in the top
cell itself, as sign-off requires of fill.

Density
~~~~~~~

Activ counts its drawing (1/0), mask (1/20) and filler, merged, and GatPoly its
drawing (5/0) and filler, over the same chip area as the metal layers. Window
placement is the deck's, as for metal. The SRAM layouts hold millions of
front-end shapes, so the cells' area over the chip is merged hierarchically,
which gives the deck's figure. In a tile or window the standard cells are
merged flat and clipped to it, and a macro adds the share of its area that its
extent has inside, which assumes its shapes spread evenly. The stage's filler
lies clear of every cell shape, so its area adds to the cells'.

======= ======================================= ====================================
layer   global                                  800 um windows, 400 um step
======= ======================================= ====================================
Activ   AFil.g 35% to AFil.g1 55%               AFil.g2 25% to AFil.g3 65%
GatPoly GFil.g 15% at least                     none
======= ======================================= ====================================

Where fill may go
~~~~~~~~~~~~~~~~~

Sign-off rejects a device layer drawn over a cell, so filler is drawn only
outside every instance's outline (standard cells, fill and tap cells and macros,
as placed in the database) and keeps the filler space from it. The other
distances are the deck's, measured from the cells' shapes as their layouts draw
them, so a shape that reaches beyond its outline counts.

============================= ======================== ========================
from                          Activ filler             GatPoly filler
============================= ======================== ========================
instance outline              0.42 (the filler space)  0.8 (the filler space)
filler of the same layer,     AFil.b 0.42              GFil.c 0.8
cells' own included
Activ                         AFil.c1 0.42             GFil.d 1.1
GatPoly, Cont                 AFil.c 1.1               GFil.d 1.1
pSD, nSD:block, SalBlock      none                     GFil.d 1.1
Activ filler                  (own layer)              1.1
NWell, nBuLay                 AFil.d 1.0               GFil.e 1.1
TRANS                         AFil.e 1.0               GFil.f 1.1
PWell:block                   AFil.i 1.5               none
nofill (1/23, 5/23)           0                        0
chip edge                     1.5                      1.1
============================= ======================== ========================

Filler is never placed inside a well, although the deck allows Activ filler
enclosed by NWell by 1.0 um, and never inside PWell:block, so AFil.j does not
arise. GatPoly filler keeps clear of Activ filler, so no filler gate forms and
GFil.j (end cap over Activ filler) does not arise. The chip edge is kept clear
by the layer's widest distance, because a neighbour in the top level is not
known. Distances are measured as for metal, as the larger of the horizontal and
vertical gap.

Once a layer's filler is chosen, it is checked again against every row of the
table, each source grown by its distance, and against the width limits. A filler
that fails stops the run with ``CheckFailed``, since it means a fault in the
stage rather than in the block.

Sizes
~~~~~

Each layer has four sizes, tried in this order: the largest square, a strip of
the maximum width by twice the minimum width in either orientation, and the
square of twice the minimum width. Every size is laid out on three grids with
the filler space, as for metal, from the chip's lower left corner inset by the
chip-edge distance.

======= ============================================ ============================
layer   sizes (um)                                   widths
======= ============================================ ============================
Activ   5.0 x 5.0, 5.0 x 2.0, 2.0 x 5.0, 2.0 x 2.0   AFil.a1 1.0 to AFil.a 5.0
GatPoly 5.0 x 5.0, 5.0 x 1.4, 1.4 x 5.0, 1.4 x 1.4   GFil.b 0.7 to GFil.a 5.0
======= ============================================ ============================

How much
~~~~~~~~

Activ is filled first and GatPoly second, in the room that Activ leaves. Each
layer is planned over the same 400 um tiles as metal, with the same targets:
every tile to the global minimum plus one point (36% Activ, 16% GatPoly), all
tiles raised together while the global density stays short, and tiles under a
short window raised by 2 points at a time. No tile goes past the smaller
maximum less one point (54% Activ). GatPoly has no maximum rule, so its cap is
99%. The candidates of a tile are taken by grid and then by the spreading key.

Records and figures
~~~~~~~~~~~~~~~~~~~

Front-end filler changes no net and has no place in the database, so it makes no
change record and is not timed. It is a function of the instances' placement and
the kit alone. The run's figures carry it under ``frontend``, and ``census``
reports the start.

``trefoil replay`` draws the front-end fill again on the replayed block, after the
last record has applied, and writes it under the same name in its own output
folder. It does so when ``fill`` is one of the settings' stages (``run.stages``), as
a plain ``finish`` would, and ``replay.json`` then carries the same figures under
``frontend``, the overlay's path included. The change list of ``finish --stages
fill`` on core-small, replayed on the same start, gave the finished block's digest
and an overlay with exactly its shapes: 1,268 Activ and 62 GatPoly fillers in both,
and an empty XOR of each layer in KLayout.

Kit values
~~~~~~~~~~

Every value above is read from the kit rule file under the keys below where the
file has them, and otherwise from the table ``FRONT_END_KIT`` in the stage, which
holds each value with its rule name and source.

=============================== =============================================================
key                             entries
=============================== =============================================================
``frontend.Activ``              ``gds``, ``mask``, ``filler``, ``nofill``; ``min_width``,
                                ``max_width``, ``space``, ``space_to_activ``,
                                ``space_to_gate``, ``space_to_well``, ``space_to_trans``,
                                ``space_to_pwell_block``; ``global_min``, ``global_max``,
                                ``window``, ``step``, ``window_min``, ``window_max``
``frontend.GatPoly``            ``gds``, ``filler``, ``nofill``; ``min_width``,
                                ``max_width``, ``space``, ``space_to_devices``,
                                ``space_to_well``, ``space_to_trans``; ``global_min``
``frontend.layers``             ``Cont``, ``nSD_block``, ``pSD``, ``SalBlock``, ``NWell``,
                                ``nBuLay``, ``PWell_block``
=============================== =============================================================

The kit's filler script
~~~~~~~~~~~~~~~~~~~~~~~

The kit ships a filler script (``libs.tech/klayout/tech/scripts/filler.py``),
which runs its KLayout macro ``sg13g2_filler_ActGatP.lym`` for Activ and
GatPoly. It does not serve a block as it stands. The macro fills only the holes
of the EdgeSeal layer (39/0), the inside of a seal ring, and on gcd's GDS it drew
no filler at all. With an EdgeSeal frame added around the GDS it did fill, and
none of its fillers lay over an instance outline, although its exclusions are
built from layers alone.

========== ======== ========== ============================ ====================
block      run time memory     Activ fillers (um2)          GatPoly fillers (um2)
========== ======== ========== ============================ ====================
gcd        8 s      not taken  408 (4716)                   408 (2856)
core-small 162 s    2.4 GB     2505 (28958)                 2505 (17535)
========== ======== ========== ============================ ====================

Using it on a block would take such a frame, a copy of its filler shapes into an
overlay and a check against the outlines. It fills every free spot with its
fixed pattern and cannot aim at a density. With the cells' own Activ, its filler
on core-small comes to 35.7% by area, 0.7 points above the minimum (computed from
the shapes; the density deck was not run on it). The stage's own fill was kept.


Windowed DRC
------------

Closing checks the changed parts of the block with the kit's DRC deck
(``kit.drc_deck``, the main rules) through ``drc.check``. The area checked is
built from the places each record names in its ``objects``, ``expect`` and
``after`` parts.

* Rectangles in a list under the key ``rects`` (four integers each).
* Points under the key ``point`` (two integers), or listed under ``points``.
* Instances, as a table with a ``master`` and integer ``x`` and ``y``.
* Wires, as lists of decoder items, in which each segment runs between two
  consecutive ``point`` or ``point_ext`` items of one path.

Points and segments are grown by 2 um (``POINT_UM``), and every box by a further
5 um (``HALO_UM``), and the boxes are merged. Other lists of two or four integers,
such as a via's enclosures and offsets, are not places. When the area covers more
than half of the chip, the whole chip is checked instead.

``kit.drc_deck`` must name the kit's main deck (``ihp-sg13g2.drc``). It runs flat, one
thread a run, with its back-end tables only unless the front end is asked for, as
sign-off runs its back-end half. A run whose report does not declare the rules M1.a,
M1.b, M2.a, V1.a and TM2.a fails the check, since the deck named is then not the main
deck. The kit's extra deck (``sg13g2_maximal.drc``) is not run, as sign-off runs none
on a block either.

The chip is cut into tiles of about 250 um (``TILE_UM``), in equal columns and rows.
Each tile that the area reaches is one run, on the layout clipped to the area within
the tile grown by 12 um (``BORDER_UM``). The clip is cut into rectangles that do not
overlap. Pieces of one shape that the cuts separate abut, so the deck joins them again
when it merges the layer. Up to ``run.threads`` runs go at once. A marker belongs to
the tile that holds the centre of its box, so a marker seen by two runs counts once.
Markers that do not lie wholly inside the run's clip shrunk by 1 um (``EDGE_UM``) may
come from the clipping and are dropped. The chip's own edge is no clipping edge, so
markers along it are kept.

The start block, read again from the input into a database of its own, and the
block as it stands are checked with the same tiles and clips. A marker is new when
the start has no marker of the same rule with the same box. The start does not
change, so a tile whose clip is the same as in an earlier pass takes the start's
markers of that pass, and only the block as it stands is checked again.

Run on the whole of core-small's finished block (16 tiles, 32 runs, 12 at once), the
check took 66 s, against 1,598 s for one flat run of the whole block, and found as new
exactly the six M2.a markers that sign-off found on the streamed block
(``tools/probes/geometry/closing_drc.py``, ``runs/closing-drc.md``). The start, as the
tool draws it, carries 1,024 ``metal1_pin_Offgrid`` markers at macro pin corners that
sign-off does not see in the flow's stream. They are the same in the finished block,
so they are never new.

The deck misses filler that lies across a wire of its own layer, which is a
short, so the same windows are also searched for filler overlapping drawn metal.
Such a marker is named after the layer (``M3Fil.overlap``).

Each new marker is mapped to the records whose places (as above, grown by 2 um
only) overlap it within 0.5 um. A rule named after a layer (``M2.b``,
``M2Fil.c``, ``V2.a``, ``TV1.b``) is mapped only to records that name no layer
or one of the layers it can come from: a metal rule to its metal and the cut
layers above and below, a cut rule to its cut layer and the metals on both
sides. ``check`` returns the number of separate pieces of the
area, whether the whole block ran, the marker counts at the start and now, the
new markers with their records, and the run time.

A check that cannot run raises ``CheckFailed``: no deck set or found, no
``klayout``, a run over 90 minutes, a log without the deck's closing line (the
main deck's ``KLayout DRC run for tables '...' completed`` or the extended deck's
``KLayout DRC run for maximum ruleSet completed``), a report that cannot be read
or belongs to another top cell, or a marker without a readable shape or in a
cell below the top.


Checks against the kit's decks
------------------------------

The density of the layout was compared with the density deck on the same blocks.
On gcd and on a 19,400-instance block with two SRAM macros (520 x 560 um), the
layout built from the database equals the flow's GDS on every metal and cut
layer (empty XOR), and the global densities agree with the deck's report to its
two printed decimals, unfilled and filled. Window placement was compared on
generated layouts of 1930 x 1270, 1200 x 1200, 805 x 2000, 2410 x 810 and 799 x
1600 um (``tests/cases/fill/density_layout.py``), with the deck changed to
report every window. The windows were the same in every case, and the densities
agreed within 0.0005 points. With 200 um windows on the SRAM block, the deck and
the stage reported the same five windows left below M2Fil.h and M3Fil.h, with
the same densities.

The front-end fill was checked by streaming each block's DEF with its overlay
through the flow's ``def2stream.py``, adding the chip's prBoundary as sign-off
does, and running the density deck, the main deck's Activ:filler and
GatPoly:filler tables, and the extended deck's filler rules on the filler, TRANS
and PWell:block layers (``tests/cases/fill/frontend_decks.py``). Metal fill was
drawn with a timer that accepts every change, except on core-small, where the
timing judge ran.

========== ============== ========================= ========================= ===================
block      die (um)       Activ, start to deck      GatPoly, start to deck    filler markers
========== ============== ========================= ========================= ===================
gcd        186 x 186      26.90% to 36.06% (127)    21.26% (none drawn)       none
SRAM block 520 x 560      27.07% to 36.02% (1042)   14.68% to 16.00% (457)    none
core-small 770 x 775      30.71% to 36.01% (1264)   15.84% to 16.00% (55)     none
core       2492 x 680     28.14% to 36.01% (5344)   17.08% to 17.15% (221)    none
========== ============== ========================= ========================= ===================

The figures in parentheses are the numbers of fillers. The core-small row is the
earlier CI configuration with two SRAMs. Every front-end rule of
the density deck (AFil.g to AFil.g3, GFil.g) passed on all four. With the
``--plant`` option the same script adds an oversize Activ filler, a 0.5 um wide
GatPoly filler and an Activ filler over the cells, and the decks reported
AFil.a, GFil.b and AFil.c with AFil.d on gcd. The stock finishing's GDS of core
has no Activ or GatPoly filler, and its Activ comes to 28.15% by area.
