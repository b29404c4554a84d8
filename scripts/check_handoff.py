#!/usr/bin/env python3
# ============================================================================
# check_handoff.py: every hand-off view present, whole and of its kind
# ============================================================================
# check_handoff.py FOLDER VIEW... names each view by its path in FOLDER.

import os
import sys

TAIL_BYTES = 4096


def head_and_tail(path):
    with open(path, "rb") as stream:
        head = stream.read(TAIL_BYTES)
        stream.seek(max(0, os.path.getsize(path) - TAIL_BYTES))
        tail = stream.read()
    return head, tail


# Each rule returns the fault it finds, or None.
def gds(path, head, tail):
    if not head.startswith(b"\x00\x06\x00\x02"):
        return "no GDS header record"
    if not tail.rstrip(b"\x00").endswith(b"\x00\x04\x04"):
        return "no ENDLIB record at the end"


def lef(path, head, tail):
    if b"MACRO " not in head:
        return "no MACRO near the start"
    if not tail.rstrip().endswith(b"END LIBRARY"):
        return "no END LIBRARY at the end"


def liberty(path, head, tail):
    if b"library (" not in head and b"library(" not in head:
        return "no library group near the start"
    if not tail.rstrip().endswith(b"}"):
        return "the library group is not closed"


def def_file(path, head, tail):
    if b"DESIGN " not in head:
        return "no DESIGN near the start"
    if not tail.rstrip().endswith(b"END DESIGN"):
        return "no END DESIGN at the end"


def netlist(path, head, tail):
    if b"module " not in head:
        return "no module near the start"
    if not tail.rstrip().endswith(b"endmodule"):
        return "no endmodule at the end"
    with open(path, "rb") as stream:
        supplies = b".VPWR(" in stream.read()
    if path.endswith(".pg.v") and not supplies:
        return "no supply pin is connected"
    if not path.endswith(".pg.v") and supplies:
        return "supply pins are connected in the netlist without supplies"


def spef(path, head, tail):
    if not head.startswith(b"*SPEF"):
        return "no *SPEF header"
    if b"*D_NET" not in tail and b"*END" not in tail:
        return "no net at the end"


def sdc(path, head, tail):
    with open(path, "rb") as stream:
        text = stream.read()
    if b"create_clock " not in text:
        return "no create_clock"


def table(path, head, tail):
    rows = [line for line in head.decode(errors="replace").splitlines() if line.strip() and not line.startswith("#")]
    if len(rows) < 2:
        return "no row under the heading"


RULES = [
    (".gds", gds),
    (".lef", lef),
    (".lib", liberty),
    (".def", def_file),
    (".v", netlist),
    (".spef", spef),
    (".sdc", sdc),
    (".txt", table),
]


def check(folder, view):
    path = os.path.join(folder, view)
    if not os.path.isfile(path):
        return "missing"
    if os.path.getsize(path) == 0:
        return "empty"
    for suffix, rule in RULES:
        if view.endswith(suffix):
            return rule(path, *head_and_tail(path))
    return "no rule for this kind of file"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: check_handoff.py FOLDER VIEW...")
    folder, views = sys.argv[1], sys.argv[2:]
    if not os.path.isdir(folder):
        sys.exit(f"handoff: FAIL, no folder {folder}")
    faults = [(view, fault) for view in views if (fault := check(folder, view))]
    for view, fault in faults:
        print(f"handoff: FAIL {view}: {fault}")
    if faults:
        sys.exit(f"handoff: FAIL, {len(faults)} of {len(views)} views in {folder}")
    print(f"handoff: PASS, {len(views)} views in {folder}")


if __name__ == "__main__":
    main()
