#!/usr/bin/env python3
"""Patched copy of the sources for an ECO"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="copy the design's sources and apply an ECO patch to the copy")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--patch", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    out = Path(args.out)
    staging = out.with_name(out.name + ".new")
    if staging.exists():
        shutil.rmtree(staging)
    staging.mkdir(parents=True)

    # Copy what the patch may touch: RTL, bench, macro models and the reference model
    sources = [args.design] + design["files"] + design["bench"]["files"] + [design["model"]]
    sources += [str(path) for path in Path("tb").glob("*.v")]

    # Copy every other file that a patch names, such as a test case of the reference model
    for patch in args.patch:
        for line in Path(patch).read_text().splitlines():
            if line.startswith("+++ "):
                name = line[4:].split("\t")[0].split("/", 1)[1]
                if name not in sources and Path(name).is_file():
                    sources.append(name)
    for name in sources:
        target = staging / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(name, target)
    print(f"eco_source: copied {len(sources)} files into {out}")

    # Apply each patch, which must apply exactly
    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(staging),
                                 "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco_source: {patch} does not apply exactly")

    # Point the copy's design description at the copy, from the project's root
    patched = json.loads((staging / args.design).read_text())
    prefix = out.as_posix() + "/"
    patched["files"] = [prefix + name for name in patched["files"]]
    patched["bench"]["files"] = [prefix + name for name in patched["bench"]["files"]]
    patched["model"] = prefix + patched["model"]
    for name in patched["files"] + patched["bench"]["files"] + [patched["model"]]:
        if not (staging / name[len(prefix):]).exists():
            sys.exit(f"eco_source: the patched design names {name}, which the copy lacks")
    (staging / args.design).write_text(json.dumps(patched, indent=2) + "\n")

    if out.exists():
        shutil.rmtree(out)
    staging.rename(out)
    print(f"eco_source: {len(patched['files'])} RTL files and {len(patched['bench']['files'])} bench files in {out}")


if __name__ == "__main__":
    main()
