"""The routable tiny block with its virtual clock at 0.586 ns instead of 2 ns.

in to out then keeps about 1.9 ps of setup slack at the slow corner (1.416 ns at 2 ns).
mid's jump one track up (tiny_block's jump) keeps out passing, and the detour near the top
of the die (routable_block's detour) costs about 20 ps and fails it, so the antenna timing
policy keeps the jump and refuses the detour. At 0.5845 ns (0.4 ps of slack) the jump
fails out by about 0.9 ps.
"""
from pathlib import Path

import routable_block
import settings
import tiny_block

PERIOD_NS = 0.586


def write_settings(folder, variant="routed", data=None, period=PERIOD_NS):
    folder = Path(folder)
    routable_block.write(folder, variant)
    (folder / "tiny.sdc").write_text(tiny_block.SDC.replace("-period 2.0",
                                                            f"-period {period}"))
    return settings.write(folder, data or tiny_block.settings_data())
