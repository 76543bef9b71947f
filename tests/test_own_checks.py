"""Tests of the SLVT share, IR split and floorplan checks on their own cases."""

import importlib.util
import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
VT_CASES = ROOT / "tests" / "cases" / "vt"
IR_CASES = ROOT / "tests" / "cases" / "ir"
FLOORPLAN_CASES = ROOT / "tests" / "cases" / "floorplan"
PLATFORM = Path(os.environ.get("PLATFORM_DIR", ROOT / "build" / "platform" / "asap7"))


def load(name):
    spec = importlib.util.spec_from_file_location(name, ROOT / "scripts" / f"{name}.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


check_vt = load("check_vt")
check_ir_split = load("check_ir_split")
check_floorplan = load("check_floorplan")


def script(name, *args):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / f"{name}.py"), *map(str, args)],
                          capture_output=True, text=True, cwd=ROOT)


# SLVT share

def test_vt_cases_behave_as_listed(capsys):
    assert check_vt.run_cases(str(VT_CASES / "cases.json")) == 0
    assert "8 of 8 as expected" in capsys.readouterr().out


def test_vt_def_counts_by_class():
    count = check_vt.read_level(str(VT_CASES / "good_slice.def"))
    assert count.vt == {"R": 6, "L": 1, "SL": 3}
    assert count.physical == 4
    assert count.macros == {"fakeram7_256x32": 2}


def test_vt_netlist_expands_submodules():
    count = check_vt.read_level(str(VT_CASES / "top_over.v"))
    assert count.vt == {"R": 3, "L": 0, "SL": 4}
    assert count.macros == {"oam_slice": 2}


def test_vt_netlist_reads_escaped_names_and_comments():
    count = check_vt.read_level(str(VT_CASES / "good_slice.v"))
    assert count.vt == {"R": 5, "L": 1, "SL": 2}
    assert count.physical == 1


def test_vt_top_counts_each_slice_in():
    lines, failures = check_vt.run(str(VT_CASES / "good_slice.def"), str(VT_CASES / "good_top.def"))
    assert not failures
    whole = [line for line in lines if "top with 8 slices" in line]
    assert whole and "85 standard cells" in whole[0] and "SLVT 24 (28.24%)" in whole[0]


def test_vt_taps_do_not_dilute_the_share():
    _, failures = check_vt.run(str(VT_CASES / "slice_over.def"), None)
    assert failures == ["the slice has 40.00% SLVT cells, limit 32%"]


def test_vt_share_at_the_limit_passes(tmp_path):
    cells = [f"    - c{i} INVx1_ASAP7_75t_{'SL' if i < 8 else 'R'} + PLACED ( 0 0 ) N ;" for i in range(25)]
    layout = tmp_path / "limit.def"
    layout.write_text("DESIGN oam_slice ;\nCOMPONENTS 25 ;\n" + "\n".join(cells) + "\nEND COMPONENTS\nEND DESIGN\n")
    _, failures = check_vt.run(str(layout), None)
    assert not failures


def test_vt_command_line():
    good = script("check_vt", "--slice", VT_CASES / "good_slice.def", "--top", VT_CASES / "good_top.def")
    assert good.returncode == 0 and "check_vt: PASS" in good.stdout
    bad = script("check_vt", "--slice", VT_CASES / "slice_over.def")
    assert bad.returncode == 1 and "check_vt: FAIL, the slice has 40.00% SLVT" in bad.stdout
    missing = script("check_vt", "--slice", VT_CASES / "absent.def")
    assert missing.returncode == 1 and "cannot check" in missing.stdout


def test_vt_case_runner_reports_a_miss(tmp_path, capsys):
    cases = tmp_path / "cases.json"
    (tmp_path / "over.def").write_text((VT_CASES / "slice_over.def").read_text())
    cases.write_text(json.dumps([{"name": "called_good", "slice": "over.def", "expect": ""}]))
    assert check_vt.run_cases(str(cases)) == 1
    assert "MISSED" in capsys.readouterr().out


# IR split

def test_ir_cases_behave_as_listed(capsys):
    assert check_ir_split.run_cases(str(IR_CASES / "cases.json")) == 0
    assert "11 of 11 as expected" in capsys.readouterr().out


def test_ir_reads_both_places():
    figures = check_ir_split.read_figures(str(IR_CASES / "good_top.json"), "nightjar_oam")
    assert figures == {"ir_drop_pct": 2.13, "ir_drop_mv": 14.91}


def test_ir_figure_under_the_check_alone_is_taken(tmp_path):
    report = json.loads((IR_CASES / "good_slice.json").read_text())
    report["figures"] = {}
    path = tmp_path / "slice.json"
    path.write_text(json.dumps(report))
    assert check_ir_split.read_figures(str(path), "oam_slice")["ir_drop_pct"] == 0.41


@pytest.mark.parametrize("value", [None, -0.1, float("nan"), True])
def test_ir_refuses_odd_values(tmp_path, value):
    report = json.loads((IR_CASES / "good_slice.json").read_text())
    report["figures"]["ir_drop_pct"] = value
    report["checks"]["ir"]["figures"]["ir_drop_pct"] = value
    path = tmp_path / "slice.json"
    path.write_text(json.dumps(report))
    with pytest.raises(check_ir_split.CheckError):
        check_ir_split.read_figures(str(path), "oam_slice")


def test_ir_command_line():
    good = script("check_ir_split", IR_CASES / "good_slice.json", IR_CASES / "good_top.json")
    assert good.returncode == 0 and "check_ir_split: PASS" in good.stdout
    over = script("check_ir_split", IR_CASES / "good_slice.json", IR_CASES / "top_over.json")
    assert over.returncode == 1 and "the top static drop 2.710% is over its 2.5% share" in over.stdout
    missing = script("check_ir_split", IR_CASES / "slice_no_ir.json", IR_CASES / "good_top.json")
    assert missing.returncode == 1 and "cannot check" in missing.stdout
    alone = script("check_ir_split", IR_CASES / "good_slice.json")
    assert alone.returncode != 0


# Floorplan: supply vias at the memories' pin edges

MEMORY_LEF = """MACRO fakeram7_256x32
  CLASS BLOCK ;
  SIZE 8.36 BY 42 ;
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 0 0.048 0.024 0.072 ;
    END
  END rd_out[0]
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 41.424 0.024 41.448 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    PORT
      LAYER M4 ;
        RECT 0.048 0.384 8.312 0.48 ;
    END
  END VDD
END fakeram7_256x32
"""


def supply_def(tmp_path, wiring, vias=""):
    layout = tmp_path / "slice.def"
    layout.write_text("UNITS DISTANCE MICRONS 1000 ;\n" + vias
                      + "COMPONENTS 2 ;\n"
                      "    - west fakeram7_256x32 + FIXED ( 1000 2000 ) FN ;\n"
                      "    - east fakeram7_256x32 + FIXED ( 20000 2000 ) N ;\n"
                      "END COMPONENTS\nSPECIALNETS 1 ;\n"
                      f"    - VSS ( * VSS ) + USE GROUND\n      + ROUTED {wiring} ;\nEND SPECIALNETS\n")
    return str(layout)


def memory_masters(tmp_path):
    lef = tmp_path / "memory.lef"
    lef.write_text(MEMORY_LEF)
    masters = {}
    check_floorplan.read_lef([str(lef)], masters)
    return masters


def test_floorplan_cases_behave_as_listed(capsys):
    assert check_floorplan.run_cases(str(FLOORPLAN_CASES), str(PLATFORM)) == 0
    assert "22 of 22 as expected" in capsys.readouterr().out


def test_floorplan_pin_columns_follow_the_orientation(tmp_path):
    layout = supply_def(tmp_path, "M5 0 + SHAPE STRIPE ( 5000 3000 ) VIA45")
    columns = check_floorplan.memory_pin_columns(layout, memory_masters(tmp_path), 1000.0)
    assert [round(value, 3) for value in columns["west"]] == [9.336, 2.048, 9.36, 43.448]
    assert [round(value, 3) for value in columns["east"]] == [20.0, 2.048, 20.024, 43.448]


def test_floorplan_via_rule_shapes():
    vias = check_floorplan.read_def_vias(str(FLOORPLAN_CASES / "good_slice" / "placed.def"), 1000.0)
    shapes = dict(vias["via5_6_120_288_1_2_58_322"])
    assert [round(value, 3) for value in shapes["M5"]] == [-0.06, -0.144, 0.06, 0.144]
    assert [round(value, 3) for value in shapes["V5"]] == [-0.041, -0.144, 0.041, 0.144]


def test_floorplan_supply_vias_read_repeats_turns_and_stars(tmp_path):
    cut = [("M4", (-0.05, -0.01, 0.05, 0.01)), ("V4", (-0.01, -0.01, 0.01, 0.01))]
    layout = supply_def(tmp_path, "M4 0 + SHAPE STRIPE ( 9000 3000 ) VIA45 W DO 2 BY 1 STEP 100 0 "
                                  "NEW M5 120 + SHAPE STRIPE ( 4000 3000 ) ( * 9000 ) VIA45")
    vias = check_floorplan.supply_vias(layout, 1000.0, {"VIA45": cut})
    assert [(round(v["x"], 3), round(v["y"], 3)) for v in vias] == [(9.0, 3.0), (9.1, 3.0), (4.0, 9.0)]
    assert [round(value, 3) for value in dict(vias[0]["shapes"])["M4"]] == [8.99, 2.95, 9.01, 3.05]


def test_floorplan_unknown_via_cannot_be_checked(tmp_path):
    layout = supply_def(tmp_path, "M4 0 + SHAPE STRIPE ( 9000 3000 ) VIA_NOWHERE")
    with pytest.raises(check_floorplan.CheckError, match="VIA_NOWHERE"):
        check_floorplan.supply_vias(layout, 1000.0, {})


def test_floorplan_layout_without_supply_wiring_cannot_be_checked(tmp_path):
    layout = tmp_path / "bare.def"
    layout.write_text("UNITS DISTANCE MICRONS 1000 ;\nCOMPONENTS 0 ;\nEND COMPONENTS\n")
    with pytest.raises(check_floorplan.CheckError, match="no SPECIALNETS"):
        check_floorplan.supply_vias(str(layout), 1000.0, {})


def test_floorplan_command_line_reads_the_routed_slice():
    case = FLOORPLAN_CASES / "pin_edge_via_routed"
    common = ["--platform", PLATFORM, "--config", case / "config.mk", "--placed", case / "placed.def"]
    placed = script("check_floorplan", "--level", "slice", *common)
    assert placed.returncode == 0 and "check_floorplan: PASS" in placed.stdout
    routed = script("check_floorplan", "--level", "slice", *common, "--routed", case / "routed.def")
    assert routed.returncode == 1
    assert "routed: VSS via VIA45_1_2_58_58 at (9.400, 17.016) comes 0.000 um" in routed.stdout
    top = script("check_floorplan", "--level", "top", *common, "--routed", case / "routed.def")
    assert top.returncode != 0 and "--routed is read for the slice only" in top.stderr


# Withdrawn shape in the hand-off views

VIEW_CASES = ROOT / "tests" / "cases" / "views"
check_withdrawn_views = load("check_withdrawn_views")


def withdrawn_pattern(tmp_path):
    listing = tmp_path / "withdrawn.txt"
    listing.write_text("lef/fakeram_256x64.lef\nlib/NLDM/fakeram_256x64.lib\nverilog/fakeram_256x64.v\n")
    shapes = check_withdrawn_views.withdrawn_shapes(listing)
    return shapes, check_withdrawn_views.shape_pattern(shapes)


def test_withdrawn_shapes_take_both_prefixes(tmp_path):
    shapes, _ = withdrawn_pattern(tmp_path)
    assert shapes == ["fakeram7_256x64", "fakeram_256x64"]


def test_withdrawn_empty_listing_is_refused(tmp_path):
    listing = tmp_path / "withdrawn.txt"
    listing.write_text("\n")
    with pytest.raises(ValueError, match="lists no withdrawn shape"):
        check_withdrawn_views.withdrawn_shapes(listing)


def test_withdrawn_text_cases(tmp_path):
    _, pattern = withdrawn_pattern(tmp_path)
    assert check_withdrawn_views.findings(VIEW_CASES / "withdrawn_shape.def", pattern)
    assert "LEF names fakeram7_256x64" in check_withdrawn_views.findings(VIEW_CASES / "withdrawn_shape.lef", pattern)[0]
    assert check_withdrawn_views.findings(VIEW_CASES / "released_shape.def", pattern) == []
    assert check_withdrawn_views.findings(ROOT / "tests" / "cases" / "released_shape.v", pattern) == []


def test_withdrawn_longer_names_are_other_shapes(tmp_path):
    _, pattern = withdrawn_pattern(tmp_path)
    netlist = tmp_path / "other.v"
    netlist.write_text("fakeram_256x640 u_a ();\nxfakeram_256x64 u_b ();\n")
    assert check_withdrawn_views.findings(netlist, pattern) == []
    netlist.write_text("fakeram_256x64 u_a ();\n")
    assert check_withdrawn_views.findings(netlist, pattern)


def test_withdrawn_gds_cases(tmp_path):
    spec = importlib.util.spec_from_file_location("make_cases", VIEW_CASES / "make_cases.py")
    make_cases = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(make_cases)
    make_cases.withdrawn_cases(tmp_path)
    _, pattern = withdrawn_pattern(tmp_path)
    assert "GDS holds cell fakeram_256x64" in check_withdrawn_views.findings(tmp_path / "withdrawn_loose.gds", pattern)[0]
    assert check_withdrawn_views.findings(tmp_path / "released.gds", pattern) == []
    assert "does not read as GDS" in check_withdrawn_views.findings(tmp_path / "unreadable.gds", pattern)[0]


def test_withdrawn_search_without_files_fails(tmp_path):
    listing = tmp_path / "withdrawn.txt"
    listing.write_text("lef/fakeram_256x64.lef\n")
    result = script("check_withdrawn_views", "--withdrawn", listing)
    assert result.returncode == 1 and "no files to search" in result.stdout
