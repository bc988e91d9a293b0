#!/usr/bin/env python3
# Design description of the patched copy

import argparse
import json
import sys

SOURCE_FOLDERS = ("rtl/", "tb/")


def prefixed(value, prefix):
    if isinstance(value, str):
        return prefix + value if value.startswith(SOURCE_FOLDERS) else value
    if isinstance(value, list):
        return [prefixed(item, prefix) for item in value]
    if isinstance(value, dict):
        return {key: prefixed(item, prefix) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser(description="Point a design.json at a patched copy of rtl/ and tb/")
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("--prefix", help="folder of the copy, as seen from the repository root")
    parser.add_argument("--files", action="store_true", help="print the design files one a line")
    parser.add_argument("--out", help="where to write the description (default: standard output)")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # List the design files only
    if args.files:
        for path in design["files"]:
            print(path)
        return 0

    if not args.prefix:
        parser.error("--prefix is needed unless --files is given")
    prefix = args.prefix.rstrip("/") + "/"
    result = prefixed(design, prefix)

    # Refuse a description that still names a file outside the copy
    count = 0
    for group in (result["files"], result.get("bench", {}).get("files", [])):
        for path in group:
            if path.startswith(SOURCE_FOLDERS):
                sys.exit(f"design_json: {path} is outside the copy")
            if path.startswith(prefix):
                count += 1
    text = json.dumps(result, indent=2) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"design_json: {count} source files under {prefix} in {args.out}")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
