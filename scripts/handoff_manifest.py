#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys

MANIFEST = "manifest.txt"


def git(root, *args):
    result = subprocess.run(["git", "-C", root, *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(root, path):
    path = os.path.abspath(path)
    root = os.path.abspath(root)
    return os.path.relpath(path, root) if path.startswith(root + os.sep) else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--tile-views", required=True)
    parser.add_argument("folder")
    args = parser.parse_args()

    commit = git(args.root, "rev-parse", "HEAD").strip()
    changed = [line for line in git(args.root, "status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changed else f"modified ({len(changed)} paths)"

    files = []
    for folder, _, names in os.walk(args.folder):
        for name in names:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, args.folder)
            if relative != MANIFEST:
                files.append(relative)
    if not files:
        sys.exit(f"handoff_manifest: {args.folder} is empty")

    # HEADER
    lines = [
        f"design {args.design}",
        f"commit {commit}",
        f"tree {tree}",
        f"layout {shown(args.root, args.layout)}",
        f"tile_views {shown(args.root, args.tile_views)}",
    ]
    lines += [f"changed {line[:2].strip()} {line[3:]}" for line in changed]

    # FILES
    for relative in sorted(files):
        path = os.path.join(args.folder, relative)
        lines.append(f"file {os.path.getsize(path)} {checksum(path)} {relative}")

    with open(os.path.join(args.folder, MANIFEST), "w") as stream:
        stream.write("# Written by scripts/handoff_manifest.py (make handoff).\n")
        stream.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(files)} files, commit {commit[:12]}, tree {tree}")


if __name__ == "__main__":
    main()
