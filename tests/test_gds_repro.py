# ============================================================================
# test_gds_repro.py
# Repeated GDS writes of one small layout
# ============================================================================

import os
import pathlib
import struct
import subprocess
import sys
import time

import klayout.db as db
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "gds_merge.py"
PLATFORM = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
CELL_LEF = PLATFORM / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef"
CELL_GDS = PLATFORM / "gds" / "asap7sc7p5t_28_R_220121a.gds"
LAYERS = PLATFORM / "KLayout" / "asap7.lyt"

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def write_def(path):
    lines = ["VERSION 5.8 ;", "DESIGN tiny ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 4320 2160 ) ;", "COMPONENTS 2 ;",
             "    - first INVx1_ASAP7_75t_R + PLACED ( 540 270 ) N ;",
             "    - second BUFx2_ASAP7_75t_R + PLACED ( 1620 270 ) N ;",
             "END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def write_gds(folder, name, *options):
    out = folder / name
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(folder / "tiny.def"), "--layers", str(LAYERS),
                             "--lefs", str(TECH_LEF), str(CELL_LEF), "--gds", str(CELL_GDS), "--top", "tiny",
                             "--out", str(out), *options],
                            capture_output=True, text=True, env={**os.environ, "GDS_NO_TIMESTAMPS": ""})
    assert result.returncode == 0, result.stderr
    return out.read_bytes()


def records(data):
    position = 0
    while position < len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        assert length >= 4, f"bad record length at {position}"
        yield position, kind, data[position:position + length]
        position += length
        if kind == ENDLIB:
            break


def differing_records(first, second):
    pairs = list(zip(records(first), records(second)))
    assert len(pairs) == len(list(records(first))) == len(list(records(second)))
    return [(a[1], a[2], b[2]) for a, b in pairs if a[2] != b[2]]


def dates(record):
    return struct.unpack(">12h", record[4:28])


@pytest.fixture(scope="module")
def folder(tmp_path_factory):
    for path in (TECH_LEF, CELL_LEF, CELL_GDS, LAYERS):
        assert path.exists(), f"missing kit file {path}"
    folder = tmp_path_factory.mktemp("gds")
    write_def(folder / "tiny.def")
    return folder


def test_without_dates_is_byte_identical(folder):
    first = write_gds(folder, "first.gds", "--no-timestamps")
    time.sleep(1.1)
    second = write_gds(folder, "second.gds", "--no-timestamps")
    assert first == second
    stamped = [record for _, kind, record in records(first) if kind in (BGNLIB, BGNSTR)]
    assert len(stamped) >= 3
    assert all(dates(record) == (0,) * 12 for record in stamped)
    layout = db.Layout()
    layout.read(str(folder / "first.gds"))
    assert layout.cell("tiny") is not None and layout.cell("tiny").child_cells() == 2


def test_default_write_differs_in_dates_alone(folder):
    first = write_gds(folder, "dated_first.gds")
    time.sleep(1.1)
    second = write_gds(folder, "dated_second.gds")
    differing = differing_records(first, second)
    assert differing, "two dated writes a second apart came out equal"
    for kind, a, b in differing:
        assert kind in (BGNLIB, BGNSTR), f"record type {kind:#04x} differs"
        assert a[:4] == b[:4] and dates(a) != dates(b) and a[28:] == b[28:]


def test_dates_are_the_only_difference_to_a_dated_write(folder):
    dated = write_gds(folder, "dated.gds")
    undated = write_gds(folder, "undated.gds", "--no-timestamps")
    for kind, a, b in differing_records(dated, undated):
        assert kind in (BGNLIB, BGNSTR)
        assert a[28:] == b[28:] and dates(b) == (0,) * 12
