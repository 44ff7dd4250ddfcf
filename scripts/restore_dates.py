#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import sys

SKIPPED = {"build", "__pycache__"}


def source_files():
    files = []
    for folder, subfolders, names in os.walk("."):
        subfolders[:] = sorted(name for name in subfolders if not name.startswith(".") and name not in SKIPPED)
        files += [os.path.normpath(os.path.join(folder, name)) for name in sorted(names)]
    return [path for path in files if os.path.isfile(path) and not os.path.islink(path)]


def content_hash(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True, help="JSON file of each file's hash and date")
    arguments = parser.parse_args()

    record = {}
    if os.path.exists(arguments.record):
        with open(arguments.record) as stream:
            record = json.load(stream)

    # A file keeps its recorded date only while its content is the recorded one. Any other content is
    # recorded with its present date, so a file that is changed and later changed back is newer than both.
    restored = 0
    recorded = 0
    for path in source_files():
        digest = content_hash(path)
        entry = record.get(path)
        if entry and entry[0] == digest:
            os.utime(path, ns=(entry[1], entry[1]))
            restored += 1
        else:
            record[path] = [digest, os.stat(path).st_mtime_ns]
            recorded += 1

    os.makedirs(os.path.dirname(os.path.abspath(arguments.record)), exist_ok=True)
    temporary = arguments.record + ".new"
    with open(temporary, "w") as stream:
        json.dump(record, stream, indent=0, sort_keys=True)
    os.replace(temporary, arguments.record)
    print(f"dates restored {restored} recorded {recorded} ok")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"restore_dates: {error}", file=sys.stderr)
        sys.exit(1)
