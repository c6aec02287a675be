#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# doc_check.py : committed documents against their regenerated copies
# ----------------------------------------------------------------------------

import argparse
import difflib
import sys
from pathlib import Path

DIFF_LINES = 24


def read(path, role):
    try:
        return Path(path).read_text().splitlines(keepends=True), None
    except FileNotFoundError:
        return None, f"{role} {path} is missing"
    except (OSError, UnicodeDecodeError) as error:
        return None, f"{role} {path} cannot be read: {error}"


def main():
    parser = argparse.ArgumentParser(description="Compare committed documents with regenerated ones.")
    parser.add_argument("pairs", nargs="+", metavar="COMMITTED=GENERATED")
    args = parser.parse_args()

    failures = 0
    for pair in args.pairs:
        committed, separator, generated = pair.partition("=")
        if not separator or not committed or not generated:
            print(f"doc_check: FAIL unreadable pair '{pair}'")
            failures += 1
            continue

        old, error = read(committed, "committed")
        new, other = read(generated, "regenerated")
        if error or other:
            print(f"doc_check: FAIL {error or other}")
            failures += 1
            continue
        if not new:
            print(f"doc_check: FAIL regenerated {generated} is empty")
            failures += 1
            continue

        if old == new:
            print(f"doc_check: PASS {committed} matches the database")
            continue

        # A short diff is enough to show which rows moved
        failures += 1
        diff = list(difflib.unified_diff(old, new, committed, generated, n=1))
        changed = sum(1 for line in diff if line[:1] in "+-" and line[:3] not in ("+++", "---"))
        print(f"doc_check: FAIL {committed} differs from {generated} ({changed} lines changed)")
        for line in diff[:DIFF_LINES]:
            print("  " + line.rstrip("\n"))
        if len(diff) > DIFF_LINES:
            print(f"  ... {len(diff) - DIFF_LINES} more diff lines")

    if failures:
        print(f"doc_check: {failures} of {len(args.pairs)} documents stale or not checked; "
              "run 'make bus-plan' and 'make pinout' and commit the result")
        return 1
    print(f"doc_check: all {len(args.pairs)} documents match the database")
    return 0


if __name__ == "__main__":
    sys.exit(main())
