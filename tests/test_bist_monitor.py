import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SOURCES = [ROOT / "tb" / "bist_march_monitor.sv", ROOT / "tests" / "bist_monitor" / "bist_monitor_top.sv"]
TOP = "bist_monitor_top"

WORDS = 128
ZEROS = 0
ONES = (1 << 64) - 1


# March C- written out here, apart from the package, as (element, write, address, data)
def march_c():
    elements = [
        (False, [(True, ZEROS)]),
        (False, [(False, ZEROS), (True, ONES)]),
        (False, [(False, ONES), (True, ZEROS)]),
        (True, [(False, ZEROS), (True, ONES)]),
        (True, [(False, ONES), (True, ZEROS)]),
        (False, [(False, ZEROS)]),
    ]
    operations = []
    for element, (down, steps) in enumerate(elements):
        for step in range(WORDS):
            address = WORDS - 1 - step if down else step
            for write, data in steps:
                operations.append((element, write, address, data))
    return operations


MARCH = march_c()


def first(element, write, address=None):
    for index, operation in enumerate(MARCH):
        if operation[:2] == (element, write) and address in (None, operation[2]):
            return index
    raise ValueError("no such operation")


def where(index):
    return f"operation {index} (M{MARCH[index][0]})"


def text(write, address, data):
    if not write:
        return f"read of word {address}"
    return f"write of {data:016x} under mask {ONES:016x} to word {address}"


@pytest.fixture(scope="module")
def simulation(tmp_path_factory):
    assert shutil.which("verilator"), "Verilator is not installed"
    work = tmp_path_factory.mktemp("bist_monitor")
    build = subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                            "-Wno-style", "--build-jobs", "2", "--top-module", TOP, "--Mdir", str(work / "obj"),
                            *map(str, SOURCES)],
                           cwd=work, text=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=300)
    assert build.returncode == 0, build.stdout[-4000:]
    binary = work / "obj" / f"V{TOP}"

    def run(*plusargs):
        result = subprocess.run([str(binary), *plusargs], cwd=work, text=True,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=30)
        assert result.returncode == 0, result.stdout[-4000:]
        figures = dict(re.findall(r"^MONITOR (\w+) (\d+)$", result.stdout, re.M))
        mismatch = re.search(r"^MONITOR mismatch \[(.*)\]$", result.stdout, re.M)
        assert mismatch and len(figures) == 3, result.stdout[-4000:]
        return {key: int(value) for key, value in figures.items()}, mismatch.group(1)

    return run


def test_good_march(simulation):
    figures, mismatch = simulation()
    assert mismatch == ""
    assert figures["march_c_length"] == len(MARCH) == 1280
    assert figures["expected_length"] == len(MARCH)
    assert figures["position"] == len(MARCH)


def test_wrong_address(simulation):
    at = first(3, False, address=117)
    figures, mismatch = simulation("+fault=address", f"+at={at}")
    assert mismatch == f"{where(at)} is a {text(False, 118, 0)}, expected a {text(False, 117, 0)}"


def test_write_where_read_is_due(simulation):
    at = first(4, False, address=64)
    figures, mismatch = simulation("+fault=write_for_read", f"+at={at}")
    assert mismatch == f"{where(at)} is a {text(True, 64, ONES)}, expected a {text(False, 64, 0)}"


def test_wrong_write_data(simulation):
    at = first(1, True, address=3)
    figures, mismatch = simulation("+fault=write_data", f"+at={at}")
    assert mismatch == f"{where(at)} is a {text(True, 3, ONES ^ 1)}, expected a {text(True, 3, ONES)}"


# Bit 5 of word 37 reads 1, first seen by the read of 0 in M1
def test_wrong_read_data(simulation):
    at = first(1, False, address=37)
    figures, mismatch = simulation("+fault=stuck", "+word=37", "+bit=5")
    assert mismatch == f"{where(at)} read {1 << 5:016x}, expected {ZEROS:016x}"


def test_one_operation_too_many(simulation):
    figures, mismatch = simulation("+fault=extra")
    assert mismatch == f"{text(False, 0, 0)} after the last of {len(MARCH)} operations"
    assert figures["position"] == len(MARCH) + 1


# The monitor counts operations and ignores cycles, so idle cycles within the
# march pass. The bench's cycle count is what bounds the march time.
def test_known_limit_idle_cycles_pass(simulation):
    figures, mismatch = simulation("+fault=idle")
    assert mismatch == ""
    assert figures["position"] == figures["expected_length"]


# A march cut short leaves no mismatch, so only the caller's comparison of
# position with expected_length catches it.
def test_known_limit_short_march_leaves_no_mismatch(simulation):
    figures, mismatch = simulation("+fault=short")
    assert mismatch == ""
    assert figures["position"] == figures["expected_length"] - 1
