#!/usr/bin/env python3
"""Patched copy of the sources for the ECO"""

import argparse
import glob
import json
import os
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COPIED = ("rtl", "tb", "tests", "views")


def main():
    parser = argparse.ArgumentParser(
        description="Copy rtl/, tb/, tests/ and views/ into OUT/src, apply the patches of eco/ to the "
                    "copy, and write OUT/design.json with the copy's RTL and bench files")
    parser.add_argument("out", help="output folder inside the checkout, such as build/eco")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    relative_out = os.path.relpath(out, REPO)
    if relative_out.startswith(".."):
        sys.exit("eco_source: %s is outside the checkout" % args.out)
    source = os.path.join(out, "src")

    # Copy the frozen sources
    shutil.rmtree(source, ignore_errors=True)
    os.makedirs(source)
    for folder in COPIED:
        shutil.copytree(os.path.join(REPO, folder), os.path.join(source, folder), symlinks=True)
    print("eco_source: copied %s into %s" % (", ".join(COPIED), relative_out))

    # Apply the patches, each whole or not at all
    patches = sorted(glob.glob(os.path.join(REPO, "eco", "*.patch")))
    if not patches:
        sys.exit("eco_source: no patch in eco/")
    for patch in patches:
        name = os.path.relpath(patch, REPO)
        for extra in (["--dry-run"], []):
            result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                     "-d", source, "-i", patch] + extra,
                                    capture_output=True, text=True)
            if result.returncode != 0:
                sys.exit("eco_source: %s does not apply:\n%s%s" % (name, result.stdout, result.stderr))
        print("eco_source: applied %s" % name)

    # Point the design description at the copy
    with open(os.path.join(REPO, "design.json")) as stream:
        design = json.load(stream)

    def moved(path):
        if path.split("/")[0] in COPIED:
            return "%s/src/%s" % (relative_out, path)
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["data"] = [moved(path) for path in design["bench"].get("data", [])]
    for path in design["files"] + design["bench"]["files"]:
        if not os.path.isfile(os.path.join(REPO, path)):
            sys.exit("eco_source: %s is missing" % path)
    with open(os.path.join(out, "design.json"), "w") as stream:
        json.dump(design, stream, indent=1)
        stream.write("\n")
    print("eco_source: wrote %s/design.json" % relative_out)


if __name__ == "__main__":
    main()
