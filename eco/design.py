"""Writes the design description of the ECO's sources.

The ECO's RTL and bench are copies of rtl/ and tb/ with the patches in eco/
applied (see the Makefile, section ECO SOURCES). This script reads the
design description of the frozen design and writes one whose RTL, bench and
model paths point into that copy, for the ECO's sign-off configuration.

Usage: python3 eco/design.py DESIGN_JSON SOURCE_DIR OUTPUT_JSON
"""
import json
import os
import sys


def moved(path, source_dir):
    for folder in ("rtl/", "tb/"):
        if path.startswith(folder):
            moved_path = os.path.join(source_dir, path)
            if not os.path.isfile(moved_path):
                raise SystemExit(f"eco/design.py: {moved_path} is missing from the ECO's sources")
            return moved_path
    return path


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    design_path, source_dir, output_path = sys.argv[1:]
    with open(design_path) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, source_dir) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, source_dir) for path in bench["files"]]
    design["model"] = moved(design["model"], source_dir)
    with open(output_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
