"""usage: $PYTHON_EXE tests/cases/mutant_rtl.py NUMBER FOLDER

A copy of the RTL with one survivor of the sign-off mutant draw in it, written to FOLDER/rtl with
its own files.f to read it by. Each mutant changes exactly the instance and bit that the draw names, so
the other slice and the other bytes keep the RTL's logic."""

import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# number: (file, text of the RTL, text of the mutant), each text found exactly once
MUTANTS = {
    # 'geneve | gre' stuck at 1 in slice 1's tunnel decoder
    12: [
        ("iprs_dec_tunnel.sv",
         "module iprs_dec_tunnel (",
         "module iprs_dec_tunnel #(\n  parameter bit STUCK = 1'b0\n) ("),
        ("iprs_dec_tunnel.sv",
         "assign typed = ~truncated & (geneve | gre);",
         "assign typed = ~truncated & (STUCK | geneve | gre);"),
        ("iprs_parse_chain.sv",
         "  parameter int PARSE_DEPTH = 112\n) (",
         "  parameter int PARSE_DEPTH = 112,\n  parameter bit TUNNEL_STUCK = 1'b0\n) ("),
        ("iprs_parse_chain.sv",
         "iprs_dec_tunnel u_tunnel (",
         "iprs_dec_tunnel #(\n    .STUCK (TUNNEL_STUCK)\n  ) u_tunnel ("),
        ("iprs.sv",
         "      .PARSE_DEPTH (PARSE_DEPTH)\n    ) u_chain (",
         "      .PARSE_DEPTH  (PARSE_DEPTH),\n      .TUNNEL_STUCK (h == 1)\n    ) u_chain ("),
    ],
    # '~end_below_0[j/8]' stuck at 1 for byte 7 of the next word, whose end-below bit is region 0's
    21: [
        ("iprs_ingress.sv",
         "next_before_end[j] = ~end_below_0[j/8] & (",
         "next_before_end[j] = (j == 7 ? 1'b1 : ~end_below_0[j/8]) & ("),
    ],
}

if len(sys.argv) != 3 or not sys.argv[1].isdigit() or int(sys.argv[1]) not in MUTANTS:
    sys.exit(__doc__.splitlines()[0] + f"\nmutants: {', '.join(str(n) for n in MUTANTS)}")
number = int(sys.argv[1])
folder = Path(sys.argv[2])

sources = {path.name: path.read_text() for path in (ROOT / "rtl").glob("*.sv")}
for name, original, mutated in MUTANTS[number]:
    count = sources[name].count(original)
    if count != 1:
        sys.exit(f"mutant {number}: {name} holds {count} copies of {original!r}, not one")
    sources[name] = sources[name].replace(original, mutated)

(folder / "rtl").mkdir(parents=True, exist_ok=True)
for name, text in sources.items():
    (folder / "rtl" / name).write_text(text)

# The file lists name the copies by their path from the project root, as the RTL's lists do.
prefix = os.path.relpath(folder / "rtl", ROOT)
for name in ("files.f", "chain.f"):
    text = (ROOT / "rtl" / name).read_text().replace("rtl/", prefix + "/")
    (folder / "rtl" / name).write_text(text)

changed = sorted({name for name, _, _ in MUTANTS[number]})
print(f"mutant {number}: {folder}/rtl, changed {', '.join(changed)}")
