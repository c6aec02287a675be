#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# revision_design.py : design file of a patched source copy
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys


def fail(text):
    sys.exit(f"revision_design: {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json inside the patched copy")
    parser.add_argument("--root", required=True, help="project root, from which the sign-off runs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design = json.load(open(args.design))
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.design}: {error}")

    # Paths of the copy count from the project root, and every bench run
    # reads its cases from the copy
    copy = os.path.relpath(os.path.dirname(os.path.abspath(args.design)), os.path.abspath(args.root))
    if copy.startswith(".."):
        fail(f"{args.design} is not inside {args.root}")

    def moved(paths):
        return [os.path.join(copy, path) for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    if design.get("model"):
        design["model"] = os.path.join(copy, design["model"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = moved(bench[key])
    cases = os.path.join(copy, "tests/cases")
    bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]

    for path in design["files"] + bench["files"] + bench["data"]:
        if not os.path.exists(os.path.join(args.root, path)):
            fail(f"{path} does not exist")
    with open(args.out, "w") as out:
        json.dump(design, out, indent=1)
        out.write("\n")


if __name__ == "__main__":
    main()
