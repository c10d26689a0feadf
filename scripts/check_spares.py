#!/usr/bin/env python3
# ============================================================================
# check_spares.py
# Spare cell clusters of a level against the plan
# ============================================================================

# Run as: python3 scripts/check_spares.py --level LEVEL --def DEF
#   --base-def START_DEF --lef LEF... --settings SETTINGS --halo UM
#   --report REPORT [--clusters COUNT]
# Exits with status 1 when an item fails or an input can't be read.

import argparse
import re
import subprocess
import sys
import time

PLAN_VALUES = ["spare_kinds", "spare_tie_master", "spare_prefix", "spare_radius",
               "spare_clock_pin", "spare_clusters", "spare_reach_clusters",
               "spare_reach_skip"]
SKIPPED_MASTERS = ("FILLER", "TAPCELL", "DECAP")
FLOP_MASTERS = re.compile(r"^(SDFH|DFFH)")
LEAF_DRIVERS = re.compile(r"^(BUF|INV|ICG)")
CLOCK_GATES = re.compile(r"^ICG")
TREE_DEPTH = 64
ROTATED = {"E", "W", "FE", "FW"}
MAX_LISTED = 8

TCL_PLAN = """set design LEVEL
if {[catch {source {SETTINGS}} message]} {
  puts stderr $message
  exit 1
}
foreach name {NAMES} {
  if {[info exists $name]} {
    puts "value $name"
    foreach item [set $name] {
      puts "item $name $item"
    }
  }
}
"""


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def listed(items, count=MAX_LISTED):
    items = list(items)
    text = ", ".join(items[:count])
    return text + (f" and {len(items) - count} more" if len(items) > count else "")


def table(header, rows):
    text = [[str(item) for item in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    numeric = [all(re.fullmatch(r"[-+\d.]*", row[column]) for row in text[1:]) for column in range(len(header))]
    lines = []
    for row in text[:1] + [["-" * width for width in widths]] + text[1:]:
        lines.append("  ".join(item.rjust(width) if right else item.ljust(width)
                               for item, width, right in zip(row, widths, numeric)).rstrip())
    return lines


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def read_plan(settings, level, clusters_override):
    if not re.fullmatch(r"\w+", level) or re.search(r"[{}\\\s]", settings):
        fail(f"level {level!r} or settings path {settings!r} can't be passed to tclsh")
    script = TCL_PLAN.replace("LEVEL", level).replace("SETTINGS", settings).replace("NAMES", " ".join(PLAN_VALUES))
    try:
        run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"tclsh could not read {settings}: {error}")
    if run.returncode != 0:
        fail(f"tclsh could not source {settings}: {run.stderr.strip() or f'status {run.returncode}'}")

    values = {}
    for line in run.stdout.splitlines():
        words = line.split(" ", 2)
        if words[0] == "value" and len(words) == 2:
            values[words[1]] = []
        elif words[0] == "item" and len(words) == 3 and words[1] in values:
            values[words[1]].append(words[2])
        else:
            fail(f"unexpected line from tclsh: {line!r}")

    notes = []
    missing = [name for name in PLAN_VALUES if name not in values and name not in ("spare_clusters", "spare_reach_skip")]
    if missing:
        fail(f"the settings give no {', '.join(missing)} for {level}")

    def word(name):
        if len(values[name]) != 1:
            fail(f"{name} must be one word, the settings give {values[name]}")
        return values[name][0]

    def number(name):
        try:
            value = float(word(name))
        except ValueError:
            value = 0.0
        if value <= 0:
            fail(f"{name} must be a positive number, the settings give {values[name]}")
        return value

    kinds = []
    items = values["spare_kinds"]
    if not items or len(items) % 3:
        fail(f"spare_kinds must hold kind, master and count triples, the settings give {len(items)} words")
    for at in range(0, len(items), 3):
        kind, master, count = items[at:at + 3]
        if not count.isdigit() or int(count) < 1 or not re.fullmatch(r"\w+", kind):
            fail(f"spare_kinds entry {kind} {master} {count} is not a kind, master and count")
        kinds.append((kind, master, int(count)))
    if len({kind for kind, _, _ in kinds}) != len(kinds):
        fail("spare_kinds names a kind twice")

    # A count of zero stands in the settings until the level's run sets it,
    # so only then does the command line's count apply.
    planned = values.get("spare_clusters", [])
    settings_count = int(planned[0]) if len(planned) == 1 and planned[0].isdigit() else 0
    if settings_count > 0:
        clusters = settings_count
        if clusters_override is not None:
            notes.append(f"--clusters {clusters_override} ignored, the settings give {clusters}")
    elif clusters_override is not None and clusters_override > 0:
        clusters = clusters_override
        notes.append(f"cluster count {clusters} from --clusters, the settings give "
                     f"{' '.join(planned) if planned else 'none'} for {level}")
    else:
        fail(f"the settings give no cluster count for {level} "
             f"(spare_clusters {' '.join(planned) if planned else 'unset'}) and --clusters is not given")

    reach_clusters = word("spare_reach_clusters")
    if not reach_clusters.isdigit() or int(reach_clusters) > clusters:
        fail(f"spare_reach_clusters must be a count up to {clusters}, the settings give {reach_clusters}")
    reach_skip = values.get("spare_reach_skip", [])
    unknown = [kind for kind in reach_skip if kind not in {kind for kind, _, _ in kinds}]
    if unknown:
        fail(f"spare_reach_skip names kinds that spare_kinds lacks: {' '.join(unknown)}")

    plan = {
        "reach_clusters": int(reach_clusters),
        "reach_skip": set(reach_skip),
        "kinds": kinds,
        "tie_master": word("spare_tie_master"),
        "prefix": word("spare_prefix"),
        "radius": number("spare_radius"),
        "clock_pin": word("spare_clock_pin"),
        "clusters": clusters,
    }
    return plan, notes


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Master:
    __slots__ = ("name", "kind", "width", "height", "pins")

    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}

    def standard(self):
        return self.kind[0] == "CORE"

    def signal_pins(self, direction):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            fail(f"can't read LEF {path}: {error.strerror}")
        found = 0
        macro = None
        pin = None
        skipping = None
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#", 1)[0].replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if skipping:
                    if key == "END" and words[1:2] == [skipping]:
                        skipping = None
                    continue
                if macro is None:
                    if key == "PROPERTYDEFINITIONS":
                        skipping = key
                    elif key == "MACRO" and len(words) == 2:
                        macro = Master(unescape(words[1]))
                    continue
                if pin is not None:
                    if key == "END" and len(words) == 2 and unescape(words[1]) == pin:
                        pin = None
                    elif key in ("DIRECTION", "USE") and len(words) >= 2:
                        direction, use = macro.pins[pin]
                        macro.pins[pin] = (words[1], use) if key == "DIRECTION" else (direction, words[1])
                    continue
                if key == "PIN" and len(words) == 2:
                    pin = unescape(words[1])
                    macro.pins[pin] = (None, "SIGNAL")
                elif key == "CLASS":
                    macro.kind = [word for word in words[1:] if word != ";"]
                elif key == "SIZE":
                    try:
                        macro.width, macro.height = float(words[1]), float(words[3])
                    except (IndexError, ValueError):
                        fail(f"{path}:{number}: unparsed SIZE of {macro.name}")
                elif key == "END" and len(words) == 2 and unescape(words[1]) == macro.name:
                    if not macro.kind or macro.width is None:
                        fail(f"{path}: MACRO {macro.name} lacks its CLASS or SIZE")
                    if any(direction is None for direction, _ in macro.pins.values()):
                        fail(f"{path}: a pin of {macro.name} has no DIRECTION")
                    masters[macro.name] = macro
                    macro = None
                    found += 1
        if macro is not None:
            fail(f"{path}: MACRO {macro.name} has no END")
        if not found:
            fail(f"{path}: no MACRO")
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.dbu = None
        self.cells = {}
        self.nets = {}
        self.terminals = {}
        self.masters_seen = set()
        self.skipped = 0


def placement(words, path, number):
    for at in range(3, len(words) - 1):
        if words[at] == "+" and words[at + 1] in ("PLACED", "FIXED", "COVER", "UNPLACED"):
            status = words[at + 1]
            if status == "UNPLACED":
                return status, None, None, None
            try:
                if words[at + 2] != "(" or words[at + 5] != ")":
                    raise ValueError
                return status, int(words[at + 3]), int(words[at + 4]), words[at + 6]
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed placement")
    return None, None, None, None


def read_def(path, prefix, full):
    """Components, and with full also the units and nets, streamed."""
    design = Design()
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        fail(f"can't read DEF {path}: {error.strerror}")
    section = None
    declared = {}
    counted = {"COMPONENTS": 0, "NETS": 0}
    closed = set()
    statement = []
    start = 0
    collecting = False
    connections = None
    with handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                if line.startswith("COMPONENTS ") or (full and line.startswith("NETS ")):
                    words = line.split()
                    section = words[0]
                    try:
                        declared[section] = int(words[1])
                    except (IndexError, ValueError):
                        fail(f"{path}:{number}: unparsed {section} header")
                elif full and line.startswith("UNITS "):
                    words = line.split()
                    try:
                        design.dbu = int(words[3])
                    except (IndexError, ValueError):
                        fail(f"{path}:{number}: unparsed UNITS")
                continue

            if section == "COMPONENTS":
                words = line.split()
                if not words:
                    continue
                if words[0] == "END":
                    if words[1:] != ["COMPONENTS"] or statement:
                        fail(f"{path}:{number}: COMPONENTS ends inside a statement")
                    closed.add(section)
                    section = None
                    if not full:
                        break
                    continue
                if not statement:
                    start = number
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                words, statement = statement, []
                if words[0] != "-" or len(words) < 4:
                    fail(f"{path}:{start}: unparsed component")
                counted[section] += 1
                name = unescape(words[1])
                master = words[2]
                design.masters_seen.add(master)
                if not full:
                    if name.startswith(prefix):
                        design.cells[name] = (master, None, None, None, None)
                    continue
                if master.startswith(SKIPPED_MASTERS):
                    design.skipped += 1
                    continue
                design.cells[name] = (master,) + placement(words, path, start)
                continue

            # NETS: only the connections are kept, routes are passed over
            stripped = line.lstrip()
            if stripped.startswith("- "):
                words = stripped.split()
                name = unescape(words[1])
                connections = []
                design.nets[name] = connections
                counted[section] += 1
                collecting = True
                words = words[2:]
            elif collecting and stripped.startswith("("):
                words = stripped.split()
            elif stripped.startswith("END NETS"):
                closed.add(section)
                section = None
                continue
            else:
                continue
            at = 0
            while at < len(words):
                word = words[at]
                if word == "(":
                    end = words.index(")", at) if ")" in words[at:] else -1
                    if end < at + 3:
                        fail(f"{path}:{number}: unparsed connection of net {name}")
                    connections.append((unescape(words[at + 1]), unescape(words[at + 2])))
                    at = end + 1
                elif word in ("+", ";"):
                    collecting = False
                    break
                else:
                    fail(f"{path}:{number}: unparsed connection {word!r} of net {name}")

    wanted = ["COMPONENTS", "NETS"] if full else ["COMPONENTS"]
    for section_name in wanted:
        if section_name not in declared:
            fail(f"{path}: no {section_name} section")
        if section_name not in closed:
            fail(f"{path}: {section_name} has no END")
        if counted[section_name] != declared[section_name]:
            fail(f"{path}: {section_name} declares {declared[section_name]}, holds {counted[section_name]}")
    if full and not design.dbu:
        fail(f"{path}: no UNITS DISTANCE MICRONS")

    if full:
        for net, pins in design.nets.items():
            for inst, pin in pins:
                if inst != "PIN":
                    design.terminals.setdefault(inst, {})[pin] = net
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def box(cell, masters, dbu):
    master, status, x, y, orient = cell
    width = round(masters[master].width * dbu)
    height = round(masters[master].height * dbu)
    if orient in ROTATED:
        width, height = height, width
    return x, y, x + width, y + height


# Centres are kept at twice their value, so that they stay whole numbers
def centre(cell, masters, dbu):
    x0, y0, x1, y1 = box(cell, masters, dbu)
    return x0 + x1, y0 + y1


def nearest_table(points, bounds, step):
    """For each bucket of the area, the points that can be nearest to somewhere in it."""
    x_min, y_min, x_max, y_max = bounds
    columns = (x_max - x_min) // step + 1
    rows = (y_max - y_min) // step + 1
    buckets = {}
    for column in range(columns):
        x0 = x_min + column * step
        x1 = x0 + step
        for row in range(rows):
            y0 = y_min + row * step
            y1 = y0 + step
            far = min(max(abs(px - x0), abs(px - x1)) + max(abs(py - y0), abs(py - y1)) for px, py, _ in points)
            buckets[column, row] = [point for point in points
                                    if max(x0 - point[0], 0, point[0] - x1) + max(y0 - point[1], 0, point[1] - y1)
                                    <= far]
    return buckets


# ----------------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------------

class Check:
    def __init__(self, plan, masters, design, base):
        self.plan = plan
        self.masters = masters
        self.design = design
        self.base = base
        self.dbu = design.dbu
        prefix = plan["prefix"] + "_"
        self.expected = {}
        first_reach = plan["clusters"] - plan["reach_clusters"]
        for index in range(plan["clusters"]):
            cluster = f"{prefix}{index:02d}"
            for kind, master, count in plan["kinds"]:
                if index >= first_reach and kind in plan["reach_skip"]:
                    continue
                for copy in range(count):
                    self.expected[f"{cluster}_{kind}{copy}"] = (cluster, kind, master)
            self.expected[f"{cluster}_tielo"] = (cluster, "tie", plan["tie_master"])
        self.found = {name: cell for name, cell in design.cells.items() if name.startswith(prefix)}
        self.present = {name: self.expected[name] for name, cell in self.found.items()
                        if name in self.expected and cell[0] == self.expected[name][2]}
        self.spares = {name: entry for name, entry in self.present.items() if entry[1] != "tie"}
        self.ties = {entry[0]: name for name, entry in self.present.items() if entry[1] == "tie"}
        clock_pin = plan["clock_pin"]
        self.flop_kinds = {kind for kind, master, _ in plan["kinds"]
                           if master in masters and clock_pin in masters[master].pins}

    def um(self, value):
        return value / self.dbu

    def pins_of(self, name):
        return self.design.terminals.get(name, {})

    def spare_inputs(self, name):
        _, kind, master = self.spares[name]
        inputs = self.masters[master].signal_pins("INPUT")
        if kind in self.flop_kinds:
            inputs = [pin for pin in inputs if pin != self.plan["clock_pin"]]
        return inputs

    def outputs(self, master):
        return [pin for pin, (direction, use) in self.masters[master].pins.items()
                if direction in ("OUTPUT", "INOUT") and use not in ("POWER", "GROUND")]

    # 1. Count and area
    def count_and_area(self):
        lines = []
        misses = []
        rows = []
        total_count = 0
        total_area = 0.0
        entries = [(kind, master, count) for kind, master, count in self.plan["kinds"]]
        entries.append(("tie", self.plan["tie_master"], 1))
        planned = {}
        for _, kind, _ in self.expected.values():
            planned[kind] = planned.get(kind, 0) + 1
        for kind, master, count in entries:
            if master not in self.masters:
                misses.append(f"master {master} of kind {kind} is in none of the LEFs")
                continue
            found = sum(1 for entry in self.present.values() if entry[1] == kind)
            wanted = planned.get(kind, 0)
            area = found * self.masters[master].width * self.masters[master].height
            rows.append([kind, master, found, wanted, f"{area:.4f}"])
            total_count += found
            total_area += area
            if found != wanted:
                misses.append(f"{kind}: {found} of {wanted} {master}")
        rows.append(["total", "", total_count, len(self.expected),
                     f"{total_area:.4f}"])
        lines += table(["kind", "master", "count", "plan", "area_um2"], rows)

        missing = sorted(set(self.expected) - set(self.found))
        extra = sorted(set(self.found) - set(self.expected))
        wrong = sorted(f"{name} ({self.found[name][0]})" for name in self.found
                       if name in self.expected and name not in self.present)
        reused = sorted(set(self.found) & set(self.base.cells))
        if missing:
            misses.append(f"{len(missing)} planned cells missing: {listed(missing)}")
        if extra:
            misses.append(f"{len(extra)} cells named {self.plan['prefix']}_* outside the plan: {listed(extra)}")
        if wrong:
            misses.append(f"{len(wrong)} cells of the wrong master: {listed(wrong)}")
        if reused:
            misses.append(f"{len(reused)} cells already in the start DEF: {listed(reused)}")
        summary = (f"{len(self.spares)} spares and {len(self.ties)} ties, {total_area:.3f} um2, for a plan of "
                   f"{self.plan['clusters']} clusters, {self.plan['reach_clusters']} of them for reach without "
                   f"{' '.join(sorted(self.plan['reach_skip'])) or 'any kind left out'}; {len(self.base.cells)} {self.plan['prefix']}_* cells "
                   f"in the start DEF")
        return summary, lines, misses

    # 2. Tie nets
    def tie_nets(self):
        misses = []
        tied = 0
        by_cluster = {}
        for name, (cluster, _, _) in self.spares.items():
            by_cluster.setdefault(cluster, []).append(name)
        for cluster in sorted(set(by_cluster) | set(self.ties)):
            net_name = f"{cluster}_low"
            tie = self.ties.get(cluster)
            wanted = set()
            for name in by_cluster.get(cluster, []):
                for pin in self.spare_inputs(name):
                    net = self.pins_of(name).get(pin)
                    if net != net_name:
                        misses.append(f"{name} {pin} on {net or 'no net'}, not {net_name}")
                    wanted.add((name, pin))
            if tie is None:
                misses.append(f"{cluster} has no tie cell")
                continue
            drivers = self.outputs(self.plan["tie_master"])
            if not drivers:
                misses.append(f"tie master {self.plan['tie_master']} has no output pin")
            for pin in drivers:
                if self.pins_of(tie).get(pin) != net_name:
                    misses.append(f"{tie} {pin} does not drive {net_name}")
                wanted.add((tie, pin))
            if net_name not in self.design.nets:
                misses.append(f"no net {net_name}")
                continue
            held = set(self.design.nets[net_name])
            others = sorted(f"{inst} {pin}" for inst, pin in held - wanted)
            if others:
                misses.append(f"{net_name} also holds {listed(others)}")
            tied += len(held & wanted) - len(drivers)
        summary = f"{tied} spare inputs on {len(self.ties)} tie nets"
        return summary, [], misses

    # 3. Open outputs
    def open_outputs(self):
        misses = []
        opened = 0
        alone = 0
        for name, (_, _, master) in sorted(self.spares.items()):
            for pin in self.outputs(master):
                net = self.pins_of(name).get(pin)
                if net is None:
                    opened += 1
                elif self.design.nets[net] == [(name, pin)]:
                    alone += 1
                else:
                    loads = [f"{inst} {other}" for inst, other in self.design.nets[net] if (inst, other) != (name, pin)]
                    misses.append(f"{name} {pin} on {net} with {listed(loads, 3)}")
        summary = f"{opened} spare outputs open, {alone} alone on a net, {len(misses)} loaded"
        return summary, [], misses

    # 4. Reach
    def reach(self):
        masters = self.masters
        dbu = self.dbu
        prefix = self.plan["prefix"] + "_"
        logic = []
        for name, cell in self.design.cells.items():
            master = masters[cell[0]]
            if master.standard() and not name.startswith(prefix) and cell[2] is not None:
                x, y = centre(cell, masters, dbu)
                logic.append((x, y, name))
        misses = []
        if not logic:
            misses.append("no logic cell with a place")
            return "no logic cells", [], misses

        points_by_kind = {}
        for name, (_, kind, _) in self.spares.items():
            cell = self.design.cells[name]
            if cell[2] is not None:
                x, y = centre(cell, masters, dbu)
                points_by_kind.setdefault(kind, []).append((x, y, name))
        everything = logic + [point for points in points_by_kind.values() for point in points]
        bounds = (min(point[0] for point in everything), min(point[1] for point in everything),
                  max(point[0] for point in everything), max(point[1] for point in everything))
        step = max(1, max(bounds[2] - bounds[0], bounds[3] - bounds[1]) // 32)

        limit = 2 * round(self.plan["radius"] * dbu)
        registers = [point for point in logic if FLOP_MASTERS.match(self.design.cells[point[2]][0])]
        rows = []
        for kind, _, _ in self.plan["kinds"]:
            points = points_by_kind.get(kind)
            if not points:
                misses.append(f"no placed spare of kind {kind}")
                continue
            buckets = nearest_table(points, bounds, step)
            worst = -1
            worst_at = None
            sources = registers if kind in self.flop_kinds else logic
            for x, y, name in sources:
                best = None
                for px, py, spare in buckets[(x - bounds[0]) // step, (y - bounds[1]) // step]:
                    distance = abs(px - x) + abs(py - y)
                    if best is None or distance < best[0]:
                        best = (distance, spare)
                if best[0] > worst:
                    worst = best[0]
                    worst_at = (name, x, y, best[1])
            name, x, y, spare = worst_at
            rows.append([kind, len(points), f"{self.um(worst) / 2:.2f}", name,
                         f"{self.um(x) / 2:.2f}", f"{self.um(y) / 2:.2f}", spare])
            if worst > limit:
                misses.append(f"{kind}: {name} lies {self.um(worst) / 2:.2f} um from {spare}")
        lines = table(["kind", "spares", "largest_um", "cell", "x_um", "y_um", "nearest"], rows)
        lines.append(f"A spare flop's reach is counted from the {len(registers)} flip-flops, every "
                     f"other kind's from all {len(logic)} logic cells.")
        largest = max((float(row[2]) for row in rows), default=0.0)
        summary = f"{len(logic)} logic cells, largest distance {largest:.2f} um, radius {self.plan['radius']:.2f} um"
        return summary, lines, misses

    # 5. Spare flops, clock leaves and scan
    def driver(self, net):
        found = []
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                continue
            master = self.masters[self.design.cells[inst][0]]
            if master.pins[pin][0] == "OUTPUT":
                found.append(inst)
        return found

    def clock_domain(self, net):
        """The net at the top of the clock's buffer chain, past clock gates,
        and the first clock gate on the way up (None where none stops it)."""
        if net in self.domains:
            return self.domains[net]
        gate = None
        current = net
        for _ in range(TREE_DEPTH):
            drivers = self.driver(current)
            if len(drivers) != 1:
                break
            master_name = self.design.cells[drivers[0]][0]
            if not LEAF_DRIVERS.match(master_name):
                break
            if gate is None and CLOCK_GATES.match(master_name):
                gate = drivers[0]
            master = self.masters[master_name]
            pins = self.pins_of(drivers[0])
            inputs = [pin for pin in master.signal_pins("INPUT")
                      if not CLOCK_GATES.match(master_name) or pin == self.plan["clock_pin"]]
            nets = [pins.get(pin) for pin in inputs if pins.get(pin)]
            if not nets:
                break
            current = nets[-1]
        self.domains[net] = (current, gate)
        return self.domains[net]

    def clock_leaf(self, net):
        """The leaf's driver, or a reason why the net is no leaf."""
        drivers = self.driver(net)
        if len(drivers) != 1:
            return None, f"{net} has {len(drivers)} drivers"
        leaf_driver = drivers[0]
        master = self.design.cells[leaf_driver][0]
        if not LEAF_DRIVERS.match(master):
            return None, f"{net} is driven by {leaf_driver} ({master})"
        for inst, pin in self.design.nets[net]:
            if inst == leaf_driver:
                continue
            if inst == "PIN":
                return None, f"{net} leaves through the port {pin}"
            if not FLOP_MASTERS.match(self.design.cells[inst][0]):
                return None, f"{net} clocks {inst} ({self.design.cells[inst][0]})"
        return leaf_driver, None

    def registers(self):
        """Centre and clock domain of every flip-flop of the start design."""
        clock_pin = self.plan["clock_pin"]
        prefix = self.plan["prefix"] + "_"
        found = []
        for name, cell in self.design.cells.items():
            if FLOP_MASTERS.match(cell[0]) and not name.startswith(prefix) and cell[2] is not None:
                net = self.pins_of(name).get(clock_pin)
                if net:
                    x, y = centre(cell, self.masters, self.dbu)
                    found.append((x, y, self.clock_domain(net)))
        return found

    # A spare flop takes the clock domain and gate that most registers
    # within the radius share, on a leaf whose nearest pin lies within the
    # radius.
    def flops(self):
        misses = []
        rows = []
        clock_pin = self.plan["clock_pin"]
        radius = 2 * round(self.plan["radius"] * self.dbu)
        self.domains = {}
        registers = self.registers()
        flops = sorted(name for name, entry in self.spares.items() if entry[1] in self.flop_kinds)
        farthest = 0
        gated = 0
        for name in flops:
            cluster, _, master = self.spares[name]
            pins = self.pins_of(name)
            net = pins.get(clock_pin)
            result = []
            distance = None
            domain = None
            if self.design.cells[name][2] is None:
                result.append("has no place")
            elif net is None:
                result.append(f"{clock_pin} on no net")
            else:
                leaf_driver, reason = self.clock_leaf(net)
                if reason:
                    result.append(reason)
                else:
                    fx, fy = centre(self.design.cells[name], self.masters, self.dbu)
                    distance = min(abs(fx - x) + abs(fy - y) for inst, _ in self.design.nets[net]
                                   if inst not in ("PIN", name)
                                   for x, y in [centre(self.design.cells[inst], self.masters, self.dbu)])
                    farthest = max(farthest, distance)
                    domain = self.clock_domain(net)
                    if domain[1] is not None:
                        gated += 1
                    votes = {}
                    for x, y, register_domain in registers:
                        if abs(fx - x) + abs(fy - y) <= radius:
                            votes[register_domain] = votes.get(register_domain, 0) + 1
                    if votes:
                        most = max(votes.values())
                        if votes.get(domain, 0) != most:
                            majority = max(votes, key=votes.get)
                            result.append(f"on {domain[0]} {domain[1] or 'free'} ({votes.get(domain, 0)} registers "
                                          f"near), most registers near are on {majority[0]} "
                                          f"{majority[1] or 'free'} ({most})")
                    if distance > radius:
                        result.append(f"{self.um(distance) / 2:.2f} um from its leaf, radius "
                                      f"{self.plan['radius']:.2f} um")
            tie_net = f"{cluster}_low"
            for pin in self.spare_inputs(name):
                if pins.get(pin) != tie_net:
                    result.append(f"{pin} on {pins.get(pin) or 'no net'}")
            for pin in self.outputs(master):
                output_net = pins.get(pin)
                if output_net is not None and self.design.nets[output_net] != [(name, pin)]:
                    result.append(f"{pin} on {output_net}")
            rows.append([name, net or "-", domain[0] if domain else "-",
                         (domain[1] or "free") if domain else "-",
                         f"{self.um(distance) / 2:.2f}" if distance is not None else "-",
                         "ok" if not result else "; ".join(result)])
            misses += [f"{name}: {reason}" for reason in result]
        lines = table(["flop", "clock_net", "root", "gate", "leaf_distance_um", "result"], rows)
        if self.plan["clusters"] and not self.flop_kinds and any(
                FLOP_MASTERS.match(master) for _, master, _ in self.plan["kinds"]):
            misses.append(f"no flop master of the plan has the pin {clock_pin}")
        summary = (f"{len(flops)} spare flops, {gated} on gated leaves, each in the domain of most registers "
                   f"near it, the farthest {self.um(farthest) / 2:.2f} um from the nearest pin of its leaf, "
                   f"radius {self.plan['radius']:.2f} um")
        return summary, lines, misses

    # 6. Place
    def place(self, halo):
        misses = []
        grow = round(halo * self.dbu)
        obstacles = []
        for name, cell in self.design.cells.items():
            if not self.masters[cell[0]].standard() and cell[2] is not None:
                x0, y0, x1, y1 = box(cell, self.masters, self.dbu)
                obstacles.append((name, x0 - grow, y0 - grow, x1 + grow, y1 + grow))
        placed = 0
        for name in sorted(self.present):
            cell = self.design.cells[name]
            if cell[1] != "PLACED":
                misses.append(f"{name} is {cell[1] or 'without a place'}")
                continue
            placed += 1
            x0, y0, x1, y1 = box(cell, self.masters, self.dbu)
            for block, bx0, by0, bx1, by1 in obstacles:
                if x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0:
                    misses.append(f"{name} lies on {block} or its {halo:.2f} um halo")
        summary = f"{placed} spares and ties PLACED, {len(obstacles)} macros and blocks grown by {halo:.2f} um"
        return summary, [], misses


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def known_pins(design, masters):
    problems = []
    for master in sorted(design.masters_seen):
        if master not in masters:
            problems.append(f"master {master} is in none of the LEFs")
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            cell = design.cells.get(inst)
            if cell is None:
                problems.append(f"net {net} names {inst}, a fill cell or no cell")
            elif cell[0] in masters and pin not in masters[cell[0]].pins:
                problems.append(f"net {net} names pin {pin} of {inst}, which {cell[0]} lacks")
    if problems:
        fail(f"{len(problems)} unknown masters or pins: {listed(problems, 5)}")


def main():
    parser = argparse.ArgumentParser(description="Spare cell clusters of a level against the plan.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the spares")
    parser.add_argument("--base-def", required=True, help="start DEF, before the spares")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and block LEFs")
    parser.add_argument("--settings", required=True, help="spare plan settings")
    parser.add_argument("--halo", type=float, required=True, help="macro halo in um")
    parser.add_argument("--report", required=True)
    parser.add_argument("--clusters", type=int, help="cluster count while the settings have none for the level")
    options = parser.parse_args()

    started = time.monotonic()
    items = []
    lines = ["# Generated by scripts/check_spares.py", "",
             f"{'level':<10} {options.level}",
             f"{'def':<10} {options.def_file}",
             f"{'start def':<10} {options.base_def}",
             f"{'settings':<10} {options.settings}", ""]
    titles = ["count and area", "tie nets", "open outputs", "reach", "spare flops", "place"]
    try:
        plan, notes = read_plan(options.settings, options.level, options.clusters)
        masters = read_lefs(options.lef)
        if plan["tie_master"] not in masters:
            fail(f"tie master {plan['tie_master']} is in none of the LEFs")
        design = read_def(options.def_file, plan["prefix"] + "_", True)
        base = read_def(options.base_def, plan["prefix"] + "_", False)
        known_pins(design, masters)
        items.append(("inputs", f"{len(masters)} LEF masters, {len(design.cells)} cells and "
                      f"{len(design.nets)} nets read, {design.skipped} fill cells passed over, "
                      f"plan of {plan['clusters']} clusters" + "".join(f"; {note}" for note in notes), [], []))
    except InputError as error:
        items.append(("inputs", str(error), [], [str(error)]))
        for title in titles:
            items.append((title, "not checked, the inputs can't be read", [], ["not checked"]))
    else:
        check = Check(plan, masters, design, base)
        for title, run in zip(titles, [check.count_and_area, check.tie_nets, check.open_outputs,
                                       check.reach, check.flops, lambda: check.place(options.halo)]):
            items.append((title,) + run())

    failed = 0
    for number, (title, summary, table_lines, misses) in enumerate(items):
        verdict = "FAIL" if misses else "PASS"
        failed += bool(misses)
        lines.append(f"{verdict} {number} {title}: {summary}")
        lines += [f"  {line}" for line in table_lines]
        for miss in misses[:MAX_LISTED]:
            lines.append(f"  fail: {miss}")
        if len(misses) > MAX_LISTED:
            lines.append(f"  fail: and {len(misses) - MAX_LISTED} more")
        if table_lines or misses:
            lines.append("")
    lines.append(f"{time.monotonic() - started:.1f} s")
    lines.append(f"spare check: FAIL ({failed} items)" if failed else "spare check: PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(options.report, "w") as handle:
        handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        print("spare check: FAIL (1 items)")
        sys.exit(1)
