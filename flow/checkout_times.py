#!/usr/bin/env python3
"""Keep a build folder's stages valid across a checkout laid anew.

The flows decide by file dates whether a stage is redone. A checkout laid
anew gives every file a new date, so a build folder that survives it would
be rebuilt from synthesis although no input changed. 'save' writes, into the
build folder, the content hash and date of every file that git tracks.
'restore' gives each file whose content still matches its saved hash its
saved date again, and leaves every other file as it is, so that a stage is
redone exactly when the content of one of its inputs has changed.

    python3 flow/checkout_times.py save    [--build build]
    python3 flow/checkout_times.py restore [--build build]
    python3 flow/checkout_times.py check   [--build build]

'check' prints the files whose content differs from the saved state and
exits 1 if there are any. 'restore' fails on an unreadable or missing
manifest; a file that git no longer tracks is reported and skipped.
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys

MANIFEST = "checkout-times.json"


def tracked_files(root):
    out = subprocess.run(["git", "ls-files", "-z"], cwd=root, check=True,
                         capture_output=True).stdout
    return [name for name in out.decode().split("\0") if name]


def content_hash(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def manifest_path(root, build):
    return os.path.join(root, build, MANIFEST)


def save(root, build):
    entries = {}
    for name in tracked_files(root):
        path = os.path.join(root, name)
        if os.path.islink(path) or not os.path.isfile(path):
            continue
        entries[name] = [content_hash(path), os.stat(path).st_mtime_ns]
    target = manifest_path(root, build)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target + ".tmp", "w") as handle:
        json.dump({"files": entries}, handle, indent=0, sort_keys=True)
    os.replace(target + ".tmp", target)
    print(f"checkout_times: saved {len(entries)} files to {target}")
    return 0


def load(root, build):
    target = manifest_path(root, build)
    if not os.path.isfile(target):
        raise SystemExit(f"checkout_times: no manifest at {target}; nothing can be restored")
    with open(target) as handle:
        data = json.load(handle)
    if "files" not in data or not isinstance(data["files"], dict):
        raise SystemExit(f"checkout_times: {target} holds no file list")
    return data["files"]


def compare(root, build):
    saved = load(root, build)
    same, changed, new = [], [], []
    tracked = set()
    for name in tracked_files(root):
        path = os.path.join(root, name)
        if os.path.islink(path) or not os.path.isfile(path):
            continue
        tracked.add(name)
        if name not in saved:
            new.append(name)
        elif content_hash(path) == saved[name][0]:
            same.append((name, saved[name][1]))
        else:
            changed.append(name)
    gone = sorted(set(saved) - tracked)
    return same, changed, new, gone


def list_differences(changed, new, gone):
    for label, names in (("changed", changed), ("new", new), ("gone", gone)):
        for name in names:
            print(f"{label:8s} {name}")


def restore(root, build):
    same, changed, new, gone = compare(root, build)
    for name, mtime_ns in same:
        path = os.path.join(root, name)
        os.utime(path, ns=(mtime_ns, mtime_ns))
    list_differences(changed, new, gone)
    print(f"checkout_times: {len(same)} files given their saved dates; "
          f"{len(changed)} changed, {len(new)} new and {len(gone)} gone keep theirs")
    return 0


def check(root, build):
    same, changed, new, gone = compare(root, build)
    list_differences(changed, new, gone)
    print(f"checkout_times: {len(same)} files as saved, {len(changed)} changed, "
          f"{len(new)} new, {len(gone)} gone")
    return 1 if changed or new or gone else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=["save", "restore", "check"])
    parser.add_argument("--build", default="build",
                        help="build folder, relative to the checkout's root")
    args = parser.parse_args()
    root = subprocess.run(["git", "rev-parse", "--show-toplevel"], check=True,
                          capture_output=True, text=True).stdout.strip()
    return {"save": save, "restore": restore, "check": check}[args.command](root, args.build)


if __name__ == "__main__":
    sys.exit(main())
