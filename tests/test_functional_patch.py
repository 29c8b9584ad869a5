import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "scripts"))

from functional_patch import PatchError, apply_patch, check  # noqa: E402
from netlist_logic import Model, Register, Stimulus, compiled, read_liberty, read_verilog  # noqa: E402

LIBRARY = CASES / "patch_cells.lib"
OPTIONS = dict(clocks=["clk"], constants={"scan_en": 0}, ignored_outputs=[])
WIDTH = 1024
MASK = (1 << WIDTH) - 1


def run_patch(out, *extra, start=CASES / "patch_start.v"):
    command = [sys.executable, str(ROOT / "scripts" / "functional_patch.py"), "--start", str(start),
               "--start-def", str(CASES / "patch_start.def"), "--patched", str(CASES / "patch_patched.v"),
               "--liberty", str(LIBRARY), "--clock", "clk", "--constant", "scan_en=0", "--patterns", str(WIDTH),
               "--out", str(out), *extra]
    return subprocess.run(command, capture_output=True, text=True)


@pytest.fixture(scope="module")
def library():
    return read_liberty([LIBRARY])


@pytest.fixture(scope="module")
def patch(tmp_path_factory):
    out = tmp_path_factory.mktemp("patch") / "patch.json"
    result = run_patch(out)
    assert result.returncode == 0, result.stdout + result.stderr
    return json.loads(out.read_text())


# simulator

def test_liberty_functions(library):
    assert library["NAND2x1"].kind == "logic"
    nand = compiled(library["NAND2x1"].outputs["Y"], ["A", "B"])
    assert nand(0b1100, 0b1010, 0b1111) == 0b0111
    assert library["TIELOx1"].outputs["L"] == "0"
    assert library["DFFQNx1"].kind == "register"


def test_register_polarity(library):
    plain = Register(library["DFFQNx1"])
    scan = Register(library["SDFQNx1"])
    assert plain.negative and scan.negative
    # with SE low the scan flop takes D, and QN gives the complement of the state
    state = scan.next_state(*[0b1010 if pin == "D" else 0 for pin in scan.pins], 0b1111)
    assert state ^ 0b1111 == 0b1010
    assert scan.output["QN"](0b0101, 0b1010, 0b1111) == 0b0101


def test_simulation_of_the_start_netlist(library):
    model = Model(read_verilog(CASES / "patch_start.v", library), library, **OPTIONS)
    stimulus = Stimulus(5, WIDTH)
    values = model.simulate(stimulus, WIDTH)
    first = stimulus(("register", "ra\\[0\\]"))
    second = stimulus(("register", "rb\\[0\\]"))
    third = stimulus(("register", "rc\\[0\\]"))
    assert model.point_value(("register", "r1"), values, MASK) == first & second
    assert model.point_value(("register", "r2"), values, MASK) == ~(first & second) & third & MASK
    assert model.point_value(("register", "ra\\[0\\]"), values, MASK) == stimulus(("port", "a"))


def test_stimulus_is_shared_by_name():
    first = Stimulus(3, WIDTH)
    second = Stimulus(3, WIDTH)
    key = ("register", "u_table.va\\[7\\]")
    assert first(key) == second(key)
    assert first(key) != Stimulus(4, WIDTH)(key)
    assert 0 < bin(first(key)).count("1") < WIDTH


# the patch and its check

def test_patch_uses_spares(patch):
    masters = {cell["name"]: cell["master"] for cell in patch["cells"]}
    assert all(name.startswith("spare_") for name in masters)
    flops = [cell for cell in patch["cells"] if cell["master"] == "DFFQNx1"]
    assert len(flops) == 1 and flops[0]["pins"]["CLK"] == "clk"
    assert patch["moves"] and all(move["from"] == "join" for move in patch["moves"])
    assert set(patch["new_nets"]) >= {move["to"] for move in patch["moves"]}


def test_check_passes_with_the_patch(library, patch):
    patched = Model(read_verilog(CASES / "patch_patched.v", library), library, **OPTIONS)
    start = Model(apply_patch(read_verilog(CASES / "patch_start.v", library), patch), library, **OPTIONS)
    flop = next(cell["name"] for cell in patch["cells"] if cell["master"] == "DFFQNx1")
    differences, clocks, failing = check(start, patched, {("register", "md"): flop}, 9, WIDTH)
    assert differences == [] and clocks == []


def test_check_fails_with_a_load_left_unmoved(library, patch):
    patched = Model(read_verilog(CASES / "patch_patched.v", library), library, **OPTIONS)
    flop = next(cell["name"] for cell in patch["cells"] if cell["master"] == "DFFQNx1")
    for move in patch["moves"]:
        broken = dict(patch, moves=[other for other in patch["moves"] if other is not move])
        start = Model(apply_patch(read_verilog(CASES / "patch_start.v", library), broken), library, **OPTIONS)
        differences, clocks, failing = check(start, patched, {("register", "md"): flop}, 9, WIDTH)
        assert [point for point, count in differences] == [("register", "r1" if move["inst"].startswith("r1") else "r2")]
        assert failing


def test_patch_fails_without_a_spare_flop(tmp_path):
    start = tmp_path / "start.v"
    lines = (CASES / "patch_start.v").read_text().splitlines(keepends=True)
    start.write_text("".join(line for line in lines if "_dff_" not in line))
    out = tmp_path / "patch.json"
    result = run_patch(out, start=start)
    assert result.returncode == 1
    assert "FUNCTIONAL PATCH FAILED: missing spares" in result.stdout
    assert not out.exists()


def clocked_spares(tmp_path, clock):
    """The start netlist with its spare flops hung on the given clock port, added where it is new."""
    text = (CASES / "patch_start.v").read_text()
    text = text.replace("DFFQNx1 spare_c0_dff_0 (.CLK(spare_c0_tie)", f"DFFQNx1 spare_c0_dff_0 (.CLK({clock})")
    text = text.replace("DFFQNx1 spare_c1_dff_0 (.CLK(spare_c1_tie)", f"DFFQNx1 spare_c1_dff_0 (.CLK({clock})")
    if clock != "clk":
        text = text.replace("module top (clk,", f"module top (clk, {clock},").replace(" input clk;", f" input clk;\n input {clock};")
    start = tmp_path / "start.v"
    start.write_text(text)
    return start


def test_spare_flop_keeps_its_clock(tmp_path):
    out = tmp_path / "patch.json"
    result = run_patch(out, start=clocked_spares(tmp_path, "clk"))
    assert result.returncode == 0, result.stdout + result.stderr
    flops = [cell for cell in json.loads(out.read_text())["cells"] if cell["master"] == "DFFQNx1"]
    assert len(flops) == 1 and flops[0]["pins"]["CLK"] == "clk"


def test_spare_flop_of_another_clock_is_not_taken(tmp_path):
    out = tmp_path / "patch.json"
    result = run_patch(out, "--clock", "test_clk", start=clocked_spares(tmp_path, "test_clk"))
    assert result.returncode == 1
    assert "FUNCTIONAL PATCH FAILED: missing spares: no free" in result.stdout


def test_input_is_read_behind_its_buffer(tmp_path):
    text = (CASES / "patch_start.v").read_text()
    text = text.replace(" wire reset_qn;", " wire reset_qn;\n wire md_in_buffered;")
    text = text.replace(" TIELOx1 spare_c0_tielo", " BUFx1 input_md (.A(md_in), .Y(md_in_buffered));\n TIELOx1 spare_c0_tielo")
    start = tmp_path / "start.v"
    start.write_text(text)
    out = tmp_path / "patch.json"
    result = run_patch(out, start=start)
    assert result.returncode == 0, result.stdout + result.stderr
    pins = [net for cell in json.loads(out.read_text())["cells"] for net in cell["pins"].values()]
    assert "md_in_buffered" in pins and "md_in" not in pins


def test_apply_refuses_a_move_from_the_wrong_net(library, patch):
    wrong = dict(patch, moves=[dict(patch["moves"][0], **{"from": "allocate"})])
    with pytest.raises(PatchError):
        apply_patch(read_verilog(CASES / "patch_start.v", library), wrong)


def test_written_netlist(tmp_path, library, patch):
    (tmp_path / "patch.json").write_text(json.dumps(patch))
    out = tmp_path / "patched.v"
    command = [sys.executable, str(ROOT / "scripts" / "write_patched_netlist.py"), "--netlist", str(CASES / "patch_start.v"),
               "--patch", str(tmp_path / "patch.json"), "--internal", "y2", "--out", str(out)]
    subprocess.run(command, check=True, capture_output=True)
    written = read_verilog(out, library)
    assert "y2" not in written.ports
    for move in patch["moves"]:
        assert written.cells[move["inst"]][move["pin"]] == move["to"]
    for cell in patch["cells"]:
        for pin, net in cell["pins"].items():
            assert written.cells[cell["name"]][pin] == net
