#!/usr/bin/env python3
# ============================================================================
# check_lef_supply.py   Supply pins of the abstract against its obstructions
# ============================================================================

import argparse
import sys

SUPPLY_PINS = ("VDD", "VSS")


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

def read_macro(path, macro):
    """Pin shapes and obstructions of one macro, each as {layer: [rect]}."""
    pins = {}
    obstructions = {}
    found = False
    section = None
    pin = None
    layer = None
    with open(path) as lef:
        lines = lef.read().splitlines()
    for number, raw in enumerate(lines, 1):
        words = raw.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if not found:
            found = keyword == "MACRO" and words[1:2] == [macro]
            continue

        if keyword == "END":
            name = words[1] if len(words) > 1 else None
            if name == macro:
                break
            if name is None and section == "port":
                section = "pin"
            elif name is None and section == "obs":
                section = None
            elif name is not None and name == pin:
                section = pin = None
        elif keyword == "PIN":
            section, pin = "pin", words[1]
        elif keyword == "PORT" and section == "pin":
            section, layer = "port", None
        elif keyword == "OBS":
            section, pin, layer = "obs", None, None
        elif keyword == "LAYER" and section in ("port", "obs"):
            layer = words[1]
        elif keyword == "RECT" and section in ("port", "obs"):
            values = words[1:words.index(";")] if ";" in words else words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            try:
                x1, y1, x2, y2 = (float(value) for value in values)
            except ValueError:
                raise LefError(f"{path}:{number}: unreadable RECT '{raw.strip()}'")
            if layer is None:
                raise LefError(f"{path}:{number}: RECT before any LAYER")
            target = obstructions if section == "obs" else pins.setdefault(pin, {})
            target.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword in ("POLYGON", "PATH", "VIA") and section in ("port", "obs"):
            raise LefError(f"{path}:{number}: {keyword} shapes are not read")
    if not found:
        raise LefError(f"{path}: no MACRO {macro}")
    return pins, obstructions


# ----------------------------------------------------------------------------
# Cover
# ----------------------------------------------------------------------------

def covered_area(shape, rects):
    """Area of shape that the union of rects covers."""
    x1, y1, x2, y2 = shape
    clipped = []
    for a1, b1, a2, b2 in rects:
        c1, d1, c2, d2 = max(a1, x1), max(b1, y1), min(a2, x2), min(b2, y2)
        if c1 < c2 and d1 < d2:
            clipped.append((c1, d1, c2, d2))
    if not clipped:
        return 0.0
    xs = sorted({v for r in clipped for v in (r[0], r[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in clipped if r[0] <= left and r[2] >= right)
        height = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                height += high - low
                top = high
            elif high > top:
                height += high - top
                top = high
        area += height * (right - left)
    return area


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Supply pins of a LEF abstract against its obstructions")
    parser.add_argument("lef")
    parser.add_argument("--macro", default="cabourg_et")
    args = parser.parse_args()

    try:
        pins, obstructions = read_macro(args.lef, args.macro)
    except (OSError, LefError) as error:
        print(f"FAIL  {error}")
        return 1

    failures = 0
    shapes = 0
    print(f"{'Pin':<5} {'Layer':<10} {'x1':>9} {'y1':>9} {'x2':>9} {'y2':>9}  {'Covered':>7}  Result")
    for name in SUPPLY_PINS:
        if not pins.get(name):
            print(f"FAIL  no shape of pin {name}")
            failures += 1
            continue
        for layer, rects in sorted(pins[name].items()):
            for rect in rects:
                shapes += 1
                area = (rect[2] - rect[0]) * (rect[3] - rect[1])
                share = covered_area(rect, obstructions.get(layer, [])) / area if area else 1.0
                if share >= 1.0 - 1e-9:
                    result = "FAIL covered"
                    failures += 1
                elif share > 0.0:
                    result = "partly covered"
                else:
                    result = "open"
                print(f"{name:<5} {layer:<10} {rect[0]:9.3f} {rect[1]:9.3f} {rect[2]:9.3f} {rect[3]:9.3f}"
                      f"  {100 * share:6.1f}%  {result}")

    open_count = shapes - failures
    print()
    print(f"{shapes} supply pin shapes, {open_count} reachable, {failures} covered or missing")
    print("LEF SUPPLY " + ("PASS" if failures == 0 and shapes else "FAIL"))
    return 0 if failures == 0 and shapes else 1


if __name__ == "__main__":
    sys.exit(main())
