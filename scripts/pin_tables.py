#!/usr/bin/env python3
# ============================================================================
# pin_tables.py: integration pin tables from the crf abstract
# ============================================================================

import argparse
import re
import sys
import textwrap
from decimal import Decimal

WEST_GROUPS = ["ring_in_valid", "ring_in_write", "ring_in_hop", "ring_in_addr",
               "ring_in_data", "pass_in_valid", "pass_in_tag", "pass_in_data"]
EAST_GROUPS = [group.replace("_in_", "_out_") for group in WEST_GROUPS]
NORTH_ROWS = [["inst_mask"],
              ["inst_src2", "inst_src1", "inst_dst", "inst_warp", "inst_opcode"],
              ["inst_ready", "inst_valid", "rst_n"],
              ["clk"],
              ["ring_clk", "ring_rst_n", "scan_en", "scan_mode"],
              ["scan_in", "scan_out"]]
SOUTH_CONTROL = {"exp": ["exp_valid", "exp_ready", "exp_warp", "exp_reg", "exp_kind"],
                 "wb":  ["wb_valid", "wb_ready", "wb_warp", "wb_reg"]}
THREAD_GROUPS = ["exp_mask", "exp_data", "wb_mask", "wb_data"]
SUPPLIES = ["VSS", "VDD"]
DATA_BITS = 32
LABEL_WIDTH = 47

KNOWN_GROUPS = set(WEST_GROUPS + EAST_GROUPS + sum(NORTH_ROWS, []) + THREAD_GROUPS
                   + sum(SOUTH_CONTROL.values(), []))

NUMBER = r"(-?\d+(?:\.\d+)?)"
STATEMENTS = [
    ("skip",  r"(VERSION|BUSBITCHARS|DIVIDERCHAR|FOREIGN|CLASS|DATABASE MICRONS|DIRECTION) .* ;"
              r"|UNITS|MACRO \S+|PORT|OBS|END( \S+)?"),
    ("size",  rf"SIZE {NUMBER} BY {NUMBER} ;"),
    ("pin",   r"PIN (\S+)"),
    ("use",   r"USE (\w+) ;"),
    ("layer", r"LAYER (\S+) ;"),
    ("rect",  rf"RECT {NUMBER} {NUMBER} {NUMBER} {NUMBER} ;"),
]


def stop(message):
    print(f"pin_tables: ERROR {message}", file=sys.stderr)
    sys.exit(2)


class Pin:
    def __init__(self, name):
        self.name = name
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        self.base, self.bit = (match[1], int(match[2])) if match else (name, None)
        self.use = "SIGNAL"
        self.shapes = []

    def place(self, width):
        self.layer, (x_low, y_low, x_high, y_high) = self.shapes[0]
        self.x = (x_low + x_high) / 2
        self.y = (y_low + y_high) / 2
        self.edge = "west" if x_low == 0 else "east" if x_high == width else None


# ----------------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------------
# Only the statements that write_abstract_lef writes are accepted, so that a
# change of the writer stops the tables instead of skewing them.
def read_lef(handle):
    pins = {}
    size = pin = layer = None
    for number, text in enumerate(handle, 1):
        line = " ".join(text.split())
        if not line or line.startswith("#"):
            continue
        for kind, pattern in STATEMENTS:
            match = re.fullmatch(pattern, line)
            if match:
                break
        else:
            stop(f"{handle.name} line {number}: cannot parse '{line}'")

        if kind == "size":
            size = (Decimal(match[1]), Decimal(match[2]))
        elif kind == "pin":
            pin = pins.setdefault(match[1], Pin(match[1]))
        elif kind == "use" and pin:
            pin.use = match[1]
        elif kind == "layer":
            layer = match[1]
        elif kind == "rect" and pin:
            pin.shapes.append((layer, tuple(Decimal(value) for value in match.groups())))
        elif pin and line == f"END {pin.name}":
            pin = None
    if size is None:
        stop(f"{handle.name}: the macro has no size")

    signals = {}
    supplies = {}
    for name, pin in pins.items():
        if pin.use in ["POWER", "GROUND"] and name in SUPPLIES:
            supplies[name] = pin.shapes
        elif pin.base not in KNOWN_GROUPS:
            stop(f"pin {name} belongs to no known port group")
        elif len(pin.shapes) != 1:
            stop(f"pin {name} has {len(pin.shapes)} shapes, not one")
        else:
            pin.place(size[0])
            signals[name] = pin
    return size[0], signals, supplies


# ----------------------------------------------------------------------------
# Formatting
# ----------------------------------------------------------------------------
def um(value):
    return f"{value:.3f}"


def span(values):
    low, high = min(values), max(values)
    return um(low) if low == high else f"{um(low)} to {um(high)}"


def pitch(values):
    ordered = sorted(values)
    return span([high - low for low, high in zip(ordered, ordered[1:])]) if len(values) > 1 else ""


def table(title, header, rows, wrap=None):
    # A wrapped cell continues on lines with an empty first column, as RST requires.
    lines = []
    for row in rows:
        for index, part in enumerate(textwrap.wrap(row[wrap], LABEL_WIDTH) if wrap else [None]):
            lines.append(list(row) if index == 0 else [""] * len(row))
            if wrap:
                lines[-1][wrap] = part
    widths = [max(len(cell) for cell in column) for column in zip(header, *lines)]
    text = [" ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
            for cells in [header] + lines]
    rule = " ".join("=" * width for width in widths)
    print(f".. table:: {title}\n")
    print("\n".join("   " + line for line in [rule, text[0], rule] + text[1:] + [rule]) + "\n")


def members(signals, groups):
    found = [pin for pin in signals.values() if pin.base in groups]
    for group in set(groups) - {pin.base for pin in found}:
        stop(f"port group {group} has no pin in the abstract")
    return sorted(found, key=lambda pin: (groups.index(pin.base), pin.bit or 0))


def group_row(signals, groups):
    pins = members(signals, groups)
    order = sorted(groups, key=lambda group: min(pin.x for pin in pins if pin.base == group))
    text = ", ".join(f"``{group}``" for group in order)
    if len(pins) > 1 and len(groups) == 1:
        west, east = min(pins, key=lambda pin: pin.x), max(pins, key=lambda pin: pin.x)
        text += f" ([{west.bit}] west, [{east.bit}] east)"
    return min(pin.x for pin in pins), text, pins


def thread_row(signals, port, threads):
    names = [name for thread in threads for name in [f"{port}_mask[{thread}]"] +
             [f"{port}_data[{DATA_BITS * thread + bit}]" for bit in range(DATA_BITS)]]
    for name in set(names) - set(signals):
        stop(f"pin {name} is not in the abstract")
    pins = [signals[name] for name in names]
    text = f"``{port}_mask`` and ``{port}_data``, threads {threads[0]} to {threads[-1]}"
    return min(pin.x for pin in pins), text, pins


# ----------------------------------------------------------------------------
# West and east pins
# ----------------------------------------------------------------------------
def west_table(signals, width, failures):
    rows = []
    for group in WEST_GROUPS:
        pins = members(signals, [group])
        cells = [("" if pin.bit is None else f"[{pin.bit}] ") + f"{pin.layer}, {um(pin.y)}"
                 for pin in [pins[0], pins[-1]][:len(pins)]]
        rows.append([f"``{group}``", str(len(pins))] + cells + [""] * (2 - len(cells)))
    table("West pins (x = 0)", ["Group", "Bits", "First bit, layer, y", "Last bit, layer, y"], rows)

    west = members(signals, WEST_GROUPS)
    east = {pin.name: pin for pin in members(signals, EAST_GROUPS)}
    agree = 0
    for pin in west:
        other = east.pop(pin.name.replace("_in_", "_out_"), None)
        if other is None:
            failures.append(f"{pin.name} has no east pin")
        elif (other.edge, other.layer, other.y) != ("east", pin.layer, pin.y) or pin.edge != "west":
            failures.append(f"{other.name} {other.layer}, x {um(other.x)}, y {um(other.y)}"
                            f" against {pin.name} {pin.layer}, x {um(pin.x)}, y {um(pin.y)}")
        else:
            agree += 1
    failures += [f"{name} has no west pin" for name in east]
    print(f"{agree} of {len(west)} east pins (x = {um(width)}) sit at the offset and on the layer"
          f" of their west pins.\n")


# ----------------------------------------------------------------------------
# North and south pins
# ----------------------------------------------------------------------------
def north_south_table(signals, failures):
    threads = len(members(signals, ["exp_mask"]))
    halves = [range(0, threads // 2), range(threads // 2, threads)]
    north = sorted(group_row(signals, row) for row in NORTH_ROWS)
    south = []
    for port, control in SOUTH_CONTROL.items():
        rows = [group_row(signals, control)] + [thread_row(signals, port, half) for half in halves]
        south += sorted(rows)
    rows = [[edge, text, ", ".join(sorted({pin.layer for pin in pins})),
             span([pin.x for pin in pins])]
            for edge, entries in [("North", north), ("South", south)] for _, text, pins in entries]
    table("North and south pins", ["Edge", "Group", "Layer", "x, um"], rows, wrap=1)

    # North pitch
    rows = [[span([pin.x for pin in pins]), str(len(pins)), pitch([pin.x for pin in pins]), text]
            for _, text, pins in north]
    table("North pin pitch", ["x, um", "Pins", "Pitch, um", "Group"], rows, wrap=3)

    # Export slots
    slots = [thread_row(signals, "exp", [thread])[2] for thread in range(threads)]
    steps = [[high.x - low.x for low, high in zip(pins, pins[1:])] for pins in slots]
    failures += [f"the slots of export thread {thread} are not in ascending x"
                 for thread in range(threads) if min(steps[thread]) <= 0]
    table(f"Export thread slots (``exp_mask`` then {DATA_BITS} data bits)",
          ["Thread", "Start x, um", "Slot step, um"],
          [[str(thread), um(slots[thread][0].x), span(steps[thread])] for thread in range(threads)])
    advance = [slots[t][0].x - slots[t - 1][0].x for half in halves for t in half[1:]]
    print(f"Within each half the thread starts advance by {span(advance)} um.\n")

    distance, name = max((abs(pin.x - signals["exp" + pin.name[2:]].x), pin.name)
                         for pin in members(signals, ["wb_mask", "wb_data"]))
    print(f"Each writeback pin lies within {um(distance)} um in x of the export pin of the same"
          f" bit (largest at ``{name}``).\n")


# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
def supply_table(supplies, failures):
    rows = []
    for net in set(SUPPLIES) - set(supplies):
        stop(f"supply pin {net} is not in the abstract")
    for net in SUPPLIES:
        # Shapes of one strap share its x range
        xs = sorted({(x_low, x_high) for _, (x_low, _, x_high, _) in supplies[net]})
        failures += [f"{net} has a shape on {layer}" for layer, _ in supplies[net] if layer != "M7"]
        rows.append([net, str(len(xs)), span([high - low for low, high in xs]),
                     pitch([low for low, _ in xs]), f"{um(xs[0][0])} to {um(xs[0][1])}",
                     f"{um(xs[-1][0])} to {um(xs[-1][1])}"])
    table("M7 supply pins", ["Net", "Straps", "Width um", "Pitch um", "First strap, x um",
                             "Last strap, x um"], rows)


def main():
    parser = argparse.ArgumentParser(description="Print the integration pin tables of a LEF.")
    parser.add_argument("lef", type=argparse.FileType())
    args = parser.parse_args()

    failures = []
    width, signals, supplies = read_lef(args.lef)
    west_table(signals, width, failures)
    north_south_table(signals, failures)
    supply_table(supplies, failures)

    for failure in failures:
        print(f"pin_tables: FAIL {failure}", file=sys.stderr)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
