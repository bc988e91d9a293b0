"""Macro clock gate check on small layouts."""

import os
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "macro_clock_check.py")

# Instance, cell and connections of a partition corner with two banks, each on a gate of its own
CELLS = {
    "clkbuf_0_clk": ("BUFx12f_ASAP7_75t_R", {"A": "clk", "Y": "clknet_0"}),
    "r0": ("SDFHx1_ASAP7_75t_R", {"CLK": "clknet_0", "D": "data", "SE": "scan_en", "SI": "scan_in", "QN": "state"}),
    "_100_": ("OR2x2_ASAP7_75t_R", {"A": "state", "B": "data", "Y": "enable_0"}),
    "_101_": ("AND2x2_ASAP7_75t_R", {"A": "state", "B": "data", "Y": "enable_1"}),
}
for bank in range(2):
    gate = "u_store.g_buffer\\[0\\].g_bank\\[%d\\].u_sram_gate.u_cell" % bank
    macro = "u_store.g_buffer\\[0\\].g_bank\\[%d\\].u_sram.u_macro" % bank
    CELLS[gate] = ("ICGx2_ASAP7_75t_R", {"CLK": "clknet_0", "ENA": "enable_%d" % bank, "SE": "scan_en",
                                         "GCLK": "gated_%d" % bank})
    CELLS["clkbuf_gated_%d" % bank] = ("BUFx4_ASAP7_75t_R", {"A": "gated_%d" % bank, "Y": "macro_clock_%d" % bank})
    CELLS[macro] = ("fakeram_256x64", {"clk": "macro_clock_%d" % bank, "ce_in": "enable_%d" % bank,
                                       "we_in": "data"})
PORTS = {"clk": "INPUT", "scan_en": "INPUT", "scan_in": "INPUT", "data": "INPUT"}
FIRST_MACRO = "u_store.g_buffer\\[0\\].g_bank\\[0\\].u_sram.u_macro"
FIRST_GATE = "u_store.g_buffer\\[0\\].g_bank\\[0\\].u_sram_gate.u_cell"


def write_def(path, cells, declared_cells=None):
    nets = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            nets.setdefault(net, []).append("( %s %s )" % (name, pin))
    for port in PORTS:
        nets.setdefault(port, []).insert(0, "( PIN %s )" % port)
    count = len(cells) if declared_cells is None else declared_cells
    lines = ["VERSION 5.8 ;", "DESIGN tone_partition ;", "UNITS DISTANCE MICRONS 1000 ;",
             "COMPONENTS %d ;" % count]
    lines += ["    - %s %s + PLACED ( 0 0 ) N ;" % (name, master) for name, (master, pins) in cells.items()]
    lines += ["END COMPONENTS", "PINS %d ;" % len(PORTS)]
    lines += ["    - %s + NET %s + DIRECTION %s + USE SIGNAL ;" % (port, port, way) for port, way in PORTS.items()]
    lines += ["END PINS", "NETS %d ;" % len(nets)]
    for net, ends in nets.items():
        use = " + USE CLOCK" if net.startswith(("clk", "gated", "macro_clock")) else ""
        lines.append("    - %s %s%s\n      + ROUTED M2 ( 0 0 ) ( 100 * ) ;" % (net, " ".join(ends), use))
    lines += ["END NETS", "END DESIGN", ""]
    path.write_text("\n".join(lines))


def connect(cells, inst, pin, net):
    master, pins = cells[inst]
    changed = dict(cells)
    changed[inst] = (master, dict(pins, **{pin: net}))
    return changed


def check(path, *arguments):
    result = subprocess.run([sys.executable, SCRIPT, "--def", str(path)] + list(arguments),
                            capture_output=True, text=True)
    print(result.stdout)
    return result.returncode, result.stdout


def ungated(cells):
    """Hang the first bank on a buffer of its own fed from the tree, as release 1.4 did."""
    changed = connect(cells, FIRST_MACRO, "clk", "bank_clock_net")
    changed["bank_clock"] = ("BUFx12f_ASAP7_75t_R", {"A": "clknet_0", "Y": "bank_clock_net"})
    return changed


def shared_gate(cells):
    """Put the second bank's clock pin on the first bank's gate."""
    return connect(cells, "u_store.g_buffer\\[0\\].g_bank\\[1\\].u_sram.u_macro", "clk", "macro_clock_0")


def other_enable(cells):
    return connect(cells, FIRST_GATE, "ENA", "enable_1")


def register_on_gate(cells):
    changed = dict(cells)
    changed["r1"] = ("SDFHx1_ASAP7_75t_R", {"CLK": "macro_clock_0", "D": "data", "SE": "scan_en", "SI": "state",
                                            "QN": "spare"})
    return changed


def buffered_enable(cells):
    """Feed the macro's chip enable through a hold buffer, as a repair could."""
    changed = connect(cells, FIRST_MACRO, "ce_in", "enable_0_hold")
    changed["hold_0"] = ("BUFx2_ASAP7_75t_R", {"A": "enable_0", "Y": "enable_0_hold"})
    return changed


def inverted_clock(cells):
    changed = connect(cells, "clkbuf_gated_0", "A", "gated_0_inverted")
    changed["clkinv_0"] = ("INVx2_ASAP7_75t_R", {"A": "gated_0", "Y": "gated_0_inverted"})
    return changed


def test_gated_banks_pass(tmp_path):
    write_def(tmp_path / "design.def", CELLS)
    status, output = check(tmp_path / "design.def", "--expect", "2")
    assert status == 0
    assert "MACRO CLOCKS: PASS, 2 of 2 macros on their own gate" in output
    assert "enable enable_0, test enable scan_en from port scan_en through 0 buffer(s)" in output


def test_buffered_enable_passes(tmp_path):
    write_def(tmp_path / "design.def", buffered_enable(CELLS))
    status, output = check(tmp_path / "design.def", "--expect", "2")
    assert status == 0
    assert "enable enable_0, a buffered copy of net enable_0 like ce_in net enable_0_hold" in output


def other_buffered_enable(cells):
    """Feed the macro's chip enable from a buffered copy of the other bank's enable."""
    changed = connect(cells, FIRST_MACRO, "ce_in", "enable_1_hold")
    changed["hold_1"] = ("BUFx2_ASAP7_75t_R", {"A": "enable_1", "Y": "enable_1_hold"})
    return changed


@pytest.mark.parametrize("change, message", [
    (ungated, "no gate, net clk is driven by no buffer or gate (its other pins: port clk); 2 buffer(s) up from the pin, "
              "the first bank_clock (BUFx12f_ASAP7_75t_R) fed by net clknet_0"),
    (shared_gate, "also drives u_store.g_buffer[0].g_bank[1].u_sram.u_macro clk"),
    (other_enable, "ENA net enable_1 is not the ce_in net enable_0"),
    (register_on_gate, "also drives r1 CLK (SDFHx1_ASAP7_75t_R)"),
    (inverted_clock, "net gated_0_inverted is driven by no buffer or gate"),
    (other_buffered_enable, "ENA net enable_0 is not the ce_in net enable_1_hold"),
])
def test_bad_clock_fails(tmp_path, change, message):
    write_def(tmp_path / "design.def", change(CELLS))
    status, output = check(tmp_path / "design.def", "--expect", "2")
    assert status == 1
    assert "MACRO CLOCKS: FAIL" in output
    assert message in output


def test_macro_count_fails(tmp_path):
    write_def(tmp_path / "design.def", CELLS)
    status, output = check(tmp_path / "design.def", "--expect", "8")
    assert status == 1
    assert "MACRO CLOCKS: FAIL, 2 of 2 macros on their own gate, 2 macros where 8 are expected" in output


def test_layout_without_macros_fails(tmp_path):
    cells = {name: entry for name, entry in CELLS.items() if entry[0] != "fakeram_256x64"}
    write_def(tmp_path / "design.def", cells)
    status, output = check(tmp_path / "design.def")
    assert status == 1
    assert "MACRO CLOCKS: FAIL, 0 of 0 macros on their own gate, no macro of" in output


def test_missing_layout_fails(tmp_path):
    status, output = check(tmp_path / "design.def", "--expect", "2")
    assert status == 1
    assert "MACRO CLOCKS: FAIL, cannot read" in output


def test_wrong_component_count_fails(tmp_path):
    write_def(tmp_path / "design.def", CELLS, declared_cells=len(CELLS) + 1)
    status, output = check(tmp_path / "design.def", "--expect", "2")
    assert status == 1
    assert "section COMPONENTS declares" in output


def test_unparsed_net_fails(tmp_path):
    write_def(tmp_path / "design.def", CELLS)
    text = (tmp_path / "design.def").read_text()
    (tmp_path / "design.def").write_text(text.replace("( clkbuf_gated_0 A )", "( clkbuf_gated_0 A ) enable_0", 1))
    status, output = check(tmp_path / "design.def", "--expect", "2")
    assert status == 1
    assert "unparsed NETS entry" in output


def test_cut_layout_fails(tmp_path):
    write_def(tmp_path / "design.def", CELLS)
    text = (tmp_path / "design.def").read_text()
    (tmp_path / "design.def").write_text(text[:text.index("END NETS")])
    status, output = check(tmp_path / "design.def", "--expect", "2")
    assert status == 1
    assert "section NETS has no END" in output
