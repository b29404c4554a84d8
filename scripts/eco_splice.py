#!/usr/bin/env python3
# ============================================================================
# eco_splice.py: routed changed nets back into the ECO's layout
# ============================================================================

import argparse
import re
import sys

from eco_hold import DefError, entry_name, split_sections


def connections(entry):
    """The net's pins, from its entry without wiring"""
    head = entry.partition("+ ROUTED")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+", 1)[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", help="the ECO's layout, changed nets without wires")
    parser.add_argument("routed", help="the scratch layout with the changed nets routed")
    parser.add_argument("nets", help="changed nets, one name a line")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        with open(args.def_path) as stream:
            head, entries, tail = split_sections(stream.read())
        with open(args.routed) as stream:
            _, routed_entries, _ = split_sections(stream.read())
        with open(args.nets) as stream:
            changed = {line.strip() for line in stream if line.strip()}

        routed = {entry_name(entry): entry for entry in routed_entries}
        if {name.replace("\\", "") for name in routed} != {name.replace("\\", "") for name in changed}:
            raise DefError("the scratch layout routes other nets than the changed ones")

        spliced = []
        count = 0
        for entry in entries:
            name = entry_name(entry)
            if name in routed:
                if connections(entry) != connections(routed[name]):
                    raise DefError(f"{name} has other pins in the scratch layout")
                if "+ ROUTED" in entry:
                    raise DefError(f"changed net {name} has wires in the ECO's layout")
                entry = routed[name]
                count += 1
            spliced.append(entry)
        if count != len(routed):
            raise DefError(f"{len(routed) - count} routed nets are not in the ECO's layout")
        unrouted = [entry_name(entry) for entry in spliced
                    if entry_name(entry) in routed and "+ ROUTED" not in entry
                    and len(connections(entry)) > 1]
        if unrouted:
            raise DefError(f"changed nets without wires: {unrouted[:5]}")
    except (OSError, ValueError, DefError) as error:
        sys.exit(f"eco_splice: {error}")

    with open(args.output, "w") as stream:
        stream.write(head + f"NETS {len(spliced)} ;\n" + "".join(spliced) + "END NETS\n" + tail)
    print(f"eco_splice: {count} routed nets spliced into {len(spliced)}")


if __name__ == "__main__":
    main()
