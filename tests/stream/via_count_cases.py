#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# via_count_cases.py   Cases of the GDS stream's via count (flow/stream_gds.py)
# ----------------------------------------------------------------------------
#
# tests/cases/stream_vias.def places 5 VIA12 and 6 VIA23, among them vias
# stacked on another at one point ('( x y ) VIA23 VIA12'), a via after MASK
# and a via array; the count must read exactly that. The same DEF with a via
# that no LEF defines must stop the count.

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import stream_gds  # noqa: E402

VIAS = {"VIA12", "VIA23"}
EXPECTED = {"VIA12": 5, "VIA23": 6}


def main():
    failures = 0
    _, _, _, vias = stream_gds.read_def("tests/cases/stream_vias.def", VIAS)
    if dict(vias) == EXPECTED:
        print(f"PASS stream_vias.def: {dict(sorted(vias.items()))}")
    else:
        print(f"FAIL stream_vias.def: read {dict(sorted(vias.items()))}, expected {EXPECTED}")
        failures += 1
    try:
        stream_gds.read_def("tests/cases/stream_vias_unknown.def", VIAS)
    except SystemExit as stop:
        print(f"PASS stream_vias_unknown.def stopped the count: {stop.code or ''}".rstrip())
    else:
        print("FAIL stream_vias_unknown.def: an undefined via was counted")
        failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
