import copy
from pathlib import Path

import pytest

import settings
from trefoil import config
from trefoil.errors import InputError

ALL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def load(folder, data):
    return config.load(settings.write(folder, data))


def rejected(folder, data):
    with pytest.raises(InputError) as caught:
        load(folder, data)
    return str(caught.value)


def edit(change, data=None):
    data = copy.deepcopy(data or settings.minimal())
    change(data)
    return data


# defaults

def test_minimal_settings_take_the_documented_defaults(inputs):
    loaded = load(inputs, settings.minimal())
    assert loaded.name == "tiny"
    assert loaded.odb == inputs / "block.odb"
    assert loaded.def_file is None
    assert loaded.lef == []
    assert loaded.verilog is None
    assert loaded.dont_touch == []
    assert loaded.drc_deck is None
    assert loaded.antenna_deck is None
    assert loaded.derate_pct == 5
    assert loaded.setup_margin_ns == pytest.approx(0.02)
    assert loaded.hold_margin_ns == pytest.approx(0.02)
    assert loaded.screen_margin_ns == pytest.approx(0.3)
    assert loaded.diode_area_pct == pytest.approx(2.0)
    assert loaded.reroute is True
    assert loaded.reroute_batch == 200
    assert loaded.double_cut_target_pct == 95
    assert loaded.neighbour_reroute is False
    assert (loaded.neighbour_nets_per_call, loaded.neighbour_calls) == (800, 3)
    assert list(loaded.fill_layers) == ALL_LAYERS
    assert [list(pair) for pair in loaded.keepout_um] == [[0.3, 1.0], [0.1, 2.0], [0.0, 3.0]]
    assert loaded.workers == 4
    assert loaded.threads == 8
    assert loaded.time_limit_minutes == 40
    assert list(loaded.stages) == ["antenna", "vias", "fill"]


def test_tns_budget_defaults_to_zero_for_every_scene(inputs):
    loaded = load(inputs, settings.full())
    names = [scene.name for scene in loaded.scenes]
    assert {name: loaded.tns_budget_ns[name] for name in names} == dict.fromkeys(names, 0.0)


def test_negative_tns_budget_asks_for_a_gain(inputs):
    data = edit(lambda d: d.setdefault("timing", {}).update(tns_budget_ns={"func/slow": -0.251}),
                settings.minimal())
    assert load(inputs, data).tns_budget_ns["func/slow"] == pytest.approx(-0.251)


def test_tns_budget_set_for_one_scene_leaves_the_others_at_zero(inputs):
    data = edit(lambda d: d.setdefault("timing", {}).update(tns_budget_ns={"func/fast": 0.25}),
                settings.full())
    loaded = load(inputs, data)
    assert loaded.tns_budget_ns["func/fast"] == pytest.approx(0.25)
    for name in ("func/slow", "test/slow", "test/fast"):
        assert loaded.tns_budget_ns[name] == 0


def test_scenes_are_every_mode_at_every_corner(inputs):
    loaded = load(inputs, settings.full())
    assert sorted(scene.name for scene in loaded.scenes) == [
        "func/fast", "func/slow", "test/fast", "test/slow"]


def test_corner_role_defaults_to_its_name(inputs):
    loaded = load(inputs, settings.full())
    roles = {corner.name: corner.role for corner in loaded.corners}
    assert roles == {"slow": "slow", "fast": "hold"}
    assert {corner.name: corner.rc for corner in loaded.corners} == {"slow": "max", "fast": "min"}


def test_every_rc_kind_is_accepted(inputs):
    for kind in ("max", "min", "nom"):
        data = edit(lambda d: d["corner"][0].update(rc=kind))
        assert load(inputs, data).corners[0].rc == kind


def test_integer_for_a_number_is_accepted(inputs):
    data = edit(lambda d: d.update(timing={"derate_pct": 3, "screen_margin_ns": 1}))
    loaded = load(inputs, data)
    assert loaded.derate_pct == 3
    assert loaded.screen_margin_ns == 1


def test_given_values_replace_the_defaults(inputs):
    def change(data):
        data["antenna"] = {"diode_area_pct": 1.5, "reroute": False, "reroute_batch": 50}
        data["vias"] = {"double_cut_target_pct": 90, "neighbour_reroute": True,
                        "neighbour_nets_per_call": 30, "neighbour_calls": 2}
        data["fill"] = {"layers": ["Metal2", "Metal3"], "keepout_um": [[0.2, 1.5]]}
        data["run"] = {"workers": 2, "threads": 3, "time_limit_minutes": 10,
                       "stages": ["fill", "vias"]}
    loaded = load(inputs, edit(change))
    assert (loaded.diode_area_pct, loaded.reroute, loaded.reroute_batch) == (1.5, False, 50)
    assert loaded.double_cut_target_pct == 90
    assert (loaded.neighbour_reroute, loaded.neighbour_nets_per_call, loaded.neighbour_calls) == (True, 30, 2)
    assert list(loaded.fill_layers) == ["Metal2", "Metal3"]
    assert [list(pair) for pair in loaded.keepout_um] == [[0.2, 1.5]]
    assert (loaded.workers, loaded.threads, loaded.time_limit_minutes) == (2, 3, 10)
    assert set(loaded.stages) == {"fill", "vias"}


# paths

def test_relative_paths_count_from_the_settings_folder(inputs, tmp_path, monkeypatch):
    elsewhere = tmp_path / "elsewhere"
    elsewhere.mkdir()
    monkeypatch.chdir(elsewhere)
    loaded = load(inputs, settings.full())
    folder = inputs.resolve()
    assert Path(loaded.odb).resolve() == folder / "block.odb"
    assert [Path(p).resolve() for p in loaded.gds] == [folder / "cells.gds"]
    assert [Path(p).resolve() for p in loaded.modes[0].sdc] == [folder / "func.sdc"]
    assert [Path(p).resolve() for p in loaded.corners[0].liberty] == [folder / "slow.lib"]
    assert Path(loaded.extraction_rules).resolve() == folder / "rcx.rules"
    assert Path(loaded.output).resolve() == folder / "out"


def test_paths_in_a_subfolder_count_from_the_settings_folder(inputs, tmp_path, monkeypatch):
    nested = inputs / "settings"
    nested.mkdir()
    data = edit(lambda d: d["block"].update(odb="../block.odb", output="../run"))
    data["mode"][0]["sdc"] = ["../func.sdc"]
    data["corner"][0]["liberty"] = ["../slow.lib"]
    data["block"]["gds"] = ["../cells.gds"]
    data["kit"]["extraction_rules"] = "../rcx.rules"
    monkeypatch.chdir(tmp_path)
    loaded = load(nested, data)
    assert Path(loaded.odb).resolve() == inputs.resolve() / "block.odb"
    assert Path(loaded.output).resolve() == inputs.resolve() / "run"


def test_absolute_paths_are_kept(inputs):
    data = edit(lambda d: d["block"].update(odb=str(inputs / "block.odb")))
    assert Path(load(inputs, data).odb) == inputs / "block.odb"


def test_environment_variables_are_replaced(inputs, monkeypatch):
    monkeypatch.setenv("TREFOIL_UNIT_INPUTS", str(inputs))
    monkeypatch.setenv("TREFOIL_UNIT_LIB", "slow")
    data = edit(lambda d: d["block"].update(odb="$TREFOIL_UNIT_INPUTS/block.odb"))
    data["corner"][0]["liberty"] = ["${TREFOIL_UNIT_LIB}.lib"]
    loaded = load(inputs, data)
    assert Path(loaded.odb) == inputs / "block.odb"
    assert Path(loaded.corners[0].liberty[0]).resolve() == inputs.resolve() / "slow.lib"


@pytest.mark.parametrize("pattern", ["*.lib", "????.lib", "[sf]*[!o].lib"])
def test_wildcards_match_every_file(inputs, pattern):
    data = edit(lambda d: d["corner"][0].update(liberty=[pattern]))
    found = {Path(p).name for p in load(inputs, data).corners[0].liberty}
    expected = {name for name in settings.INPUTS if Path(name).match(pattern)}
    assert found == expected and len(found) >= 2


def test_sdc_files_are_kept_in_their_order(inputs):
    data = edit(lambda d: d["mode"][0].update(sdc=["test.sdc", "func.sdc"]))
    assert [Path(p).name for p in load(inputs, data).modes[0].sdc] == ["test.sdc", "func.sdc"]


def test_def_reads_with_its_lef_in_order(inputs):
    def change(data):
        del data["block"]["odb"]
        data["block"].update({"def": "block.def", "lef": ["tech.lef", "cells.lef"]})
    loaded = load(inputs, edit(change))
    assert loaded.odb is None
    assert Path(loaded.def_file).name == "block.def"
    assert [Path(p).name for p in loaded.lef] == ["tech.lef", "cells.lef"]


def test_loading_writes_nothing(inputs):
    path = settings.write(inputs, settings.full())
    before = sorted(p.name for p in inputs.iterdir())
    config.load(path)
    assert not (inputs / "out").exists()
    assert sorted(p.name for p in inputs.iterdir()) == before


# bad input

def drop(section, key):
    return lambda d: d[section].pop(key)


def put(section, **values):
    return lambda d: d.setdefault(section, {}).update(values)


def use_def(**values):
    def change(data):
        del data["block"]["odb"]
        data["block"].update(values)
    return change


BAD = {
    "unknown section": (lambda d: d.update(density={"window": 800}), "density"),
    "unknown block key": (put("block", colour="red"), "colour"),
    "unknown kit key": (put("kit", deck="x"), "deck"),
    "unknown timing key": (put("timing", setup_margin=0.1), "setup_margin"),
    "unknown antenna key": (put("antenna", diodes=3), "diodes"),
    "unknown vias key": (put("vias", target=90), "target"),
    "unknown fill key": (put("fill", keepout=[[0.1, 1.0]]), "keepout"),
    "unknown run key": (put("run", cores=4), "cores"),
    "unknown mode key": (lambda d: d["mode"][0].update(clock="clk"), "clock"),
    "unknown corner key": (lambda d: d["corner"][0].update(voltage=1.2), "voltage"),
    "missing block.name": (drop("block", "name"), "name"),
    "missing block.gds": (drop("block", "gds"), "gds"),
    "missing block.output": (drop("block", "output"), "output"),
    "missing kit.rules": (drop("kit", "rules"), "rules"),
    "missing kit.extraction_rules": (drop("kit", "extraction_rules"), "extraction_rules"),
    "missing kit.diode": (drop("kit", "diode"), "diode"),
    "missing kit.filler_cells": (drop("kit", "filler_cells"), "filler_cells"),
    "no mode": (lambda d: d.pop("mode"), "mode"),
    "no corner": (lambda d: d.pop("corner"), "corner"),
    "mode without sdc": (lambda d: d["mode"][0].pop("sdc"), "sdc"),
    "mode without name": (lambda d: d["mode"][0].pop("name"), "name"),
    "corner without liberty": (lambda d: d["corner"][0].pop("liberty"), "liberty"),
    "corner without rc": (lambda d: d["corner"][0].pop("rc"), "rc"),
    "name not a string": (put("block", name=3), "name"),
    "lef not a list": (use_def(**{"def": "block.def", "lef": "tech.lef"}), "lef"),
    "dont_touch not a list": (put("block", dont_touch="net1"), "dont_touch"),
    "filler_cells not a list": (put("kit", filler_cells="sg13g2_fill_1"), "filler_cells"),
    "derate as text": (put("timing", derate_pct="5"), "derate_pct"),
    "margin as bool": (put("timing", setup_margin_ns=True), "setup_margin_ns"),
    "tns budget not a table": (put("timing", tns_budget_ns=1.0), "tns_budget_ns"),
    "tns budget as text": (put("timing", tns_budget_ns={"func/slow": "1"}), "func/slow"),
    "reroute as text": (put("antenna", reroute="yes"), "reroute"),
    "reroute_batch fractional": (put("antenna", reroute_batch=200.5), "reroute_batch"),
    "workers as bool": (put("run", workers=True), "workers"),
    "threads as text": (put("run", threads="8"), "threads"),
    "fill layers as text": (put("fill", layers="Metal1"), "layers"),
    "keepout not pairs": (put("fill", keepout_um=[0.3, 1.0]), "keepout_um"),
    "keepout pair of three": (put("fill", keepout_um=[[0.3, 1.0, 2.0]]), "keepout_um"),
    "negative neighbour calls": (put("vias", neighbour_calls=-1), "neighbour_calls"),
    "negative nets per call": (put("vias", neighbour_nets_per_call=-5), "neighbour_nets_per_call"),
    "sdc not paths": (lambda d: d["mode"][0].update(sdc=[3]), "sdc"),
    "missing gds file": (put("block", gds=["absent.gds"]), "absent.gds"),
    "missing sdc file": (lambda d: d["mode"][0].update(sdc=["absent.sdc"]), "absent.sdc"),
    "missing liberty file": (lambda d: d["corner"][0].update(liberty=["absent.lib"]),
                             "absent.lib"),
    "missing rules file": (put("kit", rules="absent.rules.toml"), "absent.rules.toml"),
    "missing extraction rules": (put("kit", extraction_rules="absent.rules"), "absent.rules"),
    "missing drc deck": (put("kit", drc_deck="absent.drc"), "absent.drc"),
    "missing antenna deck": (put("kit", antenna_deck="absent_ant.drc"), "absent_ant.drc"),
    "missing odb": (put("block", odb="absent.odb"), "absent.odb"),
    "missing verilog": (put("block", verilog="absent.v"), "absent.v"),
    "missing def": (use_def(**{"def": "absent.def", "lef": ["tech.lef"]}), "absent.def"),
    "missing lef": (use_def(**{"def": "block.def", "lef": ["absent.lef"]}), "absent.lef"),
    "unset variable": (put("block", odb="$TREFOIL_UNIT_UNSET/block.odb"), "TREFOIL_UNIT_UNSET"),
    "unset braced variable": (lambda d: d["mode"][0].update(sdc=["${TREFOIL_UNIT_UNSET}.sdc"]),
                              "TREFOIL_UNIT_UNSET"),
    "wildcard matching nothing": (put("block", gds=["*.oas"]), "*.oas"),
    "question mark matching nothing": (lambda d: d["corner"][0].update(liberty=["?.lib"]),
                                       "?.lib"),
    "bracket matching nothing": (lambda d: d["mode"][0].update(sdc=["[xyz]*.sdc"]),
                                 "[xyz]*.sdc"),
    "odb and def both": (lambda d: d["block"].update({"def": "block.def",
                                                       "lef": ["tech.lef"]}), "def"),
    "neither odb nor def": (drop("block", "odb"), "odb"),
    "def without lef": (use_def(**{"def": "block.def"}), "lef"),
    "bad rc": (lambda d: d["corner"][0].update(rc="typ"), "rc"),
    "duplicate mode": (lambda d: d["mode"].append({"name": "func", "sdc": ["test.sdc"]}),
                       "func"),
    "duplicate corner": (lambda d: d["corner"].append({"name": "slow", "liberty": ["fast.lib"],
                                                       "rc": "min"}), "slow"),
    "budget for no scene": (put("timing", tns_budget_ns={"func/typ": 0.1}), "func/typ"),
    "budget key without corner": (put("timing", tns_budget_ns={"func": 0.1}), "func"),
    "infinite budget": (put("timing", tns_budget_ns={"func/slow": float("inf")}), "func/slow"),
    "budget as bool": (put("timing", tns_budget_ns={"func/slow": True}), "func/slow"),
    "unknown stage": (put("run", stages=["antenna", "density"]), "density"),
}


@pytest.mark.parametrize("case", sorted(BAD))
def test_bad_settings_give_input_error(inputs, monkeypatch, case):
    monkeypatch.delenv("TREFOIL_UNIT_UNSET", raising=False)
    change, named = BAD[case]
    message = rejected(inputs, edit(change))
    assert named in message, f"message does not name {named!r}: {message}"
    assert "\n" not in message.strip()


def test_missing_settings_file(tmp_path):
    with pytest.raises(InputError) as caught:
        config.load(tmp_path / "absent.toml")
    assert "absent.toml" in str(caught.value)


def test_settings_that_are_not_toml(inputs):
    path = inputs / "broken.toml"
    path.write_text("[block]\nname = \n")
    with pytest.raises(InputError) as caught:
        config.load(path)
    assert "broken.toml" in str(caught.value)
