#!/usr/bin/env python3
"""Equivalence of a vmu netlist against the RTL"""

import argparse
import os
import re
import shutil
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
CLOCKS = ["clk", "ring_clk", "tck"]
SCAN_OUTPUTS = "scan_out"
LOCKUP_PREFIX = "scan_lockup_"


def libraries():
    names = []
    for vt in ["RVT", "LVT", "SLVT"]:
        names.append(f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
        names.append(f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz")
        names += [f"asap7sc7p5t_{group}_{vt}_SS_nldm_211120.lib.gz" for group in ["SIMPLE", "AO", "OA"]]
    names += ["fakeregfile_32x46.lib", "fakeregfile_64x64.lib"]
    paths = [os.path.join(LIB_DIR, name) for name in names]
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        sys.exit(f"equiv: missing Liberty {missing[0]}")
    return paths


def run(command, log):
    print("equiv: " + " ".join(command[:3]) + " ...", flush=True)
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode


def prepare_netlist(source, target):
    # Turn the scan outputs into inner wires, since stitched chains drive them and the RTL ties them low
    text = open(source).read()
    header = re.search(r"module\s+vmu\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port != SCAN_OUTPUTS]
    if len(kept) == len(ports):
        sys.exit(f"equiv: {source} has no port {SCAN_OUTPUTS}")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s*\[23:0\]\s*)" + SCAN_OUTPUTS + r"\s*;", r"wire\g<1>" + SCAN_OUTPUTS + ";", text)
    if count != 1:
        sys.exit(f"equiv: no declaration of {SCAN_OUTPUTS} in {source}")
    # Drop tap, fill and decap cells, which have no Liberty view and no signal pins
    text, count = re.subn(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(.*?\);\n", "", text, flags=re.S | re.M)
    if count:
        print(f"equiv: left out {count} tap, fill and decap cells")
    open(target, "w").write(text)
    return text


def net_uses(text, net):
    """Each use of a net: the pin it sits on ('.A(' and so on), or '' where it stands bare."""
    pattern = r"(\.\w+\(\s*)?(?<![\w\\$.])" + re.escape(net) + r"(?![\w\[$])"
    return [pin.replace(" ", "") for pin in re.findall(pattern, text)]


def buffer_outputs(text, net):
    """The output nets of the buffers whose input is this net."""
    return re.findall(r"^\s*(?:BUF|HB)\w*\s+\S+\s*\(\s*\.A\(\s*" + re.escape(net)
                      + r"\s*\),\s*\.Y\(\s*(\\\S+|[\w\[\]]+)\s*\)\);", text, re.M)


def check_lockups(text, source):
    # Accept a lockup latch only where its output feeds scan inputs alone,
    # since scan_en is held low. Repair may buffer that output, so follow
    # plain buffers to their loads.
    latches = re.findall(r"^\s*\w+\s+(" + LOCKUP_PREFIX + r"\w+)\s*\((.*?)\);", text, re.S | re.M)
    buffered = 0
    for name, pins in latches:
        output = re.search(r"\.Q\(\s*(\\\S+|[\w\[\]]+)\s*\)", pins)
        if not output:
            sys.exit(f"equiv: lockup latch {name} in {source} has no output Q")
        nets = [(output.group(1), ".Q(")]
        while nets:
            net, driver = nets.pop()
            uses = net_uses(text, net)
            loads = [pin for pin in uses if pin not in ("", driver)]
            if uses.count("") > 1 or uses.count(driver) != 1:
                sys.exit(f"equiv: lockup latch {name} in {source} drives {net} off the scan path")
            followed = buffer_outputs(text, net) if ".A(" in loads else []
            if any(pin not in (".SI(", ".A(") for pin in loads) or loads.count(".A(") != len(followed):
                sys.exit(f"equiv: lockup latch {name} in {source} drives {net} off the scan path")
            nets += [(follow, ".Y(") for follow in followed]
            buffered += len(followed)
    if latches:
        print(f"equiv: {len(latches)} lockup latches feed scan inputs only"
              + (f", {buffered} of their nets through buffers" if buffered else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="the folder of synthesis stages")
    parser.add_argument("--work", required=True, help="a folder of its own for this job")
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of vmu")
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--synth-exe", default="gatesyn")
    parser.add_argument("--equiv-exe", default="eqcheck")
    parser.add_argument("--lockups-only", action="store_true", help="check the lockup latches' loads and stop")
    args = parser.parse_args()
    if args.lockups_only:
        check_lockups(open(args.netlist).read(), args.netlist)
        return

    # Work in the real folder, with the inputs one folder below
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    libs = libraries()

    # Write the reference without the scan outputs
    command = [args.synth_exe, "ref", "--top", "vmu", "-o", os.path.join(inputs, "ref.v"),
               "--remove-port", SCAN_OUTPUTS, "--findings", os.path.join(inputs, "findings.txt"),
               "--threads", str(args.threads)]
    for lib in libs:
        command += ["--lib", lib]
    for parameter in args.parameter:
        command += ["-G", parameter]
    command += [os.path.realpath(source) for source in args.sources]
    if run(command, os.path.join(work, "ref.log")) != 0:
        sys.exit(f"equiv: the reference failed, see {work}/ref.log")
    findings = open(os.path.join(inputs, "findings.txt")).read().split("\n")
    unknowns = [line for line in findings if line.split(" ")[0] in ("x", "z", "undriven", "full_case", "parallel_case")]
    if unknowns:
        print(f"equiv: the reference holds {len(unknowns)} unknown values, see {inputs}/findings.txt")
    # Stop where the RTL gives an x, since the proof would let it take any value
    x_sources = [line for line in findings if line.startswith("warning ") and "gives x" in line]
    for line in x_sources:
        print(f"equiv: x from {line.split(' ')[1].rstrip(':')}")
    if x_sources:
        sys.exit(f"equiv: the RTL gives x in {len(x_sources)} places, see {inputs}/findings.txt")

    # Copy the netlist and the stages
    text = prepare_netlist(args.netlist, os.path.join(inputs, "net.v"))
    check_lockups(text, args.netlist)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    # Write the job
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'vmu'",
        "verilog_design2_top: 'vmu'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    open(os.path.join(work, "job.yaml"), "w").write("\n".join(job) + "\n")

    # Prove the netlist
    print(f"equiv: proving {args.netlist} in {work}", flush=True)
    result = subprocess.run([args.equiv_exe, "--config", "job.yaml"], cwd=work,
                            stdout=open(os.path.join(work, "run.log"), "w"), stderr=subprocess.STDOUT)
    tail = open(os.path.join(work, "run.log")).read().strip().split("\n")[-5:]
    print("\n".join(tail))
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "netlist refused", 4: "job refused",
               5: "could not run"}.get(result.returncode, "unknown exit")
    print(f"equiv: {verdict} (exit {result.returncode})")
    sys.exit(0 if result.returncode == 0 else 1)


if __name__ == "__main__":
    main()
