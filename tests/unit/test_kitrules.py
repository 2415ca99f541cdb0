import os
import re
import subprocess
import sys
import tomllib

import pytest

from conftest import ROOT
from trefoil import kitrules
from trefoil.errors import InputError

SHIPPED = ROOT / "trefoil" / "kit" / "sg13g2.rules.toml"
UNITS = {"um", "um2", "pct", "ratio", "pwl_um2_ratio", "ohm", "ohm_per_square", "fF", "gds",
         "rules", "count", "per_um", "name"}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
LOWER_METALS = METALS[:5]

SOURCE = 'source = "SG13G2 KLayout DRC deck, 5.19 Via1"'
GOOD_ENTRY = f'enclosure_below = {{value = 0.01, unit = "um", rule = "V1.c", {SOURCE}}}'


def entries(node, where=""):
    """Every rule value of the file with its dotted name."""
    if isinstance(node, dict) and "value" in node:
        yield where, node
        return
    for key, child in node.items():
        yield from entries(child, f"{where}.{key}" if where else key)


def plain_values(node, where=""):
    """Values that sit outside any rule value table."""
    for key, child in node.items():
        name = f"{where}.{key}" if where else key
        if isinstance(child, dict):
            if "value" not in child:
                yield from plain_values(child, name)
        else:
            yield name


@pytest.fixture(scope="module")
def shipped():
    return tomllib.loads(SHIPPED.read_text())


@pytest.fixture(scope="module")
def rules():
    return kitrules.load(SHIPPED)


def by_rule(table, rule, unit=None):
    found = [entry["value"] for entry in table.values()
             if isinstance(entry, dict) and entry.get("rule") == rule
             and (unit is None or entry.get("unit") == unit)]
    assert len(found) == 1, f"{len(found)} entries for rule {rule} ({unit})"
    return found[0]


# the shipped file

def test_shipped_file_loads(rules):
    assert rules.value("kit.grid") == pytest.approx(0.005)


def test_every_value_has_the_four_keys(shipped):
    found = list(entries(shipped))
    assert len(found) > 100
    for name, entry in found:
        assert set(entry) == {"value", "unit", "rule", "source"}, name


def test_every_value_has_a_rule_name_and_a_source(shipped):
    for name, entry in entries(shipped):
        assert isinstance(entry["rule"], str) and entry["rule"].strip(), name
        title, _, section = entry["source"].partition(", ")
        assert title.strip() and section.strip(), f"{name}: source {entry['source']!r}"


def test_every_unit_is_a_known_one(shipped):
    for name, entry in entries(shipped):
        assert entry["unit"] in UNITS, f"{name}: unit {entry['unit']}"


def test_values_have_the_form_of_their_unit(shipped):
    for name, entry in entries(shipped):
        value, unit = entry["value"], entry["unit"]
        if unit == "gds":
            assert isinstance(value, list) and len(value) == 2, name
            assert all(isinstance(v, int) for v in value), name
        elif unit == "rules":
            assert isinstance(value, list) and all(isinstance(v, str) for v in value), name
        elif unit == "pwl_um2_ratio":
            assert all(isinstance(p, list) and len(p) == 2 for p in value), name
            areas = [p[0] for p in value]
            assert areas == sorted(areas), name
        elif unit == "count":
            assert isinstance(value, int) and not isinstance(value, bool), name
        elif unit == "name":
            assert isinstance(value, str) and value, name
        else:
            assert isinstance(value, (int, float)) and not isinstance(value, bool), name
            assert value >= 0, name
        if unit == "pct":
            assert value <= 100, name


def test_no_value_sits_outside_a_rule_table(shipped):
    assert list(plain_values(shipped)) == []


def test_kit_layers_of_density_and_fill(rules):
    assert rules.value("kit.grid") == pytest.approx(0.005)
    assert rules.value("kit.boundary") == [189, 0]
    assert rules.value("kit.trans") == [26, 0]
    assert rules.value("kit.no_metal_fill") == [160, 0]
    assert rules.value("layer.Metal2.gds") == [10, 0]
    assert rules.value("fill.Metal2.gds") == [10, 22]
    assert rules.value("fill.Metal2.nofill") == [10, 23]
    assert rules.value("via.Via1.gds") == [19, 0]
    assert rules.value("via.TopVia2.gds") == [133, 0]
    for metal in METALS:
        assert rules.has(f"layer.{metal}.gds"), metal
        assert rules.has(f"fill.{metal}.gds"), metal
    for cut in CUTS:
        assert rules.has(f"via.{cut}.gds"), cut


def test_readme_example_entry(shipped):
    assert shipped["via"]["Via1"]["enclosure_below"] == {
        "value": 0.01, "unit": "um", "rule": "V1.c",
        "source": "SG13G2 KLayout DRC deck, 5.19 Via1"}


@pytest.mark.parametrize("metal", METALS)
def test_density_limits(shipped, metal):
    table = shipped["density"][metal]
    if metal in LOWER_METALS:
        short = "M1" if metal == "Metal1" else f"M{metal[-1]}"
        assert by_rule(table, f"{short}.j") == 35
        assert by_rule(table, f"{short}.k") == 60
        assert by_rule(table, f"{short}Fil.h", "pct") == 25
        assert by_rule(table, f"{short}Fil.k", "pct") == 75
        assert table["window"]["value"] == 800
        assert table["step"]["value"] == 400
    else:
        short = "TM1" if metal == "TopMetal1" else "TM2"
        assert by_rule(table, f"{short}.c") == 25
        assert by_rule(table, f"{short}.d") == 70
        assert not [e for e in table.values() if e.get("unit") == "pct"
                    and "Fil" in e.get("rule", "")]


@pytest.mark.parametrize("metal", METALS)
def test_filler_rules(shipped, metal):
    table = shipped["fill"][metal]
    if metal in LOWER_METALS:
        short = "M1" if metal == "Metal1" else f"M{metal[-1]}"
        assert by_rule(table, f"{short}Fil.a1") == 1.0
        assert by_rule(table, f"{short}Fil.a2") == 5.0
        assert by_rule(table, f"{short}Fil.b") == 0.42
        assert by_rule(table, f"{short}Fil.c") == 0.42
        assert by_rule(table, f"{short}Fil.d") == 1.0
        sizes = {table["flow_width"]["value"], table["flow_height"]["value"]}
        assert sizes == {5.0, 2.0}
    else:
        short = "TM1" if metal == "TopMetal1" else "TM2"
        assert by_rule(table, f"{short}Fil.a") == 5.0
        assert by_rule(table, f"{short}Fil.a1") == 10.0
        assert by_rule(table, f"{short}Fil.b") == 3.0
        assert by_rule(table, f"{short}Fil.c") == 3.0
        assert by_rule(table, f"{short}Fil.d") == 4.9
        sizes = {table["flow_width"]["value"], table["flow_height"]["value"]}
        assert sizes == {10.0, 5.0}


def test_metal_spacing_of_the_via_stage(shipped):
    metal1 = shipped["layer"]["Metal1"]
    assert by_rule(metal1, "M1.b") == 0.18
    assert metal1["space_wide"]["value"] == 0.22
    assert metal1["space_huge"]["value"] == 0.6
    for metal in METALS[1:5]:
        table = shipped["layer"][metal]
        assert table["space"]["value"] == 0.21 and table["space"]["rule"] == f"M{metal[-1]}.b"
        assert table["space_wide"]["value"] == 0.24
        assert table["space_huge"]["value"] == 0.6
    assert by_rule(shipped["layer"]["TopMetal1"], "TM1.b") == 1.64
    assert by_rule(shipped["layer"]["TopMetal2"], "TM2.b") == 2.0


VIA_STAGE = {
    # cut: cut size, cut space, enclosure below, endcap below, enclosure above, endcap above
    "Via1": ((0.19, "V1.a"), (0.22, "V1.b"), (0.01, "V1.c"), (0.05, "V1.c1"),
             (0.005, "M2.c"), (0.05, "M2.c1")),
    "Via2": ((0.19, "V2.a"), (0.22, "V2.b"), (0.005, "V2.c"), (0.05, "V2.c1"),
             (0.005, "M3.c"), (0.05, "M3.c1")),
    "Via3": ((0.19, "V3.a"), (0.22, "V3.b"), (0.005, "V3.c"), (0.05, "V3.c1"),
             (0.005, "M4.c"), (0.05, "M4.c1")),
    "Via4": ((0.19, "V4.a"), (0.22, "V4.b"), (0.005, "V4.c"), (0.05, "V4.c1"),
             (0.005, "M5.c"), (0.05, "M5.c1")),
    "TopVia1": ((0.42, "TV1.a"), (0.42, "TV1.b"), (0.1, "TV1.c"), None, (0.42, "TV1.d"), None),
    "TopVia2": ((0.9, "TV2.a"), (1.06, "TV2.b"), (0.5, "TV2.c"), None, (0.5, "TV2.d"), None),
}
VIA_KEYS = ("cut_size", "cut_space", "enclosure_below", "endcap_below", "enclosure_above",
            "endcap_above")


@pytest.mark.parametrize("cut", CUTS)
def test_cut_rules_named_by_the_via_stage(rules, cut):
    for key, expected in zip(VIA_KEYS, VIA_STAGE[cut]):
        if expected is None:
            continue
        entry = rules.entry(f"via.{cut}.{key}")
        assert (entry["value"], entry["rule"]) == (pytest.approx(expected[0]), expected[1]), key


def test_gds_layers_named_by_the_antenna_stage(rules):
    for key in ("kit.gate_poly", "kit.contact"):
        value = rules.value(key)
        assert isinstance(value, list) and len(value) == 2, key
    for metal in METALS:
        assert len(rules.value(f"layer.{metal}.gds")) == 2
    for cut in CUTS:
        assert len(rules.value(f"via.{cut}.gds")) == 2


def test_antenna_deck_limits_and_diode_credit(rules):
    assert rules.value("antenna.deck.diode_credit_area") == pytest.approx(0.16)


def test_lef_antenna_rules(shipped):
    metal_pwl = [[0, 200], [0.159, 200], [0.16, 3200], [100, 2000000]]
    cut_pwl = [[0, 20], [0.159, 20], [0.16, 80], [100, 50000]]
    for metal in METALS:
        table = shipped["antenna"][metal]
        assert by_rule(table, "ANTENNACUMAREARATIO") == 200
        assert by_rule(table, "ANTENNACUMDIFFAREARATIO") == metal_pwl
    for cut in CUTS:
        table = shipped["antenna"][cut]
        assert by_rule(table, "ANTENNAAREARATIO") == 20
        assert by_rule(table, "ANTENNADIFFAREARATIO") == cut_pwl


def test_antenna_deck_rules(shipped):
    deck = shipped["antenna"]["deck"]
    assert by_rule(deck, "Ant.b") == 200
    assert by_rule(deck, "Ant.d") == 20
    assert by_rule(deck, "Ant.g") == 0.16


def test_double_cut_vias(shipped):
    doubles = shipped["double"]
    assert doubles
    for name, table in doubles.items():
        assert table["cuts"]["value"] == 2, name
        assert table["cut_layer"]["value"] in CUTS, name
        assert name.startswith(table["cut_layer"]["value"] + "_"), name
    assert "V1.c" in doubles["Via1_DC2L"]["breaks"]["value"]


def test_diode_is_the_kit_antenna_cell(rules):
    assert rules.value("diode.cell") == "sg13g2_antennanp"


def test_missing_rule_is_input_error(rules):
    with pytest.raises(InputError) as caught:
        rules.value("via.Via9.cut_size")
    assert "via.Via9.cut_size" in str(caught.value)
    with pytest.raises(InputError):
        rules.value("via.Via1")


# bad rule files

def write_rules(tmp_path, line):
    path = tmp_path / "bad.rules.toml"
    path.write_text(f"[kit]\ngrid = {{value = 0.005, unit = \"um\", rule = \"MANUFACTURINGGRID\", "
                    f"source = \"technology LEF, MANUFACTURINGGRID\"}}\n\n[via.Via1]\n{line}\n")
    return path


def test_good_small_file_loads(tmp_path):
    rules = kitrules.load(write_rules(tmp_path, GOOD_ENTRY))
    assert rules.value("via.Via1.enclosure_below") == 0.01


BAD_ENTRIES = {
    "no rule": f'enclosure_below = {{value = 0.01, unit = "um", {SOURCE}}}',
    "empty rule": GOOD_ENTRY.replace('"V1.c"', '""'),
    "blank rule": GOOD_ENTRY.replace('"V1.c"', '"  "'),
    "rule not text": GOOD_ENTRY.replace('"V1.c"', '3'),
    "no source": 'enclosure_below = {value = 0.01, unit = "um", rule = "V1.c"}',
    "empty source": GOOD_ENTRY.replace('"SG13G2 KLayout DRC deck, 5.19 Via1"', '""'),
    "no unit": f'enclosure_below = {{value = 0.01, rule = "V1.c", {SOURCE}}}',
    "unknown unit": GOOD_ENTRY.replace('"um"', '"mil"'),
    "fifth key": GOOD_ENTRY.replace("}", ', note = "x"}'),
    "bare value": "enclosure_below = 0.01",
    "table without value": f'enclosure_below = {{unit = "um", rule = "V1.c", {SOURCE}}}',
}


@pytest.mark.parametrize("case", sorted(BAD_ENTRIES))
def test_bad_entry_is_input_error(tmp_path, case):
    with pytest.raises(InputError) as caught:
        kitrules.load(write_rules(tmp_path, BAD_ENTRIES[case]))
    assert "enclosure_below" in str(caught.value)


def test_missing_rule_file(tmp_path):
    with pytest.raises(InputError):
        kitrules.load(tmp_path / "absent.rules.toml")


def test_rule_file_that_is_not_toml(tmp_path):
    path = tmp_path / "broken.rules.toml"
    path.write_text("[kit\ngrid = 1\n")
    with pytest.raises(InputError):
        kitrules.load(path)


# the file's own check against the kit

CHECKER = ROOT / "tools" / "probes" / "geometry" / "check_rules.py"


def run_checker(rules_file=None):
    for name in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(name):
            pytest.fail(f"{name} is not set, so the rule file cannot be checked against the kit")
    environment = dict(os.environ)
    if rules_file:
        environment["RULES_FILE"] = str(rules_file)
    return subprocess.run([sys.executable, str(CHECKER)], capture_output=True, text=True,
                          env=environment, timeout=120)


def test_checker_passes_the_shipped_file():
    result = run_checker()
    assert result.returncode == 0, result.stdout + result.stderr


def test_checker_names_each_of_ten_altered_values(tmp_path):
    lines = SHIPPED.read_text().splitlines()
    numeric = [i for i, line in enumerate(lines)
               if re.search(r'value = \d+\.\d+, unit = "(um|um2|pct)"', line)]
    assert len(numeric) >= 10
    picked = numeric[::len(numeric) // 10][:10]
    names = []
    for index in picked:
        key = lines[index].split("=")[0].strip()
        section = next(lines[j] for j in range(index, -1, -1) if lines[j].startswith("["))
        names.append(f"{section.strip('[]')}.{key}")
        lines[index] = re.sub(r"value = (\d+\.\d+)",
                              lambda m: f"value = {float(m[1]) + 0.123:g}", lines[index])
    altered = tmp_path / "altered.rules.toml"
    altered.write_text("\n".join(lines) + "\n")
    result = run_checker(altered)
    output = result.stdout + result.stderr
    assert result.returncode == 1, output
    for name in names:
        assert name in output, f"{name} not reported:\n{output}"
