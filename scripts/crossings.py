#!/usr/bin/env python3
"""List every clock-domain crossing of a routed design and check it against its bound."""

import argparse
import copy
import json
import re
import sys
import tempfile
from pathlib import Path

from io_budget import number, read_rows

ASYNC = "<async>"
REGISTERS = {"TRELLIS_FF", "DP16KD", "TRELLIS_RAMW", "IOLOGIC", "SIOLOGIC", "MULT18X18D"}

# nextpnr has no arc from the write clock of a LUT RAM to its read output, so a
# word written in one clock and read into a register of another is never timed.
# We time it from the read-side arrival plus the write clock to output delay
# (SDPRAME WCK to F of the Trellis timing database, 0.93 ns on grade 6, the
# slowest grade). The read-side arrival already holds every delay behind F.
RAM_WRITE_TO_OUTPUT = 0.93
RAM_WRITE_PORTS = {"WCK", "WRE", "WD", "WAD0", "WAD1", "WAD2", "WAD3"}
IO_REGISTERS = {"IOLOGIC", "SIOLOGIC"}
BUDGET = Path(__file__).resolve().parent.parent / "flow" / "io_budget.tsv"


class ParseError(Exception):
    pass


def budget_figure(name, budget_path, speed):
    """Slow value of an interface budget figure, of one speed grade or the smallest of all."""
    values = {}
    for line, row in read_rows(budget_path):
        if row[0] == "figure" and len(row) == 7 and row[1] == name:
            try:
                values[row[2]] = number(row[4])
            except ValueError:
                raise ParseError(f"{budget_path}:{line}: figure {name} has no slow value")
    if not values:
        raise ParseError(f"{budget_path} has no figure {name}")
    if speed is None:
        return min(values.values())
    if speed in values:
        return values[speed]
    if "all" in values:
        return values["all"]
    raise ParseError(f"{budget_path} has no figure {name} for speed grade {speed}")


def read_bounds(path, budget_path=BUDGET, speed=None):
    """Clock names and crossing rows of the bounds file."""
    clocks, rows = [], []
    for line, raw in enumerate(Path(path).read_text().splitlines(), 1):
        if not raw.strip() or raw.startswith("#"):
            continue
        fields = raw.split("\t")
        where = f"{path}:{line}"
        if fields[0] == "clock" and len(fields) == 3:
            clocks.append((fields[1], re.compile(fields[2]), where))
        elif fields[0] == "crossing" and len(fields) in (6, 7):
            source, sink, signal, capture, bound = fields[1:6]
            limit = None
            if bound.startswith("budget "):
                limit = budget_figure(bound.split(" ", 1)[1], budget_path, speed)
            elif bound not in ("async", "static", "io"):
                try:
                    limit = float(bound)
                except ValueError:
                    raise ParseError(f"{where}: bound '{bound}' is not a number of ns, a budget figure, "
                                     f"async, static or io")
            launch = re.compile(fields[6]) if len(fields) == 7 else None
            rows.append({"from": source, "to": sink, "signal": signal, "capture": re.compile(capture),
                         "bound": bound, "limit": limit, "launch": launch, "where": where, "endpoints": []})
        else:
            raise ParseError(f"{where}: cannot parse '{raw}'")
    if not clocks or not rows:
        raise ParseError(f"{path} lists no clocks or no crossings")
    return clocks, rows


def doc_crossings(path):
    """(from, to, signal, bound) of the crossing table in the clock and reset plan."""
    text = Path(path).read_text()
    start = text.find("Clock crossings\n---")
    if start < 0:
        raise ParseError(f"{path} has no Clock crossings section")
    table = []
    row = None
    for line in text[start:].splitlines()[2:]:
        if re.match(r"^\S", line) and table and row is None:
            break
        item = re.match(r"^\s+(\*)?\s*- ?(.*)$", line)
        if item and item.group(1):
            row = [item.group(2).strip()]
            table.append(row)
        elif item and row is not None:
            row.append(item.group(2).strip())
        elif line.strip() and not line.startswith("   :") and row is not None:
            row[-1] += " " + line.strip()
        elif not line.strip() and row is not None and len(row) >= 5:
            row = None
    entries = set()
    for cells in table[1:]:
        if len(cells) < 5:
            continue
        plain = [cell.replace("``", "").strip() for cell in cells]
        bound = re.sub(r"\s*ns$", "", plain[4])
        entries.add((plain[0], plain[1], plain[2], bound))
    if not entries:
        raise ParseError(f"{path}: the Clock crossings table has no rows")
    return entries


def clock_of(event, clocks):
    if event == ASYNC:
        return ASYNC
    match = re.fullmatch(r"(posedge|negedge) (.+)", event)
    if not match:
        raise ParseError(f"unknown clock event '{event}'")
    return clock_named(match.group(2).replace("$glbnet$", ""), clocks)


def clock_named(net, clocks):
    if net == ASYNC:
        return ASYNC
    for name, pattern, _ in clocks:
        if pattern.fullmatch(net):
            return name
    raise ParseError(f"clock net '{net}' has no name in the bounds file")


def read_report(report):
    """Every timed endpoint whose launch and capture clocks differ."""
    nets = report.get("detailed_net_timings") if isinstance(report, dict) else None
    if not isinstance(nets, list) or not nets:
        raise ParseError("the report has no detailed_net_timings (nextpnr --detailed-timing-report)")
    endpoints = []
    for net in nets:
        try:
            launch = net["event"]
            for sink in net["endpoints"]:
                delay = sink["delay"]
                delay = max(delay) if isinstance(delay, list) else float(delay)
                endpoints.append({"net": net["net"], "driver": net["driver"], "driver_port": net.get("port"),
                                  "launch": launch,
                                  "capture": sink["event"], "cell": sink["cell"], "port": sink["port"],
                                  "delay": float(delay)})
        except (KeyError, TypeError, ValueError) as error:
            raise ParseError(f"unreadable net timing entry {str(net)[:200]}: {error}")
    return endpoints


def read_routed(routed):
    modules = routed.get("modules") if isinstance(routed, dict) else None
    if not modules:
        raise ParseError("the routed design has no modules")
    cells, net_names = {}, {}
    for module in modules.values():
        for name, cell in module.get("cells", {}).items():
            cells[name] = cell
        for name, net in module.get("netnames", {}).items():
            for bit in net.get("bits", []):
                net_names.setdefault(bit, name)
    if not cells:
        raise ParseError("the routed design has no cells")
    return cells, net_names


class LaunchCones:
    """Clock nets whose registers reach a cell output through logic, each marked when it
    arrives through the storage of a LUT RAM."""

    def __init__(self, cells, net_names):
        self.cells, self.net_names, self.memo = cells, net_names, {}
        self.drivers = {}
        for name, cell in cells.items():
            for port, bits in cell.get("connections", {}).items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        self.drivers.setdefault(bit, (name, port))

    def clock_net(self, cell, port):
        bits = cell.get("connections", {}).get(port) or [None]
        return self.net_names.get(bits[0], f"net {bits[0]}").replace("$glbnet$", "")

    def of(self, name, port):
        key = (name, port)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = frozenset()
        cell = self.cells.get(name, {})
        kind = cell.get("type")
        parameters = cell.get("parameters", {})
        found = set()
        clock_ports = [clock for clock, bits in cell.get("connections", {}).items()
                       if re.fullmatch(r"CLK\d?", clock) and bits and isinstance(bits[0], int)]
        if kind == "DP16KD":
            # a 36-bit read port drives every DO output from CLKB
            width = ram_width(cell, "DATA_WIDTH_B")
            read_clock = "CLKA" if port.startswith("DOA") and width != 36 else "CLKB"
            found.add((self.clock_net(cell, read_clock), False))
        elif kind in REGISTERS - {"TRELLIS_RAMW"} and clock_ports:
            found |= {(self.clock_net(cell, clock), False) for clock in clock_ports}
        elif kind in ("TRELLIS_COMB", "TRELLIS_RAMW", "MULT18X18D"):
            lut_ram = parameters.get("MODE") == "DPRAM"
            if lut_ram:
                found.add((self.clock_net(cell, "WCK"), True))
            for input_port, bits in cell.get("connections", {}).items():
                if cell.get("port_directions", {}).get(input_port) != "input":
                    continue
                if lut_ram and input_port in RAM_WRITE_PORTS:
                    continue
                for bit in bits:
                    if bit in self.drivers:
                        found |= {(net, lut_ram or through_ram)
                                  for net, through_ram in self.of(*self.drivers[bit])}
        elif kind is not None:
            found.add((ASYNC, False))
        self.memo[key] = frozenset(found)
        return self.memo[key]


def source_registers(cells, driver, limit=6):
    """Registers behind a driver cell, through at most `limit` levels of logic."""
    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers.setdefault(bit, name)
    found, frontier, seen = [], [driver], set()
    for _ in range(limit):
        following = []
        for name in frontier:
            if name in seen or name not in cells:
                continue
            seen.add(name)
            cell = cells[name]
            if cell.get("type") in REGISTERS:
                found.append(name)
                continue
            for port, bits in cell.get("connections", {}).items():
                if cell.get("port_directions", {}).get(port) == "input":
                    following += [drivers[bit] for bit in bits if bit in drivers]
        frontier = following
    return found


def static_synchronizer(row, cells, cones):
    """Why a static level's first synchronizer stage is missing, or None when it is there.

    A static status (a PLL lock) has no timed path, so no delay is bounded. The
    row passes when its capture flip-flops are in the routed design, nothing
    clocked feeds them, and each drives a second flip-flop of its own clock
    with no logic between."""
    stages = [name for name in cells if row["capture"].search(name) and cells[name].get("type") == "TRELLIS_FF"]
    if not stages:
        return "no flip-flop of the routed design matches the capture pattern"
    for name in stages:
        cell = cells[name]
        connections = cell.get("connections", {})
        clock = (connections.get("CLK") or [None])[0]
        for port in ("DI", "M"):
            for bit in connections.get(port, []):
                if bit in cones.drivers:
                    clocked = [net for net, _ in cones.of(*cones.drivers[bit]) if net != ASYNC]
                    if clocked:
                        return f"{name}.{port} is fed from the clock {clocked[0]}, not from a static source"
        outputs = connections.get("Q", [])
        second = [other for other, sink in cells.items() if sink.get("type") == "TRELLIS_FF"
                  and (sink.get("connections", {}).get("CLK") or [None])[0] == clock
                  and any(bit in outputs for port in ("DI", "M") for bit in sink.get("connections", {}).get(port, []))]
        if not second:
            return f"{name} drives no second flip-flop of its clock directly"
    return None


def input_register_fault(row, cells, net_names, clocks):
    """Why the I/O registers of a row are not fed straight from their pins, or None.

    nextpnr does not time the pad to the input register of its own I/O tile
    (PADDI), which the interface budget covers instead. The row passes when
    its capture cells are I/O registers, each fed from a pin and clocked by the
    row's clock. A matching I/O tile with no input register (an output pin of
    the same bus) is skipped."""
    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers.setdefault(bit, cell.get("type"))
    registers = [name for name in cells if row["capture"].search(name)]
    for name in registers:
        if cells[name].get("type") not in IO_REGISTERS:
            return f"{name} is a {cells[name].get('type')}, not an I/O register"
    registers = [name for name in registers
                 if any(bits for port, bits in cells[name].get("connections", {}).items() if port.startswith("RXDATA"))]
    if not registers:
        return "no input register of the routed design matches the capture pattern"
    for name in registers:
        connections = cells[name].get("connections", {})
        pad = (connections.get("PADDI") or [None])[0]
        if drivers.get(pad) != "TRELLIS_IO":
            return f"{name}.PADDI is not fed from a pin"
        clock = (connections.get("ECLK") or connections.get("CLK") or [None])[0]
        net = net_names.get(clock, f"net {clock}").replace("$glbnet$", "")
        try:
            named = clock_named(net, clocks)
        except ParseError:
            named = net
        if named != row["to"]:
            return f"{name} is clocked by {named}, not {row['to']}"
    return None


# nextpnr reports every input pin of a DP16KD whose port A is 36 bits wide
# against the clock of port A. The pin's port letter decides instead, and a
# 36-bit port A also writes through the DIB pins.
RAM_PIN = re.compile(r"(AD|CE|OCE|RST|WE|CS|DI)([AB])\d*")


def ram_width(cell, name):
    width = cell.get("parameters", {}).get(name, 18)
    return int(width, 2) if isinstance(width, str) and set(width) <= {"0", "1"} else int(width)


def capture_of(point, cells, cones, clocks):
    cell = cells.get(point["cell"], {})
    match = RAM_PIN.fullmatch(point["port"])
    if cell.get("type") != "DP16KD" or not match:
        return clock_of(point["capture"], clocks)
    side = match.group(2)
    if match.group(1) == "DI" and side == "B" and ram_width(cell, "DATA_WIDTH_A") == 36:
        side = "A"
    return clock_named(cones.clock_net(cell, "CLK" + side), clocks)


def launches_of(entries, cones, clocks):
    """(launch clock, worst arrival) of one endpoint, from all its report entries.

    The report gives each net the launch clock of its first entry only. An
    endpoint listed more than once is reached from several clocks, which we take
    from the logic behind the driver, each with the worst of the arrivals."""
    first = entries[0]
    worst = max(point["delay"] for point in entries)
    launches = {clock_of(first["launch"], clocks): worst}
    if first["driver"] not in cones.cells:
        return launches
    cone = cones.of(first["driver"], first["driver_port"])
    if len(entries) > 1:
        found = {clock_named(net, clocks) for net, through_ram in cone if not through_ram}
        if len(found | set(launches)) < 2:
            raise ParseError(f"{first['cell']}.{first['port']} has {len(entries)} arrivals, "
                             f"but the logic behind {first['driver']} reaches one clock")
        launches.update({clock: worst for clock in found})
    for net, through_ram in cone:
        if through_ram and clock_named(net, clocks) not in launches:
            launches[clock_named(net, clocks)] = worst + RAM_WRITE_TO_OUTPUT
    return launches


def launch_register_matches(row, point, cells):
    """A row with a launch pattern takes only arrivals straight from a matching register."""
    if row["launch"] is None:
        return True
    driver = cells.get(point["driver"], {})
    return driver.get("type") in REGISTERS and bool(row["launch"].search(point["driver"]))


def check(report, routed, bounds_path, doc_path, out=print, budget_path=BUDGET, speed=None):
    clocks, rows = read_bounds(bounds_path, budget_path, speed)
    cells, net_names = read_routed(routed)
    cones = LaunchCones(cells, net_names)
    entries = {}
    for point in read_report(report):
        entries.setdefault((point["net"], point["cell"], point["port"], point["capture"]), []).append(point)

    problems = []
    if doc_path:
        documented = doc_crossings(doc_path)
        for row in rows:
            bound = {"async": "none, asynchronous assertion", "static": "none, static level",
                     "io": "none, interface budget"}.get(row["bound"], row["bound"])
            if row["bound"].startswith("budget "):
                bound = f"{row['bound'].split(' ', 1)[1]} of the interface budget"
            if (row["from"], row["to"], row["signal"], bound) not in documented:
                problems.append(f"{row['where']}: {row['from']} -> {row['to']} '{row['signal']}' "
                                f"bound {bound} is not in the clock and reset plan")

    clock_names = {name for name, _, _ in clocks}
    unlisted, unlisted_async, into_unclocked, crossing_count = [], [], 0, 0
    for group in entries.values():
        capture = capture_of(group[0], cells, cones, clocks)
        for launch, delay in launches_of(group, cones, clocks).items():
            if launch == capture:
                continue
            if group[0]["cell"] not in cells:
                raise ParseError(f"endpoint {group[0]['cell']} is not a cell of the routed design")
            point = dict(group[0], delay=delay)
            point["from"], point["to"] = launch, capture
            crossing_count += 1

            # launched by a PLL lock, a pin or another unclocked cell
            if launch == ASYNC or capture == ASYNC:
                matches = [row for row in rows if row["from"] not in clock_names
                           and row["capture"].search(point["cell"])
                           and (row["bound"] == "async" or row["to"] == capture)]
                if matches:
                    matches[0]["endpoints"].append(point)
                elif launch == ASYNC:
                    unlisted_async.append(point)
                else:
                    into_unclocked += 1
                continue
            matches = [row for row in rows if row["from"] == launch and row["to"] == capture
                       and row["capture"].search(point["cell"]) and launch_register_matches(row, point, cells)]
            if not matches:
                unlisted.append(point)
            else:
                matches[0]["endpoints"].append(point)

    # one line per listed crossing
    out(f"{'from':18s} {'to':14s} {'signal':44s} {'bits':>5s} {'worst ns':>9s} {'bound ns':>9s}  result")
    passed = 0
    for row in rows:
        worst = max((point["delay"] for point in row["endpoints"]), default=None)
        if row["bound"] == "async":
            result = "async, not bounded"
        elif row["bound"] == "static":
            trouble = static_synchronizer(row, cells, cones)
            result = "static, synchronizer present" if not trouble else "FAIL, no synchronizer"
            if trouble:
                problems.append(f"{row['where']}: {trouble}")
        elif row["bound"] == "io":
            trouble = input_register_fault(row, cells, net_names, clocks)
            result = "io, register at the pin" if not trouble else "FAIL, not a register at the pin"
            if trouble:
                problems.append(f"{row['where']}: {trouble}")
        elif worst is None:
            present = [name for name in cells if row["capture"].search(name)
                       and cells[name].get("type") in REGISTERS]
            result = "FAIL, not timed" if present else "FAIL, not found in the routed design"
            problems.append(f"{row['where']}: no timed endpoint matches, so its bound is unchecked"
                            + (f" ({len(present)} matching registers, e.g. {min(present)}, have no timed path "
                               f"from the source clock)" if present else ""))
        elif worst > row["limit"]:
            worst_point = max(row["endpoints"], key=lambda point: point["delay"])
            result = "FAIL, over bound"
            problems.append(f"{row['from']} -> {row['to']} '{row['signal']}': {worst:.2f} ns into "
                            f"{worst_point['cell']}.{worst_point['port']}, bound {row['limit']:g} ns")
        else:
            result = "pass"
        passed += result in ("pass", "async, not bounded", "static, synchronizer present", "io, register at the pin")
        worst_text = f"{worst:9.2f}" if worst is not None else f"{'-':>9s}"
        bound_text = f"{row['limit']:g}" if row["limit"] is not None else row["bound"]
        out(f"{row['from']:18s} {row['to']:14s} {row['signal'][:44]:44s} {len(row['endpoints']):5d} "
            f"{worst_text} {bound_text:>9s}  {result}")

    # unlisted endpoints by capture register, one line per register bus
    groups = {}
    for point in unlisted:
        register = re.sub(r"(_TRELLIS_FF_Q|_DP16KD|\$).*$", "", point["cell"])
        register = re.sub(r"\[\d+\]$", "", register)
        groups.setdefault((point["from"], point["to"], register), []).append(point)
    for (source, sink, register), points in sorted(groups.items()):
        worst = max(points, key=lambda point: point["delay"])
        sources = source_registers(cells, worst["driver"])
        origin = sources[0] if sources else worst["driver"]
        problems.append(f"unlisted crossing {source} -> {sink} into {register} ({len(points)} bits, "
                        f"worst {worst['delay']:.2f} ns from {origin})")
    for point in unlisted_async:
        problems.append(f"unlisted asynchronous arrival into {point['cell']}.{point['port']} ({point['to']}), "
                        f"{point['delay']:.2f} ns from {point['driver']}")
    out(f"\n{len(entries)} timed endpoints, {crossing_count} crossing arrivals, "
        f"{sum(len(row['endpoints']) for row in rows)} on listed crossings, "
        f"{len(unlisted)} on unlisted crossings, {len(unlisted_async)} unlisted from pins or unclocked cells, "
        f"{into_unclocked} into pins or unclocked cells")
    for text in problems:
        out(f"FAIL: {text}")
    failed = (len(rows) - passed + (1 if unlisted else 0) + (1 if unlisted_async else 0)
              + (1 if doc_path and any("plan" in p for p in problems) else 0))
    out(f"{passed} passed, {failed} failed")
    return 0 if not problems else 1


def hidden_launch_cases():
    """Crossings that the report labels with the capture clock: a LUT fed from two clocks,
    a LUT RAM written in another clock, and a double arrival with one clock behind it."""
    def register(clock_bit, q_bit, d_bit=None):
        connections = {"CLK": [clock_bit], "Q": [q_bit]}
        if d_bit is not None:
            connections["DI"] = [d_bit]
        return {"type": "TRELLIS_FF", "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
                "connections": connections}

    def routed(logic):
        cells = {"fit_source": register(2, 20), "sys_source": register(3, 21),
                 "fit_capture": register(2, 23, 22), "logic": logic}
        return {"modules": {"rich_top": {"cells": cells, "netnames": {
            "$glbnet$fit_clk": {"bits": [2]}, "$glbnet$sys_clk": {"bits": [3]}}}}}

    def report(arrivals):
        endpoint = {"cell": "fit_capture", "port": "DI", "event": "posedge $glbnet$fit_clk", "delay": [1.0, 2.0]}
        return {"detailed_net_timings": [{"net": "joined", "driver": "logic", "port": "F",
                                          "event": "posedge $glbnet$fit_clk",
                                          "endpoints": [dict(endpoint) for _ in range(arrivals)]}]}

    both = {"type": "TRELLIS_COMB", "parameters": {"MODE": "LOGIC"},
            "port_directions": {"A": "input", "B": "input", "F": "output"},
            "connections": {"A": [20], "B": [21], "F": [22]}}
    ram = {"type": "TRELLIS_COMB", "parameters": {"MODE": "DPRAM"},
           "port_directions": {"A": "input", "WCK": "input", "WD": "input", "F": "output"},
           "connections": {"A": [20], "WCK": [3], "WD": [21], "F": [22]}}
    single = dict(both, connections={"A": [20], "F": [22]})
    return [("second launch clock of a net fails", report(2), routed(both), "unlisted crossing sys_clk -> fit_clk"),
            ("LUT RAM write clock fails", report(1), routed(ram), "unlisted crossing sys_clk -> fit_clk"),
            ("unresolved double arrival fails", report(2), routed(single), "reaches one clock")]


def static_cases(case):
    """A static lock row with its two stages passes, and fails with logic between them."""
    def register(name, clock_bit, d_bit, q_bit):
        return name, {"type": "TRELLIS_FF", "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
                      "connections": {"CLK": [clock_bit], "DI": [d_bit], "Q": [q_bit]}}

    lock = {"type": "EHXPLLL", "port_directions": {"LOCK": "output"}, "connections": {"LOCK": [90]}}
    inverter = {"type": "TRELLIS_COMB", "parameters": {"MODE": "LOGIC"},
                "port_directions": {"A": "input", "F": "output"}, "connections": {"A": [91], "F": [92]}}
    clock_bit = 2

    def variant(second_input):
        routed = copy.deepcopy(case["routed"])
        cells = routed["modules"]["rich_top"]["cells"]
        cells["pll"] = lock
        cells["status_inverter"] = inverter
        cells.update([register("lock_sync.meta", clock_bit, 90, 91), register("lock_sync.q", clock_bit, second_input, 93)])
        return routed

    report = copy.deepcopy(case["report"])
    report["detailed_net_timings"] = [net for net in report["detailed_net_timings"] if not net.get("fault")]
    return [("static level with two stages passes", report, variant(91), 0, "static, synchronizer present"),
            ("static level with logic between the stages fails", report, variant(92), 1, "drives no second flip-flop")]


def self_test(path):
    """The bad case must be rejected for each of its faults, and pass once they are removed."""
    case = json.loads(Path(path).read_text())
    results = []
    with tempfile.TemporaryDirectory() as scratch:
        bounds = Path(scratch) / "bounds.tsv"
        bounds.write_text("\n".join(case["bounds"]) + "\n")

        def verdict(report, routed, bounds_file=bounds):
            lines = []
            try:
                code = check(report, routed, bounds_file, None, out=lines.append)
            except ParseError as error:
                lines.append(f"FAIL: {error}")
                code = 1
            return code, "\n".join(lines)

        good = copy.deepcopy(case["report"])
        good["detailed_net_timings"] = [net for net in good["detailed_net_timings"]
                                        if not net.get("fault")]
        cases = [("clean report passes", good, case["routed"], 0, "passed")]

        # each fault alone in the clean report
        for fault in [net for net in case["report"]["detailed_net_timings"] if net.get("fault")]:
            alone = copy.deepcopy(good)
            alone["detailed_net_timings"].append(fault)
            cases.append((f"fails: {fault['fault']}", alone, case["routed"], 1, fault["fault"]))

        io_moved = copy.deepcopy(case["routed"])
        io_moved["modules"]["rich_top"]["cells"]["sram_dq[0]$IOL"]["connections"]["PADDI"] = [11]
        cases += [("I/O register away from its pin fails", good, io_moved, 1, "PADDI is not fed from a pin"),
                 ("report without net timings fails", {"fmax": {}}, case["routed"], 1, "detailed_net_timings"),
                 ("truncated entry fails", {"detailed_net_timings": [{"net": "x", "endpoints": [{}]}]},
                  case["routed"], 1, "unreadable net timing"),
                 ("unknown clock fails", {"detailed_net_timings": [{"net": "n", "driver": "a", "event": "posedge stray_clk",
                                                                     "endpoints": [{"cell": "a", "port": "M",
                                                                                    "event": "posedge fit_clk",
                                                                                    "delay": [1, 1]}]}]},
                  case["routed"], 1, "has no name")]
        cases += [(name, report, routed, 1, text) for name, report, routed, text in hidden_launch_cases()]

        # read address of a RAM with a 36-bit write port, reported against the write clock
        ram_routed = copy.deepcopy(case["routed"])
        ram_routed["modules"]["rich_top"]["cells"]["snapshot"] = {
            "type": "DP16KD", "parameters": {"DATA_WIDTH_A": "00000000000000000000000000100100"},
            "port_directions": {"ADB3": "input", "CLKA": "input", "CLKB": "input"},
            "connections": {"ADB3": [30], "CLKA": [2], "CLKB": [3]}}

        def ram_read(clock):
            report = copy.deepcopy(good)
            report["detailed_net_timings"].append({
                "net": "address", "driver": f"{clock}_address", "port": "Q", "event": f"posedge $glbnet${clock}",
                "endpoints": [{"cell": "snapshot", "port": "ADB3", "event": "posedge $glbnet$fit_clk",
                               "delay": [1.0, 2.0]}]})
            return report
        cases += [("RAM read address from its read clock passes", ram_read("sys_clk"), ram_routed, 0, "passed"),
                  ("RAM read address from its write clock fails", ram_read("fit_clk"), ram_routed, 1,
                   "unlisted crossing fit_clk -> sys_clk")]
        static_bounds = Path(scratch) / "static_bounds.tsv"
        static_bounds.write_text("\n".join(case["bounds"] + ["crossing\tPLL lock\tsys_clk\tlock status\t"
                                                               "lock_sync\\.meta\tstatic"]) + "\n")
        runs = [(item, bounds) for item in cases] + [(item, static_bounds) for item in static_cases(case)]
        for (name, report, routed, code, text), bounds_file in runs:
            got, output = verdict(report, routed, bounds_file)
            results.append((name, got == code and text in output))
            if not results[-1][1]:
                print(output)
    for name, ok in results:
        print(f"crossings self-test: {'pass' if ok else 'FAILED'} {name}")
    failed = sum(1 for _, ok in results if not ok)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", nargs="?", help="nextpnr --report JSON, with --detailed-timing-report")
    parser.add_argument("routed", nargs="?", help="nextpnr --write JSON")
    parser.add_argument("--bounds", default="flow/crossing_bounds.tsv")
    parser.add_argument("--doc", default="doc/clocks.rst", help="clock and reset plan, '' to skip the comparison")
    parser.add_argument("--budget", default=str(BUDGET), help="interface budgets, for the rows bounded by a figure")
    parser.add_argument("--speed", help="speed grade of the run, for the budget figures (default: the smallest "
                                        "figure of all grades)")
    parser.add_argument("--self-test", metavar="CASE", help="run on the bad input that must be rejected")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.self_test)
    if not args.report or not args.routed:
        parser.error("give the report and the routed design")
    try:
        report = json.loads(Path(args.report).read_text())
        routed = json.loads(Path(args.routed).read_text())
        return check(report, routed, args.bounds, args.doc or None, budget_path=args.budget, speed=args.speed)
    except (OSError, ValueError, ParseError) as error:
        print(f"crossings: FAIL, {error}")
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
