#!/usr/bin/env python3
"""Bank read mask mutants for the bank use check"""

import argparse
import pathlib
import sys

# The copy's LDPC bank mask takes the mutant chosen by +bank_mutant=N at run time, so that one build serves
# every mutant: 1 reads the window's first word only and 2 leaves the chunk offset out of the last bit.
# Without the plusarg the copy behaves as the RTL.
SELECT = """  // Select a bank mask mutant at run time
  int bank_mutant = 0;

  initial begin
    void'($value$plusargs("bank_mutant=%d", bank_mutant));
  end

  always_comb begin
"""

EDITS = [
    ("  logic [3:0] offset_used;\n\n  always_comb begin\n",
     "  logic [3:0] offset_used;\n\n" + SELECT),
    ("    if (address_bits > {1'b0, address_half}) begin\n",
     "    if (address_bits > {1'b0, address_half} && bank_mutant != 2) begin\n"),
    ("      offset_used[offset] = address_bcc || (2'(offset) <= ldpc_last[7:6]);\n",
     "      offset_used[offset] = address_bcc || (2'(offset) <= ldpc_last[7:6] && (bank_mutant != 1 || offset == 0));\n"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", type=pathlib.Path, help="copy of rtl/ to patch")
    arguments = parser.parse_args()

    path = arguments.rtl / "partition/partition_address_unit.sv"
    text = path.read_text()

    # Apply each edit at exactly one place
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            print(f"bank mutants: FAIL, {count} matches in {path} for {old.strip().splitlines()[0]!r}")
            return 1
        text = text.replace(old, new)
    path.write_text(text)
    print(f"bank mutants: patched {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
