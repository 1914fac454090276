import os
import subprocess

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(REPOSITORY, "scripts", "check_scan_inputs.tcl")
LANE_DB = os.environ.get("SCAN_FLUSH_LANE",
                         os.path.join(REPOSITORY, "build", "rtu_lane", "results", "asap7", "rtu_lane", "base",
                                      "3_place.odb"))


def run_check(fault):
    environment = dict(os.environ, SCAN_INPUTS_DB=LANE_DB, SCAN_INPUTS_FAULT="1" if fault else "0")
    return subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", SCRIPT], env=environment,
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)


def test_scan_inputs_pass_on_the_lane():
    assert os.path.exists(LANE_DB), f"{LANE_DB} not found, the lane must be placed first"
    result = run_check(False)
    print(result.stdout)
    assert result.returncode == 0
    assert "check_scan_inputs: 43 scan inputs reach" in result.stdout


def test_scan_input_into_a_data_pin_fails():
    assert os.path.exists(LANE_DB), f"{LANE_DB} not found, the lane must be placed first"
    result = run_check(True)
    print(result.stdout)
    assert result.returncode == 1
    assert "FAIL scan_in" in result.stdout and "/D (" in result.stdout
