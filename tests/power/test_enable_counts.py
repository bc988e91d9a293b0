"""Enable count table on a made-up workload log and on broken copies of it."""

import os
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "enable_counts.py")
sys.path.insert(0, os.path.dirname(SCRIPT))

from enable_counts import expected_macros  # noqa: E402

CYCLES = 1000


def log_lines():
    lines = ["BENCH PASS"]
    for number, (level, macro, instance) in enumerate(expected_macros()):
        lines.append("ENABLES tone_mapper_tb.dut.%s.u_macro.u_enable_count cycles %d reads %d writes %d" % (
            instance, CYCLES, 100 + number, 10))
    lines.append("ENABLES tone_mapper_tb.partition_alone.u_store.g_buffer[0].g_bank[0].u_sram.u_macro.u_enable_count"
                 " cycles %d reads 0 writes 0" % CYCLES)
    return lines


@pytest.fixture
def folder(tmp_path):
    (tmp_path / "workload.log").write_text("\n".join(log_lines()) + "\n")
    return tmp_path


def count(folder):
    result = subprocess.run([sys.executable, SCRIPT, "workload.log", "--out", "enables.csv"], cwd=folder,
                            capture_output=True, text=True)
    print(result.stdout)
    return result.returncode, result.stdout


def test_counts(folder):
    status, output = count(folder)
    assert status == 0
    assert "ENABLE COUNTS PASS: 36 macros over 1000 cycles" in output
    rows = (folder / "enables.csv").read_text().splitlines()
    assert len(rows) == 37
    assert rows[1] == "tone_partition,fakeram_256x64,u_partition0.u_store.g_buffer[0].g_bank[0].u_sram,1000,100,10,110," \
                      "0.890000"


def test_missing_macro(folder):
    lines = [line for line in log_lines() if "g_ru_table[1]" not in line]
    (folder / "workload.log").write_text("\n".join(lines) + "\n")
    status, output = count(folder)
    assert status == 1
    assert "not found in the run: u_table_store.g_ru_table[1].u_ru_table" in output
    assert not (folder / "enables.csv").exists()


def test_zero_count(folder):
    lines = [line.replace("reads 135 writes 10", "reads 0 writes 10") for line in log_lines()]
    assert lines != log_lines()
    (folder / "workload.log").write_text("\n".join(lines) + "\n")
    status, output = count(folder)
    assert status == 1
    assert "has 0 reads and 10 writes" in output


def test_unparsed_line(folder):
    (folder / "workload.log").write_text("\n".join(log_lines() + ["ENABLES cut short"]) + "\n")
    status, output = count(folder)
    assert status == 1
    assert "cannot read" in output


def test_no_log(folder):
    os.remove(folder / "workload.log")
    status, output = count(folder)
    assert status == 1
    assert "FAIL" in output
