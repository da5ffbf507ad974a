"""Rewrite a timing view's arcs to a clock output as combinational arcs.

write_timing_model treats the forwarded clock on tx_clk as data launched by
both edges of each link clock. Its falling-edge arc then carries a negative
rise delay, and the top reads the forwarded clock about 500 ps early. The
clock passes the mux and the tree as a buffer chain does, so each link clock
gets one positive-unate arc: the rise from its rising-edge arc and the fall
from its falling-edge arc.

usage: clock_output_arcs.py LIBERTY PIN
"""

import re
import sys


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def groups(text, name):
    found = []
    for match in re.finditer(r"\b%s\s*\(" % name, text):
        found.append((match.start(), block_end(text, match.start())))
    return found


def table(arc, name):
    for start, end in groups(arc, name):
        return arc[start:end]
    raise ValueError("arc has no %s table" % name)


def rewrite(text, pin):
    match = re.search(r'pin\("?%s"?\)\s*\{' % re.escape(pin), text)
    if not match:
        raise ValueError("no pin %s" % pin)
    pin_start = match.start()
    pin_end = block_end(text, pin_start)
    body = text[pin_start:pin_end]

    arcs = {}
    kept = []
    for start, end in groups(body, "timing"):
        arc = body[start:end]
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', arc).group(1)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", arc).group(1)
        if kind in ("rising_edge", "falling_edge"):
            arcs.setdefault(related, {})[kind] = arc
        else:
            kept.append(arc)

    indent = "      "
    for related in sorted(arcs):
        edges = arcs[related]
        if set(edges) != {"rising_edge", "falling_edge"}:
            raise ValueError("%s: %s has edge arcs %s" % (pin, related, sorted(edges)))
        rising = edges["rising_edge"]
        falling = edges["falling_edge"]
        lines = [
            "timing() {",
            '  related_pin : "%s";' % related,
            "  timing_sense : positive_unate;",
            "  timing_type : combinational;",
            "  " + table(rising, "cell_rise"),
            "  " + table(rising, "rise_transition"),
            "  " + table(falling, "cell_fall"),
            "  " + table(falling, "fall_transition"),
            "}",
        ]
        kept.append(("\n" + indent).join(lines))

    head = body[: groups(body, "timing")[0][0]] if groups(body, "timing") else body[:-1]
    new_body = head + ("\n" + indent).join(kept) + "\n    }"
    return text[:pin_start] + new_body + text[pin_end:], sorted(arcs)


def main():
    path, pin = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        text = handle.read()
    text, clocks = rewrite(text, pin)
    if not clocks:
        raise SystemExit("%s: no edge arcs on %s" % (path, pin))
    with open(path, "w") as handle:
        handle.write(text)
    print("%s: %s made combinational from %s" % (path, pin, " ".join(clocks)))


if __name__ == "__main__":
    main()
