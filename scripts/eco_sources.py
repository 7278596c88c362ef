#!/usr/bin/env python3

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys


def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Apply an ECO patch to copies of the files it touches and write the design file of the copy.")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True, help="folder under the project root for the copies and the design file")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    source = out / "source"
    patch = pathlib.Path(args.patch).resolve()
    touched = re.findall(r"^\+\+\+ b/(\S+)", patch.read_text(), re.M)
    if not touched:
        sys.exit(f"eco_sources: {args.patch} touches no file")

    # Fresh copies of the touched files, then the patch on them
    staging = out / "staging"
    shutil.rmtree(staging, ignore_errors=True)
    for name in touched:
        (staging / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(name, staging / name)
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(staging), "-i", str(patch)],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="")
        sys.exit(f"eco_sources: {args.patch} does not apply")
    for name in touched:
        target = source / name
        target.parent.mkdir(parents=True, exist_ok=True)
        write_if_changed(target, (staging / name).read_text())
    shutil.rmtree(staging)

    # The copy's design file names the patched copies and the project's own files for the rest
    design_path = source / args.design if args.design in touched else pathlib.Path(args.design)
    design = json.loads(design_path.read_text())

    def moved(name):
        return str(source / name) if name in touched else name

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    write_if_changed(out / "design.json", json.dumps(design, indent=2) + "\n")
    write_if_changed(out / "files.f", "".join(f"{name}\n" for name in design["files"]))
    for name in touched:
        print(f"eco_sources: {name} patched into {source / name}")


if __name__ == "__main__":
    main()
