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


def read_listed(path, config):
    """Bench runs that a pending file lists for one configuration: name -> reason"""
    if not path:
        return {}
    if not config:
        sys.exit("bench: FAIL, --pending needs --name")
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key, _, reason = text.partition(" ")
            parts = key.split(":", 2)
            if len(parts) != 3 or not reason.strip():
                sys.exit(f"bench: FAIL, {path} line {number} is not 'NAME:CHECK:ITEM reason'")
            name, check, item = parts
            if name != config or check != "bench":
                continue
            if not item.startswith("run/"):
                sys.exit(f"bench: FAIL, {path} line {number} names no bench run: {item}")
            listed[item[len("run/"):]] = reason.strip()
    return listed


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
    parser.add_argument("--pending", help="open-items file whose bench rows list runs that are known to fail")
    parser.add_argument("--name", help="configuration name of those rows, such as vmu_900")
    args = parser.parse_args()

    # Runs listed as open items must still fail; each is reported as a listed miss
    listed = read_listed(args.pending, args.name)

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

    # A listed run that passes, or one that is listed but not run, fails the
    # check, so that the list is kept true
    for name, reason in sorted(listed.items()):
        if name not in results:
            print(f"bench: FAIL, {name} is listed in {args.pending} but is not a run of the bench")
            sys.exit(1)
        if results[name] is None:
            print(f"bench: FAIL, {name} is listed in {args.pending} but passes: take its row out")
            sys.exit(1)
        print(f"bench: {name}: listed miss, fails as {args.pending} says ({reason})")
        results[name] = None

    # Report the verdict
    failed = sorted(name for name, problem in results.items() if problem is not None)
    seconds = time.time() - start
    if failed:
        print(f"bench: FAIL, {len(failed)} of {len(runs)} runs failed ({', '.join(failed)}), logs in {args.work}")
        sys.exit(1)
    if listed:
        print(f"bench: PASS except the listed misses: {len(runs) - len(listed)} of {len(runs)} runs pass and "
              f"{len(listed)} fail as listed ({', '.join(sorted(listed))}), in {seconds:.0f} s")
        return
    print(f"bench: PASS, {len(runs)} runs in {seconds:.0f} s")


if __name__ == "__main__":
    main()
