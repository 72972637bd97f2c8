#!/usr/bin/env python3
# =============================================================================
# rewire.py  revision wrapper with its bits set to a given value
# =============================================================================

import argparse
import pathlib
import re
import sys

BITS = 8


def fail(message):
    sys.exit(f"rewire: {message}")


def main():
    parser = argparse.ArgumentParser(description="set the revision bits of htd_revision")
    parser.add_argument("rtl", type=pathlib.Path, help="rtl/htd_revision.sv")
    parser.add_argument("revision", help="revision in hex, for example 5A")
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    try:
        value = int(args.revision, 16)
    except ValueError:
        fail(f"{args.revision!r} is not a hex number")
    if not 0 <= value < 1 << BITS:
        fail(f"revision 0x{value:X} does not fit in {BITS} bits")

    # Wrapper only, without its comments
    # The bit modules are left out, so that the cell view of the flow
    # (flow/revision_cells.v) is the only one the simulation can take.
    text = args.rtl.read_text()
    found = re.search(r"^module htd_revision \(.*?^endmodule\n", text, re.DOTALL | re.MULTILINE)
    if not found:
        fail(f"{args.rtl}: no module htd_revision")
    wrapper = "".join(line for line in found.group(0).splitlines(keepends=True)
                      if not line.lstrip().startswith("//"))

    # One bit module per bit
    for bit in range(BITS):
        module = "htd_revision_one " if value >> bit & 1 else "htd_revision_zero"
        wrapper, count = re.subn(rf"^(\s*)htd_revision_(?:one |zero) u_bit{bit} ",
                                 rf"\g<1>{module} u_bit{bit} ", wrapper, flags=re.MULTILINE)
        if count != 1:
            fail(f"{args.rtl}: {count} instances of bit {bit}, 1 expected")
    if len(re.findall(r"\bhtd_revision_(?:one|zero)\b", wrapper)) != BITS:
        fail(f"{args.rtl}: bit modules other than u_bit0 to u_bit{BITS - 1}")

    banner = "// " + "=" * 75 + "\n"
    args.output.write_text(f"{banner}// htd_revision.sv  revision 0x{value:02X} on the tie cells\n{banner}\n{wrapper}")
    print(f"rewire: {args.output}, revision 0x{value:02X}")


if __name__ == "__main__":
    main()
