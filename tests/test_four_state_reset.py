import os
import re
import subprocess
import sys

import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(REPOSITORY, "scripts", "four_state_reset.py")
FAULTS = os.path.join(REPOSITORY, "tests", "cases", "four_state_faults.txt")


def read_faults():
    with open(FAULTS) as cases:
        rows = [line.split("|") for line in cases if line.strip() and not line.startswith("#")]
    return [(row[0].strip(), row[4].strip()) for row in rows]


@pytest.mark.parametrize("name, signal", read_faults())
def test_fault_shows_unknown(name, signal):
    work = os.path.join(REPOSITORY, "build", "scan", f"test_four_state_{name}")
    result = subprocess.run([sys.executable, SCRIPT, "--fault", name, "--work", work],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    print(result.stdout)
    assert result.returncode == 1
    assert "FOUR STATE RESET FAIL" in result.stdout
    assert re.search(rf"^FAIL \w+ {signal} unknown after edge \d+", result.stdout, re.MULTILINE)
