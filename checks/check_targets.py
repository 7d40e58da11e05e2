#!/usr/bin/env python3
# Threshold, hold-buffer and scan-setting targets of a layout

import argparse
import glob
import os
import re
import sys

# Cells that carry no logic stay out of the counts and areas
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER_NAMES = re.compile(r"^(BUF|HB|CKBUF)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_masters(lef_dir):
    masters = {}
    name = None
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "area": 0.0}
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_components(def_path):
    components = []
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    components.append((match.group(1).replace("\\", ""), match.group(2)))
    return components


def read_settings(path):
    """Exported settings of a flow settings file, includes followed, as the floorplan check reads them."""
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
    from check_floorplan import read_settings as read_flow_settings
    return read_flow_settings(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final layout")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--config", required=True, help="flow settings with SCAN_CHAINS and SCAN_CHAIN_SPREAD")
    parser.add_argument("--slvt-share", type=float, required=True, help="largest SLVT share of the cells, percent")
    parser.add_argument("--hold-share", type=float, required=True, help="hold buffers stay under this share of cell area, percent")
    parser.add_argument("--hold-prefix", default="hold", help="instance names of the hold repair's buffers: prefix and a number")
    parser.add_argument("--chains", type=int, required=True, help="scan chains asked for")
    parser.add_argument("--chain-spread", type=int, required=True, help="largest difference of chain lengths, in flops")
    args = parser.parse_args()

    failures = 0

    def report(passed, message):
        nonlocal failures
        print(("  pass  " if passed else "  FAIL  ") + message)
        failures += not passed

    # Read the layout
    for path in (args.def_path, args.config):
        if not os.path.isfile(path):
            print(f"targets: no file {path}")
            print("targets: FAIL")
            return 1
    masters = read_masters(args.lef_dir)
    if not masters:
        print(f"targets: no LEF masters in {args.lef_dir}")
        print("targets: FAIL")
        return 1
    print(f"targets: reading {args.def_path}")
    components = read_components(args.def_path)
    unknown = sorted({master for _, master in components if master not in masters})
    if not components or unknown:
        print(f"targets: {len(components)} components, masters without LEF: {' '.join(unknown[:10])}")
        print("targets: FAIL")
        return 1

    # Sort the cells
    hold_name = re.compile(rf"^{re.escape(args.hold_prefix)}\d+$")
    cells = 0
    cell_area = 0.0
    slvt = 0
    lvt = 0
    hold_buffers = 0
    hold_area = 0.0
    macros = 0
    physical = 0
    for name, master in components:
        info = masters[master]
        if info["class"].startswith("BLOCK"):
            macros += 1
            continue
        if info["class"].startswith(PHYSICAL_CLASSES) or PHYSICAL_NAMES.match(master):
            physical += 1
            continue
        cells += 1
        cell_area += info["area"]
        slvt += master.endswith("_SL")
        lvt += master.endswith("_L")
        if hold_name.match(name) and BUFFER_NAMES.match(master):
            hold_buffers += 1
            hold_area += info["area"]
    print(f"targets: {cells} cells ({cell_area:.1f} um2), {macros} macros, {physical} tap, fill and decap cells left out")

    # Threshold mix
    print("Threshold voltage")
    share = 100.0 * slvt / cells
    report(share <= args.slvt_share,
           f"SLVT {slvt} of {cells} cells, {share:.2f}% (at most {args.slvt_share:g}%), LVT {100.0 * lvt / cells:.2f}%")

    # Hold buffers
    print(f"Hold buffers (buffers named {args.hold_prefix}N by the hold repair)")
    share = 100.0 * hold_area / cell_area
    report(share < args.hold_share,
           f"{hold_buffers} hold buffers, {hold_area:.1f} um2, {share:.2f}% of cell area (under {args.hold_share:g}%)")

    # Scan settings that the floorplan check judges against
    print("Scan settings")
    settings = read_settings(args.config)
    chains = settings.get("SCAN_CHAINS")
    spread = settings.get("SCAN_CHAIN_SPREAD")
    report(chains is not None and int(chains) == args.chains,
           f"SCAN_CHAINS is {chains} ({args.chains} asked for)")
    report(spread is not None and int(spread) <= args.chain_spread,
           f"SCAN_CHAIN_SPREAD is {spread} (at most {args.chain_spread})")

    print("targets: " + ("PASS" if failures == 0 else f"FAIL, {failures} failures"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
