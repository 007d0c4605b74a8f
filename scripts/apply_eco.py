#!/usr/bin/env python3
"""Patched copy of the release 1.1 sources"""

import argparse
import os
import shutil
import subprocess
import sys

FOLDERS = (("rtl", ".sv"), ("tb", ".sv"), ("model", ".py"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default=".", help="folder that holds rtl/, tb/ and model/ of release 1.1")
    parser.add_argument("--out", required=True, help="folder of the patched copy, emptied first")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    # Copy the folders that the patches change
    shutil.rmtree(args.out, ignore_errors=True)
    for folder, suffix in FOLDERS:
        os.makedirs(os.path.join(args.out, folder))
        names = sorted(name for name in os.listdir(os.path.join(args.source, folder)) if name.endswith(suffix))
        for name in names:
            shutil.copy2(os.path.join(args.source, folder, name), os.path.join(args.out, folder, name))
        print(f"apply_eco: copied {len(names)} files of {os.path.join(args.source, folder)}", flush=True)

    # Apply each patch exactly. A hunk that needs an offset or fuzz stops the copy as a rejected one does, because
    # it no longer matches the release 1.1 line that it was written against.
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "-d", args.out, "--batch", "--forward", "--fuzz=0",
                                 "--no-backup-if-mismatch", "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        text = result.stdout + result.stderr
        for line in text.splitlines():
            print(f"  {line}")
        problem = None
        if result.returncode != 0:
            problem = f"{patch} does not apply (patch exit {result.returncode})"
        elif "offset" in text or "fuzz" in text:
            problem = f"{patch} applies only at an offset or with fuzz"
        if problem:
            shutil.rmtree(args.out, ignore_errors=True)
            print(f"apply_eco: FAIL, {problem} to {args.source}")
            return 1
        print(f"apply_eco: {patch} applied", flush=True)

    print(f"apply_eco: PASS, {len(args.patches)} patches applied in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
