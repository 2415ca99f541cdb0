"""The tiny block with routing tracks, so that the router can be called on it.

Variants of tiny_block apply, and two more: detour, in which net mid takes a long way
round on Metal3 near the top of the die, so that a reroute frees that corridor, and
out_jog, in which net out jogs on Metal1 too close to a supply rail, so that the router
rips it up when it routes any net.
"""
from pathlib import Path

import settings
import tiny_block

# the flow's track pitches on the layers the tiny block routes on
TRACKS = (("Metal1", 480), ("Metal2", 420), ("Metal3", 480), ("Metal4", 420), ("Metal5", 480))
DIE = (40000, 30000)

# mid's Metal3 corridor in the detour variant, well above the straight way at y = 13000
DETOUR_Y = 25000
DETOUR = ("( u1 X ) ( u2 A )\n"
          "  + ROUTED Metal1 ( 6250 10000 ) Via1_YX\n"
          f"    NEW Metal2 ( 6250 10000 ) ( * {DETOUR_Y} ) Via2_YX\n"
          f"    NEW Metal3 ( 6250 {DETOUR_Y} ) ( 24480 * ) Via2_YX\n"
          f"    NEW Metal2 ( 24480 {DETOUR_Y} ) ( * 9660 ) Via1_YX")

# the Metal1 jog of out and its via pads come closer to the VSS rail at y = 22680 than M1.b allows
OUT_JOG = ("( u2 X ) ( PIN out )\n"
           "  + ROUTED Metal1 ( 25450 10000 ) Via1_YX\n"
           "    NEW Metal2 ( 25450 10000 ) ( * 22340 ) Via1_YX\n"
           "    NEW Metal1 ( 25450 22340 ) ( 26410 * ) Via1_YX\n"
           "    NEW Metal2 ( 26410 22340 ) ( * 29500 ) ( 25450 * ) ( * 29900 )")
OWN = {"detour": ("mid", DETOUR), "out_jog": ("out", OUT_JOG)}


def base_variant(variant):
    return "+".join(part for part in variant.split("+") if part not in OWN) or "routed"


def def_text(variant="routed"):
    text = tiny_block.def_text(base_variant(variant))
    nets = text.index("\nNETS ")
    for part in variant.split("+"):
        if part in OWN:
            name, route = OWN[part]
            start = text.index(f"  - {name} (", nets)
            end = text.index(";", start)
            text = text[:start] + f"  - {name} {route} " + text[end:]
    tracks = [f"TRACKS {axis} 0 DO {extent // pitch + 1} STEP {pitch} LAYER {layer} ;"
              for layer, pitch in TRACKS for axis, extent in zip("XY", DIE)]
    return text.replace("COMPONENTS", "\n".join(tracks) + "\nCOMPONENTS", 1)


def write(folder, variant="routed"):
    folder = Path(folder)
    tiny_block.write(folder, base_variant(variant))
    (folder / "tiny.def").write_text(def_text(variant))
    return folder / "tiny.def"


def write_settings(folder, variant="routed", data=None):
    write(folder, variant)
    return settings.write(folder, data or tiny_block.settings_data())
