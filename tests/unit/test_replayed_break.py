import json
import os
import subprocess
from pathlib import Path

import pytest

import tight_block
import tiny_block
from conftest import ROOT, need_tool, openroad_result

DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / \
    "tech" / "drc"
PERIOD_NS = 0.5845


@pytest.fixture(scope="module")
def replayed(tmp_path_factory):
    """The chain of test_replay_replaying (a jump of mid, then a detour standing on it)
    replayed by a finish at a clock where out passes by 0.4 ps at the start and the jump
    fails it."""
    need_tool("openroad")
    need_tool("klayout")
    root = tmp_path_factory.mktemp("replayed")
    data = tiny_block.settings_data()
    for deck, key in (("ihp-sg13g2.drc", "drc_deck"), ("rule_decks/antenna.drc", "antenna_deck")):
        if not (DECKS / deck).is_file():
            pytest.fail(f"the kit's deck {DECKS / deck} is missing")
        data["kit"][key] = str(DECKS / deck)
    for variant in ("routed", "jump", "detour"):
        tight_block.write_settings(root / variant, variant, data, period=PERIOD_NS)
    start = root / "routed" / "block.toml"
    chain = [{"id": "A000001", "kind": "reroute", "net": "mid",
              "target": str(root / "jump" / "block.toml")},
             {"id": "A000002", "kind": "reroute", "net": "mid",
              "source": str(root / "jump" / "block.toml"),
              "target": str(root / "detour" / "block.toml"), "depends_on": ["A000001"]}]
    openroad_result("wire_records.py", start, root / "earlier.jsonl", json.dumps(chain), cwd=root)
    result = subprocess.run([str(ROOT / "bin" / "trefoil"), "finish", str(start), "--replay",
                             str(root / "earlier.jsonl"), "--output", str(root / "finish")],
                            capture_output=True, text=True, cwd=root, timeout=600,
                            env=dict(os.environ, PYTHONDONTWRITEBYTECODE="1"), errors="replace")
    return {"root": root, "finish": result}


def test_replayed_record_that_fails_a_passing_endpoint_does_not_stay(replayed):
    report = json.loads((replayed["root"] / "finish" / "report.json").read_text())
    outcome = {item["id"]: item["status"] for item in report["replay"]}
    ledger = report["timing"]["ledger"]["func/slow"]
    assert ledger["now_tns"] >= -1e-6, (outcome, ledger)
    assert replayed["finish"].returncode == 0, replayed["finish"].stderr[-2000:]
