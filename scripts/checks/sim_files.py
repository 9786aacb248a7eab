#!/usr/bin/env python3
"""File list for a simulation of the RTL or of a gate netlist, with the models they need."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CELL_FILES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]


def fail(message):
    print(f"sim_files: {message}", file=sys.stderr)
    sys.exit(1)


def kit_cell_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    folder = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    if not folder.is_dir():
        fail(f"{folder} does not exist")
    return folder


def rvt_models(folder):
    models = []
    for group in CELL_FILES:
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            fail(f"expected one {group} RVT model in {folder}, found {len(found)}")
        models.append(found[0])
    return models


# The kit ships behavioural models for RVT alone. LVT and SLVT cells have
# the same function, so we simulate them with renamed copies, written
# outside the repository. The UDPs keep their names, since the kit guards
# each UDP with a define.
def threshold_copies(folder, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    copies = []
    sources = rvt_models(folder) + [folder / "empty.v"]
    for suffix in ("L", "SL"):
        for source in sources:
            target = out_dir / f"{source.stem}_{suffix}.v"
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", source.read_text())
            if not target.exists() or target.read_text() != text:
                target.write_text(text)
            copies.append(target)
    return sources + copies


def macro_models(design):
    models = []
    for macro in design["macros"]:
        model = ROOT / "rtl/macro_models" / f"{macro}.v"
        if not model.is_file():
            fail(f"no model for macro {macro} at {model}")
        models.append(model)
    return models


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", action="store_true", help="the RTL of design.json")
    source.add_argument("--netlist", help="a flat gate netlist of the top")
    parser.add_argument("--swap", nargs="*", default=[], metavar="FILE=COPY",
                        help="an RTL file and the copy that takes its place")
    parser.add_argument("--cells", help="folder for the LVT and SLVT model copies of a netlist run")
    parser.add_argument("--bench", nargs="+", required=True, help="bench files, last")
    parser.add_argument("--design", default="design.json", help="design description, from the project's root")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    design = json.loads((ROOT / options.design).read_text())
    folder = kit_cell_dir()

    swaps = {}
    for pair in options.swap:
        original, _, copy = pair.partition("=")
        if original not in design["files"] or not copy:
            fail(f"--swap {pair} names no RTL file of design.json")
        swaps[original] = copy

    if options.rtl:
        files = [Path(swaps[name]) if name in swaps else ROOT / name for name in design["files"]]
        files += macro_models(design)
        files += rvt_models(folder)
    else:
        if swaps:
            fail("--swap is for the RTL")
        if not options.cells:
            fail("a netlist needs --cells")
        files = [Path(options.netlist)]
        files += macro_models(design)
        files += threshold_copies(folder, Path(options.cells))
    files += [Path(name) for name in options.bench]

    for path in files:
        if not path.is_file():
            fail(f"{path} does not exist")
    Path(options.out).write_text("".join(f"{path}\n" for path in files))


if __name__ == "__main__":
    main()
