#!/usr/bin/env python3
"""End-of-life grade for the ASAP7 Liberty."""

import argparse
import gzip
import io
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

FAMILIES = {
    "AO": "211120",
    "INVBUF": "220122",
    "OA": "211120",
    "SEQ": "220123",
    "SIMPLE": "211120",
}
FLAVOURS = ("RVT", "LVT", "SLVT")
CORNERS = {"SS": "SS_eol", "FF": "FF_eol"}
MACROS = ("fakeram_256x64", "fakeram7_256x32", "fakeram7_64x28")

# Aging weakens the drive, which stretches the output edge as much as the
# delay, so the transition tables are scaled with the delay tables.
SCALED = {"cell_rise", "cell_fall", "rise_transition", "fall_transition"}

# Setup, hold and pulse-width checks and power stay as characterized.
KEPT_TABLES = {"rise_constraint", "fall_constraint", "rise_power", "fall_power", "power"}

KNOWN_GROUPS = {
    "library", "cell", "pin", "pg_pin", "bus", "type", "timing",
    "internal_power", "leakage_power", "lu_table_template", "power_lut_template",
    "operating_conditions", "input_voltage", "output_voltage", "ff", "latch",
    "statetable", "memory", "memory_read", "memory_write", "normalized_driver_waveform",
} | SCALED | KEPT_TABLES

PUNCTUATION = "(){}:;,"


class LibertyError(Exception):
    pass


class Token:
    __slots__ = ("kind", "text", "start", "end", "line")

    def __init__(self, kind, text, start, end, line):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end
        self.line = line


def tokenize(text, name):
    tokens = []
    position = 0
    line = 1
    length = len(text)
    while position < length:
        char = text[position]
        if char == "\n":
            line += 1
            position += 1
        elif char in " \t\r":
            position += 1
        elif char == "\\" and text.startswith("\n", position + 1):
            position += 1
        elif char == "\\" and text.startswith("\r\n", position + 1):
            position += 1
        elif text.startswith("/*", position):
            close = text.find("*/", position + 2)
            if close < 0:
                raise LibertyError(f"{name}:{line}: comment never closed")
            line += text.count("\n", position, close)
            position = close + 2
        elif text.startswith("//", position):
            close = text.find("\n", position)
            position = length if close < 0 else close
        elif char == '"':
            close = text.find('"', position + 1)
            if close < 0:
                raise LibertyError(f"{name}:{line}: string never closed")
            tokens.append(Token("string", text[position + 1:close], position, close + 1, line))
            line += text.count("\n", position, close)
            position = close + 1
        elif char in PUNCTUATION:
            tokens.append(Token(char, char, position, position + 1, line))
            position += 1
        else:
            end = position
            while end < length and text[end] not in ' \t\r\n"\\' and text[end] not in PUNCTUATION:
                end += 1
            if end == position:
                raise LibertyError(f"{name}:{line}: stray character {char!r}")
            tokens.append(Token("word", text[position:end], position, end, line))
            position = end
    return tokens


class Table:
    def __init__(self, kind, template, line, cell):
        self.kind = kind
        self.template = template
        self.line = line
        self.cell = cell
        self.sizes = {}
        self.values = []


def number_list(tokens, name):
    numbers = []
    for token in tokens:
        if token.kind not in ("string", "word"):
            continue
        for field in token.text.replace(",", " ").split():
            try:
                numbers.append(float(field))
            except ValueError:
                raise LibertyError(f"{name}:{token.line}: {field!r} is not a number") from None
    return numbers


def parse(text, name):
    """Return the library name token and the tables, with the value tokens of each."""
    tokens = tokenize(text, name)
    templates = {}
    tables = []
    stack = []
    library = None
    cell = None
    index = 0
    count = len(tokens)

    def expect(position, kinds):
        if position >= count:
            raise LibertyError(f"{name}: file ends inside {stack[-1][0] if stack else 'the library'}")
        if tokens[position].kind not in kinds:
            token = tokens[position]
            raise LibertyError(f"{name}:{token.line}: unexpected {token.text!r}")
        return tokens[position]

    while index < count:
        token = tokens[index]
        if token.kind == "}":
            if not stack:
                raise LibertyError(f"{name}:{token.line}: '}}' without a group")
            kind, table = stack.pop()
            if kind == "cell":
                cell = None
            if table is not None:
                check_table(table, templates, name)
                tables.append(table)
            index += 1
            continue
        expect(index, ("word",))
        keyword = token.text
        following = expect(index + 1, (":", "("))
        if following.kind == ":":
            # Simple attribute; the semicolon is optional at the end of a line
            position = index + 2
            expect(position, ("word", "string"))
            while position < count and tokens[position].kind in ("word", "string") \
                    and tokens[position].line == tokens[index + 2].line:
                position += 1
            if position < count and tokens[position].kind == ";":
                position += 1
            index = position
            continue
        close = index + 2
        while close < count and tokens[close].kind != ")":
            if tokens[close].kind in "{};":
                raise LibertyError(f"{name}:{tokens[close].line}: unclosed '(' after {keyword}")
            close += 1
        if close >= count:
            raise LibertyError(f"{name}: file ends inside {keyword} (")
        arguments = tokens[index + 2:close]
        after = close + 1
        if after < count and tokens[after].kind == "{":
            if keyword not in KNOWN_GROUPS:
                raise LibertyError(f"{name}:{token.line}: unparsed group {keyword}")
            if keyword == "library" and stack:
                raise LibertyError(f"{name}:{token.line}: nested library group")
            label = arguments[0].text if arguments else ""
            table = None
            if keyword == "library":
                library = arguments[0] if arguments else None
            elif keyword == "cell":
                cell = label
            elif keyword in ("lu_table_template", "power_lut_template"):
                templates[label] = {}
                table = Table(keyword, label, token.line, None)
            elif keyword in SCALED or keyword in KEPT_TABLES:
                if cell is None:
                    raise LibertyError(f"{name}:{token.line}: {keyword} outside a cell")
                table = Table(keyword, label, token.line, cell)
            stack.append((keyword, table))
            index = after + 1
            continue
        # Complex attribute
        owner = stack[-1][1] if stack else None
        if owner is not None:
            if keyword in ("index_1", "index_2", "index_3"):
                owner.sizes[keyword] = len(number_list(arguments, name))
            elif keyword == "values":
                if owner.values:
                    raise LibertyError(f"{name}:{token.line}: second values in one {owner.kind}")
                owner.values = [item for item in arguments if item.kind in ("string", "word")]
                if not owner.values:
                    raise LibertyError(f"{name}:{token.line}: empty values")
        if owner is not None and owner.kind in ("lu_table_template", "power_lut_template") \
                and keyword in ("index_1", "index_2", "index_3"):
            templates[owner.template][keyword] = len(number_list(arguments, name))
        index = after + 1 if after < count and tokens[after].kind == ";" else after
    if stack:
        raise LibertyError(f"{name}: file ends inside {stack[-1][0]}")
    if library is None:
        raise LibertyError(f"{name}: no library group")
    return library, [table for table in tables if table.kind in SCALED]


def check_table(table, templates, name):
    if table.kind in ("lu_table_template", "power_lut_template"):
        return
    if not table.values:
        raise LibertyError(f"{name}:{table.line}: {table.kind} of {table.cell} has no values")
    sizes = dict(templates.get(table.template, {}))
    if table.template != "scalar" and table.template not in templates:
        raise LibertyError(f"{name}:{table.line}: unknown template {table.template}")
    sizes.update(table.sizes)
    expected = 1
    for size in sizes.values():
        expected *= size
    found = len(number_list(table.values, name))
    if found != expected:
        raise LibertyError(
            f"{name}:{table.line}: {table.kind} of {table.cell} holds {found} values, its indexes {expected}")


def aged(value, factor):
    # A delay below zero (a slow input edge into a fast cell) is moved later by the
    # same share of its size, since scaling it would make the aged cell faster.
    return value * factor if value >= 0 else value * (2 - factor)


def scale_text(token_text, factor):
    fields = [field.strip() for field in token_text.split(",")]
    return ", ".join(f"{aged(float(field), factor):.6g}" for field in fields)


def grade(text, name, factor, new_library):
    library, tables = parse(text, name)
    edits = [(library.start, library.end, new_library)]
    for table in tables:
        for token in table.values:
            scaled = scale_text(token.text, factor)
            if token.kind == "string":
                scaled = f'"{scaled}"'
            edits.append((token.start, token.end, scaled))
    edits.sort()
    pieces = []
    last = 0
    for start, end, replacement in edits:
        pieces.append(text[last:start])
        pieces.append(replacement)
        last = end
    pieces.append(text[last:])
    return "".join(pieces), tables


def read_text(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if path.endswith(".gz"):
        data = gzip.decompress(data)
    return data.decode("ascii")


def write_library(path, text):
    data = text.encode("ascii")
    if path.endswith(".gz"):
        buffer = io.BytesIO()
        with gzip.GzipFile(filename="", mode="wb", fileobj=buffer, mtime=0, compresslevel=6) as handle:
            handle.write(data)
        data = buffer.getvalue()
    temporary = path + ".part"
    with open(temporary, "wb") as handle:
        handle.write(data)
    os.replace(temporary, path)


def verify(original_tables, path, factor):
    """Read the written file back and hold every scaled table to the original."""
    _, written = parse(read_text(path), path)
    if len(written) != len(original_tables):
        raise LibertyError(f"{path}: {len(written)} tables written, {len(original_tables)} read")
    worst = 0.0
    for before, after in zip(original_tables, written):
        old = number_list(before.values, path)
        new = number_list(after.values, path)
        for old_value, new_value in zip(old, new):
            target = aged(old_value, factor)
            error = abs(new_value - target) / max(abs(target), 1e-9)
            worst = max(worst, error)
    if worst > 1e-5:
        raise LibertyError(f"{path}: a scaled value is {worst:.2e} off")
    return worst


def grade_file(job):
    source, target, factor, corner = job
    name = os.path.basename(source)
    text = read_text(source)
    match = re.search(r"library\s*\(\s*(\w+)\s*\)", text)
    if not match:
        raise LibertyError(f"{name}: no library group")
    kit_name = match.group(1)
    new_library = kit_name.replace("_SS_", f"_{corner}_").replace("_FF_", f"_{corner}_")
    graded, tables = grade(text, name, factor, new_library)
    write_library(target, graded)
    worst = verify(tables, target, factor)
    counts = {kind: 0 for kind in sorted(SCALED)}
    values = 0
    negatives = 0
    cells = set()
    for table in tables:
        counts[table.kind] += 1
        numbers = number_list(table.values, name)
        values += len(numbers)
        negatives += sum(1 for number in numbers if number < 0)
        cells.add(table.cell)
    return name, os.path.basename(target), len(cells), counts, values, negatives, worst


def copy_macro(job):
    source, target = job
    name = os.path.basename(source)
    text = read_text(source)
    _, tables = parse(text, name)
    temporary = target + ".part"
    with open(temporary, "w", encoding="ascii") as handle:
        handle.write(text)
    os.replace(temporary, target)
    return name, len(tables)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    kit_default = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    parser.add_argument("--kit", default=kit_default, help="the kit's NLDM Liberty folder")
    parser.add_argument("--out", default="build/kit/lib", help="folder for the graded copies")
    parser.add_argument("--factor", type=float, default=1.06, help="scale on delay and transition tables")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="kit files to grade, by name (for tests of a single file)")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    jobs = []
    for family, stamp in FAMILIES.items():
        for flavour in FLAVOURS:
            for kit_corner, corner in CORNERS.items():
                suffix = ".lib" if family == "SEQ" else ".lib.gz"
                source = os.path.join(
                    arguments.kit, f"asap7sc7p5t_{family}_{flavour}_{kit_corner}_nldm_{stamp}{suffix}")
                # Keep the sequential cells uncompressed, as the kit does, because the sign-off timer mends the
                # clock gate's arc only in a plain file, and without it the registers behind the gates go untimed.
                target = os.path.join(arguments.out, f"asap7sc7p5t_{family}_{flavour}_{corner}{suffix}")
                jobs.append((source, target, arguments.factor, corner))
    if arguments.only:
        jobs = [job for job in jobs if os.path.basename(job[0]) in arguments.only]
        if not jobs:
            sys.exit("grade: --only names no kit file")
    for job in jobs:
        if not os.path.isfile(job[0]):
            sys.exit(f"grade: missing {job[0]}")

    # Scale the standard cells
    print(f"grade: scaling {len(jobs)} libraries by {arguments.factor} into {arguments.out}", flush=True)
    failed = False
    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(grade_file, job) for job in jobs]
        for job, future in zip(jobs, futures):
            try:
                name, target, cells, counts, values, negatives, worst = future.result()
            except LibertyError as error:
                print(f"grade: FAIL {error}", flush=True)
                failed = True
                continue
            tables = " ".join(f"{kind} {count}" for kind, count in counts.items())
            print(f"grade: {name} -> {target}: {cells} cells, {tables}, {values} values"
                  f" ({negatives} below zero moved later), read back within {worst:.1e}", flush=True)

    # Copy the macros' typical views unscaled
    if not arguments.only:
        for macro in MACROS:
            source = os.path.join(arguments.kit, f"{macro}.lib")
            target = os.path.join(arguments.out, f"{macro}.lib")
            try:
                name, tables = copy_macro((source, target))
            except (LibertyError, OSError) as error:
                print(f"grade: FAIL {error}", flush=True)
                failed = True
                continue
            print(f"grade: {name} -> {os.path.basename(target)}: typical view, {tables} delay tables"
                  " left unscaled (aging is in the late derate of 1.166)", flush=True)

    if failed:
        sys.exit("grade: FAIL")
    print("grade: PASS", flush=True)


if __name__ == "__main__":
    main()
