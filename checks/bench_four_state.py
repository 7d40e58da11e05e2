#!/usr/bin/env python3
"""Bench runs in the four-state simulator"""

import argparse
import concurrent.futures
import json
import os
import shlex
import subprocess
import sys
import time


def judge(log_path, status):
    # Pass only on exit 0, a last line of BENCH PASS and no failure or error line
    if status == "timeout":
        return "time-out"
    lines = [line.rstrip() for line in open(log_path, errors="replace")]
    failures = [line for line in lines if "BENCH FAIL" in line or line.startswith("ERROR")]
    if status != 0:
        return f"exit {status}"
    if failures:
        return failures[0]
    if not lines or lines[-1] != "BENCH PASS":
        return "no BENCH PASS at the end"
    return None


def run(command, plusargs, log_path, limit):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command + plusargs, stdout=log, stderr=subprocess.STDOUT, timeout=limit)
            return result.returncode
        except subprocess.TimeoutExpired:
            return "timeout"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--command", required=True, help="the simulation of the bench, without plusargs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--plusargs", action="append", help="runs in place of the design description's")
    args = parser.parse_args()

    # Read the bench's runs
    runs = args.plusargs or json.load(open(args.design))["bench"]["plusargs"]
    command = shlex.split(args.command)
    os.makedirs(args.work, exist_ok=True)

    # Run them side by side
    print(f"bench: {len(runs)} runs in the four-state simulator, {args.jobs} at a time", flush=True)
    start = time.time()
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {}
        for plusargs in runs:
            name = plusargs.replace("+", "").replace(" ", ",")
            log_path = os.path.join(args.work, name + ".log")
            jobs[pool.submit(run, command, plusargs.split(), log_path, args.timeout)] = (name, log_path)
        for job in concurrent.futures.as_completed(jobs):
            name, log_path = jobs[job]
            problem = judge(log_path, job.result())
            results[name] = problem
            print(f"bench: {name}: {'pass' if problem is None else 'FAIL, ' + problem}", flush=True)

    # Report the verdict
    failed = sorted(name for name, problem in results.items() if problem is not None)
    seconds = time.time() - start
    if failed:
        print(f"bench: FAIL, {len(failed)} of {len(runs)} runs failed ({', '.join(failed)}), logs in {args.work}")
        sys.exit(1)
    print(f"bench: PASS, {len(runs)} runs in {seconds:.0f} s")


if __name__ == "__main__":
    main()
