#!/usr/bin/env python3
# ============================================================================
# mutate.py
# Sources of the survivor proof: the rx FIFO as written, and two copies
# with one clock gate's test pin tied high
# ============================================================================

"""Writes golden.sv, survivor.sv and bad.sv into the output folder.

golden.sv joins the given sources as they are. survivor.sv is the same
with the test pin of the write gate of macro 3 tied high (the survivor of
the top's mutant draw); bad.sv ties the test pin of the sideband gate of
entry 5 high, whose flops have no enable of their own, so that the proof
must find a difference there. Each replaced text must occur exactly once,
or the script stops with an error and writes nothing.
"""

import argparse
import pathlib
import sys

# Each case: the text that the FIFO's source holds, and the connection
# that replaces its last line.
CASES = {
    "survivor": (
        "    igb_clock_gate u_write_gate (\n"
        "      .clk       (wr_clk),\n"
        "      .enable    (wr_en),\n"
        "      .rst       (1'b0),\n"
        "      .scan_en   (scan_en),\n",
        "      .scan_en   ((m == 3) ? 1'b1 : scan_en),\n",
    ),
    "bad": (
        "    igb_clock_gate u_gate (\n"
        "      .clk       (wr_clk),\n"
        "      .enable    (wr_en && (wr_addr == 6'(e))),\n"
        "      .rst       (wr_rst),\n"
        "      .scan_en   (scan_en),\n",
        "      .scan_en   ((e == 5) ? 1'b1 : scan_en),\n",
    ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("sources", nargs="+", help="source files, in order")
    args = parser.parse_args()

    golden = ""
    for source in args.sources:
        golden += pathlib.Path(source).read_text()
        if not golden.endswith("\n"):
            golden += "\n"

    copies = {"golden": golden}
    for name, (text, connection) in CASES.items():
        count = golden.count(text)
        if count != 1:
            sys.exit(f"mutate.py: case {name}: the replaced text occurs {count} times, not once")
        lines = text.splitlines(keepends=True)
        copies[name] = golden.replace(text, "".join(lines[:-1]) + connection)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, text in copies.items():
        (out / f"{name}.sv").write_text(text)
        print(f"mutate.py: wrote {out / name}.sv")


if __name__ == "__main__":
    main()
