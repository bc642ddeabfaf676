#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cells.py   Approved cell list from the installed Liberty and LEF
# ----------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
SCAN_TWINS = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Liberty and LEF readers
# ----------------------------------------------------------------------------

def liberty_cells(path):
    text = read_text(path)
    cells = {}
    starts = [m for m in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)]
    if not starts:
        sys.exit(f"cells.py: no cell found in {path}")
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        inputs = set()
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', body, re.S):
            if re.search(r'direction\s*:\s*"?input', pin.group(2)):
                inputs.add(pin.group(1))
        cells[match.group(1)] = {
            "inputs": inputs,
            "flop": re.search(r'\bff\s*\(', body) is not None,
            "latch": re.search(r'\blatch\s*\(', body) is not None,
            "icg": "clock_gating_integrated_cell" in body,
        }
    return cells


def lef_macros(path):
    macros = {}
    name = None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
            macros[name] = "CORE"
        elif name and len(words) >= 2 and words[0] == "CLASS":
            macros[name] = " ".join(w for w in words[1:] if w != ";")
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    if not macros:
        sys.exit(f"cells.py: no macro found in {path}")
    return macros


# ----------------------------------------------------------------------------
# Rules of the technology change
# ----------------------------------------------------------------------------

def exclusion(name, flavour, lib, lef_class):
    base = name.split("_ASAP7_75t_")[0]
    if lef_class in ("CORE SPACER", "CORE WELLTAP"):
        return None
    if re.search(r"xp\d", base):
        return "fractional drive"
    complex_gate = re.match(r"(AOI|AO|OAI|OA)(\d+)x", base)
    if re.match(r"(A2O1A1|O2A1O1)", base):
        return "AND-OR or OR-AND family A2O1A1/O2A1O1"
    if complex_gate and len(lib["inputs"]) > 4:
        return f"AND-OR or OR-AND gate with {len(lib['inputs'])} inputs"
    if lib["latch"] and not lib["icg"]:
        return "latch outside a clock gate"
    if lib["flop"]:
        if base.startswith("SDF"):
            pass
        elif not any(base.startswith(plain) for plain in SCAN_TWINS):
            return "flip-flop without a scan twin"
    if flavour == "SL":
        allowed = re.match(r"(INVx|CKINVDCx|BUFx|NAND2x|NOR2x)", base) or lib["flop"]
        if not allowed:
            return "SLVT other than inverter, buffer, NAND2, NOR2 or flip-flop"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lib_dir = os.path.join(args.platform, "lib", "NLDM")
    lef_dir = os.path.join(args.platform, "lef")
    approved = []
    excluded = []
    report = []

    for flavour, vt in FLAVOURS.items():
        libs = {}
        for family in FAMILIES:
            pattern = re.compile(rf"asap7sc7p5t_{family}_{vt}_SS_nldm_\d+\.lib(\.gz)?$")
            found = sorted(f for f in os.listdir(lib_dir) if pattern.match(f))
            if len(found) != 1:
                sys.exit(f"cells.py: expected one {family} {vt} SS Liberty file, found {found}")
            libs.update(liberty_cells(os.path.join(lib_dir, found[0])))
        lef = lef_macros(os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))

        for name in sorted(set(libs) | set(lef)):
            if not name.endswith(f"_ASAP7_75t_{flavour}"):
                sys.exit(f"cells.py: {name} does not carry the {flavour} suffix")
            lef_class = lef.get(name)
            if lef_class is None:
                reason = "no LEF view"
            elif name not in libs and lef_class not in ("CORE SPACER", "CORE WELLTAP"):
                reason = "no Liberty view"
            else:
                reason = exclusion(name, flavour, libs.get(name, {"inputs": set(), "flop": False, "latch": False, "icg": False}), lef_class)
            if reason:
                excluded.append(name)
                report.append(f"{name:36s} excluded  {reason}")
            else:
                approved.append(name)
                report.append(f"{name:36s} approved")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "approved.txt"), "w") as handle:
        handle.write("\n".join(approved) + "\n")
    with open(os.path.join(args.out, "dont_use.txt"), "w") as handle:
        handle.write("\n".join(excluded) + "\n")
    os.makedirs(os.path.join(args.out, "reports"), exist_ok=True)
    with open(os.path.join(args.out, "reports", "cells.txt"), "w") as handle:
        handle.write(f"approved {len(approved)}  excluded {len(excluded)}\n")
        handle.write("\n".join(report) + "\n")
    print(f"cells.py: approved {len(approved)}, excluded {len(excluded)}")


if __name__ == "__main__":
    main()
