#!/usr/bin/env python3
# ============================================================================
# scan_shift_bench.py
# Scan chain tracing and shift testbench generation
# ============================================================================

import argparse
import fnmatch
import re
import sys

# Output pins of the kit's cells, the only ones that drive a net
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}

SCAN_PERIOD = 10.0
PATTERN_BITS = 128

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def read_module(body):
    ports = []
    for direction, width, names in re.findall(
            r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        high, low = (0, 0)
        if width:
            high, low = [int(value) for value in width[1:-1].split(":")]
        for name in names.split(","):
            ports.append((direction, name.strip(), high, low, bool(width)))

    instances = {}
    statement = re.compile(
        r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
    for cell, name, pins in statement.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.([A-Za-z0-9_]+)\s*\(((?:\\\S+\s)|[^()]*)\)", pins):
            if net.strip():
                connections[pin] = net.strip()
        instances[net_name(name)] = (cell, connections)

    aliases = [(net_name(left), net_name(right))
               for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M)]
    return ports, instances, aliases


def read_netlists(paths):
    """Every module of the netlists, by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)\b", text, re.M):
            end = text.index("endmodule", match.start())
            modules.setdefault(match.group(1), read_module(text[match.start():end]))
    return modules


def bits(value, width):
    """Nets of a connection, least significant bit first."""
    value = value.strip()
    parts = [value]
    if value.startswith("{"):
        parts = [part for part in value[1:-1].split(",")]
    nets = []
    for part in parts:
        part = part.strip()
        match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)\[(\d+):(\d+)\]", part)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            nets += [f"{match.group(1)}[{index}]" for index in range(high, low + step, step)]
        elif not part.startswith("\\") and width > 1 and len(parts) == 1 and "[" not in part:
            nets += [f"{part}[{index}]" for index in reversed(range(width))]
        else:
            nets.append(net_name(part))
    return list(reversed(nets))


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------


def is_flop(cell):
    return cell.startswith("SDFH")


def is_inverter(cell):
    return cell.startswith("INV") or cell.startswith("CKINV")


def is_buffer(cell):
    return cell.startswith("BUF") or cell.startswith("HB") or is_inverter(cell)


def trace_chains(module, modules, chains):
    """Length and inversion of each chain from scan_in[i] to scan_out[i].

    A chain that enters an instance of another module of the netlists
    continues at that instance's scan_out of the same bit, with the length
    and inversion of that module's own chain.
    """
    _, instances, aliases = modules[module]
    loads = {}
    blocks = {}
    for name, (cell, connections) in instances.items():
        if cell in modules:
            widths = {port[1]: port[2] - port[3] + 1 for port in modules[cell][0]}
            inner, _ = trace_chains(cell, modules, range(widths.get("scan_in", 0)))
            outputs = bits(connections.get("scan_out", ""), widths.get("scan_out", 0))
            for index, net in enumerate(bits(connections.get("scan_in", ""), widths.get("scan_in", 0))):
                loads.setdefault(net, []).append((name, f"scan_in[{index}]"))
                output = outputs[index] if index < len(outputs) else None
                blocks[(name, index)] = inner.get(index, (None, None, "no chain")), output
            continue
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net_name(net), []).append((name, pin))
    for left, right in aliases:
        loads.setdefault(right, []).append((None, left))

    def successors(net):
        """Scan inputs and scan outputs reached from net through buffers."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            match = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if match:
                found.append(("out", int(match.group(1)), inversions))
            for name, pin in loads.get(current, []):
                if name is None:
                    pending.append((pin, inversions))
                    continue
                cell, connections = instances[name]
                if cell in modules:
                    found.append(("block", (name, int(pin[8:-1])), inversions))
                elif is_flop(cell) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif is_buffer(cell) and pin == "A" and "Y" in connections:
                    pending.append((net_name(connections["Y"]), inversions + is_inverter(cell)))
        return found

    results = {}
    on_chains = set()
    for index in chains:
        net = f"scan_in[{index}]"
        length = 0
        inversions = 0
        fault = None
        visited = set()
        while True:
            found = successors(net)
            if len(found) != 1:
                fault = (f"chain {index}: {'no successor' if not found else 'forks'} "
                         f"after {length} flops, at net {net}")
                break
            kind, target, inverted = found[0]
            inversions += inverted
            if kind == "out":
                if target != index:
                    fault = f"chain {index}: ends at scan_out[{target}] after {length} flops"
                break
            if target in visited or target in on_chains:
                fault = f"chain {index}: {target} is reached twice"
                break
            visited.add(target)
            if kind == "block":
                (inner_length, inner_inversions, inner_fault), net = blocks[target]
                if inner_fault:
                    fault = f"chain {index}: in {target[0]}, {inner_fault}"
                    break
                length += inner_length
                inversions += inner_inversions
                if net is None:
                    fault = f"chain {index}: {target[0]} has no scan_out bit {target[1]}"
                    break
                continue
            length += 1
            inversions += 1
            net = instances[target][1].get("QN")
            if net is None:
                fault = f"chain {index}: flop {target} has no QN net"
                break
            net = net_name(net)
        on_chains |= visited
        results[index] = (None, None, fault) if fault else (length, inversions % 2, None)
    return results, on_chains


def flop_paths(module, modules, prefix=""):
    """Instance path of every scan flop of a level and of its blocks."""
    _, instances, _ = modules[module]
    for name, (cell, _) in instances.items():
        if cell in modules:
            yield from flop_paths(cell, modules, f"{prefix}{name}/")
        elif is_flop(cell):
            yield prefix + name


def glob(pattern):
    """As the timer's patterns: * and ? stay within one level, brackets are literal."""
    wildcards = {"*": "[^/]*", "?": "[^/]"}
    return re.compile("".join(wildcards.get(char, re.escape(char)) for char in pattern) + r"\Z")


def match_flops(patterns, paths, pin):
    """Flops matched by each pattern, with the pin to force."""
    matched = set()
    empty = 0
    for pattern in patterns:
        regex = glob(pattern)
        found = [path for path in paths if regex.match(path)]
        print(f"scan-shift: {len(found)} flops match {pattern}, {pin} forced to X")
        empty += not found
        matched |= {(path, pin) for path in found}
    return matched, empty


def read_report(path):
    """Flop count of each chain from the stitch stage's chains report."""
    counts = {}
    header = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or line.startswith("#"):
                continue
            if words[0] == "chain":
                header = words
                continue
            if header and words[0].isdigit() and "flops" in header:
                counts[int(words[0])] = int(words[header.index("flops")])
    return counts


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------


def pattern_bit(chain, bit):
    """Alternating 0011, then a walking one and a walking zero."""
    if bit < 64:
        return (bit >> 1) & 1
    if bit < 96:
        return int(bit - 64 == chain % 32)
    return int(bit - 96 != (chain * 7 + 3) % 32)


def reference(path, pin):
    """Hierarchical name of a pin in the bench, with escaped instance names."""
    names = ["u_dut"] + path.split("/")
    names = [name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} " for name in names]
    return ".".join(names) + f".{pin}"


def forcing(forced):
    """Forces held from time 0, and a check that every forced pin still reads X."""
    if not forced:
        return ["  function automatic bit forced_held();", "    return 1'b1;", "  endfunction", ""]
    pins = [reference(path, pin) for path, pin in sorted(forced)]
    kinds = sorted({pin for _, pin in forced})
    summary = " and ".join(f"{sum(pin == kind for _, pin in forced)} {kind} pins" for kind in kinds)
    lines = [f"  localparam int FORCED = {len(pins)};", "", "  initial begin"]
    lines += [f"    force {pin} = 1'bx;" for pin in pins]
    lines += [f'    $display("scan-shift: X forced on {summary}");', "  end", ""]
    lines += ["  wire [FORCED-1:0] forced = {"]
    lines += [",\n".join(f"    {pin}" for pin in pins), "  };", ""]
    lines += ["  function automatic bit forced_held();", "    return forced === {FORCED{1'bx}};",
              "  endfunction", ""]
    return lines


def write_bench(path, top, ports, clocks, holds, results, forced):
    chains = sorted(results)
    longest = max([length or 0 for length, _, _ in results.values()] + [1])
    cycles = longest + PATTERN_BITS + 4
    lines = [
        "// Generated by tests/scan_shift/scan_shift_bench.py",
        "`timescale 1ns/1ps",
        "",
        "module igb_scan_shift_tb;",
        "",
        "  logic scan_clock = 1'b0;",
        "",
        "  initial begin",
        f"    #({SCAN_PERIOD / 4});",
        f"    forever #({SCAN_PERIOD / 2}) scan_clock = ~scan_clock;",
        "  end",
        "",
    ]
    connections = []
    for direction, name, high, low, is_bus in ports:
        width = f"[{high}:{low}] " if is_bus else ""
        if direction == "output":
            lines.append(f"  wire {width}{name};")
        elif name in clocks:
            lines.append(f"  wire {name} = scan_clock;")
        elif name == "scan_in":
            lines.append(f"  logic {width}{name} = '0;")
        else:
            lines.append(f"  logic {width}{name} = {holds.get(name, 0)};")
        connections.append(f"    .{name} ({name})")
    lines.append("")
    lines.append(f"  {top} u_dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # Chain table and patterns
    count = len(chains)
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int PATTERN_BITS = {PATTERN_BITS};")
    lines.append(f"  int index [CHAINS] = '{{{', '.join(str(chain) for chain in chains)}}};")
    lines.append(f"  int length [CHAINS] = '{{{', '.join(str(results[chain][0] or 0) for chain in chains)}}};")
    lines.append(f"  logic invert [CHAINS] = '{{{', '.join(str(results[chain][1] or 0) for chain in chains)}}};")
    for position, chain in enumerate(chains):
        bits = "".join(str(pattern_bit(chain, bit)) for bit in reversed(range(PATTERN_BITS)))
        lines.append(f"  localparam logic [PATTERN_BITS-1:0] PATTERN_{position} = {PATTERN_BITS}'b{bits};")
    lines.append("  logic [PATTERN_BITS-1:0] pattern [CHAINS] = '{"
                 + ", ".join(f"PATTERN_{position}" for position in range(count)) + "};")
    lines.append("")
    lines += forcing(forced)
    lines.append(BENCH_BODY)
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Bit b is driven before edge b + 1, the first bit at time 0 and the others
# at falling edges. A chain of N flops shows bit b at its output after edge
# b + N, and that value is read at the next falling edge.
BENCH_BODY = """  int edges = 0;
  int faults [CHAINS];
  int compared [CHAINS];

  initial begin
    for (int c = 0; c < CHAINS; c++) scan_in[index[c]] = pattern[c][0];
  end

  always @(posedge scan_clock) edges <= edges + 1;

  always @(negedge scan_clock) begin
    for (int c = 0; c < CHAINS; c++) begin
      int bit_index;
      logic expected;
      bit_index = edges - length[c];
      if (length[c] > 0 && bit_index >= 0 && bit_index < PATTERN_BITS) begin
        expected = pattern[c][bit_index] ^ invert[c];
        compared[c]++;
        if (scan_out[index[c]] !== expected) begin
          faults[c]++;
          if (faults[c] <= 3) begin
            $error("scan-shift: chain %0d bit %0d is %b, expected %b", index[c], bit_index,
                   scan_out[index[c]], expected);
          end
        end
      end
      scan_in[index[c]] <= (edges < PATTERN_BITS) ? pattern[c][edges] : 1'b0;
    end
    if (edges == CYCLES) begin
      int failed;
      failed = 0;
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] == 0 || faults[c] != 0 || compared[c] != PATTERN_BITS) begin
          failed++;
          $display("scan-shift: chain %0d FAIL, length %0d, %0d of %0d bits wrong", index[c],
                   length[c], faults[c], compared[c]);
        end else begin
          $display("scan-shift: chain %0d pass, length %0d, inverts %0d, %0d bits", index[c],
                   length[c], invert[c], compared[c]);
        end
      end
      if (!forced_held()) $error("scan-shift: a forced pin does not read X at the end of the shift");
      if (failed == 0 && forced_held()) $display("SCAN-SHIFT PASS: %0d chains", CHAINS);
      else begin
        if (failed != 0) $error("scan-shift: %0d of %0d chains failed", failed, CHAINS);
        $display("SCAN-SHIFT FAIL");
      end
      $finish;
    end
  end
"""


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="the level, then its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", help="chains report of the stitch stage")
    parser.add_argument("--clock", nargs="+", required=True, help="ports driven by the scan clock")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--chains", help="FIRST-LAST, the chains of this level alone")
    parser.add_argument("--force-x", nargs="+", action="extend", default=[], metavar="PATTERN",
                        help="flops whose D is forced to X through the shift")
    parser.add_argument("--force-x-si", nargs="+", action="extend", default=[], metavar="PATTERN",
                        help="flops whose SI is forced to X, to see the check fail")
    parser.add_argument("--off-chain", nargs="+", action="extend", default=[], metavar="PATTERN",
                        help="flops of the level that must lie on no chain, such as spare flops")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    modules = read_netlists(args.netlist)
    if args.top not in modules:
        sys.exit(f"scan-shift: no module {args.top} in {args.netlist[0]}")
    ports, instances, _ = modules[args.top]
    scan_in = [port for port in ports if port[1] == "scan_in"]
    if not scan_in:
        sys.exit("scan-shift: no scan_in port")
    _, _, high, low, _ = scan_in[0]
    chains = list(range(low, high + 1))
    if args.chains:
        first, last = [int(value) for value in args.chains.split("-")]
        chains = list(range(first, last + 1))
    holds = dict(item.split("=") for item in args.hold)

    results, on_chains = trace_chains(args.top, modules, chains)
    failed = 0
    for chain in chains:
        length, inverts, fault = results[chain]
        if fault:
            print(f"scan-shift: {fault}")
            failed += 1
        else:
            print(f"scan-shift: chain {chain} traced, {length} flops, inverts {inverts}")

    flops = {name for name, (cell, _) in instances.items() if is_flop(cell)}
    reached = {name for name in on_chains if isinstance(name, str)}
    off_chain = {name for name in flops if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.off_chain)}
    for pattern in args.off_chain:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in flops):
            print(f"scan-shift: no flop of {args.top} matches the off-chain pattern {pattern}")
            failed += 1
    print(f"scan-shift: {len(reached)} of {len(flops - off_chain)} scan flops of {args.top} on the traced chains")
    if reached != flops - off_chain:
        failed += 1
    if off_chain:
        stray = sorted(reached & off_chain)
        print(f"scan-shift: {len(off_chain)} flops kept off the chains, {len(stray)} of them on one")
        if stray:
            print(f"scan-shift: on a chain though kept off: {' '.join(stray[:5])}")
            failed += 1

    # The report of a level lists its own chains, not those of its blocks.
    if args.report:
        counts = read_report(args.report)
        if not set(counts) & set(chains):
            print(f"scan-shift: report {args.report} lists none of the chains")
            failed += 1
        for chain in sorted(set(counts) & set(chains)):
            length = results[chain][0]
            if counts[chain] != length:
                print(f"scan-shift: chain {chain} traced with {length} flops, "
                      f"report {args.report} gives {counts[chain]}")
                failed += 1

    # Every matching flop of the level and its blocks, by instance path
    forced = set()
    if args.force_x or args.force_x_si:
        paths = list(flop_paths(args.top, modules))
        for patterns, pin in ((args.force_x, "D"), (args.force_x_si, "SI")):
            matched, empty = match_flops(patterns, paths, pin)
            forced |= matched
            failed += empty
        print(f"scan-shift: X forced on {len(forced)} pins of {len(paths)} scan flops")

    write_bench(args.output, args.top, ports, set(args.clock), holds, results, forced)
    print(f"scan-shift: bench {args.output}, {len(chains)} chains, {failed} faults")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
