Geometry and rule facts
=======================

This section records how the checkers, the router and the kit's decks behave on IHP SG13G2
layouts, as measured on small routed blocks, and what the tool must do about each behaviour.
The figures that the tool reads are in the kit rule file (``trefoil/kit/sg13g2.rules.toml``,
described beside it). The probes that produced every number here are in
``tools/probes/geometry`` and ``run_all.sh`` there repeats them. The run itself is recorded in
``runs/facts-geometry.md``.

Three blocks were measured. gcd is the flow's own example design taken to its final stage with
both antenna repair steps and density fill switched off (186 x 186 um, 430 nets). The SRAM
block holds one RM_IHPSG13_1P_256x32_c2_bm_bist with 16 data inputs wired straight from block
ports and the rest from registers, with every port on the bottom edge (600 x 520 um). The hand
block places sg13g2_inv_1 gates at set distances (50 to 400 um) from block ports and from
driving inverters, and carries one hand-drawn net whose 275 um Metal2 run on the gate side is
joined to its driver only through Metal3 (520 x 520 um).

Antenna checking
----------------

Two checkers judge antennas at sign-off: OpenROAD's ``check_antennas`` under the technology
LEF, and the SG13G2 KLayout antenna deck (7.1 Antenna Rules). Their rules differ as follows.

============================= ================================================ ===========================================
item                          technology LEF (check_antennas)                  antenna deck
============================= ================================================ ===========================================
metal, no diffusion           cumulative ratio 200 on each layer (no partial)   Ant.b, cumulative Metal1 to TopMetal2, 200
metal, with diffusion         limit rises with diffusion area, 3200 at          Ant.e, 20000
                              0.16 um2 to 2,000,000 at 100 um2
cuts, no diffusion            each cut layer alone, partial ratio 20            Ant.d, cumulative Via1 to TopVia2, 20
cuts, with diffusion          80 at 0.16 um2 to 50,000 at 100 um2               Ant.f, 500
diffusion that counts         the ANTENNADIFFAREA of pins connected on the      any source or drain diffusion over
                              layers up to the one checked                      0.16 um2 anywhere on the finished net
contact, gate poly            Cont cumulative 30                                Ant.c 20, Ant.a 200
metal that counts             routed wires and vias only                        all drawn metal of the net, cell and
                                                                                macro metal included
============================= ================================================ ===========================================

The LEF declares ANTENNAMODEL OXIDE1 once, on Cont, and every layer's rules belong to that
model. It gives no area factors and no side-area rules, so check_antennas prints side-area
ratios against a required value of 0 and does not judge them.

Both checkers flagged exactly the same nets on gcd (none), on the SRAM block (34 nets, every
one from a block input into a register or macro pin, the macro inputs with about 300 um of
Metal2), and
on the hand block's nets that start at block inputs (four, at 250 um and more). Their ratios
agree within the metal that the deck counts in addition. For a net into sg13g2_inv_1 the deck
reads 0.51 higher (the cell's own Metal1 over a gate area of 0.2418 um2). For a net into an
A_DIN pin of the SRAM the deck reads 10.65 higher, against an ANTENNAMAXAREACAR of 9.84 in the
macro's LEF.

The checkers part on a net whose driver joins only through a higher metal. On the hand block's
net ``late``, check_antennas reports a cumulative ratio of 228.0 on Metal2 against 200 and the
stricter copy of the deck 228.4 (Ant.b_Metal2), while the kit's deck passes it, since it counts
the driver's diffusion that Metal3 joins later. The stricter copy is the one that the sign-off
tool's notes on closing prescribe for this kit. It counts diffusion per layer, as the LEF model
does. Nets driven through their own layer, even 400 um long, pass all three, because the
driver's diffusion raises the limit (12648 for an inv_1 output, as check_antennas reported, and
40308 for one sg13g2_antennanp by the same interpolation).

The deck's cumulative cut rule (Ant.d) never came near its limit. The largest sum over all cut
layers was 0.30 on the hand block, 0.80 on gcd and 0.93 on the SRAM block, against 20. A net
from a block input would need about 54 Via1 cuts into a single 0.0975 um2 gate to reach it.
The rule is still checked at closing, because second cuts double the cut area that it counts.

Macro antenna data
~~~~~~~~~~~~~~~~~~

Every SRAM LEF of the kit carries antenna data on its signal pins. Inputs have ANTENNAMODEL
OXIDE1 with ANTENNAGATEAREA (0.20085 um2 on most pins), ANTENNAPARTIALMETALAREA on Metal2 and
for some pins Metal3, ANTENNAMAXAREACAR, and on a few pins ANTENNAPARTIALCUTAREA and
ANTENNAMAXCUTCAR. Outputs have ANTENNADIFFAREA (0.988 um2 on A_DOUT). The platform's copies of
the ten SRAM LEFs that it ships are identical to the kit's.

check_antennas reads the gate area of a macro pin and nothing else of its antenna data. The
SRAM block was checked with five copies of the macro LEF: as shipped, without the partial and
maximum-ratio statements, with every ANTENNAMAXAREACAR set to 1000, with every
ANTENNAPARTIALMETALAREA set to 500, and with the gate areas doubled. The first four gave the
same ratio on all 154 macro pins and 34 violations each. Doubled gate areas halved every ratio
and left 18 violations. The tool therefore adds the pin's ANTENNAMAXAREACAR to the cumulative
ratio that check_antennas reports for a net into a macro pin, on the pin's layer and above.
On the SRAM block's A_DIN nets that sum stays 0.8 below the deck's figure, so the tool keeps a
margin of a few units on macro nets and the deck remains the judge.

Run time
~~~~~~~~

=============== ====== ================= ============== ======================
block           nets   check_antennas    antenna deck   stricter copy of deck
=============== ====== ================= ============== ======================
gcd             430    0.12 to 0.23 s    6 to 12 s      7 to 12 s
SRAM block      358    0.05 to 0.09 s    36 to 54 s     36 to 45 s
hand block      61     0.01 s            42 to 51 s     52 to 60 s
=============== ====== ================= ============== ======================

The ranges span two runs on the shared machine, with 3 threads for the deck.

The deck's time follows the layout's area with its filler cells and the macro's own layout,
not the net count, so it runs once at the start and at closing, and check_antennas runs after
every reroute batch.

Router, fill and fixed shapes
-----------------------------

The detailed router neither avoids dbFill shapes nor reports them in its own check, while it
treats FIXED special-net shapes as obstacles and reports violations against them. This was
measured on gcd after the flow's density fill (3305 fill shapes).

================================================== ========================= =======================
planted shape                                      router's check            kit DRC deck
================================================== ========================= =======================
fill 0.10 um from a Metal2 wire                    nothing                   M2Fil.c
fill overlapping a Metal3 wire by 0.10 um          nothing                   nothing
FIXED special shape 0.10 um from a Metal2 wire     Metal Spacing             M2.b, M2.e
FIXED special shape overlapping a Metal3 wire      Short                     nothing
================================================== ========================= =======================

Twelve nets with long Metal2 or Metal3 segments then had their wires removed and their old
tracks blocked, six by fill and six by FIXED special shapes, and were routed again incrementally
(120 to 152 s of detailed routing on 3 threads). All six nets blocked by fill were routed across
their blockers (2 to 5 crossing shapes each), and the router ended with no violation. None of
the six blocked by special shapes touched or came within spacing of a blocker. The kit deck
found the crossings as M2Fil.c and M3Fil.c markers (19 and 23).

The tool therefore removes its own fill from every window that a reroute may touch before the
router runs and refills afterwards, as the plan states, and checks fill against wires in its own
shape index. The deck is not enough for that check, since it misses fill lying across a wire,
which is a short. Metal that the tool must protect from the router (dont-touch nets) can be
given to it as FIXED special shapes.

Vias
----

The technology LEF defines 70 vias. On each of Via1 to Via4 there are nine single-cut vias (XX,
XY, YX and YY, each also with a longer upper pad as ``_s``, and the square ``ViaN_s``) and eight
double-cut vias (DC1 and DC2, each toward B, T, L and R), and one each on TopVia1 and TopVia2.
All vias of Via1 to Via4 state 20 ohm, double-cut ones included, so the LEF gives a second cut
no resistance benefit. The extraction of a double-cut via is a separate fact.

The table gives the least enclosure of each cut in x and in y, for the metal below and above,
and the area of the via's own metal. Via2 to Via4 repeat Via1's geometry exactly, with the
metal layers shifted up.

============ ==== ========= ============== ============== ===============
Via1 to 4    cuts cut space below x / y    above x / y    area (um2)
============ ==== ========= ============== ============== ===============
XX           1              0.05 / 0.01    0.05 / 0.005   0.061 / 0.058
XX_s         1              0.05 / 0.01    0.265 / 0.005  0.061 / 0.144
XY           1              0.05 / 0.01    0.005 / 0.05   0.061 / 0.058
XY_s         1              0.05 / 0.01    0.005 / 0.265  0.061 / 0.144
YX           1              0.01 / 0.05    0.05 / 0.005   0.061 / 0.058
YX_s         1              0.01 / 0.05    0.265 / 0.005  0.061 / 0.144
YY           1              0.01 / 0.05    0.005 / 0.05   0.061 / 0.058
YY_s         1              0.01 / 0.05    0.005 / 0.265  0.061 / 0.144
s            1              0.05 / 0.05    0.095 / 0.095  0.084 / 0.144
DC1B, DC1T   2    0.22      0.01 / 0.05    0.005 / 0.06   0.147 / 0.144
DC1L, DC1R   2    0.22      0.05 / 0.01    0.06 / 0.005   0.147 / 0.144
DC2B, DC2T   2    0.22      0.01 / 0.05    0.05 / 0.01    0.147 / 0.180
DC2L         2    0.225     0.005 / 0.05   0.005 / 0.05   0.180 / 0.180
DC2R         2    0.22      0.05 / 0.01    0.01 / 0.05    0.147 / 0.180
============ ==== ========= ============== ============== ===============

Cuts are 0.19 um square. TopVia1EWNS has a 0.42 um cut with 0.10 um of Metal5 and 0.54 um of
TopMetal1 around it (4.0 ohm), and TopVia2EWNS a 0.90 um cut with 0.50 um on both sides
(2.2 ohm).

The via rules (via1Array to via4Array, viagen56, viagen67) serve only the supply grid. Every
block via (dbVia) in the three routed blocks came from them, on the supply nets (for example
``via1_2_5000_440_1_12_410_410``, twelve Via1 cuts at 0.41 um pitch), and the router made none.
Note that viagen56 asks for no Metal5 enclosure where TV1.c wants 0.1 um, although the grid vias
that pdngen made on these blocks had 0.1 um.

Screen
~~~~~~

Each via was measured alone against the kit rule file and then drawn alone into a layout
that the kit deck (main and extra rules) checked. The two agreed on all 70 vias.

* Via1_DC2L breaks V1.c and V1.c1. Its Metal1 reaches 0.005 um past the cut at the left end,
  against 0.01. It can be used only where other metal of the net covers that end.
* No other double-cut via breaks a rule when it stands alone.
* Every single-cut via of Via1 to Via4 is below the minimum metal area (M1.d 0.09 um2,
  Mn.d 0.144 um2) on its own and relies on its wire.
* TopVia1EWNS and TopVia2EWNS draw pads narrower than TM1.a and TM2.a and rely on their wires.

Single and double cuts in the routed blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router placed only single-cut vias on signal nets (Via1_XY, Via1_YY, Via2_YX, Via3_XY,
Via4_YX). The share that can take a double-cut via in place was found by a plain test. Each
variant that breaks no rule is placed at the single via's origin, and its metal must keep the
layer's space from every other net, pin, obstruction and router patch, and from any shape of
its own net that it does not touch. Its cuts must keep the cut space. Vias are taken in turn and
accepted swaps stay in the shape index.

=============== ====== ====== ====== ====== ====== ==============================
block           Via1   Via2   Via3   Via4   total  double-cut share if all swapped
=============== ====== ====== ====== ====== ====== ==============================
gcd, single     1202   890    33     2      2127
gcd, swappable  44.3%  87.9%  97.0%  100%   1348   63.4%
SRAM, single    529    308                  837
SRAM, swappable 63.3%  98.4%                638    76.2%
=============== ====== ====== ====== ====== ====== ==============================

With the swaps drawn into the layouts (1348 on gcd, 638 on the SRAM block), the kit deck, main
and extra rules, found no marker that the blocks did not have before. An earlier form of the
test that left out the router's patches (400 RECT shapes in gcd's wires, which the wire path
iterator does not return) and same-net notches let through swaps that gave 12 M1.b, 4 M2.a, 43
M2.b and 10 M3.b markers. The tool's shape index must hold the patches and test notches.

In-place swaps alone stay far below the 95% target, mainly on Via1 at cell pins. The other
variants of the plan (a second cut beside the first on the net's own wire, and moving both
cuts within the pin) must supply the difference.

Density
-------

The SG13G2 KLayout density deck judges density in two ways on Metal1 to Metal5, and globally
only on the top metals.

=========== ================ ===================== ========================================
layer       global (chip)    800 um windows,        rule names
                             step 400 um
=========== ================ ===================== ========================================
Metal1      35 to 60%        25 to 75%              M1.j, M1.k, M1Fil.h, M1Fil.k
Metal2-5    35 to 60%        25 to 75%              Mn.j, Mn.k, MnFil.h, MnFil.k
TopMetal1   25 to 70%        none                   TM1.c, TM1.d
TopMetal2   25 to 70%        none                   TM2.c, TM2.d
=========== ================ ===================== ========================================

Drawn metal and fill (datatype 22) count, and slits (datatype 24) are taken out. The chip area
is the prBoundary layer (189/0) when present, else the seal ring's boundary, else the layout's
extent. The stock flow writes no prBoundary, and sign-off adds one over the top cell's extent. A
window is judged only where it lies wholly inside the chip, so a block under 800 um on a side is
judged only globally (gcd had no window marker although its Metal2 lies at 3.3%). The technology
LEF states 200 um windows with the global limits; the deck does not use them.

The deck runs alone with ``run_drc.py --density_only`` or, as sign-off runs it, as
``density.drc`` with the kit's rule values. On gcd it took 1.4 to 2.2 s (4.5 s with the wrapper).

================ ======= ======= ======= ======= ======= ========= =========
gcd              Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1 TopMetal2
================ ======= ======= ======= ======= ======= ========= =========
unfilled         29.4%   3.3%    3.0%    0.5%    1.0%    14.6%     14.9%
flow fill        29.4%   19.4%   20.6%   26.1%   29.4%   33.6%     33.9%
================ ======= ======= ======= ======= ======= ========= =========

Unfilled, gcd breaks M1.j to M5.j, TM1.c and TM2.c, and also the front-end rule AFil.g
(Activ 26.9%), which is outside the tool's scope. The flow's density fill passes the top
metals but leaves every layer from Metal1 to Metal5 under 35%, and puts no fill on Metal1 at
all. Its shapes (2 x 5 um, 1.2 um apart, 1.0 um from other metal) are far coarser than the deck
allows.

Fill rules
~~~~~~~~~~

============== ============ ============ ============ ============== =============
layer          fill width   fill space   to metal     to TRANS       flow's fill
============== ============ ============ ============ ============== =============
Metal1 to 5    1.0 to 5.0   0.42         0.42         1.0            2 x 5, 1.2
TopMetal1, 2   5.0 to 10.0  3.0          3.0          4.9            5 x 10, 3.0
============== ============ ============ ============ ============== =============

The rule names are MnFil.a1, a2, b, c, d and TMnFil.a, a1, b, c, d. Fill is drawn on
datatype 22, must stay out of the nofill datatype 23 and the NoMetFiller layer (160/0), and
keeps its distance from TRANS (26/0). With 5 um squares at 0.42 um, fill alone can reach 85% of
an empty area, so the deck's limits leave the tool ample room. The kit's rule-value file
states a Metal fill minimum width of 2.0 and space of 0.6, but the extended rule set tests 1.0
and 0.42, and the rule file keeps the tested values.

Antenna diode
-------------

The kit has one antenna cell, sg13g2_antennanp (1.44 x 3.78 um, 5.4432 um2). Its pin A is an
input with ANTENNADIFFAREA 2.0154 um2 on Metal1, which equals its drawn diode diffusion
(0.6084 um2 n-type and 1.407 um2 p-type inside the diode recognition layer), well above the
deck's minimum diode of 0.16 um2 (Ant.g).

=================== =================
corner              pin A capacitance
=================== =================
slow 1.08 V 125 C   1.119 fF
typical 1.20 V 25 C 1.080 fF
fast 1.32 V -40 C   1.046 fF
=================== =================

Not measured
------------

* Whether check_antennas counts both cuts of a double-cut via, since no routed block had one.
* The adjacent-cut rule (V1.b1, 0.29 um in arrays over 3 x 3), wide-metal spacing, minimum step
  and antenna effects in the swap test; the deck runs on gcd and the SRAM block cover them for
  those blocks only.
* Density windows on a block of 800 um or more.
