#!/usr/bin/env python3
import re
from pathlib import Path

FOLDER = Path(__file__).resolve().parent


def rewire(text, remove, add, new):
    for net, pin in remove:
        text, count = re.subn(rf"(^    - {net} .*?) \( {pin} \)", r"\1", text, count=1, flags=re.M)
        assert count == 1, (net, pin)
    for net, pin in add:
        text, count = re.subn(rf"^(    - {net}) ", rf"\1 ( {pin} ) ", text, count=1, flags=re.M)
        assert count == 1, (net, pin)
    lines = "".join(f"    - {net} " + " ".join(f"( {pin} )" for pin in pins) + " + USE SIGNAL ;\n"
                    for net, pins in new)
    text = text.replace("END NETS", lines + "END NETS")
    total = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1)) + len(new)
    return re.sub(r"^NETS \d+ ;", f"NETS {total} ;", text, flags=re.M)


def header(text, lines):
    body = "".join(line for line in text.splitlines(keepends=True) if not line.startswith("#"))
    return "".join(f"# {line}\n" for line in lines) + body


good = (FOLDER / "spares_good.def").read_text()

# island 0's flop stores a new bit: D from spare_000_nor1, QN into spare_000_nand0 and on along the chain
used = rewire(good,
              remove=[("spare_000_tielow", "spare_000_flop D"), ("spare_000_tielow", "spare_000_nor1 A"),
                      ("spare_000_tiehigh", "spare_000_nand0 A"), ("chain0", "u_gate B")],
              add=[("chain0", "spare_000_nor1 A"), ("spare_000_q", "spare_000_nand0 A")],
              new=[("eco_bit_next", ["spare_000_nor1 Y", "spare_000_flop D"]),
                   ("eco_gate_b", ["spare_000_nand0 Y", "u_gate B"])])
(FOLDER / "spares_used_flop.def").write_text(header(used, [
    "written by spares_used_flop.py from spares_good.def: island 0's flop in use, with D from spare_000_nor1 and",
    "QN into spare_000_nand0 beside the next scan input, and the unused inputs of both gates on their ties; the",
    "check passes it, counts three spares in use and lists where the flops' reach is lost"]))

# the same flop with D from the gate but QN still into the next scan input alone
half = rewire(good,
              remove=[("spare_000_tielow", "spare_000_flop D"), ("spare_000_tielow", "spare_000_nor1 A")],
              add=[("chain0", "spare_000_nor1 A")],
              new=[("eco_bit_next", ["spare_000_nor1 Y", "spare_000_flop D"])])
(FOLDER / "spares_half_used_flop.def").write_text(header(half, [
    "written by spares_used_flop.py from spares_good.def: island 0's flop with D from spare_000_nor1 and QN",
    "into the next scan input alone, so that it stores a bit that nothing reads; the check fails it"]))
