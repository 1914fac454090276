import os
import shutil
import subprocess
import sys

import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(REPOSITORY, "scripts", "handoff_tables.py")
CASES = os.path.join(REPOSITORY, "tests", "cases")


def reports(folder):
    top = os.path.join(folder, "top")
    lane = os.path.join(folder, "lane")
    shutil.copytree(os.path.join(CASES, "tables_top"), top)
    shutil.copytree(os.path.join(CASES, "tables_lane"), lane)
    return top, lane


def run_tables(top, lane, out):
    result = subprocess.run([sys.executable, SCRIPT, "--out", out, "--top-report", top, "--lane-report", lane],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=60)
    print(result.stdout)
    return result


# Without parasitics the good pair passes every check on the reports and the
# RTL, and fails only where the first slack session needs them.
def test_reports_pass_up_to_the_sessions(tmp_path):
    top, lane = reports(str(tmp_path))
    result = run_tables(top, lane, str(tmp_path / "out"))
    assert result.returncode == 1
    assert result.stdout.count("HANDOFF TABLES FAIL") == 1
    assert "HANDOFF TABLES FAIL: missing" in result.stdout and "parasitics/SS.spef" in result.stdout
    assert not (tmp_path / "out" / "budgets.csv").exists()


FAULTS = [
    ("budget", "tables_fault_budget.sdc", "top/timing/func/SS/effective.sdc",
     "obj_ray_valid has 550 ps outside the rtu in func, the object budget is 600 ps"),
    ("unparsed", "tables_fault_unparsed.sdc", "lane/timing/func/SS/effective.sdc", "unparsed delay"),
    ("netlist", "tables_fault_netlist.v", "lane/layout/final.v",
     "u_lane0/u_trail.u_ram (fakeram7_64x256) is not a macro of the rtu_lane netlist"),
    ("bench", "tables_fault_bench.log", "top/bench/run.test=bist,inject=all.log", "does not end in BENCH PASS alone"),
    ("missing", None, "lane/report.json", "missing rtu_lane sign-off report"),
]


@pytest.mark.parametrize("name, case, target, message", FAULTS, ids=[fault[0] for fault in FAULTS])
def test_bad_input_fails(tmp_path, name, case, target, message):
    top, lane = reports(str(tmp_path))
    target = os.path.join(str(tmp_path), target)
    if case is None:
        os.remove(target)
    else:
        shutil.copyfile(os.path.join(CASES, case), target)
    result = run_tables(top, lane, str(tmp_path / "out"))
    assert result.returncode == 1
    assert "HANDOFF TABLES FAIL" in result.stdout
    assert message in result.stdout
    assert not (tmp_path / "out" / "budgets.csv").exists()
