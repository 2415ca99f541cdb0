"""Each judge script on a good input and on bad ones. Runs under pytest, or alone: python3 tools/judge/test_judge.py"""

import json
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
HEADER = "endpoint\tmode\tcorner\tsetup_slack\thold_slack\n"


def run(*arguments):
    return subprocess.run([sys.executable, *map(str, arguments)], capture_output=True, text=True)


def table(path, rows):
    path.write_text(HEADER + "".join("\t".join(map(str, row)) + "\n" for row in rows))
    return path


def test_compare_finds_new_failures_and_cost(tmp_path):
    before = table(tmp_path / "a.tsv", [("r1/D", "func", "slow", 0.10, 0.02), ("r2/D", "func", "slow", -0.05, 0.01)])
    after = table(tmp_path / "b.tsv", [("r1/D", "func", "slow", -0.02, 0.02), ("r2/D", "func", "slow", -0.07, 0.01)])
    result = run(HERE / "compare.py", before, after, "--json", tmp_path / "c.json")
    assert result.returncode == 0, result.stderr
    data = json.loads((tmp_path / "c.json").read_text())
    assert [entry["endpoint"] for entry in data["newly_failing"]] == ["r1/D"]
    assert abs(data["scenes"][0]["setup"]["tns_cost"] - 0.04) < 1e-9


def test_compare_refuses_a_bad_table(tmp_path):
    good = table(tmp_path / "a.tsv", [("r1/D", "func", "slow", 0.1, 0.1)])
    for text in ("", "endpoint\tmode\n", HEADER + "r1/D\tfunc\tslow\t0.1\n", HEADER + "r1/D\tfunc\tslow\tx\t0.1\n",
                 HEADER + "r1/D\tfunc\tslow\t\t\n"):
        bad = tmp_path / "b.tsv"
        bad.write_text(text)
        result = run(HERE / "compare.py", good, bad)
        assert result.returncode != 0 and "compare:" in result.stderr, text


def test_compare_refuses_a_lost_endpoint(tmp_path):
    before = table(tmp_path / "a.tsv", [("r1/D", "func", "slow", 0.1, 0.1), ("r2/D", "func", "slow", 0.1, 0.1)])
    after = table(tmp_path / "b.tsv", [("r1/D", "func", "slow", 0.1, 0.1)])
    result = run(HERE / "compare.py", before, after)
    assert result.returncode != 0 and "not timed" in result.stderr


def test_endpoint_rows_cut_off(tmp_path):
    sys.path.insert(0, str(HERE))
    import endpoint_slacks

    rows = tmp_path / "func.slow.rows"
    rows.write_text("max\tsetup\t0\t0.100000\tr1/D\nmin\thold\t0\t0.020000\tr1/D\nend\n")
    assert endpoint_slacks.read_rows(rows, "func/slow") == {"r1/D": {"max": 0.1, "min": 0.02}}
    for text, words in (("max\tsetup\t0\t0.100000\tr1/D\n", "cut off"), ("max\tsetup\t0\tnan\tr1/D\nend\n", "no slack")):
        rows.write_text(text)
        try:
            endpoint_slacks.read_rows(rows, "func/slow")
        except endpoint_slacks.Failed as error:
            assert words in str(error)
        else:
            raise AssertionError(f"read_rows took {text!r}")


def test_endpoint_slacks_must_agree_with_signoff(tmp_path):
    sys.path.insert(0, str(HERE))
    import endpoint_slacks

    report = tmp_path / "report.json"
    results = {("func", "slow"): {"r1/D": {"max": -0.1, "min": 0.02}, "r2/D": {"max": 0.5}}}
    report.write_text(json.dumps({"figures": {"setup_slack_func_slow_ns": -0.1, "hold_slack_func_slow_ns": 0.02}}))
    endpoint_slacks.agree(report, results)
    for figures in ({"setup_slack_func_slow_ns": 1.1, "hold_slack_func_slow_ns": 0.02}, {"setup_slack_func_slow_ns": -0.1}):
        report.write_text(json.dumps({"figures": figures}))
        try:
            endpoint_slacks.agree(report, results)
        except endpoint_slacks.Failed:
            continue
        raise AssertionError(f"agree took {figures}")


def test_endpoint_slacks_needs_signoff_sessions(tmp_path):
    result = run(HERE / "endpoint_slacks.py", tmp_path, tmp_path / "out.tsv")
    assert result.returncode != 0 and "no timing session" in result.stderr


def signoff_report(drc_text="3 of 'M2.j min density' at (1.00, 2.00) in top"):
    def check(items, figures=None, status="fail"):
        return {"status": status, "items": items, "figures": {name: {"value": value} for name, value in (figures or {}).items()}}

    return {"verdict": "FAIL", "checks": {
        "slack": check([{"name": "setup/func/slow", "status": "pass", "text": "0.1 ns (at least 0)"}], status="pass"),
        "electrical": check([{"name": f"{kind}/func/slow", "status": "pass", "text": "0 pins over; worst x"} for kind in ("slew", "capacitance", "fanout")], status="pass"),
        "antenna": check([{"name": "nets", "status": "fail", "text": "4 nets break an antenna rule: n1"}]),
        "routing": check([{"name": "rules", "status": "pass", "text": ""}], {"router_violations": 0}, "pass"),
        "placement": check([{"name": "placed", "status": "pass", "text": "0 instances are not placed"}],
                           {"cell_area_um2": 100.0, "placed_cells": 10, "utilisation_pct": 60.0, "core_area_um2": 400.0, "macro_area_um2": 50.0}, "pass"),
        "equiv": check([{"name": "registers", "status": "pass", "text": "proved"}], status="pass"),
        "drc": check([{"name": "deck", "status": "pass", "text": "ran"}, {"name": "rule/M2.j", "status": "fail", "text": drc_text}], {"drc_violations": 3}),
    }}


def summary_inputs(tmp_path, report=None, lyrdb=None):
    (tmp_path / "report.json").write_text(json.dumps(report or signoff_report()))
    (tmp_path / "antenna.lyrdb").write_text(lyrdb if lyrdb is not None else
        "<report-database><categories><category><name>'A.a'</name></category></categories>"
        "<items><item><category>'A.a'</category></item></items></report-database>")
    table(tmp_path / "endpoints.tsv", [("r1/D", "func", "slow", 0.1, 0.02)])
    (tmp_path / "database.json").write_text(json.dumps({
        "cells": {"core": {"count": 10, "area_um2": 90.0}, "diode": {"count": 2, "area_um2": 10.0}},
        "vias": {"Via1": {"single": 3, "multi": 1}}, "unrouted_nets": 0}))
    return ["--report", tmp_path / "report.json", "--antenna", tmp_path / "antenna.lyrdb", "--endpoints", tmp_path / "endpoints.tsv",
            "--database", tmp_path / "database.json", "--out", tmp_path / "summary"]


def test_summary_reads_every_figure(tmp_path):
    result = run(HERE / "summary.py", *summary_inputs(tmp_path))
    assert result.returncode == 0, result.stderr
    figures = json.loads((tmp_path / "summary.json").read_text())
    assert figures["antenna_nets_openroad"] == 4 and figures["antenna_deck"] == {"A.a": 1}
    assert figures["density_by_layer"] == {"Metal2": {"M2.j": 3}} and figures["double_cut_pct"] == 25


def test_summary_refuses_a_truncated_report(tmp_path):
    arguments = summary_inputs(tmp_path)
    text = (tmp_path / "report.json").read_text()
    (tmp_path / "report.json").write_text(text[: len(text) // 2])
    result = run(HERE / "summary.py", *arguments)
    assert result.returncode != 0 and "summary:" in result.stderr


def test_summary_refuses_an_unread_count(tmp_path):
    result = run(HERE / "summary.py", *summary_inputs(tmp_path, signoff_report(drc_text="some markers")))
    assert result.returncode != 0 and "cannot read a count" in result.stderr


def test_summary_refuses_a_check_that_did_not_run(tmp_path):
    report = signoff_report()
    report["checks"]["antenna"] = {"status": "error", "items": [{"name": "run", "status": "error", "text": "crashed"}], "figures": {}}
    result = run(HERE / "summary.py", *summary_inputs(tmp_path, report))
    assert result.returncode != 0 and "could not run" in result.stderr


def test_summary_refuses_an_empty_antenna_report(tmp_path):
    result = run(HERE / "summary.py", *summary_inputs(tmp_path, lyrdb="<report-database></report-database>"))
    assert result.returncode != 0 and "did not run to its end" in result.stderr


def test_db_figures_refuses_a_missing_database(tmp_path):
    result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(HERE / "db_figures.py"), str(tmp_path / "none.odb"),
                             str(tmp_path / "out.json")], capture_output=True, text=True, stdin=subprocess.DEVNULL)
    assert result.returncode != 0 and not (tmp_path / "out.json").exists()


PATHS = ('[[path]]\nname = "reset"\nfrom = "rst_ni"\nto = "sync/clear_reg/D"\n\n'
         '[[path]]\nname = "enable"\nfrom = "scan_*"\nto = "core/enable_reg*/D"\n')
PATH_ROWS = ("path\treset\tmax_delay\t-0.125000\t2.500000\t2.375000\tsync/clear_reg/D\n"
             "path\tenable\tclock\t0.250000\t1.000000\t1.250000\tcore/enable_reg/D\n")
PATH_HEADER = "path\tmode\tcorner\tbound\tslack\tarrival\trequired\tendpoint\n"


def refused(error, function, *arguments):
    try:
        function(*arguments)
    except error as caught:
        return str(caught)
    raise AssertionError(f"{function.__name__} took {arguments}")


def test_paths_file_read_in_order(tmp_path):
    sys.path.insert(0, str(HERE))
    import endpoint_slacks

    paths = tmp_path / "paths.toml"
    paths.write_text(PATHS)
    assert endpoint_slacks.read_paths(paths) == [("reset", "rst_ni", "sync/clear_reg/D"),
                                                 ("enable", "scan_*", "core/enable_reg*/D")]


def test_paths_file_refused(tmp_path):
    sys.path.insert(0, str(HERE))
    import endpoint_slacks

    paths = tmp_path / "paths.toml"
    refused(endpoint_slacks.Failed, endpoint_slacks.read_paths, paths)
    refused(endpoint_slacks.Failed, endpoint_slacks.read_paths, tmp_path)
    entry = '[[path]]\nname = "reset"\nfrom = "rst_ni"\nto = "sync/clear_reg/D"\n'
    for text in ("[[path]\nname = 1\n", "", "title = \"core\"\n", "path = []\n", 'path = ["reset"]\n',
                 entry.replace('name = "reset"\n', ""), entry.replace('from = "rst_ni"\n', ""),
                 entry.replace('to = "sync/clear_reg/D"\n', ""), entry.replace('"reset"', '""'),
                 entry.replace('"rst_ni"', "1"), entry.replace('"sync/clear_reg/D"', '["sync/clear_reg/D"]'),
                 entry.replace("reset", "re\\tset"), entry.replace("rst_ni", "rst\\nni"),
                 entry.replace("rst_ni", "{rst_ni}"), entry.replace("clear_reg", "clear_reg}")):
        paths.write_text(text)
        refused(endpoint_slacks.Failed, endpoint_slacks.read_paths, paths)
    paths.write_text(entry + "\n" + entry.replace("rst_ni", "scan_en"))
    assert "twice" in refused(endpoint_slacks.Failed, endpoint_slacks.read_paths, paths)


def test_paths_file_refused_in_another_encoding(tmp_path):
    sys.path.insert(0, str(HERE))
    import endpoint_slacks

    paths = tmp_path / "paths.toml"
    paths.write_bytes(PATHS.replace("rst_ni", "rst_\xe9").encode("latin-1"))
    refused(endpoint_slacks.Failed, endpoint_slacks.read_paths, paths)


def test_path_rows_read(tmp_path):
    sys.path.insert(0, str(HERE))
    import endpoint_slacks

    rows = tmp_path / "func.slow.paths"
    rows.write_text(PATH_ROWS + "end\n")
    assert endpoint_slacks.read_path_rows(rows, "func/slow", ["reset", "enable"]) == {
        "reset": ("max_delay", -0.125, 2.5, 2.375, "sync/clear_reg/D"),
        "enable": ("clock", 0.25, 1.0, 1.25, "core/enable_reg/D")}


def test_path_rows_refused(tmp_path):
    sys.path.insert(0, str(HERE))
    import endpoint_slacks

    rows = tmp_path / "func.slow.paths"
    names = ["reset", "enable"]
    assert "not written" in refused(endpoint_slacks.Failed, endpoint_slacks.read_path_rows, rows, "func/slow", names)
    reset, enable = PATH_ROWS.splitlines(keepends=True)
    for text in ("", PATH_ROWS, PATH_ROWS + "end\nend\n", reset + "end\n", PATH_ROWS + reset.replace("reset", "scan") + "end\n",
                 reset + "path\tenable\tnone\nend\n", reset + enable.replace("\tcore/enable_reg/D", "") + "end\n",
                 reset + enable.replace("\n", "\textra\n") + "end\n", reset + enable.replace("path", "max", 1) + "end\n",
                 reset + enable.replace("clock", "setup") + "end\n", reset + enable.replace("0.250000", "slack") + "end\n",
                 reset + enable.replace("1.000000", "") + "end\n", reset + enable.replace("1.250000", "nan") + "end\n",
                 reset + enable.replace("1.250000", "NaN") + "end\n", reset + reset + enable + "end\n"):
        rows.write_text(text)
        refused(endpoint_slacks.Failed, endpoint_slacks.read_path_rows, rows, "func/slow", names)
    rows.write_text(reset + "path\tenable\tnone\nend\n")
    message = refused(endpoint_slacks.Failed, endpoint_slacks.read_path_rows, rows, "func/slow", names)
    assert "no timed path" in message and "enable" in message
    rows.write_text(PATH_ROWS)
    assert "cut off" in refused(endpoint_slacks.Failed, endpoint_slacks.read_path_rows, rows, "func/slow", names)


def path_results():
    return {("func", "slow"): {"reset": ("max_delay", -0.125, 2.5, 2.375, "sync/clear_reg/D"),
                               "enable": ("clock", 0.25, 1.0, 1.25, "core/enable_reg/D")},
            ("test", "fast"): {"reset": ("clock", 0.0625, 0.5, 0.5625, "sync/clear_reg/D"),
                               "enable": ("max_delay", 1.5, 0.75, 2.25, "core/enable_reg/D")}}


def test_path_table_written(tmp_path):
    sys.path.insert(0, str(HERE))
    import endpoint_slacks

    output = tmp_path / "paths.tsv"
    endpoint_slacks.write_path_table(output, {("func", "slow"): {"reset": ("max_delay", -0.1234567, 2.5, 2.3765433,
                                                                           "sync/clear_reg/D")},
                                              ("test", "fast"): {"reset": ("clock", 0.0625, 0.5, 0.5625, "sync/clear_reg/D"),
                                                                 "enable": ("clock", 1, 2, 3, "core/enable_reg/D")}})
    lines = output.read_text().splitlines()
    assert lines[0] + "\n" == PATH_HEADER
    assert sorted(lines[1:]) == sorted(["reset\tfunc\tslow\tmax_delay\t-0.123457\t2.500000\t2.376543\tsync/clear_reg/D",
                                        "reset\ttest\tfast\tclock\t0.062500\t0.500000\t0.562500\tsync/clear_reg/D",
                                        "enable\ttest\tfast\tclock\t1.000000\t2.000000\t3.000000\tcore/enable_reg/D"])


def test_path_table_round_trip(tmp_path):
    sys.path.insert(0, str(HERE))
    import endpoint_slacks
    import summary

    output = tmp_path / "paths.tsv"
    endpoint_slacks.write_path_table(output, path_results())
    expected = {}
    for (mode, corner), found in path_results().items():
        for name, (bound, slack, arrival, required, endpoint) in found.items():
            expected.setdefault(name, {})[f"{mode}/{corner}"] = {"slack": slack, "arrival": arrival, "required": required,
                                                                 "bound": bound, "endpoint": endpoint}
    assert summary.path_figures(output) == expected


def test_path_figures_refused(tmp_path):
    sys.path.insert(0, str(HERE))
    import summary

    output = tmp_path / "paths.tsv"
    refused(summary.Unreadable, summary.path_figures, output)
    row = "reset\tfunc\tslow\tmax_delay\t-0.125000\t2.500000\t2.375000\tsync/clear_reg/D\n"
    output.write_text(PATH_HEADER + row)
    assert summary.path_figures(output)["reset"]["func/slow"]["slack"] == -0.125
    for text in ("", PATH_HEADER, HEADER + row, PATH_HEADER.replace("bound", "limit") + row,
                 PATH_HEADER + row.replace("\tsync/clear_reg/D", ""), PATH_HEADER + row.replace("\n", "\textra\n"),
                 PATH_HEADER + row.replace("-0.125000", "slack"), PATH_HEADER + row.replace("2.500000", ""),
                 PATH_HEADER + row.replace("2.375000", "x"), PATH_HEADER + row.replace("2.500000", "nan")):
        output.write_text(text)
        refused(summary.Unreadable, summary.path_figures, output)


def test_endpoint_slacks_pairs_path_options(tmp_path):
    paths = tmp_path / "paths.toml"
    paths.write_text(PATHS)
    for options in (["--paths", paths], ["--path-table", tmp_path / "paths.tsv"]):
        result = run(HERE / "endpoint_slacks.py", tmp_path, tmp_path / "out.tsv", *options)
        assert result.returncode == 2 and "usage:" in result.stderr and "--path-table" in result.stderr, options
    result = run(HERE / "endpoint_slacks.py", tmp_path, tmp_path / "out.tsv", "--paths", paths, "--path-table", tmp_path / "paths.tsv")
    assert result.returncode != 0 and "no timing session" in result.stderr


if __name__ == "__main__":
    failed = 0
    for name, test in [(name, value) for name, value in globals().items() if name.startswith("test_")]:
        with tempfile.TemporaryDirectory() as folder:
            try:
                test(Path(folder))
                print(f"pass {name}")
            except Exception as error:
                failed += 1
                print(f"FAIL {name}: {error!r}")
    sys.exit(1 if failed else 0)
