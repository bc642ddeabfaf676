#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_cells.py   Approved-list and SLVT-share check of a checkpoint
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

SLVT_LIMIT_PCT = 28.0
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAP\w*|TAPCELL\w*)_ASAP7_75t_(R|L|SL)$")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def fail(message):
    print(f"check_cells: FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Instance readers
# ----------------------------------------------------------------------------

def netlist_instances(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+([\w$]+)", text)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, expected one flat module")
    body = text.split(";", 1)[1].replace("endmodule", ";")
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\s*\[[^\]]*\])?)\s*\(", statement)
        first = statement.split()[0]
        if first in VERILOG_WORDS:
            continue
        if not match:
            fail(f"unparsed statement in {path}: {statement[:120]}")
        instances.append((match.group(2), match.group(1)))
    return instances


def database_instances(path):
    with tempfile.TemporaryDirectory() as scratch:
        dump = os.path.join(scratch, "instances.txt")
        script = os.path.join(scratch, "dump.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {{{os.path.abspath(path)}}}\n")
            handle.write(f"set out [open {{{dump}}} w]\n")
            handle.write("foreach inst [[ord::get_db_block] getInsts] {\n")
            handle.write("    puts $out \"[$inst getName] [[$inst getMaster] getName]\"\n")
            handle.write("}\nclose $out\n")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                capture_output=True, text=True, timeout=900)
        if result.returncode != 0 or not os.path.exists(dump):
            fail(f"openroad could not read {path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        with open(dump) as handle:
            return [tuple(line.rsplit(" ", 1)) for line in handle.read().splitlines() if line.strip()]


def kit_macros(platform):
    names = set()
    lef_dir = os.path.join(platform, "lef")
    for name in os.listdir(lef_dir):
        if re.match(r"fake(ram|regfile)\w*\.lef$", name):
            with open(os.path.join(lef_dir, name)) as handle:
                text = handle.read()
            names.update(re.findall(r"^MACRO\s+(\S+)[\s\S]*?CLASS\s+BLOCK", text, re.M))
    if not names:
        fail(f"no SRAM macro found under {lef_dir}")
    return names


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("checkpoint")
    parser.add_argument("--approved", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--report")
    args = parser.parse_args()

    if not os.path.exists(args.checkpoint):
        fail(f"{args.checkpoint} does not exist")
    with open(args.approved) as handle:
        approved = set(handle.read().split())
    if len(approved) < 100:
        fail(f"{args.approved} holds {len(approved)} cells, expected the full approved list")
    macros = kit_macros(args.platform)

    if args.checkpoint.endswith(".odb"):
        instances = database_instances(args.checkpoint)
    else:
        instances = netlist_instances(args.checkpoint)
    if not instances:
        fail(f"{args.checkpoint} holds no instance")

    masters = collections.Counter(master for _, master in instances)
    off_list = sorted((name, master) for name, master in instances if master not in approved and master not in macros)
    logic = {master: count for master, count in masters.items() if master not in macros and not PHYSICAL_ONLY.match(master)}
    logic_total = sum(logic.values())
    slvt = sum(count for master, count in logic.items() if master.endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / logic_total if logic_total else 0.0

    lines = [
        f"checkpoint        {args.checkpoint}",
        f"instances         {len(instances)}",
        f"macros            {sum(count for master, count in masters.items() if master in macros)}",
        f"logic cells       {logic_total}",
        f"slvt cells        {slvt}",
        f"slvt share pct    {share:.2f}  (limit {SLVT_LIMIT_PCT:.0f})",
        f"off the list      {len(off_list)}",
        "",
    ]
    lines += [f"  off list: {name} {master}" for name, master in off_list[:200]]
    lines += [f"{count:8d}  {master}" for master, count in sorted(masters.items())]
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    print("\n".join(lines[:7]))

    if logic_total == 0:
        fail("no logic cell found")
    if off_list:
        for name, master in off_list[:20]:
            print(f"check_cells: off the approved list: {name} ({master})")
        fail(f"{len(off_list)} instances off the approved list")
    if share > SLVT_LIMIT_PCT:
        fail(f"SLVT share {share:.2f}% is above {SLVT_LIMIT_PCT:.0f}%")
    print("check_cells: PASS")


if __name__ == "__main__":
    main()
