# ============================================================================
# test_lef_compare.py
# LEF comparison on the released 1.3 abstract
# ============================================================================

import decimal
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "tests" / "lef_compare.py"
RELEASED = ROOT / "views" / "1.3" / "mantella_fmu.lef"
OLDER = ROOT / "views" / "1.2" / "mantella_fmu.lef"

# manufacturing grid of the kit's technology LEF, in um
GRID = decimal.Decimal("0.001")


def run(candidate, reference=RELEASED):
    command = [sys.executable, str(SCRIPT), "--reference", str(reference), "--candidate", str(candidate)]
    return subprocess.run(command, capture_output=True, text=True)


def pin_block(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    assert match, f"pin {name} not in the released LEF"
    return match


# ---------------------------------------------------------------- copies with one change
def moved_pin(text, name="chain_e_credit"):
    block = pin_block(text, name)
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(0))
    left, bottom, right, top = (decimal.Decimal(value) for value in rect.groups())
    shifted = f"RECT  {left} {bottom + GRID} {right} {top + GRID} ;"
    moved = block.group(0).replace(rect.group(0), shifted, 1)
    return text[:block.start()] + moved + text[block.end():]


def swapped_pins(text, first="chain_e_data[0]", second="chain_e_data[100]"):
    one, two = pin_block(text, first), pin_block(text, second)
    assert one.end() <= two.start()
    return (text[:one.start()] + two.group(0) + text[one.end():two.start()] + one.group(0)
            + text[two.end():])


def unknown_pin_statement(text, name="chain_e_credit"):
    block = pin_block(text, name)
    changed = block.group(0).replace("    USE SIGNAL ;\n", "    USE SIGNAL ;\n    ANTENNAGATEAREA 0.01 ;\n", 1)
    return text[:block.start()] + changed + text[block.end():]


def unknown_macro_statement(text):
    return text.replace("  CLASS BLOCK ;\n", "  CLASS BLOCK ;\n  SITE coreSite ;\n", 1)


def write(folder, name, text):
    path = folder / name
    path.write_text(text)
    return path


# ---------------------------------------------------------------- copies that match
def test_released_against_itself(tmp_path):
    copy = write(tmp_path, "copy.lef", RELEASED.read_text())
    result = run(copy)
    assert result.returncode == 0, result.stdout
    assert "718 pins (716 signal, 2 supply)" in result.stdout


def test_older_release_differs_in_supply_pin_order_alone():
    result = run(OLDER)
    assert result.returncode == 1
    assert result.stdout.splitlines()[1:] == [
        "macro mantella_fmu: pins VDD to VSS (2 pins) are pins 1 to 2 in the reference and 717 to 718 in the candidate",
        "macro mantella_fmu: pins chain_e_credit to test_mode (716 pins) are pins 3 to 718 in the reference "
        "and 1 to 716 in the candidate",
        f"FAIL: 3 differences between {OLDER} and {RELEASED}",
    ]


# ---------------------------------------------------------------- copies that differ
def test_pin_moved_by_one_grid_step(tmp_path):
    result = run(write(tmp_path, "moved.lef", moved_pin(RELEASED.read_text())))
    assert result.returncode == 1
    assert "pin chain_e_credit port 1: M4 (279.06 70.176 279.18 70.2) in the reference only" in result.stdout
    assert "pin chain_e_credit port 1: M4 (279.06 70.177 279.18 70.201) in the candidate only" in result.stdout
    assert "FAIL: 2 differences" in result.stdout


@pytest.mark.parametrize("first, second", [("chain_e_data[0]", "chain_e_data[100]"),
                                           ("chain_e_credit", "chain_w_credit")])
def test_two_pins_swapped_in_order(tmp_path, first, second):
    text = RELEASED.read_text()
    names = re.findall(r"^  PIN (\S+)$", text, re.M)
    one, two = names.index(first) + 1, names.index(second) + 1
    result = run(write(tmp_path, "swapped.lef", swapped_pins(text, first, second)))
    assert result.returncode == 1
    assert result.stdout.splitlines()[1:] == [
        f"macro mantella_fmu: pin {first} is pin {one} in the reference and pin {two} in the candidate",
        f"macro mantella_fmu: pin {second} is pin {two} in the reference and pin {one} in the candidate",
        f"FAIL: 3 differences between {tmp_path / 'swapped.lef'} and {RELEASED}",
    ]
    assert result.stdout.startswith("macro mantella_fmu: pin order differs, 2 pins stand at another position")


def test_unknown_pin_statement_is_an_error(tmp_path):
    result = run(write(tmp_path, "antenna.lef", unknown_pin_statement(RELEASED.read_text())))
    assert result.returncode == 2
    assert "pin chain_e_credit: statement 'ANTENNAGATEAREA' is not handled" in result.stdout


def test_unknown_macro_statement_is_an_error(tmp_path):
    result = run(write(tmp_path, "site.lef", unknown_macro_statement(RELEASED.read_text())))
    assert result.returncode == 2
    assert "macro mantella_fmu: statement 'SITE' is not handled" in result.stdout


def test_cut_short_is_an_error(tmp_path):
    text = RELEASED.read_text()
    result = run(write(tmp_path, "short.lef", text[:text.index("  PIN test_mode")]))
    assert result.returncode == 2
