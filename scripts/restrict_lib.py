#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# restrict_lib.py   Restricted ASAP7 Liberty set for Magdalena-MCE
# ----------------------------------------------------------------------------

import argparse
import gzip
import hashlib
import os
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------------

# Cell groups and the release stamp of each, as the flow's platform names them
GROUPS = {
    "AO":     "211120",
    "OA":     "211120",
    "INVBUF": "220122",
    "SIMPLE": "211120",
    "SEQ":    "220123",
}
THRESHOLDS = ["RVT", "LVT", "SLVT"]
CORNERS    = ["SS", "TT", "FF"]

CELL_NAME   = re.compile(r"^(?P<function>[A-Za-z0-9]+?)x(?P<drive>\d*p?\d+)(?P<suffix>[A-Za-z]*)"
                         r"_ASAP7_75t_(?P<vt>[A-Z]+)$")
COMPLEX     = re.compile(r"^(AO|AOI|OA|OAI)(\d+)$")
CELL_START  = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
SEQUENTIAL  = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|"
                         r"clock_gating_integrated_cell\s*:")


def kit_file(kit, group, vt, corner):
    stem = f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{GROUPS[group]}.lib"
    for name in (stem, stem + ".gz"):
        if (kit / name).exists():
            return kit / name
    sys.exit(f"restrict_lib: {stem} not found in {kit}")


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


# ----------------------------------------------------------------------------
# Cell groups of one Liberty file
# ----------------------------------------------------------------------------

def split_cells(text):
    """Return the header, a list of (name, cell text) and the trailer."""
    lines = text.splitlines(keepends=True)
    header, cells, trailer = [], [], []
    depth = 0
    current = None
    for line in lines:
        match = CELL_START.match(line) if depth == 1 else None
        if match:
            current = [match.group(1), [line]]
            depth += line.count("{") - line.count("}")
            continue
        if current is not None:
            current[1].append(line)
            depth += line.count("{") - line.count("}")
            if depth == 1:
                cells.append((current[0], "".join(current[1])))
                current = None
            continue
        depth += line.count("{") - line.count("}")
        (trailer if cells else header).append(line)
    if current is not None or depth != 0:
        raise ValueError("unbalanced braces")
    return "".join(header), cells, "".join(trailer)


# ----------------------------------------------------------------------------
# Restriction rules
# ----------------------------------------------------------------------------

def removal_reason(name, body):
    match = CELL_NAME.match(name)
    if match is None:
        return None
    if match["drive"] == "p33":
        return "xp33 drive"
    complex_gate = COMPLEX.match(match["function"])
    if complex_gate and "3" in complex_gate.group(2):
        return "three-input AND-OR or OR-AND group"
    if match["vt"] == "SL" and any(SEQUENTIAL.search(line) for line in body.splitlines()):
        return "SLVT sequential or clock gate"
    return None


def write_if_changed(path, text):
    if path.exists() and path.read_text() == text:
        return False
    path.parent.mkdir(parents=True, exist_ok=True)
    temporary = path.with_suffix(path.suffix + ".tmp")
    temporary.write_text(text)
    os.replace(temporary, path)
    return True


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Build the restricted Liberty set.")
    parser.add_argument("--kit", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                        / "platforms/asap7/lib/NLDM")
    parser.add_argument("--out", type=Path, default=Path("build/lib"))
    args = parser.parse_args()

    removed = {}
    kept = {}
    changed = 0
    written = []
    for corner in CORNERS:
        for vt in THRESHOLDS:
            for group in GROUPS:
                source = kit_file(args.kit, group, vt, corner)
                header, cells, trailer = split_cells(read_text(source))
                if not cells:
                    sys.exit(f"restrict_lib: no cells read from {source}")
                body = []
                for name, text in cells:
                    reason = removal_reason(name, text)
                    if reason:
                        removed[name] = reason
                    else:
                        kept[name] = group
                        body.append(text)
                target = args.out / corner / f"asap7sc7p5t_{group}_{vt}_{corner}.lib"
                if not body:
                    if target.exists():
                        target.unlink()
                        changed += 1
                    continue
                banner = (f"/* Generated by scripts/restrict_lib.py from {source.name}: "
                          f"{len(cells) - len(body)} of {len(cells)} cells removed */\n")
                changed += write_if_changed(target, banner + header + "".join(body) + trailer)
                written.append(target)

    overlap = set(removed) & set(kept)
    if overlap:
        sys.exit(f"restrict_lib: cells both kept and removed: {sorted(overlap)}")

    # Dont-use list and report
    dont_use = "".join(f"{name}\n" for name in sorted(removed))
    changed += write_if_changed(args.out / "dont_use.txt", dont_use)

    by_reason = {}
    for name, reason in removed.items():
        by_reason.setdefault(reason, []).append(name)
    report = ["# Generated by scripts/restrict_lib.py: cells removed from the ASAP7 kit\n",
              f"# kit {args.kit}\n",
              f"# kept {len(kept)} cells, removed {len(removed)}\n"]
    for reason in sorted(by_reason):
        report.append(f"# {len(by_reason[reason]):4d}  {reason}\n")
    report.append("\n")
    for name in sorted(removed):
        report.append(f"{name:32s} {removed[name]}\n")
    changed += write_if_changed(args.out / "removed_cells.txt", "".join(report))

    # Manifest of content, read by the build to redo only what changed
    manifest = "".join(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path}\n"
                       for path in sorted(written))
    changed += write_if_changed(args.out / "manifest.txt", manifest)

    print(f"restrict_lib: {len(written)} Liberty files, {len(kept)} cells kept, "
          f"{len(removed)} removed, {changed} files changed")
    for reason in sorted(by_reason):
        print(f"restrict_lib: {len(by_reason[reason]):4d} removed for {reason}")


if __name__ == "__main__":
    main()
