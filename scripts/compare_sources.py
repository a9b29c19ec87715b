#!/usr/bin/env python3
# ==============================================================================
# compare_sources.py        a build's sources against a reference build's
# ==============================================================================

# Every file that a design description names (RTL, include folders' files,
# specification, protocol model, bench files and includes) is compared byte
# for byte with the file of the same path in the reference copy, and both
# descriptions must name the same paths in the same order. Fields other than
# the paths must be equal too.

import argparse
import hashlib
import json
import os
import sys


class InputError(Exception):
    pass


def named_files(design, root):
    def relative(path):
        rel = os.path.relpath(path, root)
        if rel.startswith(".."):
            raise InputError(f"{path} lies outside {root}")
        return rel

    files = [relative(p) for p in design["files"]]
    for folder in design.get("inc") or []:
        for base, _, names in sorted(os.walk(folder)):
            files += [relative(os.path.join(base, n)) for n in sorted(names)]
    files += [relative(design["spec"]), relative(design["model"])]
    bench = design["bench"]
    files += [relative(p) for p in bench["files"]]
    for folder in bench.get("inc") or []:
        for base, _, names in sorted(os.walk(folder)):
            files += [relative(os.path.join(base, n)) for n in sorted(names)]
    return files


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def without_paths(design):
    copy = json.loads(json.dumps(design))
    for key in ("files", "inc", "spec", "model"):
        copy.pop(key, None)
    for key in ("files", "inc"):
        copy["bench"].pop(key, None)
    return copy


def main():
    parser = argparse.ArgumentParser(description="Compare the sources that two design descriptions name.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--root", required=True, help="folder of the build's copy")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--reference-root", required=True, help="folder of the reference copy")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        with open(args.reference) as handle:
            reference = json.load(handle)
        files = named_files(design, args.root)
        reference_files = named_files(reference, args.reference_root)
        if not files:
            raise InputError(f"{args.design} names no file")
        sums = [(name, digest(os.path.join(args.root, name))) for name in files]
        reference_sums = {name: digest(os.path.join(args.reference_root, name)) for name in reference_files}
    except (OSError, ValueError, KeyError, TypeError, InputError) as error:
        print(f"SOURCES FAIL: cannot run: {error}")
        return 2

    faults = []
    if files != reference_files:
        extra = sorted(set(files) - set(reference_files))
        missing = sorted(set(reference_files) - set(files))
        faults.append(f"the files named differ (only here: {extra[:3]}, only in the reference: {missing[:3]}, "
                      f"or their order)")
    for name, value in sums:
        if name in reference_sums and reference_sums[name] != value:
            faults.append(f"{name} differs from the reference")
    if without_paths(design) != without_paths(reference):
        faults.append("the designs differ in a field other than the paths")

    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"SOURCES FAIL: {len(faults)} differences")
        return 1
    total = hashlib.sha256("".join(v for _, v in sums).encode()).hexdigest()[:16]
    print(f"SOURCES PASS: {len(files)} files equal to the reference's, sum {total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
