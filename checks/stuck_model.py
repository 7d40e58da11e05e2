#!/usr/bin/env python3
# Register-file model with a stuck cell

import argparse
import pathlib
import re
import sys

READ = re.compile(r"^(\s*)rdata_out\s*<=\s*memory\[raddr_in\]\s*;", re.M)
PORTS_END = re.compile(r"^\);[ \t]*\n", re.M)

# Only the instance whose name contains +stuck_macro=TEXT gets the fault,
# so the other instances of the same model stay good.
STUCK_LOGIC = """
  // Stick one cell at one for the BIST check
  logic stuck_here;

  initial begin
    string target;
    string path;
    path = $sformatf("%m");
    stuck_here = 1'b0;
    if ($value$plusargs("stuck_macro=%s", target)) begin
      for (int start = 0; start + target.len() <= path.len(); start++) begin
        if (path.substr(start, start + target.len() - 1) == target) begin
          stuck_here = 1'b1;
        end
      end
    end
    if (stuck_here) begin
      $display("stuck model: %s reads bit {bit} of word {address} as 1", path);
    end
  end
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="register-file model to copy")
    parser.add_argument("--out", required=True, help="the faulty copy")
    parser.add_argument("--bit", type=int, default=5)
    parser.add_argument("--address", type=int, default=3)
    args = parser.parse_args()

    model = pathlib.Path(args.model)
    if not model.is_file():
        print(f"stuck model: no model {model}")
        return 1
    text = model.read_text()

    # Force the bit on reads of the word
    if len(READ.findall(text)) != 1 or len(PORTS_END.findall(text)) != 1:
        print(f"stuck model: {model} has not exactly one read of memory[raddr_in] and one port list")
        return 1
    text = READ.sub(
        rf"\1rdata_out <= memory[raddr_in];\n"
        rf"\1if (stuck_here && raddr_in == {args.address}) rdata_out[{args.bit}] <= 1'b1;",
        text)
    text = PORTS_END.sub(");\n" + STUCK_LOGIC.format(bit=args.bit, address=args.address), text)

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"stuck model: {out} from {model}, bit {args.bit} of word {args.address} stuck at 1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
