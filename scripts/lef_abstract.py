#!/usr/bin/env python3
# ============================================================================
# lef_abstract.py   Supply pins cut out of the abstract's obstructions
# ============================================================================

import argparse
import sys

from check_lef_supply import SUPPLY_PINS, LefError, read_macro


def subtract(rect, holes):
    """rect less the holes, as rectangles in columns between hole edges."""
    x1, y1, x2, y2 = rect
    holes = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in holes]
    holes = [h for h in holes if h[0] < h[2] and h[1] < h[3]]
    if not holes:
        return [rect]
    edges = sorted({x1, x2} | {v for h in holes for v in (h[0], h[2])})
    columns = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((h[1], h[3]) for h in holes if h[0] <= left and h[2] >= right)
        free, bottom = [], y1
        for low, high in spans:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y2:
            free.append((bottom, y2))
        columns.append((left, right, free))

    # Neighbouring columns with the same free spans become one rectangle.
    rects = []
    open_spans = {}
    for left, right, free in columns + [(x2, x2, [])]:
        for span in list(open_spans):
            if span not in free:
                rects.append((open_spans.pop(span), span[0], left, span[1]))
        for span in free:
            open_spans.setdefault(span, left)
    return rects


def main():
    parser = argparse.ArgumentParser(description="Supply pins cut out of the abstract's obstructions")
    parser.add_argument("lef", help="abstract as written, every layer blocked over the die")
    parser.add_argument("--macro", default="cabourg_et")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        pins, obstructions = read_macro(args.lef, args.macro)
        with open(args.lef) as lef:
            lines = lef.read().splitlines()
    except (OSError, LefError) as error:
        print(f"{sys.argv[0]}: {error}", file=sys.stderr)
        return 1
    holes = {}
    for name in SUPPLY_PINS:
        for layer, rects in pins.get(name, {}).items():
            holes.setdefault(layer, []).extend(rects)
    if not holes:
        print(f"{sys.argv[0]}: no supply pin in {args.lef}", file=sys.stderr)
        return 1

    # The macro's OBS block is written anew, the rest is kept as it was.
    start = next((i for i, line in enumerate(lines) if line.strip() == "OBS"), None)
    end = next((i for i in range(start or 0, len(lines)) if lines[i].strip() == "END"), None)
    if start is None or end is None:
        print(f"{sys.argv[0]}: no OBS block in {args.lef}", file=sys.stderr)
        return 1
    block = ["  OBS"]
    cut = 0
    for layer, rects in obstructions.items():
        block.append(f"    LAYER {layer} ;")
        for rect in rects:
            pieces = subtract(rect, holes.get(layer, []))
            cut += len(pieces) != 1 or pieces[0] != rect
            for piece in pieces:
                block.append("     RECT  " + " ".join(f"{v:g}" for v in piece) + " ;")
    block.append("  END")
    with open(args.out, "w") as out:
        out.write("\n".join(lines[:start] + block + lines[end + 1:]) + "\n")
    count = sum(len(rects) for rects in holes.values())
    print(f"{args.out}: {count} supply pin shapes cut out of {cut} obstructions on {', '.join(sorted(holes))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
