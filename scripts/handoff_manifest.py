#!/usr/bin/env python3
"""Manifest of the hand-off folder: each view with its stage, database, commit and sha256."""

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
    parser.add_argument("--build", required=True, help="database paths are given relative to this folder")
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--before", action="append", default=[], metavar="DATABASE",
                        help="a database that a spare stage of the views started from")
    parser.add_argument("--eco-before", action="append", default=[], metavar="DATABASE",
                        help="a database that a metal-only ECO of the views started from")
    parser.add_argument("views", nargs="+", metavar="FILE=STAGE=DATABASE", help="DATABASE may be empty")
    arguments = parser.parse_args()

    commit = git(arguments.repository, "rev-parse", "HEAD").strip()
    changes = [line for line in git(arguments.repository, "status", "--porcelain").splitlines() if line]
    tree = "clean" if not changes else f"modified ({len(changes)} paths differ from the commit)"

    rows = []
    databases = {}
    for view in arguments.views:
        fields = view.split("=")
        if len(fields) != 3 or not fields[1]:
            parser.error(f"{view}: FILE=STAGE=DATABASE expected")
        path, stage, database = fields
        for name in [path, database] if database else [path]:
            if not os.path.isfile(name):
                sys.exit(f"handoff manifest: {name} is missing")
        if "," in stage:
            parser.error(f"{view}: a stage holds no comma")
        if database:
            inside = os.path.commonpath([os.path.abspath(database), os.path.abspath(arguments.build)])
            name = os.path.relpath(database, arguments.build) if inside == os.path.abspath(arguments.build) \
                else os.path.abspath(database)
            if name not in databases:
                databases[name] = sha256(database)
            database = name
        rows.append((os.path.relpath(path, arguments.folder), stage, database, sha256(path)))

    before = []
    for database in arguments.before:
        if not os.path.isfile(database):
            sys.exit(f"handoff manifest: {database} is missing")
        before.append(f"database before the spare stage {os.path.relpath(database, arguments.build)}, "
                      f"sha256 {sha256(database)}")
    for database in arguments.eco_before:
        if not os.path.isfile(database):
            sys.exit(f"handoff manifest: {database} is missing")
        before.append(f"database before the metal-only ECO {os.path.relpath(database, arguments.build)}, "
                      f"sha256 {sha256(database)}")

    lines = ["Luganville-EQ hand-off views",
             f"commit {commit}, work tree {tree}",
             *arguments.note,
             *[f"database {name}, sha256 {digest}" for name, digest in databases.items()],
             *before,
             "",
             "file,stage,database,commit,tree,sha256"]
    state = "clean" if not changes else "modified"
    lines += [f"{name},{stage},{database},{commit},{state},{digest}" for name, stage, database, digest in rows]
    with open(arguments.output + ".part", "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    os.replace(arguments.output + ".part", arguments.output)


if __name__ == "__main__":
    main()
