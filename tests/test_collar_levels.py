import os
import re
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(REPOSITORY, "scripts", "collar_levels.py")
CASES = os.path.join(REPOSITORY, "tests", "cases")
COLLAR = ["--liberty", os.path.join(CASES, "collar_ram.lib"), "--select", "bist_active=0",
          "--collar", "bist_index", "--collar", "bist_write", "--collar", "bist_value", "--compare", "bist_fail"]


def run_check(case, *extra):
    command = [sys.executable, SCRIPT, os.path.join(CASES, case), "--macro", "u_store.u_ram", *COLLAR, *extra]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=120)
    print(result.stdout)
    return result


def row(output, group):
    match = re.search(rf"^u_store\.u_ram +collar_ram +{group} +(\d+) +(\d+) +(\d+) +\S+ +(\d+) +(pass|FAIL)$",
                      output, re.MULTILINE)
    assert match, f"no {group} row"
    return int(match.group(3)), match.group(5)


def test_one_collar_level_passes():
    result = run_check("collar_pass.v")
    assert result.returncode == 0
    assert "COLLAR LEVELS PASS collar_pass" in result.stdout
    for group in ("address", "enable", "write data"):
        assert row(result.stdout, group) == (1, "pass")
    assert row(result.stdout, "read data") == (0, "pass")


def test_extra_gate_on_the_address_fails():
    result = run_check("collar_extra_level.v")
    assert result.returncode == 1
    assert row(result.stdout, "address") == (2, "FAIL")
    assert row(result.stdout, "enable") == (1, "pass")
    assert "FAIL u_store.u_ram address: 2 collar levels at addr_in[0], limit 1" in result.stdout
    assert "u_address0 u_address0_gate" in result.stdout


def test_mux_on_read_data_fails():
    result = run_check("collar_read_mux.v")
    assert result.returncode == 1
    assert row(result.stdout, "read data") == (1, "FAIL")
    assert row(result.stdout, "address") == (1, "pass")


def test_missing_macro_fails():
    result = run_check("collar_pass.v", "--macro", "u_spare.u_ram")
    assert result.returncode == 1
    assert "FAIL macro u_spare.u_ram not in the netlist" in result.stdout


def test_unparsed_netlist_fails():
    result = run_check("collar_unparsed.v")
    assert result.returncode == 1
    assert "FAIL netlist line 8" in result.stdout
    assert "COLLAR LEVELS FAIL" in result.stdout


def test_select_held_at_its_bist_value_fails():
    command = [sys.executable, SCRIPT, os.path.join(CASES, "collar_pass.v"), "--macro", "u_store.u_ram",
               "--liberty", os.path.join(CASES, "collar_ram.lib"), "--select", "bist_active=1",
               "--collar", "bist_index", "--collar", "bist_write", "--collar", "bist_value"]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=120)
    print(result.stdout)
    assert result.returncode == 1
    assert "FAIL u_store.u_ram: addr_in[0] follows a collar register with the selects held" in result.stdout
