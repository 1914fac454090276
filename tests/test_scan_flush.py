import os
import re
import shutil
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(REPOSITORY, "scripts", "scan_flush.py")
BREAKS = os.path.join(REPOSITORY, "tests", "cases", "scan_flush_breaks.txt")
LANE_DB = os.environ.get("SCAN_FLUSH_LANE",
                         os.path.join(REPOSITORY, "build", "rtu_lane", "results", "asap7", "rtu_lane", "base",
                                      "3_place.odb"))
WORK = os.path.join(REPOSITORY, "build", "scan", "test_flush")


def read_breaks():
    with open(BREAKS) as cases:
        return [line.strip() for line in cases if line.strip() and not line.startswith("#")]


def test_broken_chains_fail():
    assert os.path.exists(LANE_DB), f"{LANE_DB} not found, the lane must be placed first"
    chains = os.path.join(os.path.dirname(LANE_DB), "scan_chains.txt")
    assert os.path.exists(chains), f"{chains} not found"

    # the flow rewrites its results, so the check reads copies
    os.makedirs(WORK, exist_ok=True)
    database = os.path.join(WORK, "rtu_lane.odb")
    shutil.copy(LANE_DB, database)
    shutil.copy(chains, os.path.join(WORK, "scan_chains.txt"))

    breaks = read_breaks()
    assert breaks, f"no chain breaks in {BREAKS}"
    command = [sys.executable, SCRIPT, database, "--work", WORK]
    for fault in breaks:
        command += ["--break", fault]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1200)
    print(result.stdout)

    # exactly the broken chains fail, and every other one flushes
    assert result.returncode == 1
    assert "SCAN FLUSH FAIL" in result.stdout
    failing = {int(chain) for chain in re.findall(r"^FAIL chain (\d+) ", result.stdout, re.MULTILINE)}
    assert failing == {int(fault.split(":")[0]) for fault in breaks}
