import shutil
import subprocess

import pytest

from model.distance import DIST_INF, clean_dist
from model.make_cases import PACKAGE

VALUES = [
    (0x00000000, 0x00000000),
    (0x80000000, 0x00000000),
    (0x00000001, 0x00000001),
    (0x3F800000, 0x3F800000),
    (0x7F7FFFFF, 0x7F7FFFFF),
    (0xBF800000, 0x00000000),
    (0x80000001, 0x00000000),
    (0x7F800000, DIST_INF),
    (0xFF800000, 0x00000000),
    (0x7FC00000, DIST_INF),
    (0xFFC00000, DIST_INF),
    (0x7F800001, DIST_INF),
    (0xFFFFFFFF, DIST_INF),
]


@pytest.mark.parametrize("raw, cleaned", VALUES)
def test_clean_dist(raw, cleaned):
    assert clean_dist(raw) == cleaned


def test_clean_dist_matches_package(tmp_path):
    iverilog = shutil.which("iverilog")
    vvp = shutil.which("vvp")
    assert iverilog and vvp, "iverilog and vvp are needed to run rtu_pkg::clean_dist"

    lines = ["module clean_check;", "  import rtu_pkg::*;", "  initial begin"]
    for raw, _ in VALUES:
        lines.append(f"    $display(\"%08x\", clean_dist(32'h{raw:08x}));")
    lines += ["  end", "endmodule"]
    bench = tmp_path / "clean_check.sv"
    bench.write_text("\n".join(lines) + "\n")

    subprocess.run([iverilog, "-g2012", "-o", str(tmp_path / "clean_check"), PACKAGE, str(bench)],
                   check=True, capture_output=True, timeout=60)
    run = subprocess.run([vvp, "-n", str(tmp_path / "clean_check")], check=True, capture_output=True, text=True,
                         timeout=60)
    printed = [int(word, 16) for word in run.stdout.split()]
    assert printed == [clean_dist(raw) for raw, _ in VALUES]
