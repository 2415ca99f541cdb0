"""The routable tiny block with its virtual clock at 0.614 ns instead of 2 ns.

in to out then keeps about 30 ps of setup slack at the slow corner (1.416 ns at 2 ns).
mid's jump one track up (tiny_block's jump) costs a few picoseconds of it and the detour
near the top of the die (routable_block's detour) about 20 ps, so a timer with the default
20 ps margin accepts the jump and refuses the detour.
"""
from pathlib import Path

import routable_block
import settings
import tiny_block

PERIOD_NS = 0.614


def write_settings(folder, variant="routed", data=None):
    folder = Path(folder)
    routable_block.write(folder, variant)
    (folder / "tiny.sdc").write_text(tiny_block.SDC.replace("-period 2.0",
                                                            f"-period {PERIOD_NS}"))
    return settings.write(folder, data or tiny_block.settings_data())
