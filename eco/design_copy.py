#!/usr/bin/env python3
"""Points the patched copy's design.json at the copy's RTL and bench files."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    copy = Path(options.copy)
    design = json.loads((copy / "design.json").read_text())

    # test data stays in tests/, which the patch leaves alone
    design["files"] = [str(copy / name) for name in design["files"]]
    design["bench"]["files"] = [str(copy / name) for name in design["bench"]["files"]]
    for name in design["files"] + design["bench"]["files"]:
        if not Path(name).is_file():
            raise SystemExit(f"design_copy: {name} is missing from the copy")

    Path(options.out).write_text(json.dumps(design, indent=1) + "\n")


if __name__ == "__main__":
    main()
