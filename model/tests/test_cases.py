# ============================================================================
# test_cases.py    Committed testbench cases against a fresh generation
# ============================================================================

from pathlib import Path

import pytest

import gen_cases

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"
FILES = ["counts.hex", "beats.hex", "ops.hex", "expect.hex", "README.txt"]
WIDTHS = {"beats.hex": 68, "ops.hex": 24, "expect.hex": 17}


def lines(path):
    return path.read_text().splitlines()


def test_case_set():
    folders = sorted(path.name for path in CASES.iterdir() if path.is_dir())
    assert folders == sorted(gen_cases.CASES)


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_matches_model(name, tmp_path):
    gen_cases.generate(tmp_path, [name])
    for file in FILES:
        committed = CASES / name / file
        assert committed.exists(), committed
        assert committed.read_bytes() == (tmp_path / name / file).read_bytes(), committed


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_format(name):
    folder = CASES / name
    beats, ops, expected = (int(line, 16) for line in lines(folder / "counts.hex"))
    assert len(lines(folder / "beats.hex")) == beats
    assert len(lines(folder / "ops.hex")) == ops
    assert len(lines(folder / "expect.hex")) == expected
    for file, width in WIDTHS.items():
        assert all(len(line) == width for line in lines(folder / file)), file

    gaps = [int(line, 16) >> 257 for line in lines(folder / "beats.hex")]
    assert all(gap >= 1 for gap in gaps)

    previous = 0
    for line in lines(folder / "ops.hex"):
        word = int(line, 16)
        before = word >> 64
        kind = (word >> 48) & 0xFFFF
        address = (word >> 32) & 0xFFFF
        assert previous <= before <= beats
        assert 1 <= kind <= 4 and address < 0x1000
        if kind in (3, 4):
            assert word & 0xFFFFFFFF == 0
        previous = before
