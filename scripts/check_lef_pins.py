#!/usr/bin/env python3
"""Abstract pin check: every west chain input faces its east output, and clock, reset and scan sit on the south edge."""

import re
import sys


def read_lef(path):
    macros = {}
    macro = None
    pin = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1].replace("\\", "")
                macro["pins"][pin] = []
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                if layer is None:
                    sys.exit(f"{path}:{number}: RECT of pin {pin} before any LAYER")
                macro["pins"][pin].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1].replace("\\", "") == pin:
                pin = None
                layer = None
    return macros


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_lef_pins.py ABSTRACT.lef MACRO")
    path, name = sys.argv[1:]
    macros = read_lef(path)
    if name not in macros or macros[name]["size"] is None:
        sys.exit(f"FAIL {path}: no macro {name} with a SIZE")
    width, height = macros[name]["size"]
    pins = macros[name]["pins"]
    failures = []

    def shape(pin):
        shapes = pins.get(pin, [])
        if len(shapes) != 1:
            failures.append(f"{pin}: {len(shapes)} shapes, expected one")
            return None
        return shapes[0]

    # chain pins, twin by twin
    west = []
    east = []
    for bus, width_bits in (("ring", 147), ("res", 31)):
        for bit in range(width_bits):
            west_pin = f"{bus}_in[{bit}]"
            east_pin = f"{bus}_out[{bit}]"
            west_shape = shape(west_pin)
            east_shape = shape(east_pin)
            if west_shape is None or east_shape is None:
                continue
            west_layer, west_x0, west_y0, west_x1, west_y1 = west_shape
            east_layer, east_x0, east_y0, east_x1, east_y1 = east_shape
            if abs(west_x0) > 0.0005:
                failures.append(f"{west_pin}: not on the west edge (x {west_x0:.3f})")
            if abs(east_x1 - width) > 0.0005:
                failures.append(f"{east_pin}: not on the east edge (x {east_x1:.3f}, width {width:.3f})")
            if west_layer != east_layer:
                failures.append(f"{west_pin} on {west_layer}, {east_pin} on {east_layer}")
            if abs(west_y0 - east_y0) > 0.0005 or abs(west_y1 - east_y1) > 0.0005:
                failures.append(f"{west_pin} at y {west_y0:.3f} to {west_y1:.3f}, "
                                f"{east_pin} at y {east_y0:.3f} to {east_y1:.3f}")
            west.append((west_y0, west_pin.replace("_in[", "[")))
            east.append((east_y0, east_pin.replace("_out[", "[")))

    # order along each edge, from south to north
    west_order = [pin for _, pin in sorted(west)]
    east_order = [pin for _, pin in sorted(east)]
    for index, (west_pin, east_pin) in enumerate(zip(west_order, east_order)):
        if west_pin != east_pin:
            failures.append(f"place {index} from the south: {west_pin} on the west, {east_pin} on the east")
            break

    # clock, reset and scan
    south = ["clk", "rst_n", "scan_en"] + [f"scan_{kind}[{bit}]" for kind in ("in", "out") for bit in range(8)]
    for pin in south:
        south_shape = shape(pin)
        if south_shape is not None and abs(south_shape[2]) > 0.0005:
            failures.append(f"{pin}: not on the south edge (y {south_shape[2]:.3f})")

    expected = 2 * (147 + 31) + len(south)
    signal_pins = [pin for pin in pins if not re.fullmatch(r"VDD|VSS", pin)]
    if len(signal_pins) != expected:
        failures.append(f"{len(signal_pins)} signal pins, expected {expected}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"lef pins: {len(failures)} failures in {path}")
        sys.exit(1)
    print(f"lef pins: {len(west)} west and east twins match in layer, offset and order, "
          f"{len(south)} pins on the south edge, macro {width:.3f} x {height:.3f} um")


if __name__ == "__main__":
    main()
