"""The routable tiny block with net out drawn around the Via2 of mid at MID_VIA2.

out climbs on Metal2 to y = 12520, runs west on Metal3 one track below mid's Metal3, up
on Metal2 at x = 24060, east on Metal3 one track above and down into a Metal2 stub at
x = 24900. Every pair for mid's Via2 then meets out's wire, and with out gone the pair
along mid's Metal3 fits. The router has room to take out clear of that pair.
"""
from pathlib import Path

import routable_block
import settings
import tiny_block

# out's Metal2 runs west and east of MID_VIA2, and its Metal3 runs south and north of it
WEST, EAST = 24060, 24900
SOUTH, NORTH = 12520, 13480
STUB_END = 12700

OUT_RING = ("( u2 X ) ( PIN out )\n"
            "  + ROUTED Metal1 ( 25450 10000 ) Via1_YX\n"
            f"    NEW Metal2 ( 25450 10000 ) ( * {SOUTH} ) Via2_YX\n"
            f"    NEW Metal3 ( 25450 {SOUTH} ) ( {WEST} * ) Via2_YX\n"
            f"    NEW Metal2 ( {WEST} {SOUTH} ) ( * {NORTH} ) Via2_YX\n"
            f"    NEW Metal3 ( {WEST} {NORTH} ) ( {EAST} * ) Via2_YX\n"
            f"    NEW Metal2 ( {EAST} {NORTH} ) ( * 29900 ) ( 25450 * )\n"
            f"    NEW Metal2 ( {EAST} {NORTH} ) ( * {STUB_END} )")


def def_text(variant="routed", use="SIGNAL"):
    text = routable_block.def_text(variant)
    start = text.index("  - out (", text.index("\nNETS "))
    end = text.index(";", start)
    kind = "" if use == "SIGNAL" else f"\n  + USE {use}"
    return text[:start] + f"  - out {OUT_RING}{kind} " + text[end:]


def write(folder, variant="routed", use="SIGNAL"):
    folder = Path(folder)
    routable_block.write(folder, variant)
    (folder / "tiny.def").write_text(def_text(variant, use))
    return folder / "tiny.def"


def write_settings(folder, variant="routed", data=None, use="SIGNAL"):
    write(folder, variant, use)
    return settings.write(folder, data or tiny_block.settings_data())
