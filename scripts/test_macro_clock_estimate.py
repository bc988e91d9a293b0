"""Macro clock estimate on made-up counts and Liberty, and on broken copies of them."""

import os
import re
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "macro_clock_estimate.py")

LIBERTY = """library (tiny_ram) {
  voltage_unit : "1V";
  leakage_power_unit : "1uW";
  capacitive_load_unit (1, pf);
  cell (tiny_ram) {
    pin (clk) {
      direction : input;
      internal_power () {
        %s
        rise_power (energy) { index_1 ("0.01, 0.2"); values ("1.5, 1.5"); }
        fall_power (energy) { index_1 ("0.01, 0.2"); values ("%s"); }
      }
    }
    cell_leakage_power : 100.0;
  }
}
"""

HEADER = "level,macro,instance,cycles,reads,writes,enabled,idle_share"
COUNTS = [
    "part,tiny_ram,u_part0.u_bank,1000,200,50,250,0.750000",
    "part,tiny_ram,u_part1.u_bank,1000,100,0,100,0.900000",
    "top,tiny_ram,u_table,1000,10,10,20,0.980000",
]


@pytest.fixture
def folder(tmp_path):
    (tmp_path / "ram.lib").write_text(LIBERTY % ("", "1.5, 1.5"))
    (tmp_path / "enables.csv").write_text("\n".join([HEADER] + COUNTS) + "\n")
    return tmp_path


def estimate(folder):
    command = [sys.executable, SCRIPT, "--enables", "enables.csv", "--liberty", "ram.lib", "--period-ns", "1.0",
               "--power", "part=10.0", "--power", "top=5.0", "--instance", "part=u_part0", "--copies", "part=2",
               "--margin", "part=0.5", "--margin", "top=0.3", "--out", "estimate.txt"]
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    print(result.stdout)
    return result.returncode, result.stdout


def test_estimate(folder):
    status, output = estimate(folder)
    assert status == 0
    # 3 pJ a cycle at 1 GHz, so 3 mW times the idle share
    assert re.search(r"^\s+part \(u_part0\)\s+1\s+0\.750\s+10\.000\s+2\.25\s+7\.75\s+8\.25\s", output, re.M)
    assert re.search(r"^\s+part \(u_part1\)\s+1\s+0\.900\s+10\.000\s+2\.70\s+7\.30\s+this", output, re.M)
    assert "block 25.0 mW before, 17.6 mW estimate, 18.9 mW target" in output
    assert (folder / "estimate.txt").exists()


def test_condition_on_clock_pin(folder):
    (folder / "ram.lib").write_text(LIBERTY % ('when : "ce_in";', "1.5, 1.5"))
    status, output = estimate(folder)
    assert status == 1
    assert "holds only when ce_in" in output
    assert not (folder / "estimate.txt").exists()


def test_energy_on_slew(folder):
    (folder / "ram.lib").write_text(LIBERTY % ("", "1.5, 1.7"))
    status, output = estimate(folder)
    assert status == 1
    assert "depends on the clock slew" in output


def test_counts_that_do_not_add_up(folder):
    (folder / "enables.csv").write_text("\n".join([HEADER, COUNTS[0].replace(",250,", ",260,")] + COUNTS[1:]) + "\n")
    status, output = estimate(folder)
    assert status == 1
    assert "counts that do not add up" in output


def test_instance_not_counted(folder):
    (folder / "enables.csv").write_text("\n".join([HEADER] + COUNTS[1:]) + "\n")
    status, output = estimate(folder)
    assert status == 1
    assert "no macro of part in u_part0" in output
