#!/usr/bin/env python3
# ============================================================================
# bench_seeds.py: bench runs over many random-start seeds
# ============================================================================
# Every run of a bench is repeated with a two-state random start
# (+verilator+rand+reset+2) at each seed given, on Verilator binaries that
# are already built. A run passes when its last line of its own is BENCH
# PASS and no line says BENCH FAIL, as in the bench targets. Any failure, a
# crash, a time-out or a binary that cannot start fails the whole set.

import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
import time

RANDOM_START = "+verilator+rand+reset+2"


def seed_list(text):
    seeds = []
    for part in text.replace(",", " ").split():
        first, _, last = part.partition("-")
        seeds.extend(range(int(first), int(last or first) + 1))
    if not seeds:
        raise argparse.ArgumentTypeError("no seeds")
    return seeds


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def verdict(text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if any("BENCH FAIL" in line for line in lines):
        return "FAIL", next(line for line in lines if "BENCH FAIL" in line)
    if lines and lines[-1].strip() == "BENCH PASS":
        return "pass", ""
    return "FAIL", "no verdict: " + (lines[-1] if lines else "empty log")


def execute(job):
    bench, binary, plusargs, seed, log_dir, period, timeout = job
    words = plusargs.split()
    if RANDOM_START not in words:
        words.append(RANDOM_START)
    command = [binary] + words + [f"+verilator+seed+{seed}", f"+period_ns={period}"]
    log = os.path.join(log_dir, bench, f"{run_name(plusargs)},seed{seed}.log")
    os.makedirs(os.path.dirname(log), exist_ok=True)
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout, text=True, errors="replace")
        text = result.stdout
        status, reason = verdict(text)
        if result.returncode != 0 and status == "pass":
            status, reason = "FAIL", f"exit {result.returncode}"
    except subprocess.TimeoutExpired as error:
        text = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        status, reason = "FAIL", f"stopped after {timeout} s"
    except OSError as error:
        text = str(error)
        status, reason = "FAIL", str(error)
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n" + text)
    return bench, plusargs, seed, status, reason, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", action="append", required=True, metavar="NAME=BINARY=JSON[:KEY]",
                        help="a bench binary and the bench.json whose plusargs it runs; KEY picks gate_bench")
    parser.add_argument("--seeds", type=seed_list, default=seed_list("1-30"))
    parser.add_argument("--only", action="append", default=[],
                        help="run only the plusargs lines that start with this text")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--period", default="9.259")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    jobs = []
    for entry in args.bench:
        try:
            name, binary, source = entry.split("=", 2)
            path, _, key = source.partition(":")
            with open(path) as stream:
                description = json.load(stream)
            runs = (description[key] if key else description)["plusargs"]
        except (ValueError, OSError, KeyError) as error:
            sys.exit(f"bench_seeds: {entry}: {error}")
        if not os.access(binary, os.X_OK):
            sys.exit(f"bench_seeds: {binary} is not an executable")
        chosen = [run for run in runs if not args.only or any(run.startswith(text) for text in args.only)]
        if not chosen:
            sys.exit(f"bench_seeds: {name}: no run matches {args.only}")
        for plusargs in chosen:
            for seed in args.seeds:
                jobs.append((name, binary, plusargs, seed, args.logs, args.period, args.timeout))

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for result in pool.map(execute, jobs):
            results.append(result)

    # one line per run: seeds that failed, if any
    failed = 0
    print(f"{'bench':<10} {'run':<60} {'passed':>7}  failed seeds")
    for name in dict.fromkeys(result[0] for result in results):
        for plusargs in dict.fromkeys(result[1] for result in results if result[0] == name):
            rows = [result for result in results if result[0] == name and result[1] == plusargs]
            bad = [result for result in rows if result[3] != "pass"]
            failed += len(bad)
            seeds = " ".join(str(result[2]) for result in bad) or "-"
            print(f"{name:<10} {run_name(plusargs):<60} {len(rows) - len(bad):>3}/{len(rows):<3}  {seeds}")
    for result in results:
        if result[3] != "pass":
            print(f"FAIL {result[0]} {run_name(result[1])} seed {result[2]}: {result[4]}")
    seeds = args.seeds
    if seeds == list(range(seeds[0], seeds[-1] + 1)) and len(seeds) > 2:
        span = f"{seeds[0]} to {seeds[-1]}"
    else:
        span = " ".join(str(seed) for seed in seeds)
    print(f"bench seeds: {len(results) - failed} of {len(results)} runs passed, seeds {span}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
