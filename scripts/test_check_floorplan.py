#!/usr/bin/env python3
"""Floorplan check against broken copies of the placed partition."""

import math
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
PLACED = os.environ.get("PLACED_DEF", os.path.join(ROOT, "build", "tone_partition", "global_place", "design.def"))
CELL_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                        "asap7sc7p5t_28_R_1x_220121a.lef")
CROWD_MASTER = "BUFx4_ASAP7_75t_R"

sys.path.insert(0, os.path.dirname(CHECK))
from check_floorplan import lef_sizes  # noqa: E402


def run_check(def_path):
    result = subprocess.run([sys.executable, CHECK, "--level", "tone_partition", "--def", def_path],
                            capture_output=True, text=True)
    failed = re.findall(r"FAIL ([^:]+):", result.stdout)
    return result.returncode, failed, result.stdout


def mirror_first_macro(text):
    """Turn the first bank macro from MY to R0, so its pins face away from the channel."""
    pattern = re.compile(r"(- \S+ fakeram_256x64 .*?\) )FN( ;)")
    return pattern.sub(r"\1N\2", text, count=1)


def move_port_east(text):
    """Put job_valid on the east edge; a pin held by the floorplan's pin file is FIXED, the others PLACED."""
    die_x = re.search(r"DIEAREA \( \S+ \S+ \) \( (\d+) ", text).group(1)
    pattern = re.compile(r"(- job_valid \+ NET .*?\+ (?:PLACED|FIXED) \( )-?\d+( -?\d+ \) )\w+", re.S)
    return pattern.sub(lambda match: f"{match.group(1)}{die_x}{match.group(2)}W", text, count=1)


def cut_chain(text):
    """Take the scan_in pin of chain 3 off its net, so the chain loses its head."""
    return text.replace("( PIN scan_in[3] )", "", 1)


def ungate_scan_out(text):
    """Take scan_en off the gate of chain 5, so scan_out would toggle in the function."""
    return text.replace("( scan_out_gate_5 B )", "", 1)


def deepen_scan_enable(text, depth=24):
    """Feed the gate of chain 5 its scan_en through a long string of buffers, as a capacitance repair may leave it."""
    x, y = (int(value) for value in re.search(r"DIEAREA \( \S+ \S+ \) \( (\d+) (\d+) \)", text).groups())
    text = text.replace("( scan_out_gate_5 B )", "( deep_0 A )", 1)
    cells = "".join(f"    - deep_{index} {CROWD_MASTER} + PLACED ( {x // 2} {y // 2} ) N ;\n" for index in range(depth))
    loads = [f"deep_{index} A" for index in range(1, depth)] + ["scan_out_gate_5 B"]
    nets = "".join(f"    - deep_net_{index} ( deep_{index} Y ) ( {load} ) + USE SIGNAL ;\n"
                   for index, load in enumerate(loads))
    text = text.replace("END COMPONENTS", cells + "END COMPONENTS", 1)
    return text.replace("END NETS", nets + "END NETS", 1)


def swap_to_slvt(text):
    """Turn every regular-threshold cell into its SLVT twin."""
    return re.sub(r"(- \S+ \w+_ASAP7_75t_)R ", r"\1SL ", text)


def crowd(text, figures, utilization):
    """Add unconnected buffers until the plan's utilization reads the given figure."""
    width, height = lef_sizes([CELL_LEF])[CROWD_MASTER]
    cells, macros, core = figures
    count = math.ceil((utilization * (core - macros) - cells) / (width * height))
    x, y = (int(value) for value in re.search(r"DIEAREA \( \S+ \S+ \) \( (\d+) (\d+) \)", text).groups())
    added = "".join(f"    - crowd_{index} {CROWD_MASTER} + PLACED ( {x // 2} {y // 2} ) N ;\n" for index in range(count))
    return text.replace("END COMPONENTS", added + "END COMPONENTS", 1)


def area_figures(output):
    """Cell, macro and core area that the check printed for a design."""
    match = re.search(r"cells and taps ([\d.]+) um2, macros ([\d.]+) um2, core ([\d.]+) um2", output)
    return tuple(float(value) for value in match.groups()) if match else None


CASES = [
    ("placed partition", None, []),
    ("macro facing away from its channel", mirror_first_macro, ["north bank row", "south bank row"]),
    ("port on the east edge", move_port_east, ["pin side"]),
    ("chain without a head", cut_chain, ["scan chains"]),
    ("scan output without its gate", ungate_scan_out, ["scan chain ends"]),
    ("scan_en through 24 buffers to a gate", deepen_scan_enable, []),
    ("every cell SLVT", swap_to_slvt, ["SLVT share"]),
]


def main():
    if not os.path.exists(PLACED):
        print(f"test_check_floorplan: no placed partition at {PLACED}; run the partition through global placement first")
        print("0 passed, 1 failed")
        return 1
    with open(PLACED) as stream:
        original = stream.read()
    passed = failed = 0
    _, _, output = run_check(PLACED)
    figures = area_figures(output)
    if figures is None:
        print("test_check_floorplan: FAIL the check printed no area figures for the placed partition")
        print("0 passed, 1 failed")
        return 1
    cases = CASES + [("partition crowded to 64%", lambda text: crowd(text, figures, 0.64), ["utilization"])]
    with tempfile.TemporaryDirectory() as folder:
        for name, change, expected in cases:
            text = change(original) if change else original
            if change and text == original:
                ok, detail = False, "the change did not apply"
            else:
                path = os.path.join(folder, "design.def")
                with open(path, "w") as stream:
                    stream.write(text)
                status, failures, _ = run_check(path)
                if expected:
                    ok = status != 0 and any(check in failures for check in expected)
                else:
                    ok = status == 0 and not failures
                detail = f"exit {status}, failed checks: {', '.join(failures) or 'none'}"
            print(f"test_check_floorplan: {'PASS' if ok else 'FAIL'} {name} ({detail})")
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
