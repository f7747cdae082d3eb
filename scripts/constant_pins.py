#!/usr/bin/env python3
"""Take constant inputs off LUT RAM and carry cells in a synthesized netlist.

nextpnr-ecp5 drives every constant input that it cannot fold into a cell's
configuration from one LUT, so that LUT's net reaches every LUT RAM and many
carry cells of the die. We rewrite two kinds of pin:

- A LUT RAM address bit tied to the same constant on both ports takes another
  address bit of the same RAM, on both ports. The map from old to new
  locations changes only that bit and keeps the others, so it is one to one,
  and the initial value is moved with it. A data bit tied to a constant whose
  output bit drives nothing takes another data bit.
- A carry cell input C or D tied low whose LUT function does not depend on it
  is tied high instead, which nextpnr folds into the cell. The carry generate
  reads only A and B.
- A carry output that nothing reads is left unconnected. nextpnr adds a logic
  cell after the last carry cell of a chain whose carry output has a net, even
  a net without loads.

  scripts/constant_pins.py in.json out.json
  scripts/constant_pins.py --self-test
"""
import json
import sys

CONSTANTS = ("0", "1")


def is_constant(bit):
    return bit in CONSTANTS


def independent(init, index):
    return all(((init >> i) & 1) == ((init >> (i ^ (1 << index))) & 1) for i in range(16))


def bits_of(value, width):
    if isinstance(value, str) and set(value) <= {"0", "1", "x"}:
        if "x" in value:
            raise SystemExit("constant_pins: undefined bits in a parameter: %s" % value)
        return int(value, 2) if value else 0
    if isinstance(value, int):
        return value
    raise SystemExit("constant_pins: unparsed parameter %r" % (value,))


def sinks_of(module):
    used = set()
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "output":
                used.update(b for b in bits if not is_constant(b))
    for port in module.get("ports", {}).values():
        if port["direction"] != "input":
            used.update(b for b in port["bits"] if not is_constant(b))
    return used


def remap_init(init, k, j, value):
    new = 0
    for old in range(16):
        if ((old >> k) & 1) != int(value):
            continue
        word = (init >> (4 * old)) & 0xF
        new_location = (old & ~(1 << k)) | (((old >> j) & 1) << k)
        new |= word << (4 * new_location)
    return new


def lut_ram(cell, used, counts):
    rad = cell["connections"]["RAD"]
    wad = cell["connections"]["WAD"]
    data_in = cell["connections"]["DI"]
    data_out = cell["connections"]["DO"]
    if len(rad) != 4 or len(wad) != 4 or len(data_in) != 4 or len(data_out) != 4:
        raise SystemExit("constant_pins: LUT RAM with other than 4-bit ports")
    live = [j for j in range(4) if not is_constant(rad[j]) and not is_constant(wad[j])]
    if live:
        j = live[0]
        for k in range(4):
            if is_constant(rad[k]) and rad[k] == wad[k]:
                initval = cell["parameters"].get("INITVAL", "0")
                init = 0 if isinstance(initval, str) and set(initval) == {"x"} else bits_of(initval, 64)
                if init:
                    cell["parameters"]["INITVAL"] = format(remap_init(init, k, j, rad[k]), "064b")
                rad[k] = rad[j]
                wad[k] = wad[j]
                counts["address"] += 2
    driven = [j for j in range(4) if not is_constant(data_in[j])]
    if driven:
        for k in range(4):
            if is_constant(data_in[k]) and (is_constant(data_out[k]) or data_out[k] not in used):
                data_in[k] = data_in[driven[0]]
                counts["data"] += 1


def carry(cell, used, counts):
    carry_out = cell["connections"].get("COUT", ["x"])[0]
    if not is_constant(carry_out) and carry_out != "x" and carry_out not in used:
        cell["connections"]["COUT"] = ["x"]
        counts["carry_out"] += 1
    for half in ("0", "1"):
        init = bits_of(cell["parameters"]["INIT" + half], 16)
        for pin, index in (("C", 2), ("D", 3)):
            name = pin + half
            bits = cell["connections"].get(name)
            if bits == ["0"] and independent(init, index):
                cell["connections"][name] = ["1"]
                counts["carry"] += 1


def location(address, values):
    return sum((values[b] if not is_constant(b) else int(b)) << i for i, b in enumerate(address))


def self_test():
    # every address pattern with one to three constant bits, a nonzero initial
    # value, and a read of every reachable word before and after
    failures = 0
    for pattern in range(1, 81):
        address, digits = [], pattern
        for i in range(4):
            address.append([10 + i, "0", "1"][digits % 3])
            digits //= 3
        live = [b for b in address if not is_constant(b)]
        if not live or len(live) == 4:
            continue
        init = 0x0123456789ABCDEF ^ (pattern * 0x9E3779B97F4A7C15 & (2**64 - 1))
        cell = {"connections": {"RAD": list(address), "WAD": list(address), "DI": [1, 2, 3, 4],
                                "DO": [5, 6, 7, 8]}, "parameters": {"INITVAL": format(init, "064b")}}
        counts = {"address": 0, "data": 0, "carry": 0}
        lut_ram(cell, {5, 6, 7, 8}, counts)
        new_init = bits_of(cell["parameters"]["INITVAL"], 64)
        seen = {}
        for assignment in range(2 ** len(live)):
            values = {b: (assignment >> i) & 1 for i, b in enumerate(live)}
            old = location(address, values)
            new = location(cell["connections"]["RAD"], values)
            if location(cell["connections"]["WAD"], values) != new or seen.setdefault(new, old) != old:
                failures += 1
            if (init >> (4 * old)) & 0xF != (new_init >> (4 * new)) & 0xF:
                failures += 1
        if any(is_constant(b) for b in cell["connections"]["RAD"]):
            failures += 1
    for init, pin, expect in ((0x6A6A, "D0", ["1"]), (0x665A, "D0", ["0"]), (0x6A6A, "C0", ["0"])):
        cell = {"parameters": {"INIT0": format(init, "016b"), "INIT1": format(init, "016b")},
                "connections": {pin: ["0"]}}
        carry(cell, set(), {"carry": 0, "carry_out": 0})
        if cell["connections"][pin] != expect:
            failures += 1
    for read, expect in ((set(), ["x"]), ({9}, [9])):
        cell = {"parameters": {"INIT0": "0" * 16, "INIT1": "0" * 16}, "connections": {"COUT": [9]}}
        carry(cell, read, {"carry": 0, "carry_out": 0})
        if cell["connections"]["COUT"] != expect:
            failures += 1
    if failures:
        raise SystemExit("constant_pins: self-test FAILED, %d mismatches" % failures)
    print("constant_pins: self-test passed")


def main():
    if sys.argv[1:] == ["--self-test"]:
        self_test()
        return
    if len(sys.argv) != 3:
        raise SystemExit("usage: constant_pins.py in.json out.json")
    design = json.load(open(sys.argv[1]))
    counts = {"address": 0, "data": 0, "carry": 0, "carry_out": 0}
    for module in design["modules"].values():
        if module.get("attributes", {}).get("blackbox") or "cells" not in module:
            continue
        used = sinks_of(module)
        for cell in module["cells"].values():
            if cell["type"] == "TRELLIS_DPR16X4":
                lut_ram(cell, used, counts)
            elif cell["type"] == "CCU2C":
                carry(cell, used, counts)
    json.dump(design, open(sys.argv[2], "w"))
    print("constant_pins: %d LUT RAM address pins, %d data pins, %d carry pins moved off constants, "
          "%d unread carry outputs left open" % (counts["address"], counts["data"], counts["carry"], counts["carry_out"]))


if __name__ == "__main__":
    main()
