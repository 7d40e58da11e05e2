#!/usr/bin/env python3
"""Register proof of the one-register-file derivative"""

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
import time

import gate_proof
from gate_proof import KIT_STUBS, bit_name, group_bits, preferred

NAME = "rf64-proof"

# BIST held off in both designs. The TAP never requests a run, so from reset
# the engine stays idle and its broadcast enables stay 0. The enables are held
# as well because the induction starts from any state and cannot learn that
# the engine is idle.
HELD_OFF = ["u_tap.bist_request", "u_mbist.bist_enable", "u_mbist.bist_write", "u_mbist.bist_read"]

# Registers of the bank queues' collars, changed by design: the 64 x 64
# collars also test the upper words and bits
CHANGED_BY_DESIGN = [r"g_bank\[\d+\]\.u_bank_rf\.collar_\w+",
                     r"g_bank\[\d+\]\.u_bank_rf\.compare_\w+",
                     r"g_bank\[\d+\]\.u_bank_rf\.bist_fail"]

# Macros that change master, and the golden pins widened to the candidate's.
# An input pin is padded with the value of its tie (address and data zero,
# the write mask high as both wrappers tie it), an output pin with free bits
# that the golden does not read.
NEW_MASTER = re.compile(r"g_bank\[\d+\]\.u_bank_rf\.u_macro")
WIDENED = {("fakeregfile_32x46", "fakeregfile_64x64"): {
    "raddr_in": "0", "waddr_in": "0", "wdata_in": "0", "wmask_in": "1", "rdata_out": None}}

TIME_LIMIT = 180


def fail(message):
    print(f"{NAME}: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"{NAME}: {message}", flush=True)


# Report the shared steps under this proof's name
gate_proof.fail = fail
gate_proof.say = say


def run_yosys(script, work, name, limit):
    path = os.path.join(work, f"{name}.ys")
    log = os.path.join(work, f"{name}.log")
    with open(path, "w") as stream:
        stream.write(script)
    say(f"yosys {name}.ys, log {log}, time limit {limit} s")
    start = time.monotonic()
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", path], stdout=subprocess.DEVNULL,
                                stderr=subprocess.PIPE, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        return None
    if result.returncode != 0:
        errors = [line for line in open(log, errors="replace") if "ERROR" in line] or result.stderr.splitlines()
        print("\n".join(errors[-5:]))
        fail(f"yosys stopped in {name}.ys (exit {result.returncode}), see {log}")
    say(f"{name} took {time.monotonic() - start:.1f} s")
    return log


def hold_off(label, module):
    # Drive every load of each held net with 0, the register behind it kept
    for net in HELD_OFF:
        if net not in module["netnames"]:
            fail(f"{label}: no net {net} to hold at 0")
        bits = set(module["netnames"][net]["bits"])
        for port, values in module["ports"].items():
            if bits & set(values["bits"]):
                fail(f"{label}: held net {net} reaches port {port}")
        loads = 0
        for cell in module["cells"].values():
            for pin, values in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    continue
                tied = ["0" if bit in bits else bit for bit in values]
                loads += sum(1 for old, new in zip(values, tied) if old != new)
                cell["connections"][pin] = tied
        if loads == 0:
            fail(f"{label}: held net {net} has no load")
        say(f"{label}: {net} held at 0 on {loads} loads")


def matches(pattern, name):
    return re.fullmatch(pattern + r"(\[\d+\])?", name) is not None


def changed_by_design(names):
    return any(matches(pattern, name) for pattern in CHANGED_BY_DESIGN for name in names)


def pair_registers(golden, candidate):
    tables = {}
    for label, module in [("golden", golden), ("candidate", candidate)]:
        bits, unread, boxes = gate_proof.registers(label, module)
        changed = {bit for bit, names in bits.items() if changed_by_design(names)}
        say(f"{label}: {len(bits)} register bits, {len(changed)} changed by design, {len(unread)} unread, "
            f"{len(boxes)} black boxes")
        for pattern in CHANGED_BY_DESIGN:
            if not any(matches(pattern, name) for bit in changed for name in bits[bit]):
                fail(f"{label}: no register matches the changed-by-design pattern {pattern}")
        tables[label] = (bits, changed, boxes)

    # List the changed registers by name, the banks folded
    for label, (bits, changed, _) in tables.items():
        folded = collections.defaultdict(lambda: (set(), []))
        for bit in changed:
            name = min(name for name in bits[bit] if changed_by_design([name]))
            bank, rest = re.fullmatch(r"g_bank\[(\d+)\](.*)", name).groups()
            banks, members = folded["g_bank[*]" + re.sub(r"\[\d+\]$", "", rest)]
            banks.add(int(bank))
            members.append(bit)
        for name, (banks, members) in sorted(folded.items()):
            print(f"  changed by design: {label} {name}, {len(members)} bits in {len(banks)} banks")

    # Pair the others by any shared name, as equiv_make does
    def index(bits, changed):
        return {name: bit in changed for bit, names in bits.items() for name in names}

    golden_bits, golden_changed, golden_boxes = tables["golden"]
    candidate_bits, candidate_changed, candidate_boxes = tables["candidate"]
    names_of = {"golden": index(golden_bits, golden_changed), "candidate": index(candidate_bits, candidate_changed)}
    paired = []
    lonely = []
    for side, other in [("golden", "candidate"), ("candidate", "golden")]:
        bits, changed, _ = tables[side]
        for bit, names in bits.items():
            shared = [name for name in names if name in names_of[other]]
            if bit in changed:
                if any(not names_of[other][name] for name in shared):
                    lonely.append((side, f"{preferred(names)} (changed by design, its partner is not)"))
                continue
            if any(names_of[other][name] for name in shared):
                lonely.append((side, f"{preferred(names)} (its partner is changed by design)"))
            elif shared:
                if side == "golden":
                    paired.append(shared)
            else:
                lonely.append((side, preferred(names)))
    for side, name in sorted(lonely):
        print(f"  no partner: {side} {name}")

    # Black boxes pair by instance, a bank queue's macro also across masters
    widened = []
    for name in sorted(set(golden_boxes) | set(candidate_boxes)):
        kinds = tuple(boxes[name]["type"] if name in boxes else "missing" for boxes in (golden_boxes, candidate_boxes))
        if kinds[0] == kinds[1]:
            continue
        if kinds in WIDENED and NEW_MASTER.fullmatch(name):
            widened.append((name, kinds))
            continue
        lonely.append(("box", name))
        print(f"  black box {name}: golden {kinds[0]}, candidate {kinds[1]}")
    if lonely:
        fail(f"{len(lonely)} registers or black boxes without a partner")
    say(f"{len(paired)} register bits and {len(golden_boxes)} black boxes paired, "
        f"{len(widened)} of them across masters")
    return paired, widened, golden_changed, candidate_changed


def widen_pins(golden, candidate, widened):
    # Give each golden macro the candidate's pins under the mapping
    next_bit = 1 + max([bit for net in golden["netnames"].values() for bit in net["bits"] if isinstance(bit, int)] +
                       [bit for cell in golden["cells"].values() for values in cell["connections"].values()
                        for bit in values if isinstance(bit, int)])
    for name, kinds in widened:
        small = golden["cells"][name]
        large = candidate["cells"][name]
        if set(small["connections"]) != set(large["connections"]):
            fail(f"{name}: pins of {kinds[0]} and {kinds[1]} differ")
        for pin, values in small["connections"].items():
            width = len(large["connections"][pin])
            direction = small["port_directions"].get(pin)
            if direction != large["port_directions"].get(pin):
                fail(f"{name}.{pin}: direction differs between {kinds[0]} and {kinds[1]}")
            if width == len(values):
                continue
            if pin not in WIDENED[kinds] or width < len(values):
                fail(f"{name}.{pin}: {len(values)} bits in {kinds[0]}, {width} in {kinds[1]}, no mapping")
            pad = WIDENED[kinds][pin]
            if (pad is None) != (direction == "output"):
                fail(f"{name}.{pin}: the mapping does not fit a pin of direction {direction}")
            if pad is None:
                extra = list(range(next_bit, next_bit + width - len(values)))
                next_bit += len(extra)
            else:
                extra = [pad] * (width - len(values))
            small["connections"][pin] = values + extra
        small["type"] = kinds[1]
    if widened:
        say(f"golden: {len(widened)} macros widened, addresses and data with 0, write masks with 1, "
            f"read data with free upper bits")


def hide_changed(label, module, changed):
    # Hide every name of a changed register, so that equiv_make pairs none
    hidden = 0
    for name in list(module["netnames"]):
        net = module["netnames"][name]
        if name.startswith("$") or not changed & set(net["bits"]):
            continue
        if name in module["ports"]:
            fail(f"{label}: changed register bits reach port {name}")
        module["netnames"]["$rf64_proof$" + name] = module["netnames"].pop(name)
        net["hide_name"] = 1
        hidden += 1
    say(f"{label}: {hidden} nets of changed registers left unpaired")


def port_bit_names(module, ports):
    return {bit_name(port, module["ports"][port], index): port
            for port in ports for index in range(len(module["ports"][port]["bits"]))}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden-dir", required=True, help="RTL of the low-power part")
    parser.add_argument("--candidate-dir", required=True, help="RTL of the derivative")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="vmu")
    parser.add_argument("--time-limit", type=int, default=TIME_LIMIT, help="seconds for the proof step")
    args = parser.parse_args()
    start = time.monotonic()
    for directory in (args.golden_dir, args.candidate_dir):
        if not os.path.isdir(directory):
            fail(f"no folder {directory}")
    if shutil.which("yosys") is None:
        fail("no yosys on PATH")

    # Start from an empty work folder
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    with open(os.path.join(work, "kit_stubs.v"), "w") as stream:
        stream.write(KIT_STUBS)

    # Read both designs, hold BIST off and take the clock gates as enables
    modules = {}
    for label, directory in [("golden", args.golden_dir), ("candidate", args.candidate_dir)]:
        module = gate_proof.read_design(label, directory, args.top, work)["modules"][args.top]
        hold_off(label, module)
        gate_proof.take_gates_as_enables(label, module)
        modules[label] = module
    golden, candidate = modules["golden"], modules["candidate"]
    outputs = sorted(port for port, values in golden["ports"].items() if values["direction"] == "output")
    if set(golden["ports"]) != set(candidate["ports"]):
        fail(f"ports differ: {' '.join(sorted(set(golden['ports']) ^ set(candidate['ports'])))}")

    # Pair the registers and the macros
    paired, widened, golden_changed, candidate_changed = pair_registers(golden, candidate)
    widen_pins(golden, candidate, widened)
    kit_cells = set(re.findall(r"module (\w+)", KIT_STUBS))
    boxes = {kind: sorted(name for name, cell in golden["cells"].items()
                          if not cell["type"].startswith("$") and (cell["type"] in kit_cells) == (kind == "kit"))
             for kind in ("macro", "kit")}
    pins = {kind: sorted(f"{name}.{pin}" for name in names
                         for pin, direction in golden["cells"][name]["port_directions"].items() if direction == "input")
            for kind, names in boxes.items()}

    # Write the two designs as one netlist without black boxes
    for label, module, changed in [("golden", golden, golden_changed), ("candidate", candidate, candidate_changed)]:
        hide_changed(label, module, changed)
        say(f"{label}: {gate_proof.cut_boxes(label, module)} black boxes cut at their pins, "
            f"{gate_proof.hide_other_names(module)} combinational nets left unpaired")
        module.get("attributes", {}).pop("top", None)
    merged = os.path.join(work, "pair.json")
    with open(merged, "w") as stream:
        json.dump({"creator": "rf64_proof.py", "modules": {"gold": golden, "gate": candidate}}, stream)

    # Prove each pair under the assumption that all pairs hold. An x reads
    # as 0 in both designs, as the SAT model without undef bits takes it.
    # Merge the cells that both designs share first, the points aside, so
    # that each point's cone stays small and the proof takes seconds where
    # it would take minutes.
    script = f"""read_json {merged}
setundef -zero
async2sync
dffunmap
equiv_make gold gate equiv
hierarchy -top equiv
equiv_status
setattr -unset keep
opt_merge t:$equiv %n
equiv_status
equiv_simple -seq 1
equiv_status
write_json {work}/simple.json
equiv_induct -seq 1
equiv_status
write_json {work}/proof.json
"""
    log = run_yosys(script, work, "proof", args.time_limit)

    # Where the induction runs out of time, list what the simple proofs left
    if log is None:
        simple = os.path.join(work, "simple.json")
        if not os.path.isfile(simple):
            fail(f"yosys proof.ys ran over {args.time_limit} s before the induction, see {work}/proof.log")
        left = sorted(preferred(names) for names, done in
                      gate_proof.proof_points(json.load(open(simple))["modules"]["equiv"]) if not done)
        for name, indices in group_bits(left):
            print(f"  open after equiv_simple: {name} {indices}")
        fail(f"yosys proof.ys ran over {args.time_limit} s in the induction with {len(left)} points open, "
             f"first {left[0] if left else 'none'}, see {work}/proof.log")
    statuses = re.findall(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) "
                          r"are unproven", open(log).read())
    if len(statuses) != 4:
        fail(f"no summary of equiv_status in {log}")
    if len({total for total, _, _ in statuses}) != 1:
        fail(f"the count of points changed during the proof: {', '.join(total for total, _, _ in statuses)}")
    total, proven, unproven = (int(value) for value in statuses[-1])
    say(f"{total} points, equiv_simple left {statuses[2][2]}, equiv_induct left {unproven}")
    points = gate_proof.proof_points(json.load(open(os.path.join(work, "proof.json")))["modules"]["equiv"])
    if len(points) != total or total == 0:
        fail(f"{len(points)} points in proof.json against {total} in the log")

    # Every paired register, output bit and macro input bit needs a point
    covered = {name for names, _ in points for name in names}
    missing = [preferred(names) for names in paired if not covered & set(names)]
    output_bits = port_bit_names(golden, outputs)
    pin_bits = {kind: port_bit_names(golden, names) for kind, names in pins.items()}
    missing += sorted(name for bits in [output_bits, pin_bits["macro"], pin_bits["kit"]] for name in bits
                      if name not in covered)
    if missing:
        fail(f"{len(missing)} registers, port or pin bits have no point in the proof, first {missing[0]}")
    for names in (names for names, _ in points):
        if changed_by_design(names):
            fail(f"a point names a register changed by design: {preferred(names)}")

    # List what stays open
    open_points = sorted(preferred(names) for names, done in points if not done)
    if len(open_points) != unproven:
        fail(f"{len(open_points)} unproven points in proof.json against {unproven} in the log")
    for name, indices in group_bits(open_points):
        print(f"  unproven: {name} {indices}")
    elapsed = time.monotonic() - start
    if unproven:
        fail(f"{unproven} of {total} points unproven, first {open_points[0]} ({elapsed:.0f} s)")
    say(f"{total} points proven in {elapsed:.0f} s: {len(paired)} register bits, {len(outputs)} output ports "
        f"({len(output_bits)} bits), {len(pins['macro'])} input pins of {len(boxes['macro'])} register files "
        f"({len(pin_bits['macro'])} bits), {len(pins['kit'])} input pins of {len(boxes['kit'])} kit cells")
    print(f"{NAME}: PASS {len(paired):,} registers, {len(outputs)} ports, {len(pins['macro'])} register-file pins",
          flush=True)


if __name__ == "__main__":
    main()
