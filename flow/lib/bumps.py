#!/usr/bin/env python3
"""Feed points of the top's static IR analysis, from its final DEF.

The integration notes (Power grid) give two interleaved bump arrays at a
50 um pitch, VDD at (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um,
wherever they fall over the die, each feeding its net's nearest M9 strap at
the bump's height. This prints the [power] sources lines of the sign-off
configuration: one point per bump, on the strap's centre line.

usage: bumps.py FINAL.def [--write CONFIG | --check CONFIG]

With --write the lines replace those between "# begin bumps" and
"# end bumps" in the sign-off configuration; --check fails if they differ.
"""
import re
import sys

PITCH = 50.0
ORIGIN = {"VDD": 25.0, "VSS": 50.0}


def read_def(path):
    dbu = None
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                nums = [float(v) for v in re.findall(r"-?\d+", line)]
                die = list(zip(nums[0::2], nums[1::2]))
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                head = re.match(r"\s*-\s+(\S+)", line)
                if head:
                    net = head.group(1)
                    continue
                strap = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
                if strap and net in straps:
                    width, x0, y0, x1, y1 = strap.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    straps[net].append((int(width), int(x0), int(y0), int(x1), int(y1)))
    if dbu is None or die is None:
        sys.exit("bumps.py: no UNITS or DIEAREA in " + path)
    if len(die) == 2:
        (xa, ya), (xb, yb) = die
        die = [(xa, ya), (xb, ya), (xb, yb), (xa, yb)]
    for name, found in straps.items():
        if not found:
            sys.exit(f"bumps.py: no M9 stripes of {name} in {path}")
        for width, x0, y0, x1, y1 in found:
            if x0 != x1:
                sys.exit(f"bumps.py: {name} has an M9 stripe that is not vertical")
    return dbu, [(x / dbu, y / dbu) for x, y in die], straps


def inside(point, polygon):
    x, y = point
    result = False
    for (xa, ya), (xb, yb) in zip(polygon, polygon[1:] + polygon[:1]):
        if (ya > y) != (yb > y):
            cross = xa + (y - ya) * (xb - xa) / (yb - ya)
            if x < cross:
                result = not result
    return result


def splice(config, lines, write):
    with open(config) as handle:
        text = handle.read()
    begin = text.find("# begin bumps\n")
    end = text.find("# end bumps\n")
    if begin < 0 or end < begin:
        sys.exit(f"bumps.py: no bump markers in {config}")
    head = begin + len("# begin bumps\n")
    if not write:
        if text[head:end] != lines:
            sys.exit(f"bumps.py: the bump sources in {config} differ from the layout's, run make bumps-top")
        return
    with open(config, "w") as handle:
        handle.write(text[:head] + lines + text[end:])


def main():
    if len(sys.argv) not in (2, 4) or (len(sys.argv) == 4 and sys.argv[2] not in ("--write", "--check")):
        sys.exit(__doc__)
    dbu, die, straps = read_def(sys.argv[1])
    xs = [p[0] for p in die]
    ys = [p[1] for p in die]
    out = []
    for name in ("VDD", "VSS"):
        points = []
        y = ORIGIN[name]
        while y < max(ys):
            x = ORIGIN[name]
            while x < max(xs):
                if inside((x, y), die):
                    best = None
                    for width, x0, y0, x1, y1 in straps[name]:
                        lo, hi = sorted((y0 / dbu, y1 / dbu))
                        if lo <= y <= hi:
                            distance = abs(x0 / dbu - x)
                            if best is None or distance < best[0]:
                                best = (distance, x0 / dbu)
                    if best is None:
                        sys.exit(f"bumps.py: no {name} M9 strap at y = {y} for the bump at x = {x}")
                    points.append((best[1], y))
                x += PITCH
            y += PITCH
        out.append(f"sources.{name} = [" + ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points) + "]")
        print(f"# {name}: {len(points)} bumps", file=sys.stderr)
    lines = "\n".join(out) + "\n"
    if len(sys.argv) == 4:
        splice(sys.argv[3], lines, sys.argv[2] == "--write")
    else:
        sys.stdout.write(lines)


if __name__ == "__main__":
    main()
