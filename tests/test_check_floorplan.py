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
    grade.write_text(f"source {block}\n\nset block(flavours) {{LVT RVT SLVT}}\nset block(slot) build/slot.def\n"
                     "set block(spare_cells) {flop SDFHx1_ASAP7_75t_R \\\n  tiehi TIEHIx1_ASAP7_75t_R}\n"
                     "set block(spare_tied_high) {nand2 {A B} aoi22 {A2 B2}}\n")
    settings = check.read_settings(grade)
    assert settings["utilization"] == "0.52"
    assert settings["flavours"] == "LVT RVT SLVT"
    assert settings["slot"] == "build/slot.def"
    assert abs(float(settings["notch_height"]) - 1 / 3) < 1e-12
    assert settings["spare_cells"].split() == ["flop", "SDFHx1_ASAP7_75t_R", "tiehi", "TIEHIx1_ASAP7_75t_R"]
    assert check.tcl_words(settings["spare_tied_high"]) == ["nand2", "A B", "aoi22", "A2 B2"]


SPARES = (ROOT / "tests" / "cases" / "spares.def").read_text()
SPARE_PLAN = {"pitch": (10.0, 5.4), "reach": 1.0,
              "cells": [("flop", "SDFHx1_ASAP7_75t_R"), ("nand2", "NAND2x1_ASAP7_75t_L"),
                        ("tiehi", "TIEHIx1_ASAP7_75t_R"), ("tielo", "TIELOx1_ASAP7_75t_R")],
              "high": {"nand2": ["A", "B"]}}
# sizes and pin directions of the kit's cells
SPARE_SIZES = {"SDFHx1_ASAP7_75t_R": (1.35, 0.27), "NAND2x1_ASAP7_75t_L": (0.324, 0.27),
               "NAND2x2_ASAP7_75t_L": (0.54, 0.27), "TIEHIx1_ASAP7_75t_R": (0.162, 0.27),
               "TIELOx1_ASAP7_75t_R": (0.162, 0.27)}
SPARE_PINS = {"SDFHx1_ASAP7_75t_R": {"CLK": "INPUT", "D": "INPUT", "SE": "INPUT", "SI": "INPUT", "QN": "OUTPUT"},
              "NAND2x1_ASAP7_75t_L": {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"},
              "NAND2x2_ASAP7_75t_L": {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"},
              "TIEHIx1_ASAP7_75t_R": {"H": "OUTPUT"}, "TIELOx1_ASAP7_75t_R": {"L": "OUTPUT"}}


def compare_spares(text):
    _, components, _, nets, _ = check.parse_def(text)
    units, rows = check.parse_rows(text)
    return check.compare_spares(components, nets, units, rows, SPARE_PLAN, SPARE_SIZES, SPARE_PINS)


def test_spares_on_their_grid():
    faults, points = compare_spares(SPARES)
    assert faulty(faults) == {}
    assert sorted(points) == ["r1c1", "r1c2", "r2c1", "r2c2", "r2c3"]
    assert points["r2c1"] == (2.998, 9.1)


def test_removed_spare_cluster_is_caught():
    text = "\n".join(line for line in SPARES.splitlines() if not line.startswith("    - spare_r2c2_"))
    assert faulty(compare_spares(text)[0]) == {"clusters": ["r2c2"]}


def test_moved_spare_cluster_is_caught():
    text = SPARES
    for before, after in (("15325 3700", "18325 3700"), ("15676 3430", "18676 3430"), ("16000 3430", "19000 3430"),
                          ("16162 3430", "19162 3430")):
        text = text.replace(f"( {before} )", f"( {after} )")
    assert faulty(compare_spares(text)[0]) == {"places": ["r1c2"]}


def test_spare_cluster_off_the_grid_is_caught():
    text = SPARES.replace("spare_r2c3_", "spare_r3c1_")
    assert faulty(compare_spares(text)[0]) == {"clusters": ["r2c3", "r3c1"]}


def test_spare_of_another_master_is_caught():
    text = SPARES.replace("spare_r1c1_nand2_0 NAND2x1_ASAP7_75t_L", "spare_r1c1_nand2_0 NAND2x2_ASAP7_75t_L")
    assert faulty(compare_spares(text)[0]) == {"cells": ["spare_r1c1_nand2_0"]}


def test_spare_input_tied_wrong_or_output_used_is_caught():
    text = SPARES.replace("( spare_r1c1_nand2_0 B ) + USE SIGNAL", "+ USE SIGNAL")
    text = text.replace("( spare_r1c1_flop_0 SI )", "( spare_r1c1_flop_0 SI ) ( spare_r1c1_nand2_0 B )")
    text = text.replace("( spare_r2c1_flop_0 CLK ) ", "")
    text = text.replace("NETS 11 ;", "NETS 12 ;\n    - used ( spare_r1c2_nand2_0 Y ) ;")
    faults = faulty(compare_spares(text)[0])
    assert faults == {"ties": ["spare_r1c1_nand2_0/B", "spare_r1c2_nand2_0/Y", "spare_r2c1_flop_0/CLK"]}


def test_spare_point_moves_to_the_end_of_its_channel():
    # a channel 4 um wide between two macros for the lowest 40 cell rows, open rows above it
    rows = []
    for index in range(60):
        y = 1000 + 270 * index
        if index < 40:
            rows += [(y, 1000, 3000, 54), (y, 5000, 9000, 54), (y, 11000, 13000, 54)]
        else:
            rows.append((y, 1000, 13000, 54))
    plan = dict(SPARE_PLAN, pitch=(10.0, 5.4))
    points = check.spare_points(1000, rows, plan, SPARE_SIZES)
    assert points["r1c2"] == (7.0, 3.7)
    moved = check.spare_points(1000, rows, dict(plan, ends={"r1c2": "north", "r2c2": "south"}), SPARE_SIZES)
    assert moved["r1c2"] == (7.0, 1.0 + 0.27 * 40)
    assert moved["r2c2"] == (7.0, 1.27)
    assert moved["r1c1"] == points["r1c1"]
