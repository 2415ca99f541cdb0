Redundant vias
==============

The via stage replaces single-cut vias on the wires of signal and clock nets by
two-cut vias. Every new via is a block via generated from the cut layer's via
rule (``via1Array`` to ``via4Array``) and is placed at the router's via point, so
the path of the net's wire does not change. A swap keeps the router's cut and
adds a second one a cut pitch away. A redraw moves both cuts to where the pin and
the neighbours leave room, and the via's own metal joins the pair to the wire.
Each replacement passes a legality screen against the shape index before it is
applied, is timed by the timing judge in every scene, and is written to the
change list as a ``via_swap`` or a ``via_redraw`` record. The stage runs after
antenna repair and before fill (module ``trefoil/stages/vias.py``).


Candidates
----------

Every via on the routed wire (``dbWire``) of a net whose signal type is
``SIGNAL`` or ``CLOCK`` is counted, both technology vias and block vias. Special
nets are not counted. A via is single-cut when its master has exactly one shape
on its cut layer. Every single-cut via is a candidate unless its net is
dont-touch (marked in the database or named in ``block.dont_touch``). Vias on
dont-touch nets are left as they are and reported with the blocker
``dont_touch``.

Clock nets are not treated apart. The Via1 on a flip-flop's clock pin is a
candidate like any other and is doubled wherever a placement fits. On the CLK pin
of ``sg13g2_dfrbp_1`` and ``sg13g2_dfrbpq_1`` the pin's obstructions leave no room
on the pin's line, so the via is redrawn with a pair beside the router's cut
(offset family). The lower resistance moves the clock arrival at the flop, so the
swap is judged for setup and hold in every scene like a swap on a data net.


Placements
----------

A placement is the pair of cuts that replaces a single cut. Both cuts have the
size of the old one, and their centres are one cut pitch apart, which is the cut
width plus the cut spacing (0.41 um on Via1 to Via4). A master whose cut is not
square at the layer's cut width has no placements, and its vias are left with the
blocker ``rule``. Placements come in two families, and the second is tried only
for vias that no placement of the first can double.

Line family
    Pairs on the two lines through the router's cut, toward east, west, north
    and south. With shift 0 the first cut is the router's own and the second lies
    a pitch away (a swap). The pair is also slid back along its line by 0.100,
    0.205 and 0.310 um (a quarter, half and three quarters of the pitch, on the
    manufacturing grid), so that both cuts move and the pair still overlaps the
    router's cut (a redraw). These are 16 placements for each master.

Offset family
    Pairs beside the router's cut, horizontal and vertical. The first cut is
    moved across the pair's line by -0.070, -0.045, -0.020, 0.020, 0.045 or
    0.070 um, and along it in steps of 0.05 um from -0.55 to 0.15 um. Every pair
    overlaps the router's cut. These are 180 placements for each master, all
    redraws. An offset of 0.07 um is the most that a vertical pair can move a
    0.2 um Metal2 wire off its 0.48 um track and keep the 0.21 um spacing to a
    wire on the next track.

Metal shapes
~~~~~~~~~~~~

Each placement offers up to four rectangles on each metal layer, every one of
which encloses both cuts:

1. the pair's own box, grown by the endcap enclosure along the pair and by the
   minimum enclosure across it,
2. the pair's own box, grown by the minimum enclosure along the pair and by the
   endcap enclosure across it,
3. the first one grown to contain the old via's rectangle on that layer,
4. the second one grown the same way.

The last two cover whatever the old rectangle covered. For a swap they are the
old rectangle grown around the second cut only.

In the offset family the lower metal offers the first two alone, because the
lower metal grown from the old via's box seldom fits beside a pin and leaving it
out halves the cost of the family. Where a two-cut via of the technology LEF
(``ViaN_DC1*``, ``ViaN_DC2*``) has exactly the cuts of a swap placement and
passes the enclosure screen, its two rectangles are added as further options.
``Via1_DC2L`` fails V1.c, because its Metal1 encloses one cut by 0.005 um, and
is never used.

A via rule describes a rectangle centred on the cut array, so a rectangle whose
two sides along one axis sum to an odd number of grid steps is grown by one grid
step (0.005 um) on its east or north side before it is screened.

Generated vias
~~~~~~~~~~~~~~

Every chosen combination of placement and rectangles is drawn as a block via
(``dbVia`` with ``dbViaParams``) with the layer's via rule set, never as a
technology via: a 2 by 1 or 1 by 2 cut array, the array's centre as origin
relative to the via point, and one rectangle on each metal layer given by
enclosure and offset. The rule keeps the via in DEF as ``VIARULE`` with its
parameters. A via with the shapes of a kit via repeats them box for box. The
reason is the via's resistance (see `Via resistance`_). Generated vias are named
from their parameters (``tf_Via2_1x2_o205_0_b10_50_0_0_t50_5_0_0``: cut layer,
rows by columns, array origin, bottom enclosure and offset, top enclosure and
offset, with ``m`` for a minus sign).


Choice
------

A variant is one placement with one rectangle on each metal layer. Its cost is
the new metal it adds: the area of its two rectangles less, on each layer, the
part already covered by the old via's rectangle or by one shape of the net's own
metal (wire, via or pin) at the via's point. A pair along the net's wire
therefore costs least. A redraw costs 10\ :sup:`12` more than any swap, so it is
taken only where no swap fits. Among the legal variants of a via the cheapest is
taken. The legality of a variant is the legality of its three parts, the lower
metal, the upper metal and the cuts, each of which is checked on its own layer
only, so the cheapest legal variant combines the cheapest legal rectangle on each
metal layer of the cheapest placement whose cuts are legal.


Legality screen
---------------

A variant is legal when every check below passes against the shape index, which
holds every wire, via, pin, obstruction, blockage, fill and special-net shape of
the block with its owner (see `Shape index`_). The old via's own cut and metal
are left out of every check, since the variant replaces them. The checks are
vectorized over all candidates of a round. A failed check names a reason, the
neighbour's owner where there is one, and the distance found.

.. list-table::
   :header-rows: 1

   * - check
     - rule
     - reason
   * - new metal and cuts inside the die area
     - die edge
     - ``die``
   * - new metal and cuts beyond the old via's shapes stay out of every macro's
       outline
     - the macro's layout, which the stage does not see
     - ``macro``
   * - spacing from each new metal rectangle to every shape of another owner
     - the layer's LEF spacing table, by the wider width and the parallel run
       length (`Spacing`_); the non-default rule spacing of either net where
       larger
     - ``spacing``, ``short``, ``pin``, ``macro``
   * - no gap below the spacing between a new rectangle and a shape of the same
       net that it does not touch, unless one shape of the net fills the gap
     - the same spacing, as a notch
     - ``notch``
   * - a new metal rectangle meets another via's metal of the same net broadly or
       not at all (`Joints with vias of the same net`_)
     - the router's check of same-net joints (NS Metal), with M1.a and Mn.a
     - ``notch``
   * - metal of the old via outside the new via lies on the net's own shapes
     - coverage
     - ``cover``
   * - spacing from each new cut to every other cut on its layer
     - cut spacing (V1.b, Vn.b, TV1.b, TV2.b)
     - ``cut_spacing``
   * - adjacent cuts, for both new cuts and every cut within reach of them
     - LEF ``SPACING ... ADJACENTCUTS``
     - ``adjacent_cuts``

A neighbour that is a pin of another net or of an unconnected instance pin gives
the reason ``pin``; a shape of a macro instance gives ``macro``; any other shape
of another owner gives ``spacing``, or ``short`` when it touches the new metal.

The stage sees a macro only through its LEF abstract, while the kit's deck checks
the macro's layout, so nothing is added inside a macro's outline beyond the old
via's own shapes. On the test blocks this leaves at most five vias (blocker
``macro``).

Spacing
~~~~~~~

The spacing table of each metal layer is read from the technology in the
database through ``findV55Spacing``, whose steps are found by bisection. Width
is the smaller side of a rectangle. The parallel run length is the overlap of
the two rectangles' projections, and a pair apart in both directions uses the
first column at its corner-to-corner distance. The router measures run length
on the merged shape, so a short via box beside a pin can make a run of over
1 um against a wide rail. Where the neighbour is close enough that a longer run
would need more spacing, the run and the width are taken over the new rectangle
and every touching shape of the net that also lies within that longer reach.

.. list-table::
   :header-rows: 1

   * - layer
     - spacing
     - width over 0.30 um (Metal1) or 0.39 um, run over 1 um
     - width and run over 10 um
   * - Metal1
     - 0.18 um (M1.b)
     - 0.22 um (M1.e)
     - 0.60 um (M1.f)
   * - Metal2 to Metal5
     - 0.21 um (Mn.b)
     - 0.24 um (Mn.e)
     - 0.60 um (Mn.f)
   * - TopMetal1, TopMetal2
     - 1.64 um (TM1.b), 2.0 um (TM2.b)
     -
     -

Only shapes wider than 10 um can need the 0.60 um spacing, so they are kept
in an index of their own and searched with that reach, and all other shapes with
the largest spacing of narrower ones (0.22 um or 0.24 um). The technology LEF
states no end-of-line, minimum-step or notch rule for these layers, so none is
checked beyond the spacing above.

Joints with vias of the same net
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's check (``drt::check_drc``) reports an NS Metal marker where two
shapes of one net touch or overlap in a strip narrower than the layer's minimum
width. A new metal rectangle that touches or overlaps the metal of another via of
its net must therefore share a strip with it that is at least the minimum width
in both directions (0.16 um on Metal1 and 0.2 um on Metal2 to Metal5, from
``layer.<layer>.min_width`` in the kit rule file). Two rectangles that only abut
share a strip of zero width and are refused as well. The joint is accepted when
one rectangle contains the other, or when a third shape of the net (a wire, a
via or a pin) covers the whole strip, since the merged metal then has no narrow
neck. A refused variant gets the reason ``notch`` and, on replay, the rejection
``illegal: metal notch``. Only joints with the metal of other vias are checked
this way, not joints with the net's wires. Two winners of one round on the same
net are checked against each other by the same rule (see `Search`_).

Enclosure
~~~~~~~~~

A metal encloses a cut when every side of the cut has at least the minimum
enclosure and both sides in one direction have at least the endcap enclosure.
This is the deck's Vn.c and Vn.c1 for the lower metal and Mn.c and Mn.c1 for the
upper one. Every rectangle of a placement meets it by construction and is
checked once all the same; kit vias are checked once per master.

Minimum area
~~~~~~~~~~~~

No area check is made. The new via's metal together with the net's shapes covers
the old via's metal (the coverage check), so the merged metal of the net only
grows, and a shape that met the minimum area (M1.d, Mn.d) still meets it. The
same check keeps the net joined: every pair overlaps the router's cut, so its
metal overlaps the old via's on both layers, and what the new metal leaves of the
old lies on shapes of the net.

Rule values
~~~~~~~~~~~

Cut sizes, cut spacing, enclosures and the adjacent-cut rule come from the kit
rule file, table ``via.<cut layer>``. Where the deck states no endcap rule
(TopVia1, TopVia2) the minimum enclosure serves as the endcap. The metal spacing
tables come from the technology LEF in the database.

.. list-table::
   :header-rows: 1

   * - value
     - Via1
     - Via2 to Via4
     - TopVia1
     - TopVia2
   * - ``cut_size``
     - 0.19 um (V1.a)
     - 0.19 um (Vn.a)
     - 0.42 um (TV1.a)
     - 0.9 um (TV2.a)
   * - ``cut_space``
     - 0.22 um (V1.b)
     - 0.22 um (Vn.b)
     - 0.42 um (TV1.b)
     - 1.06 um (TV2.b)
   * - ``enclosure_below``, ``endcap_below``
     - 0.01 um (V1.c), 0.05 um (V1.c1)
     - 0.005 um (Vn.c), 0.05 um (Vn.c1)
     - 0.1 um (TV1.c)
     - 0.5 um (TV2.c)
   * - ``enclosure_above``, ``endcap_above``
     - 0.005 um (M2.c), 0.05 um (M2.c1)
     - 0.005 um (Mn.c), 0.05 um (Mn.c1)
     - 0.42 um (TV1.d)
     - 0.5 um (TV2.d)
   * - ``adjacent_cuts``, ``adjacent_within``, ``adjacent_space``
     - 3, 0.311 um, 0.29 um (LEF ``SPACING 0.29 ADJACENTCUTS 3 WITHIN 0.311``)
     - the same
     - none
     - none

A cut counts toward the adjacent-cut rule when it is a via or special-net cut
closer than the rule's reach (0.311 um). A cut with three or more such
neighbours needs the rule's spacing (0.29 um) to each of them. The pair's own
cuts are 0.22 um apart, so each new cut may have at most one neighbour besides
its partner. For every other cut within reach of the new cuts the count is taken
again with the new cuts in and the old cut out.


Search
------

The search runs in rounds over the open candidates, in three stages.

1. In the first round every candidate tries its cheapest variant, which is
   screened whole. Most vias are doubled here.
2. A candidate that this blocks is screened over every placement and rectangle of
   the line family at once and takes the cheapest legal variant.
3. A candidate that has none there is screened over the offset family in the
   same way.

In the second and third stage the lower metal is screened first, then the upper
metal of the placements that kept a legal lower rectangle, then the cuts of the
placements that kept both, so most of the offset family is never screened in
full. A candidate with no legal variant after the third stage is left with the
reason that blocked its cheapest variant.

The winners of a round are checked against each other. Two new metal rectangles
on one layer closer than their spacing (including the non-default rule spacing
of either net), two of one net joined in a strip narrower than the minimum width,
or a new cut within the adjacent-cut reach of another winner's new or old cut,
clash. Winners whose new cuts lie apart but together give one
cut three neighbours within the reach also clash, since each was screened alone.
Of two clashing candidates the one of lower priority is deferred and screened
again in the next round, with the other's shapes in the index. The others win,
are applied, and enter the index before the next round.

Priority follows the timing judge's criticality: candidates on the nets with the
least setup slack come first, then by net name and point.


Applying and timing
-------------------

The winners of a round are applied in batches of 20,000. The records of a batch
are added to the change list and applied net by net: the swaps of a net in one
pass over its wire, then each redraw on its own, since a redraw record holds the
net's wire before and after it. The batch is then handed to
``context.timing.try_changes``. A record that the judge refuses is undone (status
``undone``, reason ``timing: ...``) and its via is reported with the blocker
``timing``; its ``timing`` field holds the judge's deltas either way. A redraw of
the batch that depends on a refused record is undone with it, and the judge
forgets it.

A swap or redraw rewrites the net's wire: the wire is decoded, the via opcode at
the point is given the new master, and the wire is encoded again with junction
ids mapped to the new encoding. The rewritten wire must decode to the same
opcodes as before except the swapped vias, or the stage stops with an error. The
index then reads the net's wire again.

Antenna check
~~~~~~~~~~~~~

Second cuts add cut and metal area, which the antenna rules count. After the
search, OpenROAD's antenna checker runs on every net with a standing record. More
than 500 nets are checked in one run of ``check_antennas`` on the whole block,
whose report lists the failing nets, because each ``check_antennas -net`` call
costs about as much as walking the whole block (13 ms a call on the L2, whose via
stage spent 1,046 s on this check in release 2.0). Fewer nets are checked one by
one. The two give the
same verdicts (3,275 nets of the L2 start compared, every failing net among
them). The records of each failing net are undone, the latest first, and the
net is checked again. A net that still fails failed before the stage, so its
records are applied again in their order; on a net that now passes they stay
undone (reason ``antenna``), and the judge forgets them.

Stage end
~~~~~~~~~

``context.timing.stage_end("vias")`` then extracts and times the block in full.
Every suspect that belongs to this stage is undone together with the records
that depend on it, and the judge forgets them. This repeats until no suspect of
this stage is left. Suspects still standing after three passes stop the stage
with an error.


Neighbour reroutes
------------------

A via whose cheapest variant meets another net's wire or via (reason
``spacing``, ``short`` or ``cut_spacing``) can often be doubled once that wire
has moved. After the search the stage plans a pair for each such via with the
blocking wires taken away, routes the blocking nets again with the pairs drawn
in, and then runs the ordinary search over the vias of every net involved
(module ``trefoil/stages/vias_neighbours.py``). The pass runs before the
antenna check and the stage end, so both cover its records. It runs only when
``vias.neighbour_reroute`` is set, and it is off by default: on the full core it
raised the stage's share by about one point, and closing then undid all of it
(see Limits).

Movable nets
~~~~~~~~~~~~

Only nets of signal type ``SIGNAL`` with a routed wire are moved. Dont-touch nets
are never moved, and neither is a net on a clock path or a generated clock's
source path in any scene (the judge's ``clock_nets``), because a detour there
shifts the skew that clock tree synthesis balanced. Nets that the antenna stage
rerouted, jumped or gave a diode keep the wires it chose, because a reroute over
the whole layer range would undo a layer jump. A net that owns one of the blocked
vias is not moved in the same call, since it is held in place while its pair is
routed around.

Planning
~~~~~~~~

Inside a checkpoint of the shape index, the wires and vias of every movable net
within 1.2 um of a blocked via are taken out, which covers every placement of
both families. The search then runs over the blocked vias alone, with each
round's winners entered into the index, and the index is rolled back. The
blockers of a planned pair are the removed nets with a shape within the widest
spacing that can apply to the pair's new metal (`Spacing`_) or within the cut
spacing of its cuts. The spacing is the widest one, so a net can be named that
the exact rule would pass, and it is then moved as well. Pairs with more than two
blocker nets are dropped.

Batches
~~~~~~~

Pairs are taken in priority order until their blocker nets reach
``vias.neighbour_nets_per_call`` (800) for one router call. A pair waits when one of its blockers owns a pair already in the
batch, or when its own net is a blocker of the batch. At most ``vias.neighbour_calls`` (3) calls are
made in a stage, and the plan is made again before each, since the router moves
nets nobody asked for. A net asked for by an earlier call is not asked for again,
and the vias of nets that an earlier call moved leave the plan, because the search
after that call has already screened their new vias.

Routing
~~~~~~~

The pairs of a batch are drawn into their nets' wires in the database, the
blocking nets are rerouted by ``routing.route`` (global and detailed routing in a
router process of its own, on a copy of the database, within the block's signal
layers), and the pairs are then taken out again, so the held nets return exactly
to their wires. The held nets are passed to the router as ``fixed`` and are
treated like dont-touch nets for that call, that is, marked, compared afterwards
and restored where the router redrew them. The router sees each pair as metal of
another net and routes the blocking nets around it.

The call is undone, and its vias stay single, when one of these holds:

.. list-table::
   :header-rows: 1

   * - condition
     - check
   * - the router moved a dont-touch net or a held net
     - the digests of the nets' wires
   * - the router left a net unrouted
     - the router's own report
   * - the router left more markers than before the first call
     - the router's DRC report after the call, against ``drt::check_drc`` on the
       block before the first call, which runs only when a call reports
       markers
   * - a moved net breaks an antenna rule that it met before, and its old wire
       cannot be put back (below)
     - ``check_antennas -net`` on every moved net; the blocking nets are checked
       before the call, and any other moved net that fails is checked again with
       the call undone, then the call is redone

A moved net that breaks an antenna rule gets its old wire back, and so does every
other moved net whose new wire or via comes within the widest narrow-wire spacing
of an old wire put back (0.22 um on Metal1, 0.24 um on Metal2 to Metal5, the
adjacent-cut reach of 0.311 um on cuts), until no new shape comes that close.
Every other shape is where it was when the old wires were legal together, so the
block stays legal. The vias these nets blocked then stay single in the search
that follows. Where the put-back would take more than half of the moved nets, the
call is undone instead. A net that a call leaves in antenna violation is not moved
again. When the call is undone for it, the pairs that it blocked are given up and
the other pairs of the batch are planned again for the next call, and where only
nets moved unasked fail, the whole batch is given up.

Records and timing
~~~~~~~~~~~~~~~~~~

Every net that a kept call moved is held in one ``reroute`` record of this stage,
which is timed on its own by the timing judge in every scene before any second
cut is added. A refused reroute is undone (reason ``timing``). The record's
editor is the antenna stage's ``reroute`` editor, so it replays and undoes in the
same way.

.. list-table::
   :header-rows: 1

   * - field
     - ``reroute`` of the via stage
   * - ``objects``
     - ``nets``: the blocking nets that were asked for, and ``vias``: the
       planned vias as [net, cut layer, x, y]
   * - ``expect``
     - ``wires``: the digest of each moved net's wire before the call
   * - ``after``
     - ``wires``: each moved net's new wire (items, digest, block via
       definitions)
   * - ``nets``
     - every net the call moved, asked for or not
   * - ``affected_nets``
     - the moved nets and every net with a wire or via within the coupling reach
       of their old or new wires, on any routing layer (the antenna stage's rule)
   * - ``depends_on``
     - every applied record that lists a moved net in ``nets`` or in
       ``after.wires``, whose edits the digests hold

After the reroute, the search runs over the batch's planned vias and over every
single via on the moved nets, since the router draws single cuts. These become
ordinary ``via_swap`` and ``via_redraw`` records, and each depends on the reroute
record as well. If none of the planned vias is doubled, the reroute is undone
together with the records that depend on it.

Records of this stage on a moved net that were made before the reroute stay
applied, because the reroute's digests hold their edits and a replay must apply
them first. Their vias are no longer in the block. They are left out of the
antenna check and of ``swaps.applied``, and counted as
``swaps.replaced_by_reroute``. Undoing one of them undoes the reroute first, and
with it the records that depend on the reroute.

The windowed DRC of closing covers the moved nets, since its windows are drawn
around every segment of the wires in a record's ``after``.


Change records
--------------

.. list-table::
   :header-rows: 1

   * - field
     - ``via_swap``
     - ``via_redraw``
   * - ``objects``
     - ``net``, ``layer`` (the cut layer), ``point`` [x, y] in database units
     - the same and ``via``, the single-cut master
   * - ``expect``
     - ``net``, ``via`` (the single-cut master) and ``point``
     - ``wires``: the net's wire digest before the redraw
   * - ``after``
     - ``via`` (the new master), ``cuts`` (2), ``params`` and, where the
       rectangles are a kit via's, ``shapes_of`` with its name
     - the same and ``wires``: the net's wire after the redraw (items, digest,
       and the definitions of its block vias)
   * - ``nets``
     - the net
     - the net
   * - ``affected_nets``
     - the net and its coupling neighbours (`Coupling neighbours`_)
     - the same
   * - ``depends_on``
     - every applied record of an earlier stage that lists the net in its
       ``nets``, since the swap stands on the wire they left
     - the same and every record of this stage standing on the net when it was
       made, whose edits its wire digest holds

``params`` holds ``cut``, ``bottom``, ``top``, ``rule`` (the via rule),
``cut_size``, ``cut_spacing``, ``rows``, ``columns``, ``origin``,
``bottom_enclosure``, ``bottom_offset``, ``top_enclosure`` and ``top_offset`` as
in ``dbViaParams``. A wire is written as ``block.wire_items`` gives it, and its
digest is the first 16 hex digits of the SHA-256 of that list in canonical JSON.

Coupling neighbours
~~~~~~~~~~~~~~~~~~~

The timing judge reads into its workers the nets whose extracted sections
changed, and gives each to the records that name it in ``nets`` or
``affected_nets``. A swap changes the sections of far more nets than those beside
the new metal. OpenRCX numbers the nodes of a net's reduced network afresh when a
via's resistance changes, so the net's node at the far end of every one of its
couplings can get a new name while the coupling keeps its value. On the unit
tests' block (neighbour case) the swap of the Via2 at the west end of the Metal3
run of net ``mid`` renames the node ``mid:10`` to ``mid:9``, and the section of net
``side``, which runs beside the east end about 14 um away, changes in that name
alone. Every net that couples to the record's net, wherever along it, must
therefore be named.

A record's ``affected_nets`` holds its net and every net with a wire or via that
faces a shape of the net on the same routing layer within the layer's coupling
reach. The shapes of the net are its wire in the shape index and the new metal of
every record of the batch on the net, so all records of a net in one batch name
the same nets. Two shapes face each other when their projections overlap along
x or along y, and the gap across is then measured. The reach is the antenna
stage's, the larger of the layer's largest table spacing and ten pitches (4.2 um
on Metal1, Metal3 and Metal5, 4.8 um on Metal2 and Metal4, 22.8 um on TopMetal1
and 40 um on TopMetal2). Pins, special nets and fill are not counted. OpenRCX
writes couplings between the wires of signal nets only, and the measurements
below found no partner that a pin alone would have caught.

``tools/probes/timing/via_neighbours.py`` measures the rule on a block. It
compares the coupling partners of sampled nets in one extraction with the nets
that the rule finds, then applies a batch of swaps on randomly chosen single vias
as the stage applies them, extracts again and counts the changed sections that no
record names. The probe fails when a partner or a changed section is missed. On
the start block of core-small it gave the following.

.. list-table::
   :header-rows: 1

   * - measure
     - value
   * - nets sampled, coupling partners in the extraction
     - 1,500 nets, 16,827 partners (11.2 a net)
   * - partners the rule misses
     - 0
   * - nets the rule names, a net
     - 36.2
   * - batch of swaps, nets with records, changed sections
     - 2,641 records on 2,363 nets, 10,212 sections
   * - changed sections of other nets, of which only node names differ
     - 7,849, of which 7,277
   * - named nets whose section did not change
     - 8,909 of 19,121 named
   * - changed sections named by no record
     - 0

With half the reach (``--reach-scale 0.5``) the probe missed partners, left 102
changed sections of a batch of 454 records unnamed, and failed. In a separate
sample of 1,500 nets every coupling partner had a facing shape on a common layer
within the reach, and none was coupled across layers alone. Counting every shape
on the same layer within the reach, facing or not, named 45.8 nets a net, and
counting every shape on any layer within the lower layer's reach, as the antenna
stage does, named about 81, and neither found a partner that the rule misses.

The rule names about twice as many nets as change. Each record names about 37
nets, but a batch spreads over the whole block, so the union over a batch is
almost every net. For 12,000 nets sampled from the 19,903 signal nets with vias
of core-small the union was 19,895 nets, found in 7.7 s. The judge puts a net's
earlier section back only when every record that names it is hidden, so the
wider the rule, the more records a hidden net waits for. The judge also takes a
record's ``timing`` deltas over all the nets it names, so they show the worst
slack change among the neighbours as well as on the record's own net.

Replay and undo
~~~~~~~~~~~~~~~

The stage registers two editors, ``via_swap`` and ``via_redraw``, so that
``trefoil replay`` and ``finish --replay`` can apply and undo both kinds of
record. They share one apply path. A record is applied in the steps below, and
the first that fails rejects it with the reason shown.

1. No record in its ``depends_on`` has failed or been rejected (``depends on
   rejected ID``).
2. The net exists (``net missing``), and a via of the single-cut master stands at
   the point on the net's wire (``via moved``). The master is ``expect.via`` for a
   swap and ``objects.via`` for a redraw.
3. For a redraw, the block vias that the recorded wire uses are created from
   ``after.wires`` where the block lacks them. A via of the same name that the
   block already holds must have the recorded definition (``illegal: via NAME
   differs from the record``).
4. The new via is created from ``params`` unless the block already holds a via of
   that name, which must then have the same parameters (``via NAME exists with
   other parameters``). A record without ``params`` names a technology via,
   which must exist. The new via must have two cuts on the old via's cut layer.
   Both failures give ``unsupported via NAME``.
5. The new via passes the legality screen against the current index (``illegal:``
   and the rule, for example ``illegal: V2.b`` or ``illegal: metal notch``).
6. For a redraw, the net's wire must have the digest in ``expect.wires`` once the
   swaps before it on the net are written (``wire changed: NET``). The via is then
   replaced, and the wire must have the digest in ``after.wires``, or the redraw
   is taken back (``wire changed: NET does not rebuild to its record``).

A swap needs no digest, because it changes one via of the wire and the via's
master and point are its expectation. A redraw's digest also covers the records
of this stage that stood on the net when it was made, which is why it depends on
them. Undo is the same for both kinds. The new via at the point is replaced by
the single-cut master again, and the rest of the wire is left as it is. Both
editors update the index in place, replacing the old via's shapes by the new
ones, instead of reading the net's wire again.

Both editors belong to the editor group ``vias``. Records applied through
``base.apply_in_order`` reach them in runs of consecutive via records
(``Editor.apply_group``), where ``base.apply_record`` hands them one at a time.
Each net's wire is then decoded once for the expectations, and the run is
screened in one vectorized pass. A record that an earlier record of the run could
affect (new metal within the largest spacing that the two widths can need, new
cuts within the adjacent-cut reach of the other's cuts or of a cut that both
reach) or that the pass blocks is screened again on its own, in order, with the
earlier records in the index. Every record so gets the outcome it would have had
alone. The swaps of a net are written in one pass over its wire and each redraw
on its own, after its digest is checked.


Via resistance
--------------

The judge sets each cut layer's resistance to the technology LEF's value before
OpenRCX runs (20 ohm a cut on Via1 to Via4). OpenRCX then takes a technology
via's resistance from the via's own ``RESISTANCE`` statement, which is 20 ohm for
the kit's single and double vias alike, and divides the cut layer's resistance by
the number of cuts for a block via. The stage therefore never draws a kit via.

One via of each kind was swapped on 12 nets for each of Via1 to Via4 of the
core-small prototype, and the block was extracted as the judge extracts it
(``trefoil/extract.py``).

.. list-table::
   :header-rows: 1

   * - via drawn
     - change of net resistance, every net
   * - kit double via (``ViaN_DC1B``)
     - 0
   * - block via from parameters, no via rule
     - -10.0 ohm
   * - block via from parameters, with the via rule
     - -10.0 ohm
   * - block via with the cut array moved off the via point
     - -10.0 ohm
   * - each of the above after writing DEF and reading it back
     - the same; the via without a rule comes back as bare rectangles and
       still gives -10.0 ohm

The same check was made on every net of the stage's run on the core-small
prototype and on core-small (there with the version before the joint rule): the
block was extracted before and after the stage, and each net's change of total
resistance was compared with -10 ohm for every record on it (half of the cut
layer's 20 ohm on Via1 to Via4).

.. list-table::
   :header-rows: 1

   * - block
     - nets with records
     - change exactly -10 ohm a record
     - other
   * - core-small prototype
     - 6,657
     - 6,625
     - 32, within 1.2 ohm
   * - core-small
     - 19,882
     - 19,748
     - 134, within 2.5 ohm

The nets that differ all branch, and OpenRCX's reduction of the branches then
places its nodes elsewhere, which moves the sum of the net's resistors by a
little. Every swap and redraw of both runs is a block via, and none is a kit via;
two of the prototype's repeat a kit via's shapes.


Leftovers
---------

Every single-cut via that the stage does not double is left with one blocker and
a sentence naming the cheapest variant, what it met, and how many variants were
tried.

.. list-table::
   :header-rows: 1

   * - reason of the cheapest variant
     - blocker
   * - ``spacing``, ``short``, ``cut_spacing``
     - ``neighbor``
   * - ``pin``
     - ``pin``
   * - ``macro``
     - ``macro``
   * - ``notch``, ``cover``, ``die``, ``adjacent_cuts``, no legal kit or
       generated variant (``enclosure``), undone for antenna
     - ``rule``
   * - refused by the judge, undone with a refused record, or undone at the stage
       end
     - ``timing``
   * - a via whose batch of `Neighbour reroutes`_ failed, with the reason
       appended to the detail
     - ``neighbor``
   * - dont-touch net
     - ``dont_touch``


Figures
-------

``census`` (for ``trefoil check``) runs the whole search as a dry run on the
index, with every winner entered into the index in place of the old via and the
index rolled back at the end. ``run`` returns the figures of the stage.

.. list-table::
   :header-rows: 1

   * - key
     - census
     - run
   * - ``vias``, ``single``, ``multi``, ``multi_pct``
     - signal and clock vias at the start
     - in ``start`` and ``end``
   * - ``by_layer``
     - vias, single, multi and doublable by cut layer
     - in ``start`` and ``end``
   * - ``by_master``
     - vias, single and doublable by via master
     - in ``end``
   * - ``single_at_pins``
     - single vias on a cell pin, and how many can be doubled, by
       ``master/pin``
     -
   * - ``doublable``, ``by_redraw``, ``reachable_pct``
     - single vias the dry run doubles, how many of them by a redraw, and the
       double-cut share it reaches
     -
   * - ``dont_touch_single``, ``blocked_by``, ``kit_vias_screened_out``
     - single vias on dont-touch nets, open vias by reason, kit vias that fail
       the enclosure screen with the rule
     -
   * - ``swaps``
     -
     - applied (swaps and redraws), refused by timing, undone for antenna, undone
       at the stage end, generated, redraws, and ``replaced_by_reroute``
       (records whose via a later reroute of the stage took away)
   * - ``neighbours``
     -
     - `Neighbour reroutes`_: vias blocked by another net's wire (``blocked``),
       those with a planned pair in the first plan (``planned``), router calls,
       kept calls (``batches_kept``), planned vias sent to the router
       (``targets``) and doubled after it (``targets_doubled``), nets moved,
       single vias on moved nets (``new_single``) and doubled (``new_doubled``),
       nets given their old wires for antenna (``put_back``), reroute records
       still applied at the end (``reroutes_kept``, ``moved_nets_kept``), the
       failed calls with their reason, and the seconds of planning, of the router
       and of its check
   * - ``leftovers``, ``leftovers_by_layer``
     -
     - single vias left, by blocker, and by cut layer and blocker
   * - ``reroute_seconds``, ``seconds_without_router``
     -
     - router time of the stage, and the stage's time without it and without
       the router's check
   * - ``target_pct``
     -
     - ``vias.double_cut_target_pct`` from the settings
   * - ``rounds``, ``seconds``
     - rounds and run time
     - rounds and run time of each part


Shape index
-----------

``trefoil/shapes.py`` holds the block's shapes for every stage. Each layer keeps
arrays of rectangles with an owner, a kind and an item, and a tile grid of
2 um tiles for box queries. Shapes added after the last grid build are kept in a
table of tiles for queries of up to 16 boxes, and searched directly or through a
second grid for larger ones; the full grid is rebuilt once they exceed an eighth
of the layer. Each pair of a query and a shape is reported once, in the tile that
holds the lower left corner of their common part. Removed shapes are marked
dead. The owner is a net (wires, vias, connected pins, terminal pins, special
wires), an instance (obstructions, unconnected pins, the cell outline on the
pseudo-layer ``@cells``), the block's blockages or its fill.

.. list-table::
   :header-rows: 1

   * - call
     - result
   * - ``ShapeIndex.build(block)``, ``index_for(context)``
     - the index of a block, built once per context (``context.shapes``)
   * - ``join(layer, boxes, halo)``
     - every pair (query, shape) of a live shape touching a query box grown by
       ``halo``
   * - ``query(layer, box, halo, kinds)``
     - the shapes touching one box
   * - ``shapes(layer, ids)``
     - rectangles, owners, kinds and items
   * - ``add``, ``remove``, ``replace``, ``refresh_net(net)``
     - edits; ``replace`` swaps given shapes of an owner for new ones,
       ``refresh_net`` reads a net's wire again after it changed
   * - ``add_instance(inst)``, ``remove_instance(name)``
     - an instance's outline, obstructions and pins, for placed or removed cells
   * - ``checkpoint``, ``rollback``, ``commit``
     - a dry run that leaves the index as it was
   * - ``region(layer, box, kinds)``
     - the shapes as a KLayout region
   * - ``decode_wire(net)``, ``encode_wire(net, ops)``
     - a wire as a list of opcodes, each with the point and layer it leaves,
       and back

Wires are read with odb's path walker, which leaves out rectangle patches
(``RECT`` opcodes), so these are decoded from the wire's own data.


Results on the test blocks
--------------------------

The stage was run on three routed blocks with a stand-in judge that accepts
every change, so no record was refused for timing and the stage end found no
suspect. The blocks were gcd (the flow's example), the core-small prototype and
the core-small block, whose signal vias are all single-cut at the start. The runs
used one core on a shared machine with a load of about 10 on 15 cores, so the
times are upper bounds and vary by up to a factor of two between runs.

The double-cut share on the prototype after each step of the work:

.. list-table::
   :header-rows: 1

   * - version
     - share
     - Via1
     - Via2
     - Via3
     - Via4
     - redraws
     - census
   * - second cut beside the router's cut, metal grown from the old via, kit
       vias first
     - 77.81 %
     - 63.8 %
     - 91.2 %
     - 88.7 %
     - 87.1 %
     - 0
     - 45 s (run)
   * - with the pair's own rectangles and the line family's redraws
     - 81.97 %
     - 72.2 %
     - 91.6 %
     - 88.9 %
     - 87.2 %
     - 1,450
     - 43 to 58 s
   * - with the offset family, eight offsets across, four lower rectangles
     - 87.15 %
     - 81.9 %
     - 93.0 %
     - 88.7 %
     - 87.9 %
     - 3,283
     - 120 to 190 s
   * - with six offsets across and two lower rectangles
     - 86.41 %
     - 81.4 %
     - 91.8 %
     - 88.7 %
     - 87.2 %
     - 3,019
     - 56 s
   * - with the joint rule against NS Metal, as described here
     - 86.20 %
     - 81.1 %
     - 91.7 %
     - 88.6 %
     - 87.2 %
     - 2,982
     - 51 s

Dropping two offsets and the grown lower rectangles gave up 0.74 points of share
for half the screening time, so that a block of 250,000 vias stays near the
stage's time. The joint rule was added after the router's check found four NS
Metal markers on core-small, where a new via's Metal2 met the Metal2 of a via of
the same net in a strip 0.065 to 0.14 um wide; it gives up another 0.21 points.

.. list-table::
   :header-rows: 1

   * - block
     - signal vias
     - doubled
     - share
     - Via1
     - Via2
     - Via3
     - Via4
     - redraws
     - census
     - run
   * - gcd
     - 2,127
     - 1,763
     - 82.89 %
     - 74.4 %
     - 93.7 %
     - 100 %
     - 100 %
     - 207
     - 3.6 s
     - 4.3 s
   * - core-small prototype
     - 35,694
     - 30,769
     - 86.20 %
     - 81.1 %
     - 91.7 %
     - 88.6 %
     - 87.2 %
     - 2,982
     - 51 s
     - 76 s
   * - core-small
     - 125,124
     - 108,265
     - 86.53 %
     - 82.8 %
     - 89.7 %
     - 91.3 %
     - 88.1 %
     - 14,080
     - 343 s
     - 415 s

gcd reached 74.7 % before this work. The census time on core-small was taken on
the version before the joint rule. Of the 415 s of the run on core-small, 94 s
went to ``check_antennas -net`` on each net with records (25 records were undone
there) and 315 s to the search and the wire edits.

Single vias left, by blocker:

.. list-table::
   :header-rows: 1

   * - block
     - neighbor
     - pin
     - rule
     - macro
     - dont_touch
   * - gcd
     - 218
     - 137
     - 9
     - 0
     - 0
   * - core-small prototype, before this work
     - 4,613
     - 3,061
     - 229
     - 5
     - 14
   * - core-small prototype
     - 3,087
     - 1,566
     - 253
     - 5
     - 14
   * - core-small
     - 9,986
     - 5,218
     - 1,639
     - 1
     - 15

On the prototype, with the version before the joint rule (86.44 %), every via
left was screened again over both families against the finished index, and
sorted by which parts have a legal place anywhere:

.. list-table::
   :header-rows: 1

   * - class
     - Via1 (pins)
     - Via2 to Via4 (wires)
   * - lower metal blocked in every placement
     - 1,366
     - 6
   * - upper metal blocked in every placement
     - 1
     - 6
   * - lower and upper metal fit, but only in different placements
     - 1,656
     - 1,660
   * - cuts blocked where both metals fit
     - 65
     - 4
   * - legal now, lost to a neighbour's new via
     - 63
     - 12

The router's check (``drt::check_drc``) found no marker on gcd, the prototype
and core-small after the stage, and none on the hand-made cases. The version
before the joint rule had four NS Metal markers on core-small. The kit's deck
without FEOL and density rules found the same 17 pSD.b markers on the prototype
before and after the stage. The deck was not run on core-small.

A replay of the stage's change list on a fresh copy of the start applied every
record, gave the finished block net for net, and its undo gave the start back,
on both core-small blocks. Applied one record at a time the prototype's records
took 5.7 ms each. Applied in runs (``base.apply_in_order``) they took 1.3 to
2.0 ms each on the prototype, where about a quarter of them were screened again
on their own, and 1.7 ms each on core-small (108,784 records of the version
before the joint rule in 184 s).

Replay hands the editor one record at a time. For a single record the legality
screen runs in plain Python against the same shapes as the batch screen, and passes
only what the batch screen would pass. A record it cannot pass (a failed check or an
exact diagonal tie) goes to the batch screen, which gives the reason, so the reasons
are the same. Each net's decoded wire is kept and reused while the net's stored wire
entries are unchanged. With these, the replay of core-small's 108,245 via records
took 81 s against about 450 s, and ``trefoil replay`` as a whole 2.4 minutes against
8.5, with the same outcome for every record and the same block digest. On a list
with 5,073 planted rejections the outcomes and reasons were the same too
(``tools/probes/geometry/vias/replay_vias.py``, whose ``--cross-check`` runs both
screens on every record: on core-small none passed a record that the batch screen
blocked, and 288 went to the batch screen). The single-record screen repeats the
batch screen's rules, so a change to one must be made in both. ``test_vias``
runs both screens on 63,735 variants over 41 placed cases around a via (cut and
adjacent-cut spacing, metal spacing, a pin, a macro and the die edge) and finds
them equal.

With the timing judge
~~~~~~~~~~~~~~~~~~~~~

The stage was run alone on core-small with the timing judge (``trefoil finish
--stages vias``, two workers of two threads), once with the earlier neighbour
rule (every net with a wire, via or pin within one pitch of the new metal) and
once with the rule of `Coupling neighbours`_. Both runs applied 108,245 records
(14,118 redraws) in ten batches and reached a double-cut share of 86.51 %. The
judge refused none, 25 were undone for the antenna rule, and the stage end found
no suspect. The judge logs the changed nets that no record names in each batch.

.. list-table::
   :header-rows: 1

   * - batch
     - records
     - changed nets named by no record, earlier rule
     - with coupling neighbours
   * - 1
     - 10,200
     - 4,305
     - 0
   * - 2 to 5
     - 20,000 each
     - 2,463, 2,809, 2,898, 3,029
     - 0
   * - 6 to 10
     - 5,099, 11,545, 1,310, 112, 4
     - 975, 3,144, 2,456, 439, 28
     - 0

With the coupling neighbours the stage took 811.6 s, of which the judge took
188.7 s over the ten batches against 137.1 s before, and the screen and the wire
edits, which include the neighbour search, 371.5 s against 352.8 s. The judge's
longer time is most likely the cost of about 37 nets a record, which was not
measured apart. The machine was shared, so the times vary between runs. The
earlier run's total time is not given, because a debug hook that wrote out the
unnamed nets ran inside its judge calls and stopped the run after the stage.


Hand-made cases
---------------

``tests/cases/vias/make_cases.py`` writes small blocks on the kit's LEF, each
with the via under test and what the stage must do with it, into
``cases.json``. The stage's result on each case was checked with the router's
check, and on ``rail_run``, ``flop_clock``, ``xnor_pin`` and ``shared_cut`` with
the kit's deck too. Neither found a marker.

.. list-table::
   :header-rows: 1

   * - case
     - situation
     - expected
   * - ``open``
     - nothing near the via
     - doubled
   * - ``crowded``
     - wires on both neighbouring tracks of Metal2 and Metal3
     - left, ``neighbor``
   * - ``east_free``
     - only the east side of Metal2 free, along the Metal3 wire
     - doubled toward east
   * - ``adjacent``
     - three Via2 in a row 0.29 um apart
     - the middle one left, the outer ones doubled
   * - ``rail_run``
     - a Via1 beside a Metal1 rail, where a swap east would make a run of over
       1 um at 0.185 um
     - redrawn a quarter pitch west
   * - ``die_edge``
     - a Via2 0.3 um from the die edge
     - doubled, not toward west
   * - ``dont_touch``
     - a dont-touch net
     - left, ``dont_touch``
   * - ``notch``
     - the net's own wire on the next track
     - doubled, not toward east
   * - ``flop_clock``
     - the CLK pin of ``sg13g2_dfrbp_1``
     - redrawn beside the router's cut (offset family)
   * - ``xnor_pin``
     - pin A of ``sg13g2_xnor2_1``
     - left
   * - ``shared_cut``
     - two single Via1 whose swaps south would each come 0.29 um from the
       upper cut of a double via
     - both doubled, not both toward south


Limits
------

The specification's 95 % is not reached. The stage doubles 86 to 87 % of the
signal vias of the core-small blocks and 83 % of gcd's, and every via left is
reported with what blocks it. What stays out of reach is the following.

- Via1 on cell pins whose Metal1 leaves no room for a pair anywhere around the
  pin. Two cuts with their enclosure need 0.62 um of Metal1. Pin A of
  ``sg13g2_xnor2_1`` lies 0.18 um from pin B and from an obstruction on all four
  sides, which leaves 0.38 um each way, and pin A of ``sg13g2_buf_1`` has
  0.615 um between two obstructions. On the prototype 432 vias on xnor2_1/A and
  265 on xnor2_1/B were left by the version before the joint rule.
- Via1 where the placements with room on Metal1 have none on Metal2, because the
  pair's Metal2 runs across its 0.48 um track into the wire on the next one, or
  the other way round.
- Via2 to Via4 where the same holds on the two routing layers: a pair along one
  layer's wire widens the other layer's metal across its track, into the wire on
  the next track (0.42 um on Metal3 and Metal5, 0.48 um on Metal2 and Metal4).

In the last two a second cut needs a neighbouring wire moved, which `Neighbour
reroutes`_ does where the wire belongs to a movable net. On the core, three calls
of 800 nets took the stage from 88.29 % to 89.35 % (Via2 from 90.7 % to 92.5 %).
The kit deck in closing then found seven new Metal2 and Metal3 spacing markers
near these changes and undid the three reroutes with every record that depends on
them, so the finished block kept 88.16 %. Even with every via blocked by another
net's wire doubled, the core would reach about 92 %, because the Via1 beside a
cell's own shapes and on crowded pins need a new piece of wire, such as a second
cut at the other end of a short jog, which was not built.
