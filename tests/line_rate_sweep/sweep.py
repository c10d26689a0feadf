#!/usr/bin/env python3
# ============================================================================
# sweep.py
# line_rate runs over clock combinations
# ============================================================================

import argparse
import concurrent.futures
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CORE_PERIODS = (0.8856, 0.8889, 0.8922)
RX_NOMINAL = 1.28
RX_TOLERANCE = 100e-6
FINE_STEP = 1e-6
OWN_PLUSARGS = ("+test=", "+seed=", "+clocks=", "+period_ns=", "+rx_period_ns_", "+rx_phase_ns_")

# frame length, thresholds, idle port and traffic time of each run
RUNS = {
    "line_rate":            (1518, "at reset",    0, 24000),
    "line_rate_short":      (600,  "at reset",    3, 10000),
    "line_rate_short_full": (600,  "511 and 511", 3, 10000),
}

COUNTERS = re.compile(r"ports 0 to 3: RX_DROPS (\d+) (\d+) (\d+) (\d+), "
                      r"MAC_ERRORS (\d+) (\d+) (\d+) (\d+), never seen (\d+) (\d+) (\d+) (\d+)"
                      r"(?:, NO_ROOM (\d+))?")
SETTINGS = re.compile(r"  (line_rate\w*) with (\d+)-byte frames, thresholds (at reset|\d+ and \d+)"
                      r"(?:, port (\d) idle, (\d+) ns of traffic)?$", re.M)
CORE_LINE = re.compile(r"^run (\S+) seed \d+ clock set \S+ core period ([0-9.]+) ns$", re.M)
BANKS_LINE = re.compile(r"^payload banks (\d+), ", re.M)
RX_LINE = re.compile(r"^rx_clk_(\d) period ([0-9.]+) ns, first edge ([0-9.]+) ns$", re.M)
FAILURE = re.compile(r"BENCH FAIL|%Error|^ERROR|^Error", re.M)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", default=str(ROOT / "build/tb/verilator/Vigb_tb"))
    parser.add_argument("--test", default="line_rate", choices=sorted(RUNS))
    parser.add_argument("--banks", type=int, default=None)
    parser.add_argument("--count", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--combinations", default=None)
    parser.add_argument("--case", default=None)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300.0)
    parser.add_argument("--out", default=None)
    parser.add_argument("--fine", action="store_true")
    parser.add_argument("plusargs", nargs="*")
    args = parser.parse_args()

    if args.count < 1 or args.jobs < 1:
        parser.error("--count and --jobs must be at least 1")
    if (args.combinations is None) != (args.case is None):
        parser.error("--combinations and --case go together")
    for plusarg in args.plusargs:
        if not plusarg.startswith("+"):
            parser.error(f"not a plusarg: {plusarg}")
        if plusarg.startswith(OWN_PLUSARGS):
            parser.error(f"{plusarg} is set by the sweep itself")
    return args


def expected_settings(test, plusargs):
    length, thresholds, idle, traffic = RUNS[test]
    length = str(length)
    idle = str(idle)
    for plusarg in plusargs:
        if plusarg.startswith("+line_bytes="):
            length = str(int(plusarg.split("=", 1)[1]))
        if plusarg.startswith("+line_threshold="):
            value = int(plusarg.split("=", 1)[1])
            thresholds = f"{value} and {value}"
        if plusarg.startswith("+line_idle="):
            idle = str(int(plusarg.split("=", 1)[1]))
    return test, length, thresholds, idle, str(traffic)


# Periods and first edges are drawn on the bench's own grid (2 ps and 1 ps),
# so that the values asked for are the values that run.
def draw_combinations(count, seed):
    generator = random.Random(seed)
    combinations = []
    for index in range(count):
        core = generator.choice(CORE_PERIODS)
        periods = []
        edges = []
        for port in range(4):
            period = generator.uniform(RX_NOMINAL * (1 - RX_TOLERANCE), RX_NOMINAL * (1 + RX_TOLERANCE))
            period = round(period / 0.002) * 0.002
            periods.append(period)
            edges.append(int(generator.random() * round(period * 1000)) / 1000)
        if index % 4 == 3:
            edges = [edges[0]] * 4
        combinations.append((core, periods, edges))
    return combinations


# Fine combinations are drawn in whole fs, for a bench copy that runs its
# clocks at that precision. Every fourth starts the rx clocks on one edge,
# drawn within the shortest period.
def draw_fine_combinations(count, seed):
    generator = random.Random(seed)
    core_low = round(min(CORE_PERIODS) / FINE_STEP)
    core_high = round(max(CORE_PERIODS) / FINE_STEP)
    period_low = round(RX_NOMINAL * (1 - RX_TOLERANCE) / FINE_STEP)
    period_high = round(RX_NOMINAL * (1 + RX_TOLERANCE) / FINE_STEP)
    combinations = []
    for index in range(count):
        core = generator.randint(core_low, core_high)
        periods = [generator.randint(period_low, period_high) for port in range(4)]
        edges = [generator.randrange(period) for period in periods]
        if index % 4 == 3:
            edges = [generator.randrange(min(periods))] * 4
        combinations.append((core * FINE_STEP, [period * FINE_STEP for period in periods],
                             [edge * FINE_STEP for edge in edges]))
    return combinations


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


# A listed combination runs exactly as written, so a value off the bench's
# grid or outside the band of the random draw is refused.
def read_combinations(path, case, fine=False):
    if fine:
        core_low, core_high = min(CORE_PERIODS), max(CORE_PERIODS)
        core_step, period_step, edge_step = FINE_STEP, FINE_STEP, FINE_STEP
        core_grid = "1 fs grid"
    else:
        core_low = bench_period(min(CORE_PERIODS))
        core_high = bench_period(max(CORE_PERIODS))
        core_step, period_step, edge_step = 0.002, 0.002, 0.001
        core_grid = "2 ps grid"
    combinations = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}, line {number}"
        if len(words) != 10:
            raise ValueError(f"{where}: {len(words)} fields, expected case, core period, 4 rx periods, 4 first edges")
        if words[0] != case:
            continue
        try:
            values = [float(word) for word in words[1:]]
        except ValueError:
            raise ValueError(f"{where}: not a number")
        core, periods, edges = values[0], values[1:5], values[5:9]
        if not on_grid(core, core_step) or not core_low - 1e-9 <= core <= core_high + 1e-9:
            raise ValueError(f"{where}: core period {core} ns off the {core_grid} or outside {core_low} to {core_high} ns")
        for port in range(4):
            if not on_grid(periods[port], period_step) or abs(periods[port] / RX_NOMINAL - 1) > RX_TOLERANCE + 1e-9:
                raise ValueError(f"{where}: rx_clk_{port} period {periods[port]} ns off the grid or outside 100 ppm")
            if not on_grid(edges[port], edge_step) or not 0 <= edges[port] < periods[port]:
                raise ValueError(f"{where}: rx_clk_{port} first edge {edges[port]} ns off the grid or outside one period")
        combinations.append((core, periods, edges))
    if not combinations:
        raise ValueError(f"{path}: no combination of case {case}")
    return combinations


def clock_plusargs(core, periods, edges, fine=False):
    if fine:
        words = [f"+period_ns={core:.6f}"]
        words += [f"+rx_period_ns_{port}={periods[port]:.6f}" for port in range(4)]
        words += [f"+rx_phase_ns_{port}={edges[port]:.6f}" for port in range(4)]
        return words
    words = [f"+period_ns={core}"]
    words += [f"+rx_period_ns_{port}={periods[port]:.3f}" for port in range(4)]
    words += [f"+rx_phase_ns_{port}={edges[port]:.3f}" for port in range(4)]
    return words


def bench_period(value):
    return round(value / 0.002) * 0.002


# A run is judged from its log alone, and a log that does not show every
# line looked for is an error, never a pass.
def judge(log, returncode, timed_out, core, periods, edges, settings, banks, fine=False):
    result = {"verdict": "ERROR", "reason": "", "drops": None, "cuts": None, "missing": None, "no_room": None,
              "lost": 0}
    if timed_out:
        result["reason"] = "timed out"
        return result

    core_match = CORE_LINE.search(log)
    rx_lines = {int(m.group(1)): (float(m.group(2)), float(m.group(3))) for m in RX_LINE.finditer(log)}
    if not core_match or sorted(rx_lines) != [0, 1, 2, 3]:
        result["reason"] = f"no clock lines in the log (exit {returncode})"
        return result
    if core_match.group(1) != settings[0]:
        result["reason"] = f"ran {core_match.group(1)}, {settings[0]} asked for"
        return result
    # A fine run is judged on the 1 fs grid, and from a bench that prints
    # its clocks to that grid.
    if fine:
        printed = {"core period": core_match.group(2)}
        asked = {"core period": core}
        for match in RX_LINE.finditer(log):
            printed[f"rx_clk_{match.group(1)} period"] = match.group(2)
            printed[f"rx_clk_{match.group(1)} first edge"] = match.group(3)
        for port in range(4):
            asked[f"rx_clk_{port} period"] = periods[port]
            asked[f"rx_clk_{port} first edge"] = edges[port]
        for name, wanted in asked.items():
            shown = printed[name]
            if len(shown.partition(".")[2]) != 6:
                result["reason"] = f"{name} printed as {shown} ns, a fine run needs 6 decimals"
                return result
            if round(float(shown) / FINE_STEP) != round(wanted / FINE_STEP):
                result["reason"] = f"{name} {shown} ns in force, {wanted:.6f} asked for"
                return result
    else:
        if abs(float(core_match.group(2)) - bench_period(core)) > 1e-6:
            result["reason"] = f"core period {core_match.group(2)} ns in force, {core} asked for"
            return result
        for port in range(4):
            period, edge = rx_lines[port]
            if abs(period - periods[port]) > 1e-6 or abs(edge - edges[port]) > 1e-6:
                result["reason"] = f"rx_clk_{port} runs {period} ns from {edge} ns, other than asked for"
                return result
    banks_match = BANKS_LINE.search(log)
    if banks is not None and (not banks_match or int(banks_match.group(1)) != banks):
        shown = banks_match.group(1) if banks_match else "no"
        result["reason"] = f"{shown} payload banks in the log, {banks} asked for"
        return result

    passed = (returncode == 0
              and [line for line in log.splitlines() if not line.startswith("- ")][-1:] == ["BENCH PASS"]
              and not FAILURE.search(log))
    failure = FAILURE.search(log)
    first_error = log[failure.start():].splitlines()[0] if failure else ""

    # A bench without the idle port and traffic time in its line runs
    # line_rate's own.
    settings_match = SETTINGS.search(log)
    if settings_match:
        shown = list(settings_match.groups())
        if shown[3] is None:
            shown[3:5] = [str(RUNS["line_rate"][2]), str(RUNS["line_rate"][3])]
        if tuple(shown) != settings:
            result["reason"] = (f"ran {shown[0]} with {shown[1]}-byte frames, thresholds {shown[2]}, "
                                f"port {shown[3]} idle, {shown[4]} ns")
            return result
    counters = COUNTERS.search(log)
    if not settings_match or not counters:
        if passed:
            result["reason"] = "BENCH PASS without the settings or counter lines"
        else:
            result["reason"] = first_error or f"exit {returncode} before the counters were read"
        return result

    figures = [int(value) for value in counters.groups()[0:12]]
    result["drops"] = figures[0:4]
    result["cuts"] = figures[4:8]
    result["missing"] = figures[8:12]
    if counters.group(13) is not None:
        result["no_room"] = int(counters.group(13))
    result["lost"] = sum(max(result["drops"][p] + result["cuts"][p], result["missing"][p]) for p in range(4))

    if passed and result["lost"] == 0:
        result["verdict"] = "PASS"
    elif passed:
        result["reason"] = "BENCH PASS with frames lost"
    elif result["lost"] > 0:
        result["verdict"] = "LOST"
        result["reason"] = first_error
    else:
        result["verdict"] = "FAIL"
        result["reason"] = first_error or f"exit {returncode}"
    return result


def run_one(index, combination, args, out):
    core, periods, edges = combination
    plusargs = [f"+test={args.test}", "+seed=1"] + clock_plusargs(core, periods, edges, args.fine) + args.plusargs
    log_path = out / f"combination_{index:03d}.log"
    timed_out = False
    try:
        with open(log_path, "w") as log_file:
            process = subprocess.run([args.binary] + plusargs, cwd=out, stdout=log_file,
                                     stderr=subprocess.STDOUT, timeout=args.timeout)
        returncode = process.returncode
    except subprocess.TimeoutExpired:
        timed_out = True
        returncode = None
    except OSError as error:
        return plusargs, {"verdict": "ERROR", "reason": str(error), "drops": None, "cuts": None,
                          "missing": None, "no_room": None, "lost": 0}
    log = log_path.read_text(errors="replace")
    settings = expected_settings(args.test, args.plusargs)
    return plusargs, judge(log, returncode, timed_out, core, periods, edges, settings, args.banks, args.fine)


def main():
    args = parse_arguments()
    binary = pathlib.Path(args.binary)
    if not binary.is_file():
        sys.exit(f"FAIL line_rate sweep: no binary {binary} (make sim-build)")
    args.binary = str(binary.resolve())
    try:
        expected_settings(args.test, args.plusargs)
        if args.combinations:
            combinations = read_combinations(args.combinations, args.case, args.fine)
        elif args.fine:
            combinations = draw_fine_combinations(args.count, args.seed)
        else:
            combinations = draw_combinations(args.count, args.seed)
    except (ValueError, OSError) as error:
        sys.exit(f"FAIL line_rate sweep: {error}")

    if args.out:
        out = pathlib.Path(args.out)
    else:
        words = [args.test] + [word.lstrip("+").replace("=", "_") for word in args.plusargs]
        source = f"case_{args.case}" if args.case else f"seed{args.seed}"
        if args.fine:
            source = f"fine_{source}"
        out = ROOT / "build/line_rate_sweep" / f"{'_'.join(words)}_{source}"
    out.mkdir(parents=True, exist_ok=True)
    for old_log in out.glob("combination_*.log"):
        old_log.unlink()

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, index, combination, args, out)
                   for index, combination in enumerate(combinations)]
        results = [future.result() for future in futures]

    # one line per combination
    for index, (plusargs, result) in enumerate(results):
        words = [f"{index:03d}", " ".join(plusargs[1:]), result["verdict"]]
        if result["drops"] is not None:
            words.append("RX_DROPS " + " ".join(str(value) for value in result["drops"]))
            words.append("MAC_ERRORS " + " ".join(str(value) for value in result["cuts"]))
            words.append("never seen " + " ".join(str(value) for value in result["missing"]))
        if result["no_room"] is not None:
            words.append(f"NO_ROOM {result['no_room']}")
        if result["reason"]:
            words.append(f"({result['reason']})")
        print("  ".join(words))

    # summary
    lost = [result for _, result in results if result["verdict"] == "LOST"]
    failed = [result for _, result in results if result["verdict"] == "FAIL"]
    unjudged = [result for _, result in results if result["verdict"] == "ERROR"]
    frames = sum(result["lost"] for _, result in results)
    print(f"logs in {out}")
    if failed or unjudged:
        print(f"{len(failed)} combinations failed another check, {len(unjudged)} could not be judged")
    print(f"{len(lost)} of {len(results)} combinations lost frames, {frames} frames in all")
    return 1 if lost or failed or unjudged else 0


if __name__ == "__main__":
    sys.exit(main())
