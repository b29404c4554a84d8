#!/usr/bin/env python3
# ============================================================================
# check_bench_additive.py: a bench patch only adds to the bench
# ============================================================================

import argparse
import json
import os
import re
import sys

MAX_RUNS = 12

HUNK_HEADER = re.compile(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")
PLUSARG     = re.compile(r"^\+([A-Za-z_][A-Za-z0-9_+]*)(?:=(\S+))?$")
RUN_LINE    = re.compile(r'^(\s*)"(\+[^"]*)"(,?)$')

SPAN_START  = re.compile(r"^\s*(?:virtual\s+|static\s+|protected\s+|local\s+)*(task|function)\b\s*(.*)$")
SPAN_END    = re.compile(r"^\s*end(task|function)\b")
BLOCK_START = re.compile(r"^\s*(initial|always\w*|final)\b")
INCLUDE     = re.compile(r'^\s*`include\s+"([^"]+)"\s*$')
CALL        = re.compile(r"^\s*([A-Za-z_]\w*)\(\);\s*$")
COMMENT     = re.compile(r"^\s*(//.*)?$")
TASK_NAME   = re.compile(r"^\s*(?:task|function)\s+(?:automatic\s+)?(?:[\w:]+\s*(?:\[[^\]]*\]\s*)*\s+)?(\w+)\s*[(;]")

# what added bench code must not do: the specification's bench rules, and
# no verdict of its own
FORBIDDEN = [
    (re.compile(r"\bdut\s*\."), "reaches inside dut"),
    (re.compile(r"\$root\b"), "reaches inside the design through $root"),
    (re.compile(r"\bdefparam\b"), "overrides a parameter"),
    (re.compile(r"\btrg_top\s*#"), "overrides a parameter of trg_top"),
    (re.compile(r"\bbind\s+\w"), "binds into the design"),
    (re.compile(r'\b(import|export)\s+"DPI'), "uses DPI"),
    (re.compile(r"\$(fopen|fwrite|fdisplay|fstrobe|fmonitor|writememh|writememb|dumpfile|dumpvars)\b"),
     "writes a file"),
    (re.compile(r"\b(force|release)\b\s+[\w.$]"), "forces a signal"),
    (re.compile(r"^\s*(initial|always\w*|final)\b"), "starts a process of its own beside the released ones"),
    (re.compile(r"\$finish\b|\$stop\b"), "ends the run"),
    (re.compile(r"BENCH PASS"), "prints a verdict"),
    (re.compile(r"\b(pass|finish_run)\s*\("), "calls the released verdict"),
]


class PatchError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading the patch
# ----------------------------------------------------------------------------

def strip_prefix(path, prefix):
    path = path.split("\t")[0].strip()
    if path == "/dev/null":
        return None
    if not path.startswith(prefix):
        raise PatchError(f"file name {path} does not start with {prefix}")
    return path[len(prefix):]


# Text before the first file header is the patch's description, which
# patch(1) skips too. Every later line must be a header or a hunk line.
def read_patch(path):
    with open(path) as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    files = []
    index = 0
    while index < len(lines) and not lines[index].startswith(("diff ", "--- ")):
        index += 1
    if index == len(lines):
        raise PatchError(f"{path}: no file header")
    while index < len(lines):
        line = lines[index]
        number = index + 1
        if line.startswith("diff "):
            index += 1
            continue
        if not line.startswith("--- "):
            raise PatchError(f"{path}:{number}: line not part of a patch: {line!r}")
        if index + 1 >= len(lines) or not lines[index + 1].startswith("+++ "):
            raise PatchError(f"{path}:{number}: '---' without '+++'")
        old = strip_prefix(line[4:], "a/")
        new = strip_prefix(lines[index + 1][4:], "b/")
        index += 2
        hunks = []
        while index < len(lines) and lines[index].startswith("@@"):
            match = HUNK_HEADER.match(lines[index])
            if not match:
                raise PatchError(f"{path}:{index + 1}: unreadable hunk header: {lines[index]!r}")
            old_start = int(match.group(1))
            old_count = int(match.group(2)) if match.group(2) is not None else 1
            new_start = int(match.group(3))
            new_count = int(match.group(4)) if match.group(4) is not None else 1
            header_line = index + 1
            index += 1
            body = []
            old_seen = new_seen = 0
            while old_seen < old_count or new_seen < new_count:
                if index >= len(lines):
                    raise PatchError(f"{path}:{header_line}: hunk ends early")
                text = lines[index]
                tag = text[:1]
                if tag == " ":
                    old_seen += 1
                    new_seen += 1
                elif tag == "-":
                    old_seen += 1
                elif tag == "+":
                    new_seen += 1
                elif text.startswith("\\ No newline"):
                    index += 1
                    continue
                else:
                    raise PatchError(f"{path}:{index + 1}: unparsed line in a hunk: {text!r}")
                body.append((tag, text[1:], index + 1))
                index += 1
            if old_seen != old_count or new_seen != new_count:
                raise PatchError(f"{path}:{header_line}: hunk holds {old_seen} old and {new_seen} new lines, "
                                 f"its header {old_count} and {new_count}")
            while index < len(lines) and lines[index].startswith("\\ No newline"):
                index += 1
            hunks.append({"old_start": old_start, "old_count": old_count, "new_start": new_start,
                          "line": header_line, "body": body})
        if not hunks:
            raise PatchError(f"{path}:{number}: file header with no hunk")
        files.append({"old": old, "new": new, "line": number, "hunks": hunks})
    return files


# ----------------------------------------------------------------------------
# Applying it, line by line, to the released files
# ----------------------------------------------------------------------------

# The line at which a hunk's released lines (context and removals) stand:
# the line that its header gives, moved by the offset of the hunks before
# it, or else the nearest line at or after the previous hunk where they all
# stand, as patch takes it. None where they stand nowhere.
def locate(old_lines, hunk, start, position):
    expected = [text for tag, text, _ in hunk["body"] if tag != "+"]
    for delta in sorted(range(-len(old_lines), len(old_lines) + 1), key=lambda d: (abs(d), d)):
        at = start + delta
        if at < position or at + len(expected) > len(old_lines):
            continue
        if old_lines[at:at + len(expected)] == expected:
            return at
    return None


# Returns the new lines and the insertions, each as (old line index before
# which the lines go, [(text, patch line)]), and the removals as
# (old line index, text, patch line, the line that replaces it or None).
def apply(old_lines, hunks, name):
    result = []
    insertions = []
    removals = []
    position = 0
    offset = 0
    for hunk in hunks:
        start = (hunk["old_start"] - 1 if hunk["old_count"] > 0 else hunk["old_start"]) + offset
        if start < position or start > len(old_lines):
            raise PatchError(f"{name}: hunk at patch line {hunk['line']} is out of order or past the end")
        found = locate(old_lines, hunk, start, position)
        if found is not None:
            offset += found - start
            start = found
        result.extend(old_lines[position:start])
        position = start
        added = []
        removed = []

        def close():
            if removed:
                for offset, (at, text, line) in enumerate(removed):
                    replacement = added[offset][0] if offset < len(added) else None
                    removals.append((at, text, line, replacement))
            if added:
                insertions.append((position, list(added)))
            removed.clear()
            added.clear()

        for tag, text, line in hunk["body"]:
            if tag == "+":
                added.append((text, line))
                result.append(text)
                continue
            if tag == "-" and added:
                close()
            if position >= len(old_lines) or old_lines[position] != text:
                found = old_lines[position] if position < len(old_lines) else "the end of the file"
                raise PatchError(f"{name}: patch line {line} expects {text!r} at line {position + 1}, "
                                 f"the released file has {found!r}")
            if tag == "-":
                removed.append((position, text, line))
            else:
                close()
                result.append(text)
            position += 1
        close()
    result.extend(old_lines[position:])
    return result, insertions, removals


def read_lines(path):
    with open(path) as stream:
        return stream.read().split("\n")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def spans(lines):
    """Procedural spans of a released SV file: task and function bodies by
    name, and initial, always and final blocks."""
    found = []
    current = None
    depth = 0
    opened = False
    for index, line in enumerate(lines):
        code = line.split("//")[0]
        if current is None:
            match = SPAN_START.match(code)
            if match and not re.search(r"\b(extern|pure)\b", code):
                name = TASK_NAME.match(code)
                current = {"kind": match.group(1), "name": name.group(1) if name else "", "first": index}
                continue
            if BLOCK_START.match(code):
                current = {"kind": "block", "name": "", "first": index}
                depth = 0
                opened = False
        if current is None:
            continue
        if current["kind"] == "block":
            opens = len(re.findall(r"\b(begin|fork)\b", code))
            depth += opens - len(re.findall(r"\b(end|join|join_any|join_none)\b", code))
            opened = opened or opens > 0
            if (opened and depth <= 0) or (not opened and ";" in code):
                current["last"] = index
                found.append(current)
                current = None
        elif SPAN_END.match(code):
            current["last"] = index
            found.append(current)
            current = None
    if current is not None:
        raise PatchError(f"{current['kind']} {current['name']} at line {current['first'] + 1} has no end")
    return found


def check_sv(name, old_lines, insertions, created, added_tasks, failures):
    procedures = spans(old_lines)
    for at, block in insertions:
        inside = [span for span in procedures if span["first"] < at <= span["last"]]
        for text, line in block:
            if COMMENT.match(text):
                continue
            include = INCLUDE.match(text)
            if not inside:
                if include and f"tb/{include.group(1)}" in created:
                    continue
                failures.append(f"{name}: patch line {line} adds {text.strip()!r} outside a procedure; "
                                f"a released file may only gain includes of files the patch creates")
                continue
            span = inside[0]
            call = CALL.match(text)
            before = old_lines[at].strip() if at < len(old_lines) else ""
            if (span["kind"] == "task" and span["name"] == "run" and before == "finish_run();"
                    and call and call.group(1) in added_tasks):
                continue
            failures.append(f"{name}: patch line {line} adds {text.strip()!r} inside released "
                            f"{span['kind']} {span['name'] or 'block'} (line {at + 1}); only a call of an "
                            f"added task right before finish_run() in task run may go there")


def check_added_text(name, added, failures):
    for text, line in added:
        code = text.split("//")[0]
        for pattern, what in FORBIDDEN:
            if pattern.search(code):
                failures.append(f"{name}: patch line {line} {what}: {text.strip()!r}")


def plusarg_names(entry):
    names = set()
    for word in entry.split():
        match = PLUSARG.match(word)
        if not match:
            raise PatchError(f"bench.json: {entry!r} holds {word!r}, which is not a plusarg")
        names.add(match.group(1))
    return names


def check_bench_json(old_text, new_text, removals, added_sv, failures):
    try:
        old = json.loads(old_text)
        new = json.loads(new_text)
    except ValueError as error:
        raise PatchError(f"bench.json: {error}")

    # a removed line is allowed only as a run that the line after it extends
    for _, text, line, replacement in removals:
        match = RUN_LINE.match(text)
        other = RUN_LINE.match(replacement) if replacement is not None else None
        if not match:
            failures.append(f"tb/bench.json: patch line {line} removes {text.strip()!r}, which is not a run")
        elif other and other.group(1) == match.group(1) and other.group(2) == match.group(2):
            continue
        elif not other or other.group(1) != match.group(1) or other.group(3) != match.group(3) \
                or not other.group(2).startswith(match.group(2) + " "):
            failures.append(f"tb/bench.json: patch line {line} changes the run {match.group(2)!r} into "
                            f"{other.group(2) if other else replacement!r}, which does not start with it")

    for key in sorted(set(old) | set(new)):
        if key != "plusargs" and old.get(key) != new.get(key):
            failures.append(f"tb/bench.json: {key} changed from {json.dumps(old.get(key))} to "
                            f"{json.dumps(new.get(key))}")
    old_runs = old.get("plusargs", [])
    new_runs = new.get("plusargs", [])
    if len(new_runs) != len(old_runs):
        failures.append(f"tb/bench.json: {len(new_runs)} runs, the released bench has {len(old_runs)}")
    if len(new_runs) > MAX_RUNS:
        failures.append(f"tb/bench.json: {len(new_runs)} runs, more than {MAX_RUNS}")
    released = set()
    for entry in old_runs:
        released |= plusarg_names(entry)
    gating = set(re.findall(r'\$(?:value|test)\$plusargs\("([A-Za-z_][A-Za-z0-9_]*)', added_sv))
    extended = 0
    for index, (before, after) in enumerate(zip(old_runs, new_runs)):
        if after == before:
            continue
        if not after.startswith(before + " "):
            failures.append(f"tb/bench.json: run {index + 1} {after!r} does not start with the released {before!r}")
            continue
        extended += 1
        for name in sorted(plusarg_names(after[len(before) + 1:])):
            if name in released or name == "period_ns":
                failures.append(f"tb/bench.json: run {index + 1} appends +{name}, which the released runs "
                                f"or the sign-off command already use")
            elif name not in gating:
                failures.append(f"tb/bench.json: run {index + 1} appends +{name}, which no added code reads")
    return len(new_runs), extended


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("--base", required=True, help="folder whose tb/ holds the released bench")
    parser.add_argument("--patched", help="folder that took the patch, compared with the check's own result")
    parser.add_argument("--project", default=".", help="the project's root")
    args = parser.parse_args()

    failures = []
    try:
        files = read_patch(args.patch)
        created = set()
        names = []
        for entry in files:
            name = entry["new"]
            if name is None:
                raise PatchError(f"{entry['old']}: the patch deletes a file")
            if entry["old"] is not None and entry["old"] != name:
                raise PatchError(f"{entry['old']}: the patch renames it to {name}")
            if not re.fullmatch(r"tb/[\w.]+", name) or not name.endswith((".sv", ".svh", ".json")):
                raise PatchError(f"{name}: the patch may change only the bench's .sv, .svh and .json files in tb/")
            if name in names:
                raise PatchError(f"{name}: named twice in the patch")
            names.append(name)
            if not os.path.exists(os.path.join(args.base, name)):
                created.add(name)

        # tasks and functions that the patch adds, which the run may call
        added_sv = "\n".join(text for entry in files for hunk in entry["hunks"]
                             for tag, text, _ in hunk["body"] if tag == "+" and entry["new"].endswith((".sv", ".svh")))
        added_tasks = set(match.group(1) for match in
                          (TASK_NAME.match(line) for line in added_sv.split("\n")) if match)

        runs = extended = 0
        for entry in files:
            name = entry["new"]
            base_path = os.path.join(args.base, name)
            added = [(text, line) for hunk in entry["hunks"] for tag, text, line in hunk["body"] if tag == "+"]
            if name in created:
                if any(hunk["old_count"] for hunk in entry["hunks"]):
                    raise PatchError(f"{name}: not in the released bench, so the patch must create it")
                if os.path.exists(os.path.join(args.project, name)):
                    failures.append(f"{name}: created by the patch and also committed at its own path")
                new_lines = [text for text, _ in added] + [""]
                insertions, removals = [], []
            else:
                old_lines = read_lines(base_path)
                new_lines, insertions, removals = apply(old_lines, entry["hunks"], name)
                if name != "tb/bench.json":
                    for _, text, line, _ in removals:
                        failures.append(f"{name}: patch line {line} removes the released line {text.strip()!r}")
                if name.endswith((".sv", ".svh")):
                    check_sv(name, old_lines, insertions, created, added_tasks, failures)
            if name.endswith((".sv", ".svh")):
                check_added_text(name, added, failures)
            if name == "tb/bench.json":
                runs, extended = check_bench_json("\n".join(read_lines(base_path)), "\n".join(new_lines),
                                                  removals, added_sv, failures)
            if args.patched:
                patched = os.path.join(args.patched, name)
                if not os.path.exists(patched) or read_lines(patched) != new_lines:
                    failures.append(f"{name}: {patched} is not what the patch gives")
        if "tb/bench.json" not in names:
            failures.append("tb/bench.json: not in the patch, so no run takes the added cases")
    except (OSError, PatchError) as error:
        print(f"ADDITIVE FAIL {args.patch}: {error}")
        return 1

    for failure in failures:
        print(f"ADDITIVE FAIL {failure}")
    if failures:
        return 1
    hunks = sum(len(entry["hunks"]) for entry in files)
    print(f"{args.patch}: {len(files)} files ({len(created)} created), {hunks} hunks, "
          f"{extended} of {runs} runs extended")
    print(f"ADDITIVE PASS {args.patch}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
