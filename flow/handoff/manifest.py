#!/usr/bin/env python3
"""Handoff manifest"""

import argparse
import os
import subprocess
import sys


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + "-dirty" if status.strip() else head


def corners_of(path, corners):
    name = os.path.basename(path)
    if name.endswith(".spef"):
        return ",".join(corners)
    for corner in corners:
        if name.endswith(f"_{corner}.lib"):
            return corner
    return "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corners", required=True, help="corners of the timing views, separated by spaces")
    parser.add_argument("manifest")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    corners = args.corners.split()

    # Remove the last manifest, so that a refused handoff leaves none
    if os.path.exists(args.manifest):
        os.remove(args.manifest)

    # Check every file
    faults = 0
    sizes = []
    for path in args.files:
        if not os.path.isfile(path):
            print(f"manifest: missing {path}")
            faults += 1
            continue
        size = os.path.getsize(path)
        if size == 0:
            print(f"manifest: empty {path}")
            faults += 1
            continue
        sizes.append((path, size))
    if faults:
        print(f"manifest: {faults} of {len(args.files)} files missing or empty, no manifest written")
        return 1

    # Write one row a file, named from the manifest's folder
    revision = commit()
    root = os.path.dirname(os.path.abspath(args.manifest))
    with open(args.manifest, "w") as manifest:
        manifest.write("file\tbytes\tcorners\tcommit\n")
        for path, size in sizes:
            name = os.path.relpath(os.path.abspath(path), root)
            manifest.write(f"{name}\t{size}\t{corners_of(path, corners)}\t{revision}\n")
    plural = "" if len(sizes) == 1 else "s"
    print(f"manifest: {len(sizes)} file{plural}, {sum(size for _, size in sizes)} bytes, commit {revision}")
    print(f"manifest: wrote {args.manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
