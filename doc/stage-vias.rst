Redundant vias
==============

The via stage replaces single-cut vias on the wires of signal and clock nets by
two-cut vias at the same point. The first cut stays where the router put it and
a second cut is added one cut pitch away, so the net's wires and every other
net stay untouched. Each replacement passes a legality screen against the shape
index before it is applied, is timed by the timing judge in every scene, and is
written to the change list as a ``via_swap`` record. The stage runs after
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


Variants
--------

The variants of a candidate depend only on its via master and are built once
for each master. Each puts a second cut, of the same size as the first, one cut
pitch away toward east, west, north or south. The cut pitch is the cut width plus
the cut spacing of the layer (0.41 um on Via1 to Via4). A master whose cut is not
square at the layer's cut width has no variants, and its vias are left with the
blocker ``rule``.

Kit vias
    The technology LEF's two-cut vias of the same cut layer (``ViaN_DC1*`` and
    ``ViaN_DC2*``) whose cuts are the candidate's cut and the second cut. Each
    kit via is screened once against the deck's enclosure rules (see
    `Enclosure`_). ``Via1_DC2L`` fails V1.c, because its Metal1 encloses one cut
    by 0.005 um, and is never used.

Generated vias
    A block via made with odb's via generation (``dbVia`` with
    ``dbViaParams``): a 2 by 1 or 1 by 2 cut array, with one metal rectangle on
    each layer. Each metal rectangle is the old via's rectangle grown to enclose
    the second cut in one of two ways: the endcap enclosure at the far end and
    the minimum enclosure across, or the endcap enclosure across and the minimum
    enclosure at the far end. The two choices on the two layers give up to four
    generated variants for each direction. Enclosure and offset of a via
    parameter set describe a rectangle centred on the cut array, so a rectangle
    whose two sides sum to an odd number of grid steps is grown by one grid step
    (0.005 um) on its east or north side. A generated variant equal to a kit
    variant is dropped. Generated vias are named from their parameters
    (``tf_Via2_1x2_o205_0_b10_50_0_0_t50_5_0_0``: cut layer, rows by columns,
    array origin, bottom enclosure and offset, top enclosure and offset, with
    ``m`` for a minus sign).

A replacement that moves both cuts within a pin and redraws the stub
(``via_redraw``) is not built. The record kind exists in the change-list format,
but no editor is registered for it.

Order of the variants
~~~~~~~~~~~~~~~~~~~~~

The variants of each candidate are tried in order of the new metal they add:
the area of the new rectangles on both layers less the part already covered by
the old via or by one shape of the net's own metal (wire, via or pin) at the
via's point. A variant that runs along the net's wire therefore comes first. On
equal area, kit vias come before generated ones, and then the order is east,
west, north, south.


Legality screen
---------------

A variant is legal when every check below passes against the shape index, which
holds every wire, via, pin, obstruction, blockage, fill and special-net shape of
the block with its owner (see `Shape index`_). The checks are vectorized over
all candidates of a round. A failed check names a reason, the neighbour's owner
where there is one, and the distance found.

.. list-table::
   :header-rows: 1

   * - check
     - rule
     - reason
   * - new metal and cuts inside the die area
     - die edge
     - ``die``
   * - spacing from each new metal rectangle to every shape of another owner
     - the layer's LEF spacing table, by the wider width and the parallel run
       length (`Spacing`_); the net's non-default rule spacing where larger
     - ``spacing``, ``short``, ``pin``, ``macro``
   * - no gap below the spacing between a new rectangle and a shape of the same
       net that it does not touch, unless one shape of the net fills the gap
     - the same spacing, as a notch
     - ``notch``
   * - metal of the old via outside the new via lies on the net's own shapes
     - coverage
     - ``cover``
   * - spacing from the second cut to every cut on its layer
     - cut spacing (V1.b, Vn.b, TV1.b, TV2.b)
     - ``cut_spacing``
   * - adjacent cuts, for the second cut, the first cut and every cut within
       reach of the second cut
     - LEF ``SPACING ... ADJACENTCUTS``
     - ``adjacent_cuts``

A neighbour that is a pin of another net or of an unconnected instance pin gives
the reason ``pin``; a shape of a macro instance gives ``macro``; any other shape
of another owner gives ``spacing``, or ``short`` when it touches the new metal.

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

The technology LEF states no end-of-line, minimum-step or notch rule for these
layers, so none is checked beyond the spacing above.

Enclosure
~~~~~~~~~

A metal encloses a cut when every side of the cut has at least the minimum
enclosure and both sides in one direction have at least the endcap enclosure.
This is the deck's Vn.c and Vn.c1 for the lower metal and Mn.c and Mn.c1 for the
upper one. Generated variants meet it by construction and are checked once all
the same; kit vias are checked once per master.

Minimum area
~~~~~~~~~~~~

No area check is made. The new via's metal together with the net's shapes covers
the old via's metal (the coverage check), so the merged metal of the net only
grows, and a shape that met the minimum area (M1.d, Mn.d) still meets it.

Rule values
~~~~~~~~~~~

Cut sizes, cut spacing and enclosures come from the kit rule file, table
``via.<cut layer>``. Where the deck states no endcap rule (TopVia1, TopVia2) the
minimum enclosure serves as the endcap. The adjacent-cut rule and the metal
spacing tables come from the technology LEF in the database. odb's Python
binding cannot return the adjacent-cut rule, so the stage writes the technology
out as LEF once and reads the ``SPACING ... ADJACENTCUTS`` lines back.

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
   * - adjacent cuts (LEF)
     - 3 cuts within 0.311 um need 0.29 um
     - 3 cuts within 0.311 um need 0.29 um
     - none
     - none

A cut counts toward the adjacent-cut rule when it is a via or special-net cut
closer than the rule's reach (0.311 um). A cut with three or more such
neighbours needs the rule's spacing (0.29 um) to each of them. The pair's own cuts are
0.22 um apart, so the second cut may have at most one neighbour besides the
first, and the first at most one besides the second.


Rounds
------

The search runs in rounds over the open candidates. In each round the current
variant of every open candidate is screened. The candidates that pass are
checked against each other: two new metal rectangles on one layer closer than
their spacing, or a new cut within the adjacent-cut reach of another
candidate's new or old cut, clash. Of two clashing candidates the one of lower
priority is deferred and tries the same variant again in the next round. The
others win, are applied, and enter the index before the next round. A blocked
candidate moves on to its next variant, and one without variants left is
reported with the reason of its first variant.

Priority follows the timing judge's criticality: candidates on the nets with the
least setup slack come first, then by net name and point.


Applying and timing
-------------------

The winners of a round are applied in batches of 20,000. The records of a batch
are added to the change list, the vias are swapped net by net, and the batch is
handed to ``context.timing.try_changes``. A record that the judge refuses is
undone and reported with the blocker ``timing``; its ``timing`` field holds the
judge's deltas either way.

A swap rewrites the net's wire: the wire is decoded, the via opcode at the point
is given the new master, and the wire is encoded again with junction ids mapped
to the new encoding. The rewritten wire must decode to the same opcodes as
before except the swapped vias, or the stage stops with an error. The index then
reads the net's wire again.

Antenna check
~~~~~~~~~~~~~

Second cuts add cut and metal area, which the antenna rules count. After the
search, OpenROAD's ``check_antennas -net`` runs on every net with a standing
swap. The swaps of each failing net are undone and the net is checked again. A
net that still fails failed before the stage, so its swaps are applied again; on
a net that now passes the swaps stay undone (reason ``antenna``), and the judge
forgets them.

Stage end
~~~~~~~~~

``context.timing.stage_end("vias")`` then extracts and times the block in full.
Every suspect that belongs to this stage is undone together with the records
that depend on it, and the judge forgets them. This repeats until no suspect of
this stage is left. Suspects still standing after three passes stop the stage
with an error.


Change records
--------------

.. list-table::
   :header-rows: 1

   * - field
     - content
   * - ``kind``
     - ``via_swap``
   * - ``objects``
     - ``net``, ``layer`` (the cut layer), ``point`` [x, y] in database units
   * - ``expect``
     - ``net``, ``via`` (the single-cut master) and ``point``
   * - ``after``
     - ``via`` (the new master), ``cuts`` (2), and for a generated via its
       ``params``: ``cut``, ``bottom``, ``top``, ``cut_size``, ``cut_spacing``,
       ``rows``, ``columns``, ``origin``, ``bottom_enclosure``,
       ``bottom_offset``, ``top_enclosure``, ``top_offset`` as in
       ``dbViaParams``
   * - ``nets``
     - the net
   * - ``affected_nets``
     - the net and every other net with a wire, via or pin within one routing
       pitch of the new metal
   * - ``depends_on``
     - every applied record of an earlier stage that lists the net in its
       ``nets``, since the swap stands on the wire they left

Replay and undo
~~~~~~~~~~~~~~~

The ``via_swap`` editor applies a record when the net exists (else ``net
missing``) and a via of the expected master stands at the point on the net's
wire (else ``via moved``). A generated via is created from ``params`` unless the
block already holds a via of that name, which must then have the same
parameters. The new via passes the legality screen against the current index,
else the record is rejected with ``illegal:`` and the rule (for example
``illegal: V2.b``). Undo puts the old master back at the point.


Leftovers
---------

Every single-cut via that the stage does not double is left with one blocker and
a sentence naming the variant that came first in its order, what it met, and how
many variants were tried.

.. list-table::
   :header-rows: 1

   * - reason of the first variant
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
   * - refused by the judge, or undone at the stage end
     - ``timing``
   * - dont-touch net
     - ``dont_touch``


Figures
-------

``census`` (for ``trefoil check``) runs the whole search as a dry run on the
index, with every winner entered into the index and the index rolled back at the
end. ``run`` returns the figures of the stage.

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
   * - ``doublable``, ``reachable_pct``
     - single vias the dry run doubles, and the double-cut share it reaches
     -
   * - ``dont_touch_single``, ``blocked_by``, ``kit_vias_screened_out``
     - single vias on dont-touch nets, open vias by reason, kit vias that fail
       the enclosure screen with the rule
     -
   * - ``swaps``
     -
     - applied, refused by timing, undone for antenna, undone at the stage end,
       generated
   * - ``leftovers``
     -
     - single vias left, by blocker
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
2 um tiles for box queries. Shapes added after the last grid build are searched
directly while few and through a second grid otherwise; removed shapes are
marked dead. The owner is a net (wires, vias, connected pins, terminal pins,
special wires), an instance (obstructions, unconnected pins, the cell outline on
the pseudo-layer ``@cells``), the block's blockages or its fill.

.. list-table::
   :header-rows: 1

   * - call
     - result
   * - ``ShapeIndex.build(block)``, ``index_for(context)``
     - the index of a block, built once per context
   * - ``join(layer, boxes, halo)``
     - every pair (query, shape) of a live shape touching a query box grown by
       ``halo``
   * - ``query(layer, box, halo, kinds)``
     - the shapes touching one box
   * - ``shapes(layer, ids)``
     - rectangles, owners, kinds and items
   * - ``add``, ``remove``, ``refresh_net(net)``
     - edits; ``refresh_net`` reads a net's wire again after it changed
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


Limits
------

Most single vias that stay are Via1 on standard-cell pins. The pins of the
small cells are shorter than a two-cut pair with its enclosure (0.62 um by
0.21 um at least), so the second cut needs Metal1 outside the pin, where the
cell's obstructions and the neighbouring pins leave no room. On the routed gcd
block, 469 of the 530 Via1 left on pins sit on a pin rectangle too small for
both cuts. A double-cut share of 95% cannot be reached there by via swaps alone.

OpenRCX gives a generated block via 1 ohm in this OpenROAD build, and a kit
two-cut via the 20 ohm that the technology LEF states for it, the same as a
single cut. Neither is half the single cut's resistance.
