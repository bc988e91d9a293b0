"""Power share table on a small layout and on broken copies of its inputs."""

import json
import os
import re
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_share.py")
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = [os.path.join(LEF_DIR, name) for name in
        ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef")]

# Instance, cell, connections and total power in W
CELLS = [
    ("clkbuf_0_clk", "BUFx12f_ASAP7_75t_R", {"A": "clk", "Y": "clknet_0"}, 4.0e-4),
    ("u_gate.u_cell", "ICGx5_ASAP7_75t_SL", {"CLK": "clknet_0", "ENA": "enable", "SE": "scan_en", "GCLK": "gated"},
     1.0e-4),
    ("u_sram.u_macro", "fakeram_256x64", {"clk": "clknet_0", "addr_in[0]": "data_b"}, 2.0e-3),
    ("r0", "SDFHx1_ASAP7_75t_R", {"CLK": "clknet_0", "D": "data_in", "SE": "scan_en", "SI": "scan_in", "QN": "data_a"},
     3.0e-4),
    ("r1", "SDFHx1_ASAP7_75t_R", {"CLK": "gated", "D": "data_b", "SE": "scan_en", "SI": "data_a", "QN": "state"},
     2.0e-4),
    ("rebuffer3", "BUFx2_ASAP7_75t_R", {"A": "data_a", "Y": "data_b"}, 5.0e-5),
    ("hold7", "BUFx2_ASAP7_75t_R", {"A": "data_port", "Y": "data_in"}, 2.0e-5),
    ("_100_", "INVx1_ASAP7_75t_R", {"A": "state", "Y": "enable"}, 1.0e-5),
    ("TAP_TAPCELL_ROW_0", "TAPCELL_ASAP7_75t_R", {}, 0.0),
    ("FILLER_0_1", "FILLER_ASAP7_75t_R", {}, 0.0),
    ("FILLER_0_2", "DECAPx1_ASAP7_75t_R", {}, 0.0),
]
PORTS = ["clk", "scan_en", "scan_in", "data_port"]
MACRO_MW = 3.5


def write_def(path):
    nets = {}
    for name, master, pins, power in CELLS:
        for pin, net in pins.items():
            nets.setdefault(net, []).append("( %s %s )" % (name, pin))
    for port in PORTS:
        nets[port].insert(0, "( PIN %s )" % port)
    lines = ["VERSION 5.8 ;", "DESIGN tiny ;", "UNITS DISTANCE MICRONS 1000 ;", "COMPONENTS %d ;" % len(CELLS)]
    lines += ["    - %s %s + PLACED ( 0 0 ) N ;" % (name, master) for name, master, pins, power in CELLS]
    lines += ["END COMPONENTS", "PINS %d ;" % len(PORTS)]
    lines += ["    - %s + NET %s + DIRECTION INPUT + USE SIGNAL ;" % (port, port) for port in PORTS]
    lines += ["END PINS", "NETS %d ;" % len(nets)]
    lines += ["    - %s %s ;" % (net, " ".join(ends)) for net, ends in nets.items()]
    lines += ["END NETS", "END DESIGN", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def power_lines():
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, master, pins, power in CELLS:
        lines.append("%s\t%s\t%r\t%r\t%r\t%r" % (name, master, power * 0.8, power * 0.15, power * 0.05, power))
    return lines


@pytest.fixture
def layout(tmp_path):
    write_def(tmp_path / "design.def")
    run = tmp_path / "run"
    (run / "power").mkdir(parents=True)
    (run / "power" / "instances.tsv").write_text("\n".join(power_lines()) + "\n")
    total = sum(power for name, master, pins, power in CELLS) * 1000.0 + MACRO_MW
    (run / "report.json").write_text(json.dumps({"figures": {"power_mw": total}}))
    (tmp_path / "limits.toml").write_text("[power]\nmacro_mw = { fakeram_256x64 = %s }\n" % MACRO_MW)
    (tmp_path / "level.toml").write_text('include = "limits.toml"\n')
    return tmp_path


def share(folder):
    command = [sys.executable, SCRIPT, "--level", "tiny", "--run", "run", "--def", "design.def",
               "--config", "level.toml", "--out", "power/tiny.txt"]
    for path in LEFS:
        command += ["--lef", path]
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    print(result.stdout)
    return result.returncode, result.stdout


def row(output, label):
    found = re.search(r"^\s+%s\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)%%" % re.escape(label), output, re.M)
    assert found, "no row %s" % label
    return found.group(1), float(found.group(2))


def test_kinds(layout):
    status, output = share(layout)
    assert status == 0
    assert row(output, "clock tree") == ("2", 0.5)
    assert row(output, "clock gates") == ("1", 0.1)
    assert row(output, "tree buffers") == ("1", 0.4)
    assert row(output, "repair buffers") == ("2", 0.07)
    assert row(output, "rebuffer") == ("1", 0.05)
    assert row(output, "hold") == ("1", 0.02)
    assert row(output, "registers") == ("2", 0.5)
    assert row(output, "macros") == ("1", 5.5)
    assert row(output, "other logic") == ("1", 0.01)
    assert row(output, "taps, fill and decap") == ("3", 0.0)
    assert re.search(r"^POWER SHARE tiny: 6\.580 mW in all, .*clock tree 0\.500 mW", output, re.M)
    written = (layout / "power" / "tiny.txt").read_text()
    assert written.startswith(".. table:: Power of tiny by kind of cell") and "\nPOWER SHARE tiny: " in written


def test_truncated_line(layout):
    path = layout / "run" / "power" / "instances.tsv"
    path.write_text(path.read_text()[:-9])
    status, output = share(layout)
    assert status == 1
    assert "cut short" in output
    assert not (layout / "power" / "tiny.txt").exists()


def test_truncated_at_line_end(layout):
    path = layout / "run" / "power" / "instances.tsv"
    path.write_text("\n".join(power_lines()[:-4]) + "\n")
    status, output = share(layout)
    assert status == 1
    assert "have no line in the power file: _100_" in output


def test_instance_not_in_layout(layout):
    path = layout / "run" / "power" / "instances.tsv"
    path.write_text(path.read_text() + "rebuffer9\tBUFx2_ASAP7_75t_R\t0.0\t0.0\t0.0\t0.0\n")
    status, output = share(layout)
    assert status == 1
    assert "not in the DEF: rebuffer9" in output


def test_unparsed_line(layout):
    path = layout / "run" / "power" / "instances.tsv"
    path.write_text(path.read_text().replace("\t0.0002\n", "\tfast\n", 1))
    status, output = share(layout)
    assert status == 1
    assert "not a number" in output


def test_total_against_report(layout):
    path = layout / "run" / "report.json"
    path.write_text(json.dumps({"figures": {"power_mw": 6.58 + 0.01}}))
    status, output = share(layout)
    assert status == 1
    assert "report gives power_mw" in output


def test_missing_input(layout):
    os.remove(layout / "run" / "report.json")
    status, output = share(layout)
    assert status == 1
    assert "FAIL" in output and "report.json" in output


def block_layout(folder, reported_mw):
    (folder / "level.toml").write_text('[[macro]]\nname = "fakeram_256x64"\nreport = "block.json"\n')
    (folder / "block.json").write_text(json.dumps({"figures": {"power_mw": MACRO_MW}}))
    (folder / "run" / "report.json").write_text(json.dumps({"figures": {"power_mw": reported_mw}}))


def test_block_by_own_run(layout):
    block_layout(layout, 6.58)
    status, output = share(layout)
    assert status == 0
    assert re.search(r"^\s+fakeram_256x64, own run \(3\.500 mW each\)\s+3\.500\s", output, re.M)
    assert row(output, "macros") == ("1", 5.5)
    assert "; 1.080 mW without the hardened blocks;" in output


def test_block_by_liberty(layout):
    block_layout(layout, 3.08)
    status, output = share(layout)
    assert status == 0
    assert "counts fakeram_256x64 by Liberty alone" in output
    assert row(output, "macros") == ("1", 2.0)


def test_block_total_unmatched(layout):
    block_layout(layout, 5.0)
    status, output = share(layout)
    assert status == 1
    assert "report gives power_mw 5.0000" in output


# Clock pin of the macro apart, from the kit's Liberty and the run's activity
LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM",
                       "fakeram_256x64.lib")


def write_activity(folder, rate):
    lines = ['set "::so::activity(clk)" {2e+09 0.5}',
             'set "::so::activity(u_sram.u_macro.addr_in\\[0\\])" {1e+08 0.5}']
    if rate is not None:
        lines.append('set "::so::activity(u_sram.u_macro.clk)" {%s 0.5}' % rate)
    lines.append("foreach name [array names ::so::activity] { }")
    (folder / "run" / "activity").mkdir(exist_ok=True)
    (folder / "run" / "activity" / "activity.tcl").write_text("\n".join(lines) + "\n")


def share_with_clock_pin(folder):
    command = [sys.executable, SCRIPT, "--level", "tiny", "--run", "run", "--def", "design.def",
               "--config", "level.toml", "--macro-liberty", LIBERTY, "--period-ns", "1.0", "--out", "power/tiny.txt"]
    for path in LEFS:
        command += ["--lef", path]
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    print(result.stdout)
    return result.returncode, result.stdout


def uncounted_row(output, label):
    found = re.search(r"^\s+%s\s+([0-9.]+)\s+[0-9.]+%%$" % re.escape(label), output, re.M)
    assert found, "no row %s without a count" % label
    return float(found.group(1))


def test_clock_pin_apart(layout):
    # A macro clocked on half the cycles of 1.0 GHz: 1e9 edges a second of 1.345 pJ
    write_activity(layout, "1e+09")
    status, output = share_with_clock_pin(layout)
    assert status == 0
    assert row(output, "fakeram_256x64, Liberty clock pin (estimate)") == ("1", 1.345)
    assert uncounted_row(output, "fakeram_256x64, Liberty leakage") == 0.1
    assert uncounted_row(output, "fakeram_256x64, Liberty other pins and outputs") == 0.555
    assert row(output, "macros") == ("1", 5.5)
    assert "SRAM clock pins 1.345 mW (estimate, 1 macros, clocked on 50.0% of cycles)" in output


def test_clock_pin_not_in_activity(layout):
    write_activity(layout, None)
    status, output = share_with_clock_pin(layout)
    assert status == 1
    assert "the activity has 0 clock pin(s) of macro u_sram.u_macro" in output
    assert not (layout / "power" / "tiny.txt").exists()


def test_clock_pin_above_internal_power(layout):
    write_activity(layout, "2e+09")
    status, output = share_with_clock_pin(layout)
    assert status == 1
    assert "more than the 1.6000 mW of internal power" in output


def test_activity_missing(layout):
    status, output = share_with_clock_pin(layout)
    assert status == 1
    assert "FAIL" in output and "activity.tcl" in output


def test_activity_unread_line(layout):
    write_activity(layout, "1e+09")
    path = layout / "run" / "activity" / "activity.tcl"
    path.write_text(path.read_text().replace("{1e+09 0.5}", "{fast 0.5}"))
    status, output = share_with_clock_pin(layout)
    assert status == 1
    assert "cannot read" in output or "not a number" in output
