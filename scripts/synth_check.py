#!/usr/bin/env python3
"""Case tables that synthesis turned into ROMs, and any register it moved in front of one.

A table behind a register can become a ROM whose address register is the
table's input register, so the register moves from behind the table to in
front of it and the whole table lands in the next cycle. Every such ROM is
listed, and a moved register fails the check.
"""
import argparse
import re
import sys

ROM = re.compile(r"(memory_bmux2rom|proc_rom)")
ADDRESS = re.compile(r"^Checking read port address `(.+?)'\[\d+\] in module `\\?(\S+?)': (.*)$")
CONVERTED = re.compile(r"^Converted (\d+) switch")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="yosys log of flow/synth.sh")
    args = parser.parse_args()

    roms = {}
    proc_rom_runs = 0
    with open(args.log, errors="replace") as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        if "Executing PROC_ROM pass" in line:
            proc_rom_runs += 1
            following = lines[index + 1] if index + 1 < len(lines) else ""
            match = CONVERTED.match(following)
            if not match:
                sys.exit(f"synth check: no switch count after the PROC_ROM pass at line {index + 1}")
            if int(match.group(1)):
                print(f"PROC_ROM converted {match.group(1)} switches (line {index + 2})")
        match = ADDRESS.match(line)
        if match and ROM.search(match.group(1)):
            roms[match.group(1)] = match.group(3)

    if proc_rom_runs == 0:
        sys.exit("synth check: the log has no PROC_ROM pass, so it is not a log of flow/synth.sh")
    failed = False
    for name, outcome in sorted(roms.items()):
        moved = outcome.startswith("merged address FF")
        failed |= moved
        print(f"{'FAIL synth' if moved else 'ROM'}: {name}: {outcome}")
    print(f"{len(roms)} ROMs from case tables, {sum(o.startswith('merged') for o in roms.values())} with a register moved in front")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
