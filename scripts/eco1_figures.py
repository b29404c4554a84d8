#!/usr/bin/env python3
# ============================================================================
# eco1_figures.py: figures of two top levels side by side
# ============================================================================
# Reads the results that one build holds for each top level and prints them
# as a table for a run record. Its output is generated: a copy in a run
# record names this script and the build. A figure whose result is missing
# or not understood is printed as "not run" and makes the script exit 1.

import argparse
import json
import re
import sys
from pathlib import Path


class Missing(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError:
        raise Missing(f"no {path}")


def match(pattern, text, where):
    found = re.search(pattern, text, re.M)
    if not found:
        raise Missing(f"no figure '{pattern}' in {where}")
    return found


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def signoff(build, level):
    path = f"{build}/signoff/{level}/report.json"
    try:
        report = json.loads(read(path))
        figures = report["figures"]
        checks = report["checks"]
        passed = sum(1 for check in checks.values() if check.get("status") == "pass")
        return {
            "verdict": f"{report['verdict']}, {passed} passed",
            "setup": f"{figures['setup_slack_ns']:+.3f}",
            "hold": f"{figures['hold_slack_ns']:+.3f}",
        }
    except (KeyError, TypeError, ValueError) as error:
        raise Missing(f"{path} not understood: {error}")


def flat_rows(folder):
    path = f"{folder}/report.txt"
    text = read(path)
    rows = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 9 and words[0] in ("func", "scan") and words[8] in ("pass", "FAIL"):
            rows[words[0], words[1]] = [float(word) for word in words[2:8]]
        if len(words) == 4 and words[0] in ("func", "scan") and words[1] in ("ss", "tt", "ff"):
            rows[words[0], words[1], "slew"] = float(words[2])
    verdict = match(r"^flat timing: (.*)$", text, path).group(1)
    if ("func", "ss") not in rows or ("func", "ff") not in rows or ("func", "tt", "slew") not in rows:
        raise Missing(f"{path}: no func rows")
    return rows, verdict


def flat_groups(folder, mode, corner):
    path = f"{folder}/{mode}_{corner}/result.txt"
    groups = {}
    for line in read(path).splitlines():
        words = line.split()
        if words[:1] == ["group"] and len(words) == 13 and words[12] != "unclocked":
            groups[words[3], words[4]] = (float(words[6]), float(words[7]))
    if not groups:
        raise Missing(f"{path}: no group lines")
    return groups


def flat_sinks(folder):
    path = f"{folder}/func_ss/section.txt"
    return int(match(r"^top clk registers\s+(\d+)\s", read(path), path).group(1))


def flat_trigger(folder):
    path = f"{folder}/func_ss/section.txt"
    text = read(path)
    if "Trigger paths to the named registers" not in text:
        return None
    if re.search(r"^u_engine\d\s+u_regs\.\S+\s+-\s+-", text, re.M):
        return "not timed"
    late = [float(value) for value in re.findall(r"^u_engine\d\s+u_regs\.\S+\s+(-?[0-9.]+)\s+-?[0-9.]+\s*$", text, re.M)]
    if not late:
        raise Missing(f"{path}: trigger paths to STATUS not understood")
    return max(late)


def flat(build, name):
    figures = {}
    for parasitics, folder in (("router", f"{build}/{name}"), ("signoff", f"{build}/{name}_signoff")):
        rows, verdict = flat_rows(folder)
        late = flat_groups(folder, "func", "ss")
        early = flat_groups(folder, "func", "ff")
        trigger_late = max(value[0] for key, value in late.items() if key[1] == "trigger")
        trigger_early = min(value[1] for key, value in early.items() if key[1] == "trigger")
        figures[parasitics] = {
            "verdict": verdict,
            "setup": rows["func", "ss"][0],
            "hold": min(rows[key][2] for key in rows if len(key) == 2),
            "insertion": rows["func", "ss"][4],
            "skew": rows["func", "ss"][5],
            "slew": rows["func", "tt", "slew"] * 1000,
            "top_side": max(value[0] for value in late.values()),
            "trigger": f"{trigger_late:.3f} / {trigger_early:.3f}",
            "status": flat_trigger(folder),
            "sinks": flat_sinks(folder),
        }
    return figures


def power(build, name):
    path = f"{build}/{name}/idle_power.txt"
    return match(r"^IDLE POWER (PASS|FAIL): ([0-9.]+%)", read(path), path).group(2)


def ir(build, name):
    path = f"{build}/{name}"
    text = read(path)
    sums = {}
    for rail in ("VPWR", "VGND"):
        sums[rail] = match(rf"^{rail}\s+([0-9.]+)\s+\S+\s+([0-9.]+)\s+\S+\s+\S+\s+([0-9.]+)\s", text, path).groups()
    return sums


def chains(build, level):
    path = f"{build}/{level}/scan_chains.txt"
    lengths = [int(value) for value in re.findall(r"^\d+\s+(\d+)\s", read(path), re.M)]
    if len(lengths) != 8:
        raise Missing(f"{path}: {len(lengths)} chains")
    return " ".join(str(length) for length in lengths)


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def both(figures, key, form):
    values = []
    for parasitics in ("router", "signoff"):
        value = figures[parasitics][key]
        if value is None:
            values.append("-")
        elif isinstance(value, str):
            values.append(value)
        else:
            values.append(form.format(value))
    return " / ".join(values)


def column(build, level, flat_name, power_name, ir_name, missing):
    cells = {}

    def take(keys, function, *args):
        try:
            result = function(*args)
            for key, value in keys(result):
                cells[key] = value
        except Missing as error:
            missing.append(str(error))

    take(lambda result: [("signoff", result["verdict"]), ("setup", result["setup"]), ("hold", result["hold"])],
         signoff, build, level)
    take(lambda result: [
        ("flat verdict", f"{result['router']['verdict']} / {result['signoff']['verdict']}"),
        ("flat setup", both(result, "setup", "{:+.3f}")),
        ("flat hold", both(result, "hold", "{:+.3f}")),
        ("insertion", both(result, "insertion", "{:.3f}")),
        ("skew", both(result, "skew", "{:.3f}")),
        ("slew", both(result, "slew", "{:.1f}")),
        ("sinks", str(result["router"]["sinks"])),
        ("top side", both(result, "top_side", "{:.3f}")),
        ("trigger", f"{result['router']['trigger']} ({result['signoff']['trigger']})"),
        ("status", both(result, "status", "{:.3f}")),
    ], flat, build, flat_name)
    take(lambda result: [("idle power", result)], power, build, power_name)
    take(lambda result: [(f"ir {rail}", f"{top} + {engine} = {total}") for rail, (top, engine, total) in result.items()],
         ir, build, ir_name)
    take(lambda result: [("chains", result)], chains, build, level)
    return cells


ROWS = [
    ("signoff", "sign-off command"),
    ("setup", "setup WNS at ss, sign-off (ns)"),
    ("hold", "hold WNS at ff, sign-off (ns)"),
    ("flat verdict", "flat timing, router / sign-off"),
    ("flat setup", "flat setup WNS, func ss (ns)"),
    ("flat hold", "flat hold WNS, worst (ns)"),
    ("insertion", "flat clock insertion, ss (ns)"),
    ("skew", "flat clock skew, ss (ns)"),
    ("slew", "flat clock-pin slew, tt (ps)"),
    ("sinks", "top clk register sinks"),
    ("top side", "worst top side, func ss (ns)"),
    ("trigger", "trigger group, late ss / early ff (ns)"),
    ("status", "trigger to STATUS[11:8], late ss (ns)"),
    ("idle power", "idle power ratio"),
    ("ir VPWR", "IR VPWR top + engine (%)"),
    ("ir VGND", "IR VGND top + engine (%)"),
    ("chains", "scan chains, own flops 0 to 7"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--column", nargs=5, action="append", required=True,
                        metavar=("TITLE", "LEVEL", "FLAT", "POWER", "IR"),
                        help="title, sign-off level, flat results name, power folder and IR sum file of one top")
    args = parser.parse_args()

    missing = []
    titles = [title for title, *_ in args.column]
    columns = [column(args.build, *rest, missing) for _, *rest in args.column]
    table = [["Figure"] + titles]
    for key, label in ROWS:
        table.append([label] + [cells.get(key, "not run") for cells in columns])

    widths = [max(len(row[index]) for row in table) for index in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip())
    print(rule)
    for row in table[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    print("Flat figures are on the router's extraction, then on the sign-off command's (after the")
    print("slash, or in parentheses).")
    if missing:
        print()
        for text in missing:
            print(f"not run: {text}")
        sys.exit(1)


if __name__ == "__main__":
    main()
