# Geometry and rule facts

The probes in `tools/probes/geometry` were run on three routed blocks made for the purpose: gcd
from the flow's examples (final stage, both antenna repair steps and density fill off), a block
with one RM_IHPSG13_1P_256x32_c2_bm_bist and its ports on the far edge, and a hand-placed block
of inverters with long nets. Results are under `build/facts-geometry`. The findings and what
they decide are in the specification section on geometry and rule facts
(`doc/facts-geometry.rst`); this record keeps the runs and what went wrong in them.

## Blocks

gcd routed in 131 s with no antenna violation (`ANT-0002 Found 0 net violations`), so the SRAM
block and the hand block supplied the violations. The SRAM block routed in 42 s and reported 34
net violations, all on block inputs. gcd carries one Metal1 spacing error from the stock flow
(`_005_` against VSS at 102.6, 64.8), which both the router's check and the deck (M1.b) report
before any probe touches the block.

## Antenna

check_antennas, the kit antenna deck and its stricter copy flagged the same nets on gcd (0) and
on the SRAM block (34). On the hand block the kit deck missed the net `late`, whose driver is
joined only by Metal3:

    net   openroad  openroad_car  kit  kit_metal  kit_diode  strict                         strict_metal
    late  True      244.1              244.53     1.0        Ant.b_Metal2,...,Ant.b_TopMetal2  228.43
    openroad_worst: Cumulative 228.0 of 200 (Cumulative area) on Metal2

(columns of `nets.tsv`; the kit deck's column is empty, and its diode flag is set)

Five copies of the SRAM LEF showed that check_antennas reads only the macro's gate area:

| SRAM LEF variant | net violations | ratio on A_DIN[30] |
| --- | --- | --- |
| as shipped | 34 | 313.22 |
| partial metal, maximum ratio and cut data removed | 34 | 313.22 |
| ANTENNAMAXAREACAR 1000 | 34 | 313.22 |
| ANTENNAPARTIALMETALAREA 500 | 34 | 313.22 |
| ANTENNAGATEAREA doubled | 18 | 156.61 |

The first version of the variant script took the side-area ratio (1411.25) for the area ratio,
because both lines of the report start with "Cumulative area ratio"; it now keys on the
"Required ratio" line that follows. The comparison script in `antenna/compare.py` did this from
the start.

## Router and fill

The router's check saw neither planted fill shape and both planted special shapes:

    filled:  {'Metal Spacing': 1}
    planted: {'Metal Spacing': 2, 'Short': 1}
    fill Metal2 0.1 req_msg[29] []          special Metal2 0.1 req_msg[30] ['Metal Spacing']
    fill Metal3 -0.1 req_msg[11] []         special Metal3 -0.1 req_msg[27] ['Short']

After the reroute, all six fill-blocked nets crossed their blockers and the router reported
`Number of violations = 0`; none of the six special-blocked nets did. The kit deck on the
rerouted layout gave M2Fil.c 19 and M3Fil.c 23, together with M2Fil.a1/a2 and M3Fil.a1/a2 that
come from the blocker strips themselves (0.2 um wide, longer than 5 um) and not from routing.

## Vias

The screen and the kit deck agree on all 70 vias once the screen repeats the plain enclosure
test inside the endcap rule of the lower metal, as the deck's V1.c1 does. Before that change the
only difference was Via1_DC2L, which the deck flags under V1.c1 as well as V1.c.

The first swap test accepted too much. Drawing its swaps into gcd and running the deck showed
new markers, traced to router patches (`NEW Metal2 ( 69720 116160 ) RECT ( -100 -570 100 0 )`)
that the wire path iterator does not return, and to gaps under the space rule within one net.
The census now reads the patches from the DEF and tests notches.

| gcd with swaps drawn | swaps | new deck markers |
| --- | --- | --- |
| first test | 1482 | M1.b 12, M2.a 4, M2.b 43, M3.b 10 |
| second test, notches | 1382 | M2.a 4, M2.b 7 |
| third test, patches too | 1348 | none |

On the SRAM block the third test accepted 638 swaps, and the deck again found nothing new.

The Python binding of OpenROAD has no `dbWireShapeItr`, its `dbWireDecoder.getRect` cannot return
its arguments, and `dbWire.getShape` aborted the process on a RECT entry, which is why the
patches come from the DEF.

## Density

`run_drc.py --density_only` on gcd: 1.4 to 2.2 s in the deck, 4.5 s in all.

    Metal2     Density % =  3.27%  [Min = 35.00%,  Max = 60.00%]      unfilled
    Metal2     Density % = 19.37%  [Min = 35.00%,  Max = 60.00%]      after the flow's density_fill
    Violated rules are : {'M4.j', 'AFil.g', 'M3.j', 'M1.j', 'M5.j', 'M2.j'}

## Repeat

`run_all.sh` was then run into an emptied build folder. The first attempt stopped at the fill
step because the script redirected a log into a folder that did not exist yet; the script now
makes its folders first. The second attempt found the three blocks up to date and finished the
rest in 11 minutes (the blocks had taken 12 minutes with the antenna comparisons). Every finding
above came out the same, down to the ratios, the swap counts and the deck markers. Only times
moved with the load from other work on the machine: gcd's antenna deck took 12.0 s against
6.2 s, the reroute 120 s against 152 s.

## Failed, unfinished and unchecked

- The deck run of the swap test on the SRAM block was made by hand with `run_kit_drc.sh`, which
  `run_all.sh` leaves out for its length: 62 s for the main rules and 539 s for the extended
  set, which reads the macro's layout flat. It found the same 512 `metal1_pin_Offgrid`
  markers before and after the 638 swaps. They lie inside the macro: the kit's GDS of
  RM_IHPSG13_1P_256x32_c2_bm_bist has 385 Metal1 pin shapes off the 5 nm grid (one at
  170.071 um). Any block with this macro will show them; whether sign-off counts markers inside
  a kit macro was not looked at.
- A script edit while a background deck run was reading it forced that run to be killed and
  restarted; the killed run left no result that is used here.
- Double-cut vias under check_antennas, the adjacent-cut rule in the swap test, and density
  windows on a block of 800 um or more were not measured.
- `tools/probes/geometry/check_rules.py` compares 479 values of the kit rule file with the kit and
  passes; a copy with ten altered values failed with a message for each, and seven more where
  the altered Via1 endcap rule changed the screen's verdict on Via1's double-cut vias.
