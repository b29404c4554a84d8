#!/usr/bin/env python3
# ============================================================================
# budget_table.py: flat port budgets by interface group, as a table
# ============================================================================

import argparse
import sys
from pathlib import Path

MODES = ("func", "scan")
CORNERS = ("ss", "tt", "ff")
ENGINES = ("u_engine0", "u_engine1", "u_engine2", "u_engine3")
GROUPS = {
    "events": "events",
    "register_bus": "register bus",
    "reset": "reset",
    "arm_in": "arm in",
    "read_data": "read data",
    "arm_out": "arm out",
    "trigger": "trigger",
    "test": "test",
}


class TableError(Exception):
    pass


def read_session(folder, mode, corner):
    path = folder / f"{mode}_{corner}" / "result.txt"
    if not path.is_file():
        raise TableError(f"no session {mode} {corner}: {path} is missing")

    figures = {}
    rows = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        where = f"{path}:{number}"
        if words[:1] == ["row"] and len(words) == 10:
            rows += 1
            continue
        if words[:1] == ["fail"] and words[1:3] == [mode, corner]:
            continue
        if words[:1] == ["slew"] and len(words) == 5:
            continue
        if words[:1] != ["group"] or len(words) != 13:
            raise TableError(f"{where}: line not understood: {line!r}")

        _, line_mode, line_corner, engine, group, budget, late, early = words[:8]
        result = words[12]
        if [line_mode, line_corner] != [mode, corner]:
            raise TableError(f"{where}: {line_mode} {line_corner} in the {mode} {corner} session")
        if engine not in ENGINES or group not in GROUPS:
            raise TableError(f"{where}: unknown engine or group {engine} {group}")
        if (engine, group) in figures:
            raise TableError(f"{where}: a second {group} line for {engine}")
        try:
            if result == "unclocked" and late == early == "-":
                figures[engine, group] = (float(budget), None, None)
            elif result in ("pass", "FAIL"):
                figures[engine, group] = (float(budget), float(late), float(early))
            else:
                raise ValueError
        except ValueError:
            raise TableError(f"{where}: line not understood: {line!r}")

    if rows != 1:
        raise TableError(f"{path}: {rows} summary rows, not 1")
    for engine in ENGINES:
        for group in GROUPS:
            if (engine, group) not in figures:
                raise TableError(f"{path}: no {group} line for {engine}")
    budgets = {budget for budget, _, _ in figures.values()}
    if len(budgets) != 1:
        raise TableError(f"{path}: more than one budget, {sorted(budgets)}")
    return figures


def cell(late, early, budget):
    if late is None and early is None:
        return "unclocked"
    if late is None or early is None:
        raise TableError("a group unclocked at one corner and clocked at the other")
    late_text = f"{late:.3f}"
    early_text = f"{early:.3f}"
    if late > budget:
        late_text = f"**{late_text}**"
    if early < 0:
        early_text = f"**{early_text}**"
    return f"{late_text} / {early_text}"


def table(results):
    header_top = ["Interface"]
    header_engines = ["group"]
    for mode in MODES:
        budget = next(iter(results[mode, "ss"].values()))[0]
        header_top.append(f"{mode}, budget {budget:g} ns")
        header_engines.extend(ENGINES)

    body = []
    for group, title in GROUPS.items():
        line = [title]
        for mode in MODES:
            for engine in ENGINES:
                budget, late, _ = results[mode, "ss"][engine, group]
                _, _, early = results[mode, "ff"][engine, group]
                line.append(cell(late, early, budget))
        body.append(line)

    columns = 1 + len(MODES) * len(ENGINES)
    widths = [max(len(row[index]) for row in [header_engines] + body) for index in range(columns)]
    widths[0] = max(widths[0], len(header_top[0]))
    span = len(ENGINES)
    for index, mode in enumerate(MODES):
        first = 1 + index * span
        spanned = sum(widths[first:first + span]) + 2 * (span - 1)
        if len(header_top[index + 1]) > spanned:
            widths[first + span - 1] += len(header_top[index + 1]) - spanned

    def rule(character, spans):
        parts = []
        for start, count in spans:
            parts.append(character * (sum(widths[start:start + count]) + 2 * (count - 1)))
        return "  ".join(parts)

    def text(cells, spans):
        parts = []
        for value, (start, count) in zip(cells, spans):
            parts.append(value.ljust(sum(widths[start:start + count]) + 2 * (count - 1)))
        return "  ".join(parts).rstrip()

    single = [(index, 1) for index in range(columns)]
    grouped = [(0, 1)] + [(1 + index * span, span) for index in range(len(MODES))]
    lines = [
        rule("=", single),
        text(header_top, grouped),
        rule("-", grouped),
        text(header_engines, single),
        rule("=", single),
    ]
    lines.extend(text(row, single) for row in body)
    lines.append(rule("=", single))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Port budgets of the flat sessions by interface group")
    parser.add_argument("folder", type=Path, help="folder of the flat sessions, MODE_CORNER/result.txt")
    folder = parser.parse_args().folder

    try:
        results = {(mode, corner): read_session(folder, mode, corner) for mode in MODES for corner in CORNERS}

        # ss holds the latest and ff the earliest figure of every group, which
        # the table relies on, so tt must lie between them.
        for mode in MODES:
            for key, (_, late, early) in results[mode, "tt"].items():
                slow = results[mode, "ss"][key][1]
                fast = results[mode, "ff"][key][2]
                if None in (late, early, slow, fast):
                    continue
                if late > slow or early < fast:
                    raise TableError(f"{mode} tt lies outside ss and ff for {key[1]} at {key[0]}")
        text = table(results)
    except TableError as error:
        sys.exit(f"budget_table: {error}")

    print(text)


if __name__ == "__main__":
    main()
