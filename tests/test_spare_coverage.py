# ============================================================================
# test_spare_coverage.py
# Spare coverage check on small hand-made layouts
# ============================================================================

import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "tests" / "spare_coverage.py"
LEF = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef"

TYPES = ["NAND2x1_ASAP7_75t_L", "SDFHx1_ASAP7_75t_L"]


def write_def(path, components):
    lines = ["VERSION 5.8 ;", "DESIGN test ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 200000 100000 ) ;", f"COMPONENTS {len(components)} ;"]
    for name, master, x, y in components:
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def run(def_file, distance=35, extra=()):
    command = [sys.executable, str(SCRIPT), "--def", str(def_file), "--lefs", str(LEF),
               "--types", *TYPES, "--skip", "^(BUF|INV|TIE)", "--distance", str(distance), *extra]
    return subprocess.run(command, capture_output=True, text=True)


# cells near both spares, a buffer far away that is not counted
NEAR = [
    ("u_logic_0", "AND2x2_ASAP7_75t_L", 10000, 10000),
    ("u_flop_0", "SDFHx1_ASAP7_75t_L", 30000, 20000),
    ("spare_0_0_nand2x1_0", "NAND2x1_ASAP7_75t_L", 20000, 10000),
    ("spare_0_0_sdfhx1_0", "SDFHx1_ASAP7_75t_L", 20000, 20000),
    ("u_repeater_0", "BUFx2_ASAP7_75t_L", 190000, 90000),
]


def test_covered_layout_passes(tmp_path):
    write_def(tmp_path / "near.def", NEAR)
    result = run(tmp_path / "near.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "spare coverage: pass" in result.stdout


def test_far_cell_fails(tmp_path):
    write_def(tmp_path / "far.def", NEAR + [("u_logic_far", "AND2x2_ASAP7_75t_L", 150000, 80000)])
    result = run(tmp_path / "far.def")
    assert result.returncode == 1
    assert "u_logic_far" in result.stdout


def test_type_distance_applies(tmp_path):
    # the flop is 45 um from the cell, over 35 and under 70
    components = [
        ("u_logic_0", "AND2x2_ASAP7_75t_L", 10000, 10000),
        ("spare_0_0_nand2x1_0", "NAND2x1_ASAP7_75t_L", 20000, 10000),
        ("spare_0_0_sdfhx1_0", "SDFHx1_ASAP7_75t_L", 45000, 20000),
    ]
    write_def(tmp_path / "flop.def", components)
    assert run(tmp_path / "flop.def").returncode == 1
    assert run(tmp_path / "flop.def", extra=["--type-distance", "SDFHx1_ASAP7_75t_L=70"]).returncode == 0


def test_missing_type_fails(tmp_path):
    write_def(tmp_path / "missing.def", [entry for entry in NEAR if "nand2" not in entry[0]])
    result = run(tmp_path / "missing.def")
    assert result.returncode == 1
    assert "no spare of this type" in result.stdout


def test_unknown_master_fails(tmp_path):
    write_def(tmp_path / "unknown.def", NEAR + [("u_other", "NOT_A_CELL", 0, 0)])
    assert run(tmp_path / "unknown.def").returncode != 0


def test_used_spare_is_not_free(tmp_path):
    # the only NAND2 spare in reach is used by a fix, and a second one lies far away
    components = NEAR + [("spare_5_0_nand2x1_0", "NAND2x1_ASAP7_75t_L", 180000, 90000)]
    write_def(tmp_path / "used.def", components)
    assert run(tmp_path / "used.def").returncode == 0
    (tmp_path / "used.txt").write_text("spare_0_0_nand2x1_0\n")
    result = run(tmp_path / "used.def", extra=["--used", str(tmp_path / "used.txt")])
    assert result.returncode == 1
    assert "1 of them used spares" in result.stdout


def test_unknown_used_spare_fails(tmp_path):
    write_def(tmp_path / "near.def", NEAR)
    (tmp_path / "used.txt").write_text("spare_9_9_nand2x1_0\n")
    assert run(tmp_path / "near.def", extra=["--used", str(tmp_path / "used.txt")]).returncode != 0


def test_take_out_names_the_only_cluster_in_reach(tmp_path):
    # a second NAND2 far away covers nothing near the first cluster
    components = NEAR + [("spare_5_0_nand2x1_0", "NAND2x1_ASAP7_75t_L", 180000, 90000)]
    write_def(tmp_path / "single.def", components)
    result = run(tmp_path / "single.def", extra=["--take-out"])
    assert result.returncode == 0
    assert "clusters leave cells out of reach" in result.stdout
    assert "spare_0_0" in result.stdout.split("with one spare taken out")[1]
