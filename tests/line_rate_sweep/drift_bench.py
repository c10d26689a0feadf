#!/usr/bin/env python3
# ============================================================================
# drift_bench.py
# Bench copy with clocks at 1 fs
# ============================================================================

import argparse
import pathlib
import sys

# Each edit is the text looked for, its replacement and the number of times
# that it must stand in the source. The halves of a period that is an odd
# number of fs are split into a shorter low and a longer high phase, because
# each half would otherwise be rounded to whole fs and the period would run
# 1 fs off.
EDITS = {
    "igb_tb.sv": [
        ("`timescale 1ns/1ps",
         "`timescale 1ns/1fs", 1),
        ("rx_period[n] = 0.002 * $floor(rx_period[n] / 0.002 + 0.5);",
         "rx_period[n] = 1e-6 * $floor(rx_period[n] / 1e-6 + 0.5);", 1),
        ("rx_phase[n]  = 0.001 * $floor(rx_phase[n] / 0.001 + 0.5);",
         "rx_phase[n]  = 1e-6 * $floor(rx_phase[n] / 1e-6 + 0.5);", 1),
        ("period_ns = 0.002 * $floor(period_ns / 0.002 + 0.5);",
         "period_ns = 1e-6 * $floor(period_ns / 1e-6 + 0.5);", 1),
        ("#(period_ns / 2.0);",
         "#(1e-6 * $floor(period_ns * 5e5 + (core_clk ? 0.75 : 0.25)));", 1),
        ("#(rx_period[n] / 2.0);",
         "#(1e-6 * $floor(rx_period[n] * 5e5 + (rx_clk[n] ? 0.75 : 0.25)));", 1),
        ("core period %0.3f ns\"",
         "core period %0.6f ns\"", 1),
        ("\"rx_clk_%0d period %0.3f ns, first edge %0.3f ns\"",
         "\"rx_clk_%0d period %0.6f ns, first edge %0.6f ns\"", 1),
    ],
    "igb_ref_model.sv": [
        ("`timescale 1ns/1ps",
         "`timescale 1ns/1fs", 1),
    ],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    source = pathlib.Path(args.source)
    out = pathlib.Path(args.out)

    # edits
    failures = []
    texts = {}
    for name, edits in EDITS.items():
        path = source / name
        try:
            text = path.read_text()
        except OSError as error:
            failures.append(f"{path}: {error.strerror}")
            continue
        for old, new, count in edits:
            found = text.count(old)
            if found != count:
                failures.append(f"{path}: {found} of {old!r}, expected {count}")
                continue
            text = text.replace(old, new)
        texts[name] = text
    if failures:
        for failure in failures:
            print(f"FAIL drift bench: {failure}")
        return 1

    # copies, rewritten only when changed
    out.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        path = out / name
        if not path.is_file() or path.read_text() != text:
            path.write_text(text)
    print(f"drift bench in {out}: {sum(len(edits) for edits in EDITS.values())} edits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
