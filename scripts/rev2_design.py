#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rev2_design.py   Design description of the patched revision 2 source
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib
import sys

# Generated file: written by scripts/rev2_design.py into the build folder
parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--source", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

source = pathlib.Path(args.source)
design = json.loads(pathlib.Path(args.design).read_text())


def patched(path):
    copy = source / path
    if not copy.is_file():
        sys.exit(f"rev2_design: {path} has no copy in {source}")
    return str(copy)


# RTL and bench files are read from the patched copy, everything else from
# the released checkout
design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])

pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
print(f"rev2_design: {len(design['files'])} RTL and {len(design['bench']['files'])} bench files from {source}")
