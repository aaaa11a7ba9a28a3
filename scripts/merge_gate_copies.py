#!/usr/bin/env python3
"""Merge the layout's clock gate copies back into their originals.

The layout splits each register-file row gate and history gate into copies
of at most eight registers (flow/global_place_post.tcl). A copy is named
after its original with a suffix _partN, and the RTL has no partner for it,
so an equivalence check of the routed netlist cannot pair its registers.

This script first proves, on the netlist's structure, that every copy is the
same gate as its original: the same cell, and its GATE, SCE and CLK inputs
reach the same nets as the original's through buffers, delay cells and pairs
of inverters only. It then takes each copy out and moves the loads of its
gated clock onto the original's gated clock, and writes the result, which the
equivalence check compares with the RTL. A copy that fails the structural
check ends the script with exit status 1 and a line for each fault, and
nothing is written.

Usage: merge_gate_copies.py NETLIST OUTPUT
"""
import re
import sys

# cells through which a net is followed upstream: input pin, output pin,
# and whether the cell inverts
PASS_CELLS = {}
for size in ("1", "2", "4", "8", "16"):
    PASS_CELLS["sg13g2_buf_" + size] = ("A", "X", False)
    PASS_CELLS["sg13g2_inv_" + size] = ("A", "Y", True)
for delay in ("sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"):
    PASS_CELLS[delay] = ("A", "X", False)

GATE_CELL = "sg13g2_slgcp_1"
GATE_INPUTS = ("GATE", "SCE", "CLK")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def net_name(text):
    return text.strip()


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        return 4
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins, match.span())
        if cell in PASS_CELLS:
            out = PASS_CELLS[cell][1]
            if out in pins:
                drivers[pins[out]] = name
        elif cell == GATE_CELL and "GCLK" in pins:
            drivers[pins["GCLK"]] = name
    if not cells:
        print("merge: no cell instances found in " + source, file=sys.stderr)
        return 4

    def root(net):
        inverted = False
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            cell, pins, _ = cells[drivers[net]]
            if cell not in PASS_CELLS:
                break
            pin_in, _, inverts = PASS_CELLS[cell]
            inverted ^= inverts
            net = pins.get(pin_in, net)
        return net, inverted

    copies = {}
    for name, (cell, pins, _) in cells.items():
        found = re.match(r"^(.*)_part[0-9]+$", name)
        if found and cell == GATE_CELL:
            copies[name] = found.group(1)
    faults = []
    renames = {}
    for copy, original in sorted(copies.items()):
        if original not in cells:
            faults.append("%s: no original %s" % (copy, original))
            continue
        copy_cell, copy_pins, _ = cells[copy]
        original_cell, original_pins, _ = cells[original]
        if original_cell != copy_cell:
            faults.append("%s is %s, its original %s" % (copy, copy_cell, original_cell))
            continue
        for pin in GATE_INPUTS:
            if pin not in copy_pins or pin not in original_pins:
                faults.append("%s or %s has no pin %s" % (copy, original, pin))
                continue
            if root(copy_pins[pin]) != root(original_pins[pin]):
                faults.append("%s: %s reaches %s, its original's %s" % (
                    copy, pin, root(copy_pins[pin]), root(original_pins[pin])))
        if "GCLK" not in copy_pins or "GCLK" not in original_pins:
            faults.append("%s or %s has no pin GCLK" % (copy, original))
            continue
        renames[copy_pins["GCLK"]] = original_pins["GCLK"]
    for fault in faults:
        print("merge: " + fault)
    if faults:
        print("MERGE FAIL: %d of %d copies differ from their originals" % (len(faults), len(copies)))
        return 1

    # Each copy goes, and its gated clock's loads move to the original's.
    spans = sorted(cells[copy][2] for copy in copies)
    pieces = []
    last = 0
    for start, end in spans:
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)

    def replace(match):
        pin, net = match.group(1), net_name(match.group(2))
        if net in renames:
            return ".%s(%s )" % (pin, renames[net])
        return match.group(0)

    moved = 0

    def replace_instance(match):
        nonlocal moved
        body = match.group(3)
        new_body, count = PIN.subn(replace, body)
        changed = sum(1 for _, net in PIN.findall(body) if net_name(net) in renames)
        moved += changed
        if not changed:
            return match.group(0)
        return match.group(0).replace(body, new_body)

    text = INSTANCE.sub(replace_instance, text)
    with open(target, "w") as handle:
        handle.write(text)
    print("MERGE PASS: %d clock gate copies proven equal to their originals and merged, %d loads moved" % (
        len(copies), moved))
    return 0


if __name__ == "__main__":
    sys.exit(main())
