#!/usr/bin/env python3
# ============================================================================
# budget_view.py: partition timing view with the port budgets in its arcs
# ============================================================================
"""Writes a copy of a partition's Liberty view in which every budgeted port
takes at least its share of the period.

The top's layout times each partition through its view, whose arcs state
only the pin registers' setup and clock-to-output, so the top's repair
would let its own side of a port take most of the period. In the copy, an
input's setup and an output's clock-to-output are raised to what leaves the
top exactly its budget, counted from the partition's insertion delay:

    setup        = period - uncertainty - top_side - insertion
    clock_to_out = (insertion + period - uncertainty - top_side) / late_derate

Each table is shifted as a whole, so that its point at the least clock slew
and data slew or load meets the budget. Tables already above it are kept,
and early (sdf_cond) arcs and hold checks are left alone.
"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"budget_view: {message}")


def sdc_value(text, pattern, what):
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        fail(f"no {what} in the constraints")
    return float(found[0])


def first_value(values):
    match = re.search(r'"\s*(-?[0-9.eE+-]+)', values)
    if not match:
        fail(f"unreadable table: {values[:60]}")
    return float(match.group(1))


def shift_table(values, delta):
    def shifted(match):
        return f"{float(match.group(0)) + delta:.5f}"
    return re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", shifted, values)


# ----------------------------------------------------------------------------
# Liberty groups
# ----------------------------------------------------------------------------

def groups(text):
    """Yields (start, end, header) of every group, with nesting."""
    stack = []
    for match in re.finditer(r"[{}]", text):
        if match.group(0) == "{":
            line_start = text.rfind("\n", 0, match.start()) + 1
            stack.append((line_start, text[line_start:match.start()].strip()))
        else:
            if not stack:
                fail("unbalanced braces")
            start, header = stack.pop()
            yield start, match.end(), header, len(stack)
    if stack:
        fail("unbalanced braces")


def insertion_delay(text):
    match = re.search(r"timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\w+\)\s*\{\s*values\s*\(([^;]*)\)\s*;",
                      text)
    if not match:
        fail("the view states no max_clock_tree_path")
    return first_value(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("view", help="the partition's Liberty view at the slow corner")
    parser.add_argument("sdc", help="the partition's constraints, with the budget")
    parser.add_argument("top_sdc", help="the top's constraints, with the late derate")
    parser.add_argument("output")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--skip", nargs="*", default=[],
                        help="pins left as they are (regular expressions)")
    arguments = parser.parse_args()

    text = open(arguments.view).read()
    sdc = open(arguments.sdc).read()
    top_sdc = open(arguments.top_sdc).read()

    period = sdc_value(sdc, r"^\s*set period\s+([0-9.]+)", "functional period")
    uncertainty = sdc_value(sdc, r"^\s*set_clock_uncertainty -setup\s+([0-9.]+)", "setup uncertainty")
    top_side = sdc_value(sdc, r"^\s*set top_side\s+([0-9.]+)", "functional top_side budget")
    derate = sdc_value(top_sdc, r"^\s*set_timing_derate -late\s+([0-9.]+)", "late derate")
    insertion = insertion_delay(text)

    setup_target = period - uncertainty - top_side - insertion
    output_target = (insertion + period - uncertainty - top_side) / derate
    skip = [re.compile(pattern) for pattern in arguments.skip]

    # Tables to shift: (start, end, delta), found before any edit
    edits = []
    counts = {"setup": 0, "output": 0, "kept": 0}
    pins = [(start, end, header) for start, end, header, depth in groups(text)
            if re.match(r'pin\s*\(\s*"?[^)]*"?\s*\)', header)]
    if not pins:
        fail("no pins in the view")
    for pin_start, pin_end, header in pins:
        name = re.match(r'pin\s*\(\s*"?([^")]*)"?\s*\)', header).group(1)
        if name == arguments.clock or any(pattern.fullmatch(name) for pattern in skip):
            continue
        body = text[pin_start:pin_end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction:
            fail(f"pin {name} has no direction")
        direction = direction.group(1)
        arcs = 0
        for start, end, group_header, depth in groups(body):
            if not group_header.startswith("timing"):
                continue
            timing = body[start:end]
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if not related or related.group(1) != arguments.clock or not kind:
                continue
            if direction == "input" and kind.group(1) == "setup_rising":
                target, tables, label = setup_target, ("rise_constraint", "fall_constraint"), "setup"
            elif direction == "output" and kind.group(1) == "rising_edge" and "sdf_cond" not in timing:
                target, tables, label = output_target, ("cell_rise", "cell_fall"), "output"
            else:
                continue
            arcs += 1
            for table in re.finditer(r"(\w+)\s*\(\w+\)\s*\{\s*values\s*\(([^;]*)\)\s*;", timing):
                if table.group(1) not in tables:
                    continue
                delta = target - first_value(table.group(2))
                if delta <= 0:
                    counts["kept"] += 1
                    continue
                offset = pin_start + start + table.start(2)
                edits.append((offset, offset + len(table.group(2)), delta))
                counts[label] += 1
        if arcs == 0 and direction in ("input", "output"):
            fail(f"pin {name} has no {arguments.clock} arc to budget")

    if not edits:
        fail("no table was budgeted")
    for start, end, delta in sorted(edits, reverse=True):
        text = text[:start] + shift_table(text[start:end], delta) + text[end:]

    note = (f"/* budget_view.py: port budgets in the arcs, top_side {top_side} ns, insertion "
            f"{insertion:.3f} ns, setup {setup_target:.3f} ns, clock to output {output_target:.3f} ns */\n")
    with open(arguments.output, "w") as stream:
        stream.write(note + text)
    print(f"budget_view: {arguments.output}, {counts['setup']} setup and {counts['output']} output tables "
          f"raised, {counts['kept']} kept; setup {setup_target:.3f} ns, clock to output {output_target:.3f} ns")


if __name__ == "__main__":
    main()
