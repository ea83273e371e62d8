#!/usr/bin/env python3
"""Patched copy of the checkout for a functional ECO, and its design file."""

import argparse
import hashlib
import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

COPIED = ["rtl", "tb", "model", "tests", "design.json", "flow/constraints"]


def apply(patch_paths, out):
    """Copy the checkout's sources into out and apply the patches there, in order."""
    for name in COPIED:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, out / name, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            (out / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, out / name)
    output = ""
    for patch_path in patch_paths:
        with open(patch_path) as patch:
            run = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(out)],
                                 stdin=patch, capture_output=True, text=True)
        if run.returncode != 0:
            print(run.stdout + run.stderr, end="", file=sys.stderr)
            sys.exit(f"eco_source: {patch_path} does not apply")
        output += run.stdout
    return output


def rtl_key(patch_paths):
    """A hash of the patched RTL, so that a change of the bench or model alone leaves the layout as it is."""
    digest = hashlib.sha256()
    with tempfile.TemporaryDirectory() as scratch:
        apply(patch_paths, Path(scratch))
        for path in sorted((Path(scratch) / "rtl").rglob("*.sv")):
            digest.update(str(path.relative_to(scratch)).encode())
            digest.update(path.read_bytes())
    return digest.hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", action="append", required=True, help="applied in the order given")
    parser.add_argument("--out")
    parser.add_argument("--design")
    parser.add_argument("--rtl-key", action="store_true", help="print the key of the patched RTL and stop")
    args = parser.parse_args()
    if args.rtl_key:
        print(rtl_key(args.patch))
        return 0
    if not args.out or not args.design:
        sys.exit("eco_source: --out and --design are needed")

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    print(apply(args.patch, out), end="")

    # Sources and bench from the copy; the bench's case files are read from the root as before
    design = json.loads((out / "design.json").read_text())
    design["files"] = [str(out / name) for name in design["files"]]
    design["bench"]["files"] = [str(out / name) for name in design["bench"]["files"]]
    design["model"] = str(out / design["model"])
    Path(args.design).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
