#!/usr/bin/env python3
# Withdrawn SRAM shape check

import os
import re
import sys
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_1P_256x64_c2_bm_bist"
MACRO_NAME = re.compile(rb"RM_IHPSG13_[A-Za-z0-9_]+")
SCANNED_SUFFIXES = {".v", ".sv", ".svh", ".vh", ".def", ".lef", ".odb", ".sdc", ".tcl", ".mk", ".json", ".cfg"}
DEFAULT_ROOTS = ["rtl", "flow", "design.json", "build"]


def kit_shapes():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        sys.exit("check_macros: PDK_ROOT is not set, so the kit's macro list cannot be read")
    lef_dir = Path(kit) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    shapes = sorted(path.stem for path in lef_dir.glob("RM_IHPSG13_*.lef"))
    if not shapes:
        sys.exit(f"check_macros: no SRAM LEF found in {lef_dir}")
    return shapes


def files_under(root):
    path = Path(root)
    if path.is_file():
        yield path
    elif path.is_dir():
        for item in sorted(path.rglob("*")):
            if item.is_file() and item.suffix in SCANNED_SUFFIXES:
                yield item


def main():
    roots = sys.argv[1:] or DEFAULT_ROOTS

    # list the allowed shapes
    shapes = kit_shapes()
    if WITHDRAWN not in shapes:
        sys.exit(f"check_macros: the kit no longer lists {WITHDRAWN}; review this check")
    allowed = [name for name in shapes if name != WITHDRAWN]
    print(f"check_macros: {len(shapes)} SRAM shapes in the kit, {len(allowed)} allowed, {WITHDRAWN} withdrawn")

    # scan every file for macro names
    scanned = 0
    failures = []
    for root in roots:
        if not Path(root).exists():
            if root in DEFAULT_ROOTS:
                continue
            sys.exit(f"check_macros: {root} does not exist")
        for path in files_under(root):
            scanned += 1
            names = {match.decode() for match in MACRO_NAME.findall(path.read_bytes())}
            for name in sorted(names):
                base = re.sub(r"_(slow|fast|typ)_.*$", "", name)
                if base == WITHDRAWN or WITHDRAWN.startswith(base + "_"):
                    failures.append(f"{path}: withdrawn shape {name}")
                elif base not in allowed and base not in ("RM_IHPSG13_1P_core_behavioral_bm_bist",):
                    failures.append(f"{path}: {name} is not a shape of the kit")
    print(f"check_macros: {scanned} files scanned under {' '.join(roots)}")

    # report
    for line in failures:
        print(f"check_macros: FAIL {line}")
    if failures:
        sys.exit(1)
    if scanned == 0:
        sys.exit("check_macros: nothing was scanned")
    print("check_macros: PASS")


if __name__ == "__main__":
    main()
