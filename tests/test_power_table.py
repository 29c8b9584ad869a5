import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "power_table.py"


def write_level(folder, name, period, leakage_ss, leakage_tt, total_tt, macros_tt):
    folder.mkdir()
    summary = {"level": name, "database": f"build/{name}/final.odb", "core_clk_ps": period,
               "corners": {"SS": "0P63V_100C", "TT": "0P70V_25C"}, "kit": "build/kit/kit.tcl",
               "flavours": "LVT RVT", "workload": "+test=workload +seed=1", "dump_ns": 29117.0,
               "annotated_pins": 1000}
    (folder / "power.json").write_text(json.dumps(summary))
    groups = {"SS": {"Total": {"leakage": leakage_ss, "total": 1.0}, "Macro": {"leakage": 0.0, "total": 0.5}},
              "TT": {"Total": {"leakage": leakage_tt, "total": total_tt}, "Macro": {"leakage": 0.0, "total": macros_tt}}}
    for corner, report in groups.items():
        (folder / f"power_{corner}.json").write_text(json.dumps(report))
    return folder / "power.json"


def run(*paths):
    return subprocess.run([sys.executable, SCRIPT, *map(str, paths)], capture_output=True, text=True)


def test_levels_side_by_side(tmp_path):
    block = write_level(tmp_path / "block", "hoopoe_ptw", 1176.47, 2.7e-3, 2.5e-3, 6.2e-2, 5.3e-2)
    grade = write_level(tmp_path / "grade", "hoopoe_ptw_fast", 1000.0, 2.8e-3, 2.5e-3, 7.5e-2, 6.2e-2)
    result = run(block, grade)
    assert result.returncode == 0, result.stdout
    rows = [row.split() for row in result.stdout.splitlines()]
    assert rows[1] == ["hoopoe_ptw", "1176.47", "ps,", "850", "MHz", "whole", "level", "2.700", "2.500", "62.000"]
    assert rows[2] == ["standard", "cells", "2.700", "2.500", "9.000"]
    assert rows[3][:5] == ["hoopoe_ptw_fast", "1000.00", "ps,", "1000", "MHz"]


def test_missing_corner_fails(tmp_path):
    block = write_level(tmp_path / "block", "hoopoe_ptw", 1176.47, 2.7e-3, 2.5e-3, 6.2e-2, 5.3e-2)
    (block.parent / "power_SS.json").unlink()
    result = run(block)
    assert result.returncode == 1
    assert "POWER FAILED" in result.stdout


def test_zero_total_fails(tmp_path):
    block = write_level(tmp_path / "block", "hoopoe_ptw", 1176.47, 2.7e-3, 2.5e-3, 0.0, 5.3e-2)
    assert run(block).returncode == 1
