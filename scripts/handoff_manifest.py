#!/usr/bin/env python3
"""Manifest of the hand-off folder: each view with its stage, commit and sha256."""

import argparse
import hashlib
import os
import subprocess
import sys


def git(repository, *arguments):
    return subprocess.run(["git", "-C", repository, *arguments], check=True, capture_output=True,
                          text=True).stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--repository", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("views", nargs="+", metavar="FILE=STAGE")
    arguments = parser.parse_args()

    commit = git(arguments.repository, "rev-parse", "HEAD").strip()
    changes = [line for line in git(arguments.repository, "status", "--porcelain").splitlines() if line]
    tree = "clean" if not changes else f"modified ({len(changes)} paths differ from the commit)"

    rows = []
    for view in arguments.views:
        path, separator, stage = view.partition("=")
        if not separator or not stage:
            parser.error(f"{view}: FILE=STAGE expected")
        if not os.path.isfile(path):
            sys.exit(f"handoff manifest: {path} is missing")
        rows.append((os.path.relpath(path, arguments.folder), stage, sha256(path)))

    lines = ["Luganville-EQ hand-off views",
             f"commit {commit}, work tree {tree}",
             *arguments.note,
             "",
             "file,stage,commit,tree,sha256"]
    state = "clean" if not changes else "modified"
    lines += [f"{name},{stage},{commit},{state},{digest}" for name, stage, digest in rows]
    with open(arguments.output + ".part", "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    os.replace(arguments.output + ".part", arguments.output)


if __name__ == "__main__":
    main()
