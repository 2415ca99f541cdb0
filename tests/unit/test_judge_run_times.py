import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tools" / "judge"))
import summary  # noqa: E402


def result_folder(tmp_path, elapsed):
    results = tmp_path / "results" / "start"
    logs = tmp_path / "logs" / "start"
    results.mkdir(parents=True)
    logs.mkdir(parents=True)
    for step in summary.ORFS_STEPS:
        (logs / f"{step}.log").write_text(f"Elapsed time: {elapsed}[h:]min:sec. CPU time: user 1.00 sys 0.10 (99%).\n")
    return results


@pytest.mark.parametrize("elapsed, seconds", [("0:04.94", 4.94), ("33:55.50", 2035.5), ("1:40:12", 6012.0)])
def test_elapsed_time_below_and_above_an_hour(tmp_path, elapsed, seconds):
    times = summary.run_times(result_folder(tmp_path, elapsed))
    assert times["5_2_route"] == pytest.approx(seconds)


def test_log_without_elapsed_time_is_unreadable(tmp_path):
    folder = result_folder(tmp_path, "1:40:12")
    (tmp_path / "logs" / "start" / "5_2_route.log").write_text("Elapsed time: unknown\n")
    with pytest.raises(summary.Unreadable):
        summary.run_times(folder)
