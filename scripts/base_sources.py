#!/usr/bin/env python3
"""Build sources of the metal-only ECO's base, release 1.3."""

# A shallow clone cannot reach the base commit, so the files changed since
# then are kept under eco/base/files and the manifest holds every file's
# SHA-256: assemble then needs no history and refuses any other content.

import argparse
import hashlib
import pathlib
import shutil
import subprocess
import sys

# What the layout build reads: the Makefile and its includes, the flow,
# constraints, RTL, models and scripts. Bench, sign-off settings and
# documents are not read by it.
BUILD_PATHS = ["Makefile", "constraints/", "designs/", "flow/", "models/", "rtl/", "scripts/", "tools/",
               "model/model.mk", "formal/formal.mk"]
# Of tools/ it reads the make include and the Tcl scripts alone
TOOL_SUFFIXES = (".mk", ".tcl")


def sha256(data):
    return hashlib.sha256(data).hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True).stdout


def write(commit, base):
    commit = git("rev-parse", "--verify", commit + "^{commit}").decode().strip()
    names = git("ls-tree", "-r", "--name-only", commit).decode().splitlines()
    chosen = [name for name in names
              if any(name == path or (path.endswith("/") and name.startswith(path)) for path in BUILD_PATHS)
              and (not name.startswith("tools/") or name.endswith(TOOL_SUFFIXES))]
    files = base / "files"
    if files.exists():
        shutil.rmtree(files)
    lines = [f"# Build sources of commit {commit}, with their SHA-256.",
             "# Written by scripts/base_sources.py write; files/ keeps the ones changed since."]
    kept = 0
    for name in chosen:
        content = git("show", f"{commit}:{name}")
        digest = sha256(content)
        lines.append(f"{digest}  {name}")
        current = pathlib.Path(name)
        if not current.is_file() or sha256(current.read_bytes()) != digest:
            copy = files / name
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_bytes(content)
            kept += 1
    base.mkdir(parents=True, exist_ok=True)
    (base / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"{len(chosen)} files of {commit[:12]} recorded, {kept} kept in {files}")


def assemble(base, tree):
    manifest = base / "manifest.txt"
    if not manifest.is_file():
        sys.exit(f"FAIL base sources: no manifest {manifest}")
    entries = []
    for line in manifest.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        parts = line.split("  ", 1)
        if len(parts) != 2 or len(parts[0]) != 64:
            sys.exit(f"FAIL base sources: unreadable manifest line '{line}'")
        entries.append(parts)
    if not entries:
        sys.exit("FAIL base sources: the manifest lists no file")

    if tree.exists():
        shutil.rmtree(tree)
    failed = []
    from_copies = 0
    for digest, name in entries:
        source = None
        for candidate in (pathlib.Path(name), base / "files" / name):
            if candidate.is_file() and sha256(candidate.read_bytes()) == digest:
                source = candidate
                break
        if source is None:
            failed.append(name)
            continue
        if source != pathlib.Path(name):
            from_copies += 1
        target = tree / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)
    if failed:
        for name in failed:
            print(f"  {name}: no copy with the recorded SHA-256")
        sys.exit(f"FAIL base sources: {len(failed)} of {len(entries)} files missing or changed")
    print(f"PASS base sources: {len(entries)} files in {tree}, {from_copies} of them from {base / 'files'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "assemble"])
    parser.add_argument("--commit", default="78ff959717b432dc7cb50a36a01ab37b9f4b9c1d")
    parser.add_argument("--base", default="eco/base", type=pathlib.Path)
    parser.add_argument("--tree", type=pathlib.Path)
    arguments = parser.parse_args()
    if arguments.action == "write":
        write(arguments.commit, arguments.base)
    else:
        if arguments.tree is None:
            sys.exit("FAIL base sources: --tree names no folder")
        assemble(arguments.base, arguments.tree)


if __name__ == "__main__":
    main()
