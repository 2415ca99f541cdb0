import hashlib
import json

import pytest

import settings
import tiny_block
from conftest import openroad_result


def tiny(tmp_path, variant="routed"):
    folder = tmp_path / variant.replace("+", "_")
    tiny_block.write_settings(folder, variant)
    return folder


def test_block_opens_from_def_and_lef(tmp_path):
    folder = tiny(tmp_path)
    result = openroad_result("block_probe.py", folder / "block.toml", cwd=folder)
    assert result["name"] == "tiny"
    assert result["insts"] == ["u1", "u2"]
    assert result["nets"] == ["VDD", "VSS", "in", "mid", "out"]
    assert result["check_routed"] == "ok"


def test_block_opens_from_a_database(tmp_path):
    folder = tiny(tmp_path)
    written = openroad_result("digest_probe.py", folder / "block.toml",
                              f"write:{folder / 'tiny.odb'}", cwd=folder)
    data = tiny_block.settings_data()
    del data["block"]["def"]
    data["block"]["lef"] = []
    data["block"]["odb"] = "tiny.odb"
    settings.write(folder, data, "odb.toml")
    result = openroad_result("block_probe.py", folder / "odb.toml", cwd=folder)
    assert result["insts"] == ["u1", "u2"]
    assert result["nets"] == ["VDD", "VSS", "in", "mid", "out"]
    assert result["digest"] == written["before"]


@pytest.mark.parametrize("variant, named", [("unrouted", "mid"), ("unplaced", "u2")])
def test_check_routed_finds_an_unfinished_block(tmp_path, variant, named):
    folder = tiny(tmp_path, variant)
    result = openroad_result("digest_probe.py", folder / "block.toml", "none", cwd=folder)
    assert result["check_routed"].startswith("InputError: ")
    assert named in result["check_routed"]


def test_check_routed_passes_the_routed_block(tmp_path):
    folder = tiny(tmp_path)
    result = openroad_result("digest_probe.py", folder / "block.toml", "none", cwd=folder)
    assert result["check_routed"] == "ok"


def test_digest_is_stable(tmp_path):
    folder = tiny(tmp_path)
    first = openroad_result("digest_probe.py", folder / "block.toml", "none", cwd=folder)
    second = openroad_result("digest_probe.py", folder / "block.toml", "none", cwd=folder)
    assert first["before"] == first["again"] == first["after"] == second["before"]


@pytest.mark.parametrize("edit", ["move", "fill", "via"])
def test_digest_follows_every_edit(tmp_path, edit):
    folder = tiny(tmp_path)
    result = openroad_result("digest_probe.py", folder / "block.toml", edit, cwd=folder)
    assert result["after"] != result["before"]


FORMS = {"path": (str, str), "point": (int, int), "point_ext": (int, int, int),
         "tech_via": (str,), "via": (str,), "junction": (int, str),
         "rect": (int, int, int, int), "iterm": (str, str), "bterm": (str,), "rule": (str,)}


@pytest.fixture(scope="module")
def probed(tmp_path_factory):
    folder = tmp_path_factory.mktemp("wires")
    tiny_block.write_settings(folder)
    return openroad_result("block_probe.py", folder / "block.toml", cwd=folder)


def test_wire_is_written_as_the_decoder_item_list(probed):
    wire = probed["wires"]["mid"]
    for item in wire:
        kinds = FORMS[item[0]]
        assert len(item) == 1 + len(kinds) and all(
            isinstance(value, kind) for value, kind in zip(item[1:], kinds)), item
    vias = [(wire[index - 1][1:3], item[1]) for index, item in enumerate(wire)
            if item[0] in ("tech_via", "via")]
    assert all(wire[index - 1][0] in ("point", "point_ext")
               for index, item in enumerate(wire) if item[0] in ("tech_via", "via"))
    assert vias == [([6250, 10000], "Via1_YX"), ([6250, 13000], "Via2_YX"),
                    ([24480, 13000], "Via2_YX"), ([24480, 9660], "Via1_YX")]
    layers = [item[1] for item in wire if item[0] == "path"]
    assert set(layers) <= {"Metal1", "Metal2", "Metal3"} and "Metal3" in layers


def test_wire_digest_is_sixteen_hex_digits_of_the_canonical_list(probed):
    for name, wire in probed["wires"].items():
        text = json.dumps(wire, separators=(",", ":"), sort_keys=True)
        assert probed["wire_digests"][name] == hashlib.sha256(text.encode()).hexdigest()[:16]


def test_dont_touch_nets_are_the_marked_ones_and_the_named_ones(tmp_path):
    folder = tiny(tmp_path)
    result = openroad_result("digest_probe.py", folder / "block.toml", "dont_touch:out",
                             cwd=folder)
    assert result["dont_touch"] == ["mid", "out"]


def test_dont_touch_name_that_is_no_net_is_bad_input(tmp_path):
    folder = tiny(tmp_path)
    result = openroad_result("digest_probe.py", folder / "block.toml", "dont_touch:nosuch",
                             cwd=folder)
    assert result["dont_touch"].startswith("InputError: ")
    assert "nosuch" in result["dont_touch"]
