Timing-aware fill
=================

The fill stage brings every metal layer of the block within the density limits of
the kit's density deck. It draws filler rectangles as ``dbFill`` shapes in the
space that antenna repair and via doubling have left, so the finished DEF
carries them. Each net is kept clear of fill by a distance that follows its
worst slack, and fill that still costs timing is moved away from the nets on the
failing paths and drawn again elsewhere in its tile. The stage is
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
     - the sum over all layers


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
and hold slack over every scene, taken once when the stage starts. A net's slack
is the smaller of the two. Each pair of ``fill.keepout_um`` whose slack the
net's slack is below applies, and the widest applicable keep-out wins.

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

A record's affected nets are the signal and clock nets with a shape on its layer
or the layers just above and below within the widest keep-out band (3.0 um) of
one of its rectangles, touching included. Its ``nets`` list is empty, since fill
changes no wire.


Change records
--------------

One record of kind ``fill`` holds the fill of one layer in one tile. Coordinates
are database units.

================= =============================================================
field             content
================= =============================================================
``id``            ``F`` and a number
``objects``       ``layer`` and ``window``, the tile as ``[x0, y0, x1, y1]``
``expect``        ``layer``, ``window`` and ``keepout``, the keep-out of every
                  net that had one when the record was made and whose keep-out
                  reaches into the tile (net name to database units)
``after``         ``rects``, the filler rectangles
``nets``          empty
``affected_nets`` as above
================= =============================================================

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
``macro``       obstructions and nofill areas cover more than half of the window
``no_space``    otherwise, with the density that the filler rules still allow
=============== ================================================================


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


Windowed DRC
------------

Closing checks the changed parts of the block with the kit's DRC deck
(``kit.drc_deck``, the main rules) through ``drc.check``. The area checked is
the box of every rectangle in a record's ``after`` part (a list of four
integers) and a 4 um square around every point (a list of two integers,
``POINT_UM``), grown by 5 um (``HALO_UM``) and merged. When it covers more than
half of the chip, the whole block is checked instead. Otherwise the area is cut
into rectangles that do not overlap, and the layout is clipped to them. Pieces
of one shape that the cuts separate abut, so the deck joins them again when it
merges the layer.

The start block, read again from the input into a database of its own, and the
block as it stands are written as GDS with the same clip and checked at the same
time, each by its own KLayout process. The deck runs flat, with its back-end
tables only unless the front end is asked for, as sign-off runs its back-end
half. Markers that do not lie wholly inside the area shrunk by 1 um
(``EDGE_UM``) may come from the clipping and are dropped. A marker is new when
the start has no marker of the same rule with the same box.

The deck misses filler that lies across a wire of its own layer, which is a
short, so the same windows are also searched for filler overlapping drawn metal.
Such a marker is named after the layer (``M3Fil.overlap``).

Each new marker is mapped to the records whose shapes (rectangles, and the 4 um
squares around points), grown by 0.5 um, overlap it. A rule named after a layer
(``M2.b``, ``M2Fil.c``, ``V2.a``, ``TV1.b``) is not mapped to a record that
names another layer. ``check`` returns the number of separate pieces of the
area, whether the whole block ran, the marker counts at the start and now, the
new markers with their records, and the run time.

A check that cannot run raises ``CheckFailed``: no deck set or found, no
``klayout``, a run over 90 minutes, a log without the deck's closing line, a
report that cannot be read or belongs to another top cell, or a marker without a
readable shape or in a cell below the top.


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
