"""Clock pin energy of the SRAM macros, from their Liberty."""

import gzip
import re

CAPACITANCE = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
VOLTAGE = {"1v": 1.0, "1mv": 1e-3}
POWER = {"1nw": 1e-9, "1uw": 1e-6, "1mw": 1e-3, "1w": 1.0}


class LibertyError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def group(text, start, where):
    """Body of the group whose opening brace is the first at or after start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise LibertyError("%s: a group is not closed" % where)


def groups(text, name, where):
    found = []
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{" % name, text):
        found.append((match.group(1).strip(), group(text, match.start(), where)))
    return found


def single_value(body, name, where):
    tables = groups(body, name, where)
    if len(tables) != 1:
        raise LibertyError("%s: %d %s tables, expected one" % (where, len(tables), name))
    values = re.search(r"\bvalues\s*\(([^)]*)\)", tables[0][1])
    if not values:
        raise LibertyError("%s: %s has no values" % (where, name))
    numbers = [float(number) for number in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", values.group(1))]
    if not numbers:
        raise LibertyError("%s: %s has no numbers in its values" % (where, name))
    if max(numbers) != min(numbers):
        raise LibertyError("%s: %s depends on the clock slew (%s), which the clock pin share does not follow" % (
            where, name, ", ".join("%g" % number for number in numbers)))
    return numbers[0]


def unit(text, pattern, table, where):
    found = re.search(pattern, text)
    if not found:
        raise LibertyError("%s: no %s" % (where, pattern.split("\\")[0]))
    key = found.group(1).replace(" ", "").replace("\"", "").lower()
    if key not in table:
        raise LibertyError("%s: unit %s is not known here" % (where, found.group(1)))
    return table[key]


def read_clock_energy(path, clock_pin="clk"):
    """Energy in pJ of each rise and fall on the clock pin, and the leakage in mW, of each cell in the file."""
    with open_text(path) as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    if not capacitance or capacitance.group(2).lower() not in CAPACITANCE:
        raise LibertyError("%s: no capacitive_load_unit that is known here" % path)
    volts = unit(text, r"voltage_unit\s*:\s*(\"?[^;]*\"?)\s*;", VOLTAGE, path)
    watts = unit(text, r"leakage_power_unit\s*:\s*(\"?[^;]*\"?)\s*;", POWER, path)
    joules = float(capacitance.group(1)) * CAPACITANCE[capacitance.group(2).lower()] * volts * volts

    cells = {}
    for name, body in groups(text, "cell", path):
        where = "%s cell %s pin %s" % (path, name, clock_pin)
        pins = [pin_body for pin_name, pin_body in groups(body, "pin", path) if pin_name == clock_pin]
        if len(pins) != 1:
            raise LibertyError("%s: %d such pins" % (where, len(pins)))
        powers = groups(pins[0], "internal_power", where)
        if len(powers) != 1:
            raise LibertyError("%s: %d internal_power groups, expected one" % (where, len(powers)))
        condition = re.search(r"\bwhen\s*:\s*\"?([^;\"]*)", powers[0][1])
        if condition:
            raise LibertyError("%s: the clock pin energy holds only when %s, so it is not charged on every edge" % (
                where, condition.group(1).strip()))
        rise = single_value(powers[0][1], "rise_power", where) * joules * 1e12
        fall = single_value(powers[0][1], "fall_power", where) * joules * 1e12
        leakage = re.search(r"\bcell_leakage_power\s*:\s*([-+\d.eE]+)\s*;", body)
        if not leakage:
            raise LibertyError("%s cell %s: no cell_leakage_power" % (path, name))
        cells[name] = {"rise_pj": rise, "fall_pj": fall, "leakage_mw": float(leakage.group(1)) * watts * 1e3}
    if not cells:
        raise LibertyError("%s holds no cell" % path)
    return cells
