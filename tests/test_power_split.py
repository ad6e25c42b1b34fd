# ============================================================================
# test_power_split.py
# Power split checks on a small sign-off folder
# ============================================================================

import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "lowpower" / "power_split.py"

MACRO_MW = 2.25

# name, cell, internal, switching, leakage (W), group in clocks.log
INSTANCES = [
    ("clkbuf_0_clk", "BUFx4_ASAP7_75t_L", 2.0e-6, 3.0e-6, 1.0e-9, "clock"),
    ("u_gate.u_clock_gate.u_cell", "ICGx2_ASAP7_75t_SL", 0.5e-6, 0.25e-6, 2.0e-9, "clock"),
    ("u_gate.state[0]$_DFF_P_", "SDFHx1_ASAP7_75t_L", 1.0e-6, 0.1e-6, 3.0e-9, "sequential"),
    ("u_gate.state[1]$_DFF_P_", "SDFHx1_ASAP7_75t_L", 0.72e-6, 0.0, 3.0e-9, "sequential"),
    ("_1234_", "NAND2x1_ASAP7_75t_L", 0.2e-6, 0.4e-6, 1.0e-9, None),
    ("hold1", "BUFx2_ASAP7_75t_L", 0.1e-6, 0.2e-6, 1.0e-9, None),
    ("spare_0_0_invx1_0", "INVx1_ASAP7_75t_L", 0.0, 0.0, 1.0e-9, None),
    ("FILLER_0_1", "FILLER_ASAP7_75t_L", 0.0, 0.0, 0.0, None),
    ("u_bank.u_macro", "fakeram7_256x256", 3.2e-3, 1.0e-5, 1.3e-4, "sequential"),
]

# Clock pin energy at 20 ps, fJ: 0.4 when D and not QN, else 0.3
LIBERTY = """library (test_seq) {
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1, ff);
  power_lut_template (passive_4) {
    variable_1 : input_transition_time;
    index_1 ("5, 10, 20, 40");
  }
  cell (SDFHx1_ASAP7_75t_L) {
    area : 0.3645;
    pin (CLK) {
      clock : true;
      direction : input;
      internal_power () {
        when : "(D * !QN)";
        related_pg_pin : VDD;
        rise_power (passive_4) {
          index_1 ("5, 10, 20, 40");
          values ( \\
            "0.1, 0.1, 0.2, 0.4" \\
          );
        }
        fall_power (scalar) {
          values ("0.6");
        }
      }
      internal_power () {
        when : "!(D * !QN)";
        related_pg_pin : VDD;
        rise_power (scalar) {
          values ("0.2");
        }
        fall_power (passive_4) {
          index_1 ("5, 10, 20, 40");
          values ("0.4, 0.4, 0.4, 0.8");
        }
      }
    }
    pin (D) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "(!IQN)";
    }
  }
}
"""

# pin: density (1/s), duty
ACTIVITY = {
    "u_gate.state[0]$_DFF_P_": {"CLK": (2.4e9, 0.5), "D": (1e8, 0.5), "QN": (1e8, 0.5), "SE": (0, 0), "SI": (0, 0)},
    "u_gate.state[1]$_DFF_P_": {"CLK": (2.4e9, 0.5), "D": (0, 0), "QN": (0, 1), "SE": (0, 0), "SI": (0, 0)},
}
ESTIMATE_MW = 2.4e9 * (0.25 * 0.4 + 0.75 * 0.3) * 1e-15 * 1e3 + 2.4e9 * 0.3e-15 * 1e3


def tcl_name(name):
    return "".join("\\" + character if character in "[]$" else character for character in name)


def figures(instances):
    def milliwatts(selection, index=None):
        return sum((row[2] + row[3] + row[4]) if index is None else row[index]
                   for row in instances if selection(row)) * 1e3

    view = lambda row: row[1].startswith("fakeram")
    views = milliwatts(view)
    return {
        "power_mw": milliwatts(lambda row: True) + MACRO_MW,
        "macro_power_mw": views + MACRO_MW,
        "internal_power_mw": milliwatts(lambda row: True, 2),
        "switching_power_mw": milliwatts(lambda row: True, 3),
        "leakage_power_mw": milliwatts(lambda row: True, 4),
        "clock_power_mw": milliwatts(lambda row: row[5] == "clock"),
        "sequential_power_mw": milliwatts(lambda row: row[5] == "sequential" and not view(row)),
        "combinational_power_mw": milliwatts(lambda row: row[5] is None),
        "pad_power_mw": 0.0,
    }


def write_folder(folder, instances=INSTANCES, stated=None):
    (folder / "power").mkdir(parents=True)
    (folder / "activity").mkdir()
    report = {
        "name": "test_block",
        "figures": stated or figures(instances),
        "checks": {"power": {"status": "pass", "items": [
            {"name": "total", "text": "1.00 mW on the run test=workload, mode func, corner TT"}]}},
    }
    (folder / "report.json").write_text(json.dumps(report))

    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, cell, internal, switching, leakage, _ in instances:
        lines.append(f"{name}\t{cell}\t{internal!r}\t{switching!r}\t{leakage!r}\t{internal + switching + leakage!r}")
    (folder / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")

    lines = [f"GROUP {group} {name}" for name, *_, group in instances if group == "sequential"]
    lines += [f"GROUP {group} {name}" for name, *_, group in instances if group == "clock"]
    lines += ["CLOCK clk 8.333e-10 3", "SCRIPT FINISHED"]
    (folder / "power" / "clocks.log").write_text("\n".join(lines) + "\n")

    (folder / "seq.lib").write_text(LIBERTY)
    (folder / "power" / "power.tcl").write_text(
        f'namespace eval ::so {{}}\nset ::so::libs [list "{folder / "seq.lib"}"]\nread_liberty $lib\n')

    lines = ['set "::so::activity(clk)" {2.4e+09 0.5}']
    for instance, pins in ACTIVITY.items():
        for pin, (density, duty) in pins.items():
            lines.append(f'set "::so::activity({tcl_name(instance)}.{pin})" {{{density:g} {duty:g}}}')
    lines += ["foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {",
              "    foreach object $objects { $setter $object }", "}"]
    (folder / "activity" / "activity.tcl").write_text("\n".join(lines) + "\n")

    (folder / "limits.toml").write_text(f"[power]\nmacro_mw = {{ fakeram7_256x256 = {MACRO_MW} }}\n")
    return folder


def run(folder, *arguments):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder), "--limits", str(folder / "limits.toml"),
                           *map(str, arguments)], capture_output=True, text=True)


def fails(result, message):
    assert result.returncode == 1, result.stdout + result.stderr
    assert "Traceback" not in result.stderr, result.stderr
    assert message in result.stdout, result.stdout


# ---------------------------------------------------------------- good folder
def test_good_folder_passes(tmp_path):
    folder = write_folder(tmp_path / "good")
    result = run(folder, "--json", tmp_path / "split.json", "--text", tmp_path / "split.txt")
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.count("  pass") == 9
    assert "1 x 2.25 (fakeram7_256x256) = 2.2500 mW" in result.stdout
    assert (tmp_path / "split.txt").read_text() == result.stdout

    split = json.loads((tmp_path / "split.json").read_text())
    classes = {row["class"]: row for row in split["classes"]}
    assert classes["flop_clock_pins"]["total_mw"] == pytest.approx(ESTIMATE_MW)
    flops = sum(row[2] + row[3] + row[4] for row in INSTANCES if row[1].startswith("SDFH")) * 1e3
    assert classes["flop_other"]["total_mw"] == pytest.approx(flops - ESTIMATE_MW)
    assert classes["clock_tree"]["total_mw"] == pytest.approx(5.001e-3)
    assert classes["clock_gates"]["cells"] == 1
    assert classes["combinational"]["cells"] == 3
    assert classes["assumed_sram"]["total_mw"] == MACRO_MW
    assert sum(row["total_mw"] for row in classes.values()) == pytest.approx(split["figures_mw"]["power_mw"])
    views = (3.2e-3 + 1.0e-5 + 1.3e-4) * 1e3
    assert split["cells_part_mw"] == pytest.approx(split["figures_mw"]["power_mw"] - views - MACRO_MW)

    estimate = split["clock_pin_estimate"]
    assert estimate["idle_flops"] == 1
    assert estimate["idle_ratio"]["mean"] == pytest.approx(1.0, rel=1e-6)
    assert estimate["full_rate_flops"] == 2

    units = {row["unit"]: row for row in split["units"]}
    assert set(units) == {"u_gate", "u_bank", "top: clock tree", "top: hold buffers", "top: spare cells",
                          "top: logic without a unit name", "top: fill, tap and decap"}
    assert units["u_bank"]["assumed_sram_mw"] == MACRO_MW
    assert sum(row["total_mw"] for row in units.values()) == pytest.approx(split["figures_mw"]["power_mw"])


def test_two_folders_side_by_side(tmp_path):
    base = write_folder(tmp_path / "base")
    lower = [row if row[0] != "clkbuf_0_clk" else row[:3] + (1.0e-6,) + row[4:] for row in INSTANCES]
    new = write_folder(tmp_path / "new", lower)
    result = run(base, "--compare", new, "--compare-limits", new / "limits.toml", "--json", tmp_path / "both.json")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "test_block (second) against test_block (first)" in result.stdout
    difference = json.loads((tmp_path / "both.json").read_text())["difference"]
    assert difference["classes"]["clock_tree"]["change_mw"] == pytest.approx(-2.0e-3)
    assert difference["cells_part_mw"]["change_mw"] == pytest.approx(-2.0e-3)


# ---------------------------------------------------------------- bad inputs
def test_truncated_instance_table_fails(tmp_path):
    folder = write_folder(tmp_path / "cut")
    table = folder / "power" / "instances.tsv"
    text = table.read_text()
    table.write_text(text[:text.rindex("fakeram7") + 4])
    result = run(folder, "--json", tmp_path / "split.json")
    fails(result, "instances.tsv ends in the middle of a line, so it was cut short")
    assert not (tmp_path / "split.json").exists()


def test_instance_table_missing_rows_fails_reconciliation(tmp_path):
    folder = write_folder(tmp_path / "short", stated=figures(INSTANCES))
    table = folder / "power" / "instances.tsv"
    table.write_text("".join(line for line in table.read_text().splitlines(True) if not line.startswith("hold1")))
    result = run(folder, "--json", tmp_path / "split.json")
    fails(result, "FAIL  instance table + assumed SRAM power = power_mw")
    assert "nothing written" in result.stdout
    assert not (tmp_path / "split.json").exists()


def test_unparsed_instance_line_fails(tmp_path):
    folder = write_folder(tmp_path / "bad")
    table = folder / "power" / "instances.tsv"
    table.write_text(table.read_text().replace("\t0.0\t0.0\t1e-09\t1e-09\n", "\tn/a\t0.0\t1e-09\t1e-09\n", 1))
    fails(run(folder), "'n/a' is not a number")


def test_unparsed_clocks_line_fails(tmp_path):
    folder = write_folder(tmp_path / "bad")
    log = folder / "power" / "clocks.log"
    log.write_text(log.read_text().replace("SCRIPT FINISHED", "[WARNING STA-0000] no clock\nSCRIPT FINISHED"))
    fails(run(folder), "clocks.log line 7 is not understood: '[WARNING STA-0000] no clock'")


def test_unfinished_clocks_log_fails(tmp_path):
    folder = write_folder(tmp_path / "bad")
    log = folder / "power" / "clocks.log"
    log.write_text(log.read_text().replace("SCRIPT FINISHED\n", ""))
    fails(run(folder), "has no SCRIPT FINISHED line")


def test_missing_clocks_log_fails(tmp_path):
    folder = write_folder(tmp_path / "bad")
    (folder / "power" / "clocks.log").unlink()
    fails(run(folder), "cannot read the clock groups")


def test_unparsed_activity_line_fails(tmp_path):
    folder = write_folder(tmp_path / "bad")
    activity = folder / "activity" / "activity.tcl"
    activity.write_text(activity.read_text().replace("{2.4e+09 0.5}", "{2.4e+09}", 1))
    fails(run(folder), "activity.tcl line 1 is not understood")


def test_missing_pin_activity_fails(tmp_path):
    folder = write_folder(tmp_path / "bad")
    activity = folder / "activity" / "activity.tcl"
    activity.write_text("".join(line for line in activity.read_text().splitlines(True)
                                if "state\\[1\\]\\$_DFF_P_.QN" not in line))
    fails(run(folder), "activity.tcl has no activity for u_gate.state[1]$_DFF_P_.QN")


def test_missing_report_figure_fails(tmp_path):
    stated = figures(INSTANCES)
    del stated["macro_power_mw"]
    folder = write_folder(tmp_path / "bad", stated=stated)
    fails(run(folder), "report.json has no figure macro_power_mw")


def test_unknown_cell_fails(tmp_path):
    odd = [row if row[0] != "_1234_" else (row[0], "LATCHx9_OTHER_KIT") + row[2:] for row in INSTANCES]
    folder = write_folder(tmp_path / "bad", odd)
    fails(run(folder), "cell LATCHx9_OTHER_KIT of _1234_ fits no class")


def test_unknown_top_level_name_fails(tmp_path):
    odd = [row if row[0] != "hold1" else ("mystery7",) + row[1:] for row in INSTANCES]
    folder = write_folder(tmp_path / "bad", odd)
    fails(run(folder), "instance mystery7 has no unit in its name and fits no top-level row")


def test_estimate_above_internal_power_fails(tmp_path):
    low = [row if row[0] != "u_gate.state[0]$_DFF_P_" else row[:2] + (0.5e-6,) + row[3:] for row in INSTANCES]
    folder = write_folder(tmp_path / "bad", low)
    fails(run(folder), "the clock pin estimate exceeds the internal power of 1 flip-flops by more than 1%")


def test_cell_missing_from_liberty_fails(tmp_path):
    folder = write_folder(tmp_path / "bad")
    library = folder / "seq.lib"
    library.write_text(library.read_text().replace("SDFHx1_ASAP7_75t_L", "SDFHx2_ASAP7_75t_L"))
    fails(run(folder), "no Liberty file of the power script defines SDFHx1_ASAP7_75t_L")


def test_estimate_far_below_idle_flops_fails(tmp_path):
    high = [row if row[0] != "u_gate.state[1]$_DFF_P_" else row[:2] + (1.0e-6,) + row[3:] for row in INSTANCES]
    folder = write_folder(tmp_path / "bad", high)
    fails(run(folder), "the estimate is 0.720 times the table's internal power, outside 1 +- 0.05")


def test_no_idle_flop_fails(tmp_path):
    folder = write_folder(tmp_path / "bad")
    activity = folder / "activity" / "activity.tcl"
    activity.write_text(activity.read_text().replace("state\\[1\\]\\$_DFF_P_.SI)\" {0 0}",
                                                     "state\\[1\\]\\$_DFF_P_.SI)\" {1e+06 0.5}"))
    fails(run(folder), "no flip-flop toggles its clock pin alone")


def test_register_outside_sequential_group_fails(tmp_path):
    folder = write_folder(tmp_path / "bad")
    log = folder / "power" / "clocks.log"
    log.write_text(log.read_text().replace("GROUP sequential u_gate.state[0]$_DFF_P_\n", ""))
    fails(run(folder), "u_gate.state[0]$_DFF_P_ (SDFHx1_ASAP7_75t_L) is a register but not in a GROUP sequential line")
