"""Bank use tables on made-up bench logs and on broken copies of them."""

import os
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "bank_use.py")
RUNS = ["+test=ldpc_sizes", "+test=workload"]
INSTANCES = ["tone_mapper_tb.dut.u_partition%d" % number for number in range(4)] + ["tone_mapper_tb.partition_alone"]


def counter_lines(instance, steps=100, errors=(0, 0, 0)):
    name = instance + ".u_bank_use.unnamedblk9"
    lines = ["BANK_USE %s cycles 1000" % name]
    for kind in ("ldpc", "bcc"):
        lines.append("BANK_USE %s steps %s %d" % (name, kind, steps))
        for buffer in range(2):
            for bank in range(4):
                lines.append("BANK_USE %s bank %d %d %s reads %d used %d" % (name, buffer, bank, kind, steps // 4,
                                                                            steps // 8))
        for offset in range(4):
            lines.append("BANK_USE %s offset %d %s reads %d used %d" % (name, offset, kind, 2 * (steps // 4),
                                                                       2 * (steps // 8)))
    lines.append("BANK_USE %s errors stray_reads %d unread_uses %d misplaced_steps %d" % ((name,) + tuple(errors)))
    return lines


def log_lines(steps=100):
    lines = ["BENCH PASS"]
    for instance in INSTANCES:
        lines += counter_lines(instance, steps)
    return lines


@pytest.fixture
def folder(tmp_path):
    (tmp_path / "runs.txt").write_text("\n".join(RUNS) + "\n")
    for number in range(1, len(RUNS) + 1):
        (tmp_path / ("run_%d.log" % number)).write_text("\n".join(log_lines()) + "\n")
    return tmp_path


def tabulate(folder):
    result = subprocess.run([sys.executable, SCRIPT, "--runs", "runs.txt", "--logs", ".", "--out", "bank_use.csv"],
                            cwd=folder, capture_output=True, text=True)
    print(result.stdout)
    return result.returncode, result.stdout


def test_counts(folder):
    status, output = tabulate(folder)
    assert status == 0
    assert "BANK USE PASS: 2 runs, 1600 steps of the design's partitions checked, 52.0% of the workload's reads unused" \
        in output
    rows = (folder / "bank_use.csv").read_text().splitlines()
    assert len(rows) == 33
    assert rows[1] == "u_partition0,0,0,1000,25,12,13,25,12,13"


def test_used_but_unread(folder):
    lines = log_lines()
    name = INSTANCES[2] + ".u_bank_use"
    lines.insert(1, "BANK_USE_FAIL %s bank 2 of buffer 0 (window offset 2) used but not read at cycle 40" % name)
    lines = [line.replace("unread_uses 0", "unread_uses 1") if line.startswith("BANK_USE " + name) else line
             for line in lines]
    (folder / "run_1.log").write_text("\n".join(lines) + "\n")
    status, output = tabulate(folder)
    assert status == 1
    assert "u_partition2 bank 2 of buffer 0 (window offset 2) used but not read" in output
    assert "u_partition2 1 used banks not read" in output
    assert "BANK USE FAIL: 1 used banks not read" in output


def test_used_but_unread_without_count(folder):
    name = INSTANCES[0] + ".u_bank_use"
    lines = [line for line in log_lines() if not line.startswith("BANK_USE " + name)]
    lines.insert(1, "BANK_USE_FAIL %s.unnamedblk7 bank 1 of buffer 0 (window offset 1) used but not read at cycle 9"
                 % name)
    (folder / "run_1.log").write_text("\n".join(lines) + "\n")
    status, output = tabulate(folder)
    assert status == 1
    assert "BANK USE FAIL: +test=ldpc_sizes: tone_mapper_tb.dut.u_partition0 printed an incomplete count, after 1" \
        " failures (used but not read)" in output


def test_stray_read(folder):
    lines = [line.replace("stray_reads 0", "stray_reads 3") if INSTANCES[0] in line else line for line in log_lines()]
    (folder / "run_2.log").write_text("\n".join(lines) + "\n")
    status, output = tabulate(folder)
    assert status == 1
    assert "u_partition0 3 cycles with a stray read" in output


def test_failure_without_count(folder):
    lines = log_lines() + ["BANK_USE_FAIL %s.u_bank_use stray read of banks 00010000 outside a step at cycle 9"
                           % INSTANCES[1]]
    (folder / "run_1.log").write_text("\n".join(lines) + "\n")
    status, output = tabulate(folder)
    assert status == 1
    assert "reported a failure but counted no error" in output


def test_unparsed_line(folder):
    (folder / "run_1.log").write_text("\n".join(log_lines() + ["BANK_USE cut short"]) + "\n")
    status, output = tabulate(folder)
    assert status == 1
    assert "cannot read: BANK_USE cut short" in output


def test_incomplete_count(folder):
    lines = [line for line in log_lines() if not (INSTANCES[3] in line and " offset 3 bcc " in line)]
    (folder / "run_2.log").write_text("\n".join(lines) + "\n")
    status, output = tabulate(folder)
    assert status == 1
    assert "u_partition3 printed an incomplete count" in output


def test_missing_partition(folder):
    lines = [line for line in log_lines() if INSTANCES[1] not in line]
    (folder / "run_1.log").write_text("\n".join(lines) + "\n")
    status, output = tabulate(folder)
    assert status == 1
    assert "3 partitions of the design counted, not 4" in output


def test_nothing_counted(folder):
    for number in range(1, len(RUNS) + 1):
        (folder / ("run_%d.log" % number)).write_text("\n".join(log_lines(steps=0)) + "\n")
    status, output = tabulate(folder)
    assert status == 1
    assert "no step counted in any run" in output


def test_no_log(folder):
    os.remove(folder / "run_2.log")
    status, output = tabulate(folder)
    assert status == 1
    assert "BANK USE FAIL: no log" in output


def test_no_workload(folder):
    (folder / "runs.txt").write_text("+test=ldpc_sizes\n+test=mimo\n")
    status, output = tabulate(folder)
    assert status == 1
    assert "no run +test=workload" in output
