#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# read_bit_cone.sh   Macro read bits that reach no block output
# ----------------------------------------------------------------------------
#
# Usage: tests/mutants/read_bit_cone.sh PIN BIT [PIN BIT ...], from the root.
# PIN is a flattened macro wrapper read port (u_intake.u_size_file.read_data).
# Fails when any listed bit has a path to a top-level output.

set -euo pipefail

if [ $# -lt 2 ] || [ $(( $# % 2 )) -ne 0 ]; then
  echo "usage: $0 PIN BIT [PIN BIT ...]" >&2
  exit 2
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# RTL of design.json, macros as black boxes
macros=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(f for f in d["files"] if "/macros/" in f))')
sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(f for f in d["files"] if "/macros/" not in f))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')

{
  echo "read_verilog -sv -lib $macros"
  echo "read_slang --top $top --single-unit --ignore-timing --ignore-assertions $sources"
  echo "hierarchy -top $top"
  echo "proc"
  echo "flatten"
  echo "opt_clean"
  echo "memory"
  echo "opt -purge"
  echo "techmap"
  echo "opt -purge"
  echo "splitnets"
} > "$work/cone.ys"

# One selection per bit: its forward cone, cut to the top-level outputs
while [ $# -gt 0 ]; do
  pattern=$(printf '%s' "$1" | sed 's/\[/?/g; s/\]/?/g')
  echo "select -assert-count 1 w:${pattern}?$2?" >> "$work/cone.ys"
  echo "tee -o $work/cone_$1_$2.txt select -list w:${pattern}?$2? %co* o:* %i" >> "$work/cone.ys"
  shift 2
done

# Yosys's opt_clean overruns a worker thread's stack on this design
ulimit -s 1048576
YOSYS_MAX_THREADS=1 yosys -q -l "$work/yosys.log" -s "$work/cone.ys" > /dev/null

failures=0
for listing in "$work"/cone_*.txt; do
  name=$(basename "$listing" .txt)
  name=${name#cone_}
  outputs=$(grep -c '^'"$top"'/' "$listing" || true)
  if [ "$outputs" -eq 0 ]; then
    echo "PASS ${name%_*} bit ${name##*_}: no top-level output in its cone"
  else
    echo "FAIL ${name%_*} bit ${name##*_}: reaches $(grep '^'"$top"'/' "$listing" | sed "s|^$top/||" | tr '\n' ' ')"
    failures=$((failures + 1))
  fi
done

passed=$(( $(ls "$work"/cone_*.txt | wc -l) - failures ))
echo "$passed passed, $failures failed"
[ "$failures" -eq 0 ]
