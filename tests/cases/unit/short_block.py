"""Wires of mid and in that a replayed record can leave on the routable tiny block.

In the variant stub, net out has a Metal3 stub at y = 13.5 um from its Metal2 at
x = 25.45 um west to x = 20 um. In cross, mid's Metal3 jogs up across that stub at
x = 22 um and goes on to its Via2 one track above it, so that mid and out short on Metal3
and nowhere else. In near, the jog stops 250 nm below the stub's centre line and mid runs
on there, 50 nm from the stub, within M3.b. In in_west, in jogs west on Metal2 and back,
clear of every other net.
"""
from pathlib import Path

import routable_block
import settings
import tiny_block

JOG_X = 22000
CROSS_Y = 14000
NEAR_Y = 13250


def mid_route(top):
    return ("( u1 X ) ( u2 A )\n"
            "  + ROUTED Metal1 ( 6250 10000 ) Via1_YX\n"
            "    NEW Metal2 ( 6250 10000 ) ( * 13000 ) Via2_YX\n"
            f"    NEW Metal3 ( 6250 13000 ) ( {JOG_X} * ) ( * {top} ) ( 24480 * ) Via2_YX\n"
            f"    NEW Metal2 ( 24480 {top} ) ( * 9660 ) Via1_YX")


OWN = {
    "stub": ("out", "( u2 X ) ( PIN out )\n"
                    "  + ROUTED Metal1 ( 25450 10000 ) Via1_YX\n"
                    "    NEW Metal2 ( 25450 10000 ) ( * 29900 )\n"
                    "    NEW Metal2 ( 25450 13500 ) Via2_YX\n"
                    "    NEW Metal3 ( 25450 13500 ) ( 20000 * )"),
    "cross": ("mid", mid_route(CROSS_Y)),
    "near": ("mid", mid_route(NEAR_Y)),
    "in_west": ("in", "( PIN in ) ( u1 A )\n"
                      "  + ROUTED Metal2 ( 5280 100 ) ( * 3000 ) ( 4860 * ) ( * 6000 ) ( 5280 * )"
                      " ( * 9660 ) Via1_YX"),
}


def base_variant(variant):
    return "+".join(part for part in variant.split("+") if part not in OWN) or "routed"


def def_text(variant="stub"):
    text = routable_block.def_text(base_variant(variant))
    nets = text.index("\nNETS ")
    for part in variant.split("+"):
        if part in OWN:
            name, route = OWN[part]
            start = text.index(f"  - {name} (", nets)
            end = text.index(";", start)
            text = text[:start] + f"  - {name} {route} " + text[end:]
    return text


def write(folder, variant="stub"):
    folder = Path(folder)
    routable_block.write(folder, base_variant(variant))
    (folder / "tiny.def").write_text(def_text(variant))
    return folder / "tiny.def"


def write_settings(folder, variant="stub", data=None, name="block.toml"):
    write(folder, variant)
    return settings.write(folder, data or tiny_block.settings_data(), name)
