#!/usr/bin/env python3
# ============================================================================
# tag_patch.py
# Netlist patch of the service tag decode
# ============================================================================
"""Find the tag decode in a routed netlist and write the patch for it.

The routed netlist and the patched synthesized netlist are simulated on the
same vectors. Bytes 12 and 13 of the decode's register take the tag values
and random ones, every other register, input and macro output random. In
the routed netlist the cut is each net that equals the customer tag match
(or its complement) and is not driven by a buffer or inverter of another
such net. In the patched netlist the new decode is a net equal to the
customer or service tag match, and its fan-in cone back to the register
outputs is copied. The loads of every cut move to the copy, and gates that
then drive nothing are removed. The result is a Tcl file of database edits
and a report.
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 64
SEED = 20261226

# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------


def read_liberty(paths):
    """Output pin functions of every cell, and the cells with state."""
    functions = {}
    inputs = {}
    stateful = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                stateful.add(name)
            pins = {}
            ins = []
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    ins.append(pin.group(1))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction.group(1) == "output" and function:
                    pins[pin.group(1)] = function.group(1)
            functions[name] = pins
            inputs[name] = ins
    return functions, inputs, stateful


def block_at(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


COMPILED = {}


def compile_function(expression):
    """A Liberty function as a Python expression over uint64 arrays."""
    if expression in COMPILED:
        return COMPILED[expression]
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "ONES", text)
    text = re.sub(r"\b0\b", "ZEROS", text)
    if "'" in text:
        raise ValueError(f"postfix negation in {expression}")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)) - {"ONES", "ZEROS"})
    COMPILED[expression] = (compile(text.strip(), expression, "eval"), names)
    return COMPILED[expression]


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

IDENT = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def read_netlist(path):
    """Instances as name -> (master, {pin: net}), and the port names."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    ports = {"input": [], "output": []}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            else:
                continue
        head = re.match(r"(input|output|inout)\s+(\[\d+:\d+\]\s*)?(.*)$", statement, re.S)
        if head:
            bits = expand(head.group(2), head.group(3))
            ports.setdefault(head.group(1), []).extend(bits)
            continue
        if statement.startswith("assign"):
            raise ValueError(f"assign statement in {path}: {statement[:80]}")
        match = re.match(r"(\S+)\s+" + IDENT + r"\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed statement in {path}: {statement[:80]}")
        master, name, body = match.group(1), match.group(2), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", body):
            if pin.group(2) is not None:
                pins[pin.group(1)] = pin.group(2).strip()
        instances[clean(name)] = (master, {p: clean(n) for p, n in pins.items()})
    return instances, ports


def expand(bus, names):
    result = []
    for name in [n.strip() for n in names.split(",") if n.strip()]:
        name = clean(name)
        if bus:
            high, low = [int(v) for v in re.findall(r"\d+", bus)]
            step = 1 if high >= low else -1
            result.extend(f"{name}[{bit}]" for bit in range(low, high + step, step))
        else:
            result.append(name)
    return result


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------


class Netlist:
    def __init__(self, path, functions, inputs, stateful):
        self.instances, self.ports = read_netlist(path)
        self.functions = functions
        self.cell_inputs = inputs
        self.stateful = stateful
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            outs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outs or (master in stateful and pin in ("Q", "QN")):
                    self.driver[net] = (name, pin)
                elif master in functions:
                    self.loads[net].append((name, pin))
            if master not in functions:
                # Macros and hardened blocks: pins other than known inputs
                # are taken as outputs only when nothing else drives them.
                for pin, net in pins.items():
                    self.loads[net].append((name, pin))

    def combinational(self, name):
        master = self.instances[name][0]
        return master in self.functions and master not in self.stateful \
            and bool(self.functions[master])

    def order(self):
        """Combinational instances in topological order."""
        pending = {}
        users = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if not self.combinational(name):
                continue
            count = 0
            for pin in self.cell_inputs[master]:
                net = pins.get(pin)
                source = self.driver.get(net)
                if source and self.combinational(source[0]):
                    count += 1
                    users[source[0]].append(name)
            pending[name] = count
        ready = [n for n, c in pending.items() if c == 0]
        result = []
        while ready:
            name = ready.pop()
            result.append(name)
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(result) != len(pending):
            raise ValueError("combinational loop in netlist")
        return result

    def simulate(self, fixed, rng):
        """Net values, with fixed register outputs and the rest random."""
        values = dict(fixed)
        ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
        zeros = np.zeros(WORDS, dtype=np.uint64)

        def value(net):
            if net in values:
                return values[net]
            if net in ("1'b1", "1'h1"):
                return ones
            if net in ("1'b0", "1'h0"):
                return zeros
            values[net] = rng.integers(0, 2**64, WORDS, dtype=np.uint64)
            return values[net]

        for name in self.order():
            master, pins = self.instances[name]
            for pin, expression in self.functions[master].items():
                code, names = compile_function(expression)
                scope = {n: value(pins[n]) for n in names}
                scope["ONES"], scope["ZEROS"] = ones, zeros
                out = pins.get(pin)
                if out is not None:
                    values[out] = eval(code, {}, scope)
        return values, value


def register_output(netlist, register, bit):
    """Net of the QN pin of one bit of a register, and its polarity."""
    pattern = re.compile(re.escape(f"{register}[{bit}]") + r"\$_\w+$")
    found = [n for n in netlist.instances if pattern.match(n)]
    if len(found) != 1:
        raise ValueError(f"register {register}[{bit}]: {len(found)} flops")
    master, pins = netlist.instances[found[0]]
    if "QN" in pins:
        return found[0], pins["QN"], True
    return found[0], pins["Q"], False


def byte_vectors(rng):
    """Bytes 12 and 13 per vector. Half the vectors take each byte from the
    tag values or at random. The other half take a whole tag (0x8100,
    0x88A8 or 0x88B5), in half of them with one of its 16 bits flipped, so
    that a net matching 15 of the 16 bits is told apart from the match."""
    picks = np.array([0x81, 0x00, 0x88, 0xA8, 0xB5], dtype=np.int64)
    count = WORDS * 64
    lanes = []
    for _ in range(2):
        choice = rng.integers(0, 6, count)
        byte = rng.integers(0, 256, count)
        lanes.append(np.where(choice < 5, picks[np.minimum(choice, 4)], byte))
    tags = np.array([0x0081, 0xA888, 0xB588], dtype=np.int64)
    word = tags[rng.integers(0, 3, count)]
    flip = np.where(rng.integers(0, 2, count) == 1, 1 << rng.integers(0, 16, count), 0)
    word = word ^ flip
    whole = rng.integers(0, 2, count) == 1
    lanes[0] = np.where(whole, word & 0xFF, lanes[0])
    lanes[1] = np.where(whole, word >> 8, lanes[1])
    return lanes


def pack(bits):
    """A boolean lane of WORDS * 64 vectors as uint64 words."""
    words = np.zeros(WORDS, dtype=np.uint64)
    for index in range(64):
        words |= bits[index::64].astype(np.uint64) << np.uint64(index)
    return words


def stimulus(netlist, register, base_bit, lanes):
    fixed = {}
    flops = []
    for byte_index, lane in enumerate(lanes):
        for bit in range(8):
            flop, net, inverted = register_output(netlist, register, base_bit + 8 * byte_index + bit)
            bits = ((lane >> bit) & 1).astype(bool)
            fixed[net] = pack(~bits if inverted else bits)
            flops.append((flop, net))
    return fixed, flops


def matches(values, reference):
    ones = np.uint64(0xFFFFFFFFFFFFFFFF)
    found = {}
    inverse = reference ^ ones
    for net, word in values.items():
        if np.array_equal(word, reference):
            found[net] = False
        elif np.array_equal(word, inverse):
            found[net] = True
    return found


def is_buffer(master):
    return master.startswith(("BUF", "INV", "HB"))


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------


def cone(netlist, net, leaves):
    """Combinational cells from the register outputs up to net."""
    cells = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in leaves or current in seen:
            continue
        seen.add(current)
        source = netlist.driver.get(current)
        if source is None or not netlist.combinational(source[0]):
            raise ValueError(f"cone of {net} reaches {current}, outside the decode register")
        name = source[0]
        if name not in cells:
            cells.append(name)
        master, pins = netlist.instances[name]
        for pin in netlist.cell_inputs[master]:
            stack.append(pins[pin])
    return cells


def dead_after(netlist, cuts):
    """Cells of the cuts' fan-in cones that drive nothing once the cuts
    lose their loads."""
    candidates = set()
    stack = list(cuts)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None or not netlist.combinational(source[0]):
            continue
        candidates.add(source[0])
        master, pins = netlist.instances[source[0]]
        stack.extend(pins[pin] for pin in netlist.cell_inputs[master])
    outputs = set(netlist.ports.get("output", []))
    removed = set()
    changed = True
    while changed:
        changed = False
        for name in sorted(candidates - removed):
            master, pins = netlist.instances[name]
            outs = [pins[p] for p in netlist.functions[master] if p in pins]
            live = [o for o in outs
                    if o in outputs or (o not in cuts and
                                        any(load[0] not in removed for load in netlist.loads.get(o, [])))]
            if not live:
                removed.add(name)
                changed = True
    return sorted(removed)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--register", required=True)
    parser.add_argument("--base-bit", type=int, default=96)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions, inputs, stateful = read_liberty(args.liberty)
    rng = np.random.default_rng(SEED)
    lanes = byte_vectors(rng)
    byte12, byte13 = lanes
    customer = pack((byte12 == 0x81) & (byte13 == 0x00))
    service = pack((byte12 == 0x88) & (byte13 == 0xA8))
    either = customer | service
    report = []

    # Cuts in the routed netlist
    routed = Netlist(args.routed, functions, inputs, stateful)
    fixed, routed_flops = stimulus(routed, args.register, args.base_bit, lanes)
    values, _ = routed.simulate(fixed, np.random.default_rng(SEED + 1))
    old = matches(values, customer)
    cuts = {}
    for net, inverted in old.items():
        source = routed.driver.get(net)
        if source is None:
            continue
        master, pins = routed.instances[source[0]]
        upstream = [pins[p] for p in inputs[master]]
        if is_buffer(master) and all(u in old for u in upstream):
            continue
        cuts[net] = inverted
    if not cuts:
        sys.exit("no net of the routed netlist carries the customer tag match")
    if any(routed.combinational(routed.driver[n][0]) is False for n in cuts):
        sys.exit("a cut is driven by a register or macro")
    report.append(f"routed nets equal to the customer tag match: {len(old)}")
    for net, inverted in sorted(cuts.items()):
        driver = routed.driver[net][0]
        report.append(f"cut {net} driven by {driver} ({routed.instances[driver][0]}), "
                      f"{'complement' if inverted else 'true'}, {len(routed.loads[net])} loads")

    # New decode in the patched netlist
    patched = Netlist(args.patched, functions, inputs, stateful)
    fixed_new, patched_flops = stimulus(patched, args.register, args.base_bit, lanes)
    values_new, _ = patched.simulate(fixed_new, np.random.default_rng(SEED + 2))
    new = matches(values_new, either)
    leaves = {net for _, net in patched_flops}
    candidates = []
    for net, inverted in new.items():
        try:
            cells = cone(patched, net, leaves)
        except ValueError:
            continue
        candidates.append((len(cells), net, inverted, cells))
    if not candidates:
        sys.exit("no net of the patched netlist carries the new tag match")
    candidates.sort()
    size, new_net, new_inverted, new_cells = candidates[0]
    report.append(f"patched nets equal to the new tag match: {len(new)}; "
                  f"copied {new_net} ({'complement' if new_inverted else 'true'}), {size} cells")

    # Register outputs of the patched netlist, in the routed one
    leaf_map = {}
    for (flop_new, net_new), (flop_old, net_old) in zip(patched_flops, routed_flops):
        if flop_new != flop_old:
            sys.exit(f"register order differs: {flop_new} against {flop_old}")
        leaf_map[net_new] = net_old

    # Dead gates once the cuts lose their loads
    removed = dead_after(routed, set(cuts))

    lines = ["# Generated by flow/eco/tag_patch.py; do not edit",
             f"# routed {args.routed}", f"# patched {args.patched}"]
    net_names = {}
    for net in new_cells_nets(patched, new_cells):
        if net in leaf_map:
            net_names[net] = leaf_map[net]
        else:
            net_names[net] = f"{args.prefix}_net_{len(net_names)}"
    lines.append(f"set eco_new_nets [list {' '.join(tcl_word(v) for k, v in net_names.items() if k not in leaf_map)}]")
    for index, name in enumerate(new_cells):
        master, pins = patched.instances[name]
        inst = f"{args.prefix}_cell_{index}"
        lines.append(f"eco_add_cell {inst} {master} [list "
                     + " ".join(f"{pin} {tcl_word(net_names[net])}" for pin, net in sorted(pins.items()))
                     + "]")
    need_inverter = False
    for net, inverted in sorted(cuts.items()):
        source = net_names[new_net]
        if inverted != new_inverted:
            need_inverter = True
            source = f"{args.prefix}_net_inv"
        for load, pin in sorted(routed.loads[net]):
            lines.append(f"eco_move_load {tcl_word(load)} {pin} {tcl_word(net)} {tcl_word(source)}")
    if need_inverter:
        lines.insert(4, f"eco_add_cell {args.prefix}_cell_inv INVx1_ASAP7_75t_R "
                        f"[list A {tcl_word(net_names[new_net])} Y {args.prefix}_net_inv]")
        lines.insert(3, f"lappend eco_new_nets {args.prefix}_net_inv")
    for name in removed:
        lines.append(f"eco_remove_cell {tcl_word(name)}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    report.append(f"cells added: {len(new_cells) + (1 if need_inverter else 0)}")
    report.append(f"cells removed: {len(removed)} ({', '.join(removed)})")
    report.append(f"loads moved: {sum(len(routed.loads[n]) for n in cuts)}")
    with open(args.report, "w") as handle:
        handle.write("# Generated by flow/eco/tag_patch.py\n" + "\n".join(report) + "\n")
    print("\n".join(report))


def new_cells_nets(netlist, cells):
    nets = []
    for name in cells:
        for pin, net in sorted(netlist.instances[name][1].items()):
            if net not in nets:
                nets.append(net)
    return nets


def tcl_word(text):
    return "{" + text + "}"


if __name__ == "__main__":
    main()
