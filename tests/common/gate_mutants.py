#!/usr/bin/env python3
"""Clock gate mutants for the unit benches' gate check"""

import argparse
import pathlib
import sys

# The copy's first macro gate takes the mutant chosen by +gate_mutant=N at run time, so that one build
# serves every mutant: 1 holds the gate open, 2 drives it with the next macro's enable and 3 ties its
# test enable low. Without the plusarg the copy behaves as the RTL.
SELECT = """  // Select a gate mutant at run time
  logic {width} macro_enable;
  logic {width} gate_enable;
  logic {width} gate_scan;
  int gate_mutant = 0;

  initial begin
    void'($value$plusargs("gate_mutant=%d", gate_mutant));
  end

  always_comb begin
    gate_enable = macro_enable;
    gate_scan = {{{count}{{scan_en}}}};
    case (gate_mutant)
      1: gate_enable{first} = 1'b1;
      2: gate_enable{first} = macro_enable{second};
      3: gate_scan{first} = 1'b0;
      default: ;
    endcase
  end

"""

LEVELS = {
    "partition": {
        "file": "partition/partition_store.sv",
        "edits": [
            ("  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer\n",
             SELECT.format(width="[1:0][3:0]", count=8, first="[0][0]", second="[0][1]")
             + "  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer\n"),
            ("      assign enable = write_hit | (bank_read & (bank_buffer == 1'(buffer)) & bank_wanted[bank]);\n",
             "      assign enable = write_hit | (bank_read & (bank_buffer == 1'(buffer)) & bank_wanted[bank]);\n"
             "      assign macro_enable[buffer][bank] = enable;\n"),
            ("        .enable    (enable),\n        .scan_en   (scan_en),\n        .gated_clk (sram_clk)\n",
             "        .enable    (gate_enable[buffer][bank]),\n        .scan_en   (gate_scan[buffer][bank]),\n"
             "        .gated_clk (sram_clk)\n"),
        ],
    },
    "top": {
        "file": "top/table_store.sv",
        "edits": [
            ("  logic [3:0] table_clk;\n",
             SELECT.format(width="[3:0]", count=4, first="[0]", second="[1]")
             + "  assign macro_enable = enable;\n\n  logic [3:0] table_clk;\n"),
            ("      .enable    (enable[table_number]),\n      .scan_en   (scan_en),\n",
             "      .enable    (gate_enable[table_number]),\n      .scan_en   (gate_scan[table_number]),\n"),
        ],
    },
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("rtl", type=pathlib.Path, help="copy of rtl/ to patch")
    arguments = parser.parse_args()

    level = LEVELS[arguments.level]
    path = arguments.rtl / level["file"]
    text = path.read_text()

    # Apply each edit at exactly one place
    for old, new in level["edits"]:
        count = text.count(old)
        if count != 1:
            print(f"gate mutants: FAIL, {count} matches in {path} for {old.strip().splitlines()[0]!r}")
            return 1
        text = text.replace(old, new)
    path.write_text(text)
    print(f"gate mutants: patched {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
