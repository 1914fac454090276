import os
import shutil
import subprocess
import sys

import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(REPOSITORY, "scripts")
CASES = os.path.join(REPOSITORY, "tests", "cases")
REFERENCE = os.path.join(CASES, "handoff_block.reference")

# a small GDS of the test block, by KLayout: die, pin shapes and labels
GDS_WRITER = """
import sys
import klayout.db as db
path, width, height = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("handoff_block")
top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, width, height))
top.shapes(layout.layer(40, 0)).insert(db.DBox(0.5, 0.5, 1.0, 1.0))
for index, name in enumerate(sys.argv[4:]):
    layer = 60 if name in ("VDD", "VSS") else 40
    y = 0.3 + 0.48 * index
    top.shapes(layout.layer(layer, 251)).insert(db.DBox(0, y, 0.084, y + 0.024))
    top.shapes(layout.layer(layer, 2)).insert(db.DText(name, db.DTrans(db.DVector(0.042, y + 0.012))))
layout.write(path)
"""
PINS = ["clk", "data_in[0]", "data_in[1]", "data_out[0]", "data_out[1]", "ready", "rst_n", "VDD", "VSS"]


def run(command, **environment):
    result = subprocess.run(command, env=dict(os.environ, **environment), stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=120)
    print(result.stdout)
    return result


def read_lef(path):
    return run(["openroad", "-no_init", "-exit", "-threads", "1", os.path.join(SCRIPTS, "handoff_lef.tcl")],
               HANDOFF_LEF=path, HANDOFF_REFERENCE=REFERENCE)


def read_liberty(path, work):
    return run(["sta", "-no_init", "-exit", os.path.join(SCRIPTS, "handoff_liberty.tcl")],
               HANDOFF_LIBERTY=path, HANDOFF_REFERENCE=REFERENCE,
               HANDOFF_WRAPPER=os.path.join(work, "wrapper.v"))


def write_gds(path, pins, width=5.4, height=4.32):
    run([os.environ.get("PYTHON_EXE", "python3"), "-c", GDS_WRITER, path, str(width), str(height), *pins]).check_returncode()


def read_gds(path):
    return run([os.environ.get("PYTHON_EXE", "python3"), os.path.join(SCRIPTS, "handoff_gds.py"), path, "--reference", REFERENCE])


def copy_liberty(source, destination):
    run([sys.executable, os.path.join(SCRIPTS, "handoff_copy_liberty.py"), source, destination,
         "--reference", REFERENCE]).check_returncode()


def test_lef_passes():
    result = read_lef(os.path.join(CASES, "handoff_block.lef"))
    assert result.returncode == 0
    assert "readback: PASS handoff_block LEF" in result.stdout


def test_lef_with_a_pin_removed_fails():
    result = read_lef(os.path.join(CASES, "handoff_pin_removed.lef"))
    assert result.returncode == 1
    assert "readback: pin data_out[1] (output signal) is missing" in result.stdout
    assert "readback: PASS" not in result.stdout


def test_liberty_as_written_fails_and_its_copy_passes(tmp_path):
    written = os.path.join(CASES, "handoff_block.lib")
    result = read_liberty(written, tmp_path)
    assert result.returncode == 1
    assert "readback: area 9.875 um2, die 23.328 um2" in result.stdout
    assert "readback: pin VDD is input signal in the view, inout power in the routed database" in result.stdout

    copy = os.path.join(tmp_path, "handoff_block_slow.lib")
    copy_liberty(written, copy)
    result = read_liberty(copy, tmp_path)
    assert result.returncode == 0
    assert "readback: PASS handoff_block Liberty" in result.stdout


@pytest.mark.parametrize("case, fault", [
    ("handoff_wrong_area.lib", "readback: area 9.875 um2, die 23.328 um2"),
    ("handoff_direction.lib", "readback: pin ready is input signal in the view, output signal in the routed database"),
])
def test_liberty_fault_fails(tmp_path, case, fault):
    result = read_liberty(os.path.join(CASES, case), tmp_path)
    assert result.returncode == 1
    assert fault in result.stdout
    assert "readback: PASS" not in result.stdout


def test_gds_passes(tmp_path):
    path = os.path.join(tmp_path, "handoff_block.gds")
    write_gds(path, PINS)
    result = read_gds(path)
    assert result.returncode == 0
    assert "readback: PASS handoff_block GDS handoff_block.gds, 9 pin labels" in result.stdout


def test_gds_without_a_label_and_with_another_die_fails(tmp_path):
    path = os.path.join(tmp_path, "handoff_block.gds")
    write_gds(path, [pin for pin in PINS if pin != "rst_n"], width=5.616)
    result = read_gds(path)
    assert result.returncode == 1
    assert "readback: pin rst_n has no label" in result.stdout
    assert "readback: die area shapes ['(0,0;5.616,4.32)']" in result.stdout


def hand_off_folder(folder):
    os.makedirs(folder)
    shutil.copy(os.path.join(CASES, "handoff_block.lef"), folder)
    write_gds(os.path.join(folder, "handoff_block.gds"), PINS)
    for corner in ("slow", "typical", "fast"):
        copy_liberty(os.path.join(CASES, "handoff_block.lib"), os.path.join(folder, f"handoff_block_{corner}.lib"))


def read_back(folder, work, **environment):
    return run([sys.executable, os.path.join(SCRIPTS, "handoff_readback.py"), "--folder", folder, "--work", work,
                "--level", f"handoff_block={REFERENCE}"], **environment)


def test_readback_of_a_folder(tmp_path):
    folder = os.path.join(tmp_path, "handoff")
    hand_off_folder(folder)
    result = read_back(folder, os.path.join(tmp_path, "work"))
    assert result.returncode == 0
    assert "readback: all 5 views read back" in result.stdout


def test_readback_that_cannot_run_fails(tmp_path):
    folder = os.path.join(tmp_path, "handoff")
    hand_off_folder(folder)
    os.remove(os.path.join(folder, "handoff_block_typical.lib"))
    result = read_back(folder, os.path.join(tmp_path, "work"), PYTHON_EXE=os.path.join(tmp_path, "no_python"))
    assert result.returncode == 1
    assert "readback: FAIL handoff_block.gds (klayout)" in result.stdout
    assert "readback: FAIL handoff_block_typical.lib (sta): view not found" in result.stdout
    assert "readback: 2 of 5 views failed" in result.stdout
