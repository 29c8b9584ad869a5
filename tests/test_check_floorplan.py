import importlib.util
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SPEC = importlib.util.spec_from_file_location("check_floorplan", ROOT / "scripts" / "check_floorplan.py")
check = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(check)

SLOT = (ROOT / "tests" / "cases" / "slot.def").read_text()
MACROS = {"fakeram7_64x21"}


def compare(text):
    level = check.parse_def(text)
    slot = check.parse_def(SLOT)
    return check.compare_slot(level, slot, slot, MACROS)


def faulty(faults):
    return {kind: [name for name, _ in found] for kind, found in faults.items() if found}


def test_same_layout_fits():
    faults, counts = compare(SLOT)
    assert faulty(faults) == {}
    assert counts == {"pins": 5, "order": 4, "macros": 1}


def test_outline_from_another_corner_is_the_same():
    text = SLOT.replace("DIEAREA ( 0 0 ) ( 0 30000 ) ( 36000 30000 ) ( 36000 20000 ) ( 48000 20000 ) ( 48000 0 )",
                        "DIEAREA ( 48000 0 ) ( 48000 20000 ) ( 36000 20000 ) ( 36000 30000 ) ( 0 30000 ) ( 0 0 )")
    assert faulty(compare(text)[0]) == {}


def test_smaller_notch_is_caught():
    text = SLOT.replace("( 36000 30000 ) ( 36000 20000 ) ( 48000 20000 )", "( 38000 30000 ) ( 38000 20000 ) ( 48000 20000 )")
    faults = faulty(compare(text)[0])
    assert faults["outline"] == ["die"]
    assert faults["pins"] == ["axi_arvalid"]


def test_moved_pin_is_caught():
    text = SLOT.replace("FIXED ( 20052 42 )", "FIXED ( 20436 42 )")
    assert faulty(compare(text)[0]) == {"pins": ["reg_ack"]}


def test_swapped_pins_are_caught_with_their_order():
    text = SLOT.replace("FIXED ( 42 10020 )", "FIXED ( 42 @ )").replace("FIXED ( 42 12036 )", "FIXED ( 42 10020 )")
    text = text.replace("FIXED ( 42 @ )", "FIXED ( 42 12036 )")
    assert faulty(compare(text)[0]) == {"pins": ["tlb_in[0]", "tlb_in[1]"], "order": ["west"]}


def test_pin_on_another_layer_is_caught():
    text = SLOT.replace("+ LAYER M5 ( -12 -42 ) ( 12 42 )", "+ LAYER M3 ( -12 -42 ) ( 12 42 )")
    assert faulty(compare(text)[0]) == {"pins": ["reg_ack"]}


def test_pin_taken_to_another_side_is_caught():
    text = SLOT.replace("FIXED ( 40012 19704 )", "FIXED ( 47958 10020 )")
    faults = faulty(compare(text)[0])
    assert faults["pins"] == ["axi_rvalid", "axi_rvalid"]
    assert sorted(faults["order"]) == ["east", "y = 20.000"]


def test_flipped_or_moved_macro_is_caught():
    assert faulty(compare(SLOT.replace("( 30000 2160 ) FN", "( 30000 2160 ) N"))[0]) == {"macros": ["ram0"]}
    assert faulty(compare(SLOT.replace("( 30000 2160 ) FN", "( 30054 2160 ) FN"))[0]) == {"macros": ["ram0"]}


def test_settings_follow_source_lines(tmp_path):
    block = tmp_path / "block.tcl"
    block.write_text("set block(utilization) 0.52\nset block(flavours) {LVT RVT}\n"
                     "set block(notch_height) [expr {1.0 / 3.0}]\n")
    grade = tmp_path / "grade.tcl"
    grade.write_text(f"source {block}\n\nset block(flavours) {{LVT RVT SLVT}}\nset block(slot) build/slot.def\n")
    settings = check.read_settings(grade)
    assert settings["utilization"] == "0.52"
    assert settings["flavours"] == "LVT RVT SLVT"
    assert settings["slot"] == "build/slot.def"
    assert abs(float(settings["notch_height"]) - 1 / 3) < 1e-12
