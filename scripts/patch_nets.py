#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# patch_nets.py : nets of a metal revision and their route lengths
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import tomllib

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(text):
    sys.exit(f"patch_nets: {text}")


def read_nets(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
    if units is None or section is None:
        fail(f"{path} has no UNITS or NETS section")
    scale = float(units.group(1))
    nets = {}
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            fail(f"{path}: unreadable net '{statement[:60]}'")
        name = statement.split()[1].replace("\\", "")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        routing = statement.split("+ ROUTED", 1)[1] if "+ ROUTED" in statement else ""
        lengths = {}
        for segment in re.split(r"\bNEW\b", routing):
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            points = POINT.findall(segment)
            x, y = None, None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(nx - x) + abs(ny - y)) / scale
                x, y = nx, ny
        nets[name] = {"pins": sorted(pins), "routing": " ".join(routing.split()), "lengths": lengths}
    if len(nets) != int(section.group(1)):
        fail(f"{path}: NETS declares {section.group(1)} nets and holds {len(nets)}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--patched", required=True, help="DEF of the metal revision")
    parser.add_argument("--out", help="table written here as well")
    parser.add_argument("--frozen", help="sign-off configuration whose [frozen] exceptions must name exactly these nets")
    args = parser.parse_args()

    base, patched = read_nets(args.base), read_nets(args.patched)
    changed = sorted(name for name in set(base) | set(patched)
                     if base.get(name, {}).get("routing") != patched.get(name, {}).get("routing")
                     or base.get(name, {}).get("pins") != patched.get(name, {}).get("pins"))
    if not changed:
        fail("no net differs between the two layouts")
    layers = sorted({layer for name in changed for net in (base.get(name), patched.get(name)) if net
                     for layer in net["lengths"]})
    lines = [f"{'net':28}{'state':>8}{'pins':>6}{'before':>9}{'after':>9}" + "".join(f"{layer:>9}" for layer in layers)]
    for name in changed:
        old, new = base.get(name), patched.get(name)
        state = "new" if old is None else "removed" if new is None else "rerouted"
        before = sum(old["lengths"].values()) if old else 0.0
        after = sum(new["lengths"].values()) if new else 0.0
        row = "".join(f"{new['lengths'].get(layer, 0.0) if new else 0.0:9.1f}" for layer in layers)
        pins = len(new["pins"]) if new else 0
        lines.append(f"{name:28}{state:>8}{pins:6d}{before:9.1f}{after:9.1f}" + row)
    total_before = sum(sum(base[name]["lengths"].values()) for name in changed if name in base)
    total_after = sum(sum(patched[name]["lengths"].values()) for name in changed if name in patched)
    lines.append(f"{len(changed)} nets differ; route length {total_before:.1f} um before, "
                 f"{total_after:.1f} um after (um, layers after the change)")
    print("\n".join(lines))
    if args.out:
        open(args.out, "w").write("\n".join(lines) + "\n")
    if args.frozen:
        # A net with no wire in either layout, whose pins alone changed,
        # changes no layer, and the frozen check does not count it
        wired = [name for name in changed
                 if any(net and net["routing"] for net in (base.get(name), patched.get(name)))]
        for name in sorted(set(changed) - set(wired)):
            print(f"patch_nets: {name} has no wire before or after; its pins alone changed")
        compare_frozen(args.frozen, wired)


def compare_frozen(path, changed):
    try:
        with open(path, "rb") as source:
            frozen = tomllib.load(source).get("frozen")
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    if not frozen or "except" not in frozen:
        fail(f"{path} has no [frozen] except list")
    listed = set(frozen["except"])
    wildcards = sorted(name for name in listed if any(mark in name for mark in "*?"))
    if wildcards:
        fail(f"{path}: the except list names nets by pattern ({', '.join(wildcards)}), not one by one")
    missing = sorted(set(changed) - listed)
    extra = sorted(listed - set(changed))
    for name in missing:
        print(f"patch_nets: {name} differs from the base but is not in the except list of {path}")
    for name in extra:
        print(f"patch_nets: {name} is in the except list of {path} but does not differ")
    if missing or extra:
        fail(f"FAIL the changed nets and the except list differ ({len(missing)} not listed, {len(extra)} listed but unchanged)")
    print(f"patch_nets: PASS the {len(changed)} changed nets are exactly the except list of {path}")


if __name__ == "__main__":
    main()
