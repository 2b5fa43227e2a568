#!/usr/bin/env python3
"""Puts the routed nets of the scratch copy into the patched DEF, whose other nets keep their wiring as drawn."""
import argparse
import sys


def net_entries(lines):
    """Entries of the NETS section by net name, each as its list of lines."""
    entries = {}
    inside = False
    current = None
    for line in lines:
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            current = [line]
            entries[name] = current
        elif current is not None:
            current.append(line)
        else:
            raise ValueError(f"unparsed line in NETS: {line.rstrip()}")
        if stripped.endswith(";"):
            current = None
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="the patched DEF, without wiring on the changed nets")
    parser.add_argument("--routed", required=True, help="the scratch copy's DEF, with the changed nets routed")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    with open(args.patched) as handle:
        patched = handle.readlines()
    with open(args.routed) as handle:
        routed = net_entries(handle.readlines())

    faults = []
    for name in names:
        entry = routed.get(name)
        if entry is None:
            faults.append(f"{name} is not in the routed DEF")
        elif not any("+ ROUTED" in line for line in entry):
            faults.append(f"{name} has no wiring in the routed DEF")
    if faults:
        for fault in faults:
            print(f"eco2_splice: {fault}")
        return 1

    # each changed net's entry, taken off its wiring by the stage, is replaced whole
    out = []
    inside = False
    replaced = set()
    skipping = None
    for line in patched:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        stripped = line.strip()
        if skipping is None and inside and stripped.startswith("- ") and stripped.split()[1] in names:
            skipping = stripped.split()[1]
            out.extend(routed[skipping])
            replaced.add(skipping)
        if skipping is not None:
            if "+ ROUTED" in line:
                print(f"eco2_splice: {skipping} still has wiring in the patched DEF")
                return 1
            if stripped.endswith(";"):
                skipping = None
            continue
        out.append(line)

    missing = sorted(set(names) - replaced)
    if missing:
        print(f"eco2_splice: not in the patched DEF: {' '.join(missing)}")
        return 1
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"eco2_splice: {len(replaced)} routed nets spliced into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
