#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="folder of the hand-off, which the listed paths are relative to")
    parser.add_argument("--output", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    missing = [path for path in arguments.files if not os.path.isfile(path)]
    if missing:
        print(f"FAIL: {len(missing)} files to hand off are missing, such as {missing[0]}")
        return 1
    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = git("status", "--porcelain").splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL: no commit for the manifest: {error}")
        return 1

    rows = []
    for path in sorted(set(arguments.files)):
        rows.append((sha256(path), os.path.getsize(path), os.path.relpath(path, arguments.root)))
    with open(arguments.output, "w") as stream:
        stream.write(f"commit {commit}\n")
        if changed:
            stream.write(f"dirty yes, {len(changed)} paths changed or not tracked\n")
        else:
            stream.write("dirty no\n")
        stream.write(f"files {len(rows)}, {sum(size for _, size, _ in rows)} bytes\n\n")
        stream.write("sha256 bytes file\n")
        for digest, size, name in rows:
            stream.write(f"{digest} {size} {name}\n")
    print(f"{arguments.output}: {len(rows)} files at {commit[:12]}{' with changes' if changed else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
