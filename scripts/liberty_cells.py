#!/usr/bin/env python3
"""Cell names of Liberty files, less the ones given."""

import argparse
import gzip
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--except", dest="kept", nargs="*", default=[], help="cells to leave out of the list")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()
    names = set()
    for path in args.liberty:
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    names.add(match.group(1))
    missing = sorted(set(args.kept) - names)
    if missing:
        print(f"liberty cells: FAIL no cell {', '.join(missing)} in the libraries", file=sys.stderr)
        return 1
    print("\n".join(sorted(names - set(args.kept))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
