"""Flat workload activity and flat power table on made-up inputs and on broken copies of them."""

import gzip
import os
import re
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ACTIVITY = os.path.join(HERE, "flat_activity.py")
POWER = os.path.join(HERE, "flat_power.py")

TOP = ['set "::so::activity(clk)" {2e+09 0.5}',
       'set "::so::activity(u_partition0.clk)" {2e+09 0.5}',
       'set "::so::activity(u_partition1.clk)" {2e+09 0.5}',
       'set "::so::activity(_100_.A)" {1e+08 0.25}']
PARTITION = ['set "::so::activity(clk)" {1e+09 0.5}',
             'set "::so::activity(u_store.g_buffer\\[0\\].u_macro.clk)" {5e+08 0.25}']
APPLY = "foreach name [array names ::so::activity] { }"

REPORT = """Group                  Internal  Switching    Leakage      Total
                          Power      Power      Power      Power (Watts)
----------------------------------------------------------------
Sequential           1.0000e-02 2.0000e-03 1.0000e-05 1.2010e-02  10.0%%
Macro                %s 0.0000e+00 4.0000e-03 %s  50.0%%
----------------------------------------------------------------
Total                1.5000e-01 2.0000e-02 5.0000e-03 1.7500e-01 100.0%%
"""


def run(script, arguments, folder):
    result = subprocess.run([sys.executable, script] + arguments, cwd=folder, capture_output=True, text=True)
    print(result.stdout)
    return result.returncode, result.stdout


@pytest.fixture
def folder(tmp_path):
    (tmp_path / "top.tcl").write_text("\n".join(TOP + [APPLY]) + "\n")
    (tmp_path / "partition.tcl").write_text("\n".join(PARTITION + [APPLY]) + "\n")
    session = tmp_path / "func_FF_eol"
    session.mkdir()
    (session / "power.rpt").write_text(REPORT % ("9.6000e-02", "1.0000e-01"))
    (session / "power_workload.rpt").write_text(REPORT % ("9.6000e-02", "1.0000e-01"))
    with gzip.open(tmp_path / "cells.lib.gz", "wt") as stream:
        stream.write("library (cells) {\n  nom_voltage : 0.77;\n}\n")
    return tmp_path


def activity(folder, instances):
    arguments = ["--top", "top.tcl", "--partition", "partition.tcl", "--out", "flat/activity.tcl"]
    for instance in instances:
        arguments += ["--instance", instance]
    return run(ACTIVITY, arguments, folder)


def power(folder):
    return run(POWER, ["--session", "FF_eol=func_FF_eol", "--liberty", "FF_eol=cells.lib.gz", "--out", "power.txt"],
               folder)


def test_activity(folder):
    status, output = activity(folder, ["u_partition0", "u_partition1"])
    assert status == 0
    text = (folder / "flat" / "activity.tcl").read_text()
    assert "  {u_partition1.u_store.g_buffer[0].u_macro.clk} {500000000.0 0.25}" in text
    # The top's figure stays on a partition pin
    assert "  {u_partition0.clk} {2000000000.0 0.5}" in text
    assert "2 partition pins kept at the top's figure" in output


def test_activity_partition_not_at_top(folder):
    status, output = activity(folder, ["u_partition0", "u_partition7"])
    assert status == 1
    assert "has no pin of u_partition7" in output
    assert not (folder / "flat" / "activity.tcl").exists()


def test_activity_unread_line(folder):
    (folder / "partition.tcl").write_text("\n".join(PARTITION + ['set "::so::activity(x.A)" {1e+08}', APPLY]) + "\n")
    status, output = activity(folder, ["u_partition0"])
    assert status == 1
    assert "cannot read" in output


def test_power(folder):
    status, output = power(folder)
    assert status == 0
    assert "FLAT POWER FF_eol: default activity 175.0 mW (227 mA), workload activity 175.0 mW (227 mA)" in output
    assert re.search(r"^\s+FF_eol\s+0\.77 V\s+175\.0 mW\s+100\.0 mW\s+227 mA", output, re.M)


def test_power_without_workload_report(folder):
    os.remove(folder / "func_FF_eol" / "power_workload.rpt")
    status, output = power(folder)
    assert status == 1
    assert "FAIL" in output and "power_workload.rpt" in output
    assert not (folder / "power.txt").exists()


def test_power_unread_report(folder):
    (folder / "func_FF_eol" / "power.rpt").write_text(REPORT % ("9.6000e-02", "1.2000e-01"))
    status, output = power(folder)
    assert status == 1
    assert "is not the sum of its parts" in output


def test_power_with_added_macro_power(folder):
    (folder / "limits.toml").write_text("[power]\nmacro_mw = { tiny_ram = 2.5 }\n")
    status, output = run(POWER, ["--session", "FF_eol=func_FF_eol", "--liberty", "FF_eol=cells.lib.gz",
                                 "--config", "limits.toml", "--macros", "tiny_ram=10"], folder)
    assert status == 0
    assert "with the added macro power 200.0 mW (260 mA)" in output


def test_power_added_macro_unknown(folder):
    (folder / "limits.toml").write_text("[power]\nmacro_mw = { tiny_ram = 2.5 }\n")
    status, output = run(POWER, ["--session", "FF_eol=func_FF_eol", "--liberty", "FF_eol=cells.lib.gz",
                                 "--config", "limits.toml", "--macros", "other_ram=10"], folder)
    assert status == 1
    assert "names no macro with power.macro_mw" in output
