#!/usr/bin/env python3
# ============================================================================
# liberty_models.py
# Zero-delay cell models from Liberty functions
# ============================================================================

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------


def block_end(text, start):
    """Index just past the brace that closes the block opened at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def children(body, kind):
    """Groups of one kind directly inside body, as (argument, text) pairs."""
    found = []
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    position = 0
    while True:
        match = pattern.search(body, position)
        if not match:
            return found
        end = block_end(body, match.end() - 1)
        found.append((match.group(1).strip().strip('"'), body[match.end():end - 1]))
        position = end


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";\n]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = text[match.end():block_end(text, match.end() - 1) - 1]
    return cells


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def tokens(function):
    found = []
    position = 0
    function = function.strip()
    while position < len(function):
        match = TOKEN.match(function, position)
        if not match:
            raise ValueError(f"cannot read function {function!r}")
        found.append(match.group(1))
        position = match.end()
    return found


def to_verilog(function):
    """Liberty function to a Verilog expression, with ! above * above ^ above +."""
    items = tokens(function)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = sum_of()
            if take() != ")":
                raise ValueError(f"unbalanced function {function!r}")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        else:
            value = token
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms) if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def sum_of():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    result = sum_of()
    if position != len(items):
        raise ValueError(f"cannot read function {function!r}")
    return result


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------


def model(name, body):
    pins = children(body, "pin")
    inputs = [pin for pin, text in pins if attribute(text, "direction") == "input"]
    outputs = [(pin, text) for pin, text in pins if attribute(text, "direction") == "output"]
    lines = [f"module {name} ({', '.join(inputs + [pin for pin, _ in outputs])});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin, _ in outputs]

    flops = children(body, "ff")
    if len(flops) > 1:
        raise ValueError(f"{name}: more than one ff group")
    for variables, text in flops:
        state, complement = [word.strip() for word in variables.split(",")]
        clock = to_verilog(attribute(text, "clocked_on"))
        following = to_verilog(attribute(text, "next_state"))
        clear = attribute(text, "clear")
        preset = attribute(text, "preset")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {complement} = ~{state};")
        lines.append(f"  wire clock_event = {clock};")
        if clear or preset:
            both = {"L": "1'b0", "H": "1'b1"}.get(attribute(text, "clear_preset_var1"), "1'bx")
            lines.append(f"  wire clear_event = {to_verilog(clear or '0')};")
            lines.append(f"  wire preset_event = {to_verilog(preset or '0')};")
            lines.append("  always @(posedge clock_event or posedge clear_event or posedge preset_event)")
            lines.append(f"    if (clear_event && preset_event) {state} <= {both};")
            lines.append(f"    else if (clear_event) {state} <= 1'b0;")
            lines.append(f"    else if (preset_event) {state} <= 1'b1;")
            lines.append(f"    else {state} <= {following};")
        else:
            lines.append(f"  always @(posedge clock_event) {state} <= {following};")

    if attribute(body, "clock_gating_integrated_cell") == "latch_posedge_precontrol":
        enable = [pin for pin, text in pins if attribute(text, "clock_gate_enable_pin") == "true"]
        test = [pin for pin, text in pins if attribute(text, "clock_gate_test_pin") == "true"]
        clock = [pin for pin, text in pins if attribute(text, "clock_gate_clock_pin") == "true"]
        latched = " | ".join(enable + test)
        lines.append("  reg IQ;")
        lines.append(f"  always @* if (!{clock[0]}) IQ <= {latched};")
    elif children(body, "statetable") or children(body, "latch"):
        raise ValueError(f"{name}: state table or latch not modelled")

    for pin, text in outputs:
        function = attribute(text, "function") or attribute(text, "state_function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Netlist cells
# ----------------------------------------------------------------------------


def used_cells(paths):
    """Cell names instantiated in the netlists, and those with no pins."""
    used = set()
    connected = set()
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.?)", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in instance.finditer(text):
            if match.group(1) in keywords:
                continue
            used.add(match.group(1))
            if match.group(3) != ")":
                connected.add(match.group(1))
    return used, connected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="modules defined elsewhere")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    used, connected = used_cells(args.netlist)
    modules = set()
    for path in args.netlist:
        with open(path) as handle:
            modules |= set(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", handle.read(), re.M))
    wanted = used - modules - set(args.skip)
    cells = read_cells(args.lib, wanted)

    # Fill and tap cells have no Liberty view and no pins.
    missing = sorted(wanted - set(cells) - (used - connected))
    if missing:
        sys.exit(f"liberty_models: no Liberty cell for {' '.join(missing)}")

    text = ["// Generated by tests/reset_x/liberty_models.py", "`timescale 1ns/1ps", ""]
    for name in sorted(wanted):
        text.append(model(name, cells[name]) if name in cells else f"module {name} ();\nendmodule")
        text.append("")
    with open(args.output, "w") as handle:
        handle.write("\n".join(text))
    print(f"liberty_models: {len(wanted)} cells, {len(cells)} from Liberty, to {args.output}")


if __name__ == "__main__":
    main()
