#!/usr/bin/env python3
# ============================================================================
# eco_source.py  Patched source copy of a functional ECO
# ============================================================================

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "model", "tests", "scripts", "constraints", "design.json"]

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder of the patched copy")
parser.add_argument("--design", required=True, help="design file for sign-off, paths from the project root")
parser.add_argument("patches", nargs="+")
args = parser.parse_args()

out = pathlib.Path(args.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)

for name in COPIED:
    source = pathlib.Path(name)
    if source.is_dir():
        shutil.copytree(source, out / name, symlinks=True)
    else:
        shutil.copy2(source, out / name)

# Patches apply in the order given, each exactly
for patch in args.patches:
    with open(patch) as stream:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(out)],
                                stdin=stream, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        sys.exit(f"{patch} does not apply")
    print(f"applied {patch}")

# The copy keeps the project's own design file, so that the project's
# scripts run inside it. Sign-off reads one with the copy's paths.
design = json.load(open(out / "design.json"))
prefix = out.as_posix()
design["files"] = [f"{prefix}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{prefix}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{prefix}/{design['model']}"
pathlib.Path(args.design).write_text(json.dumps(design, indent=2) + "\n")
print(f"wrote {args.design}")
