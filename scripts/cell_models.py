import os
import re
import subprocess
from pathlib import Path

LIBRARY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
GROUPS = [
    ("SEQ", "220123", ".lib"),
    ("INVBUF", "220122", ".lib.gz"),
    ("SIMPLE", "211120", ".lib.gz"),
    ("AO", "211120", ".lib.gz"),
    ("OA", "211120", ".lib.gz"),
]

ICG = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def build(folder):
    """Logic models of every ASAP7 cell, taken from the slow-corner Liberty, with own models of the clock gates."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    models = folder / "cells.v"
    if models.exists():
        return models
    libraries = [LIBRARY / f"asap7sc7p5t_{group}_{vt}_SS_nldm_{date}{suffix}"
                 for vt in ("RVT", "LVT", "SLVT") for group, date, suffix in GROUPS]
    missing = [str(path) for path in libraries if not path.exists()]
    if missing:
        raise SystemExit(f"cell libraries missing: {missing}")
    generated = folder / "liberty.v"
    reads = "; ".join(f"read_liberty -overwrite -ignore_miss_func {path}" for path in libraries)
    run = subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {generated}"],
                         capture_output=True, text=True)
    if run.returncode:
        raise SystemExit(f"yosys could not read the cell libraries:\n{run.stderr[-2000:]}")
    text = generated.read_text()

    # the clock gates have no Liberty function, so they get a latch and an AND here
    gates = sorted({name for name in re.findall(r"cell \((ICG\w+)\)", "".join(
        path.read_text() for path in libraries if path.suffix == ".lib"))})
    if not gates:
        raise SystemExit("no clock-gate cells found in the sequential libraries")
    text += "\n" + "\n".join(ICG.format(name=name) for name in gates)
    models.write_text(text)
    return models
