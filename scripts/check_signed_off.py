#!/usr/bin/env python3
"""Fails unless a sign-off report judged each named file as it is now.

A later stage that reads the parasitics of a sign-off run must read those of the layout it starts from. The report
lists the hash of every input that the run read; a file missing from that list, or changed since, fails."""
import argparse
import hashlib
import json
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("files", nargs="+", help="paths as the run's configuration names them")
    args = parser.parse_args()
    try:
        with open(args.report) as text:
            inputs = json.load(text)["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL signed_off: cannot read the inputs of {args.report}: {error}")
    failed = False
    for path in args.files:
        if path not in inputs:
            print(f"FAIL signed_off: {args.report} did not judge {path}")
            failed = True
            continue
        try:
            now = sha256(path)
        except OSError as error:
            print(f"FAIL signed_off: {error}")
            failed = True
            continue
        if now != inputs[path]:
            print(f"FAIL signed_off: {path} changed since {args.report} judged it")
            failed = True
    if failed:
        sys.exit(1)
    print(f"PASS signed_off: {len(args.files)} files are those that {args.report} judged")


if __name__ == "__main__":
    main()
