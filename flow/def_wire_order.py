#!/usr/bin/env python3
"""Order each routed net's DEF wire statements so that every path starts on a point already written"""
import re
import sys

# Usage: flow/def_wire_order.py DEF NET...
# Rewrites the named nets of DEF in place and prints "DEF wires: N nets reordered".
#
# A DEF reader joins a NEW path to the wire only at a point that an earlier statement of the same net
# has given on that layer. The router's writer can give a branch that starts where later statements
# meet, and the reader then leaves that branch unjoined, so extraction from the DEF loses the pins
# behind it while the geometry, and so the GDS, is connected. Moving such a path after the statements
# that give its start point keeps every shape and joins the branch.

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
VIA_TOP = {"Via1": "Metal2", "Via2": "Metal3", "Via3": "Metal4", "Via4": "Metal5",
           "TopVia1": "TopMetal1", "TopVia2": "TopMetal2"}


def statement_points(text):
    """Return the layer, the start point and every point that a wire statement gives, with its layers."""
    layer, body = text.split(None, 1)
    rect = " RECT " in f" {body} "
    shapes = body.split("RECT")[0]
    points = []
    x = y = None
    last = None
    for match in POINT.finditer(shapes):
        px, py = match.groups()
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        points.append((x, y))
        last = match
    given = {(layer, point) for point in points}
    trailing = shapes[last.end():].split() if last else []
    if points and not rect and trailing:
        prefix = trailing[0].split("_")[0]
        if prefix in VIA_TOP:
            given.add((VIA_TOP[prefix], points[-1]))
    return layer, points[0] if points else None, given, len(points) >= 2


def order(statements):
    """Return the statements with paths deferred until their start point has been given."""
    seen = set()
    out = []
    pending = []

    def emit(text):
        out.append(text)
        seen.update(statement_points(text)[2])

    def retry():
        moved = True
        while moved:
            moved = False
            for text in list(pending):
                layer, start, _, _ = statement_points(text)
                if (layer, start) in seen:
                    pending.remove(text)
                    emit(text)
                    moved = True

    for index, text in enumerate(statements):
        layer, start, _, is_path = statement_points(text)
        if index > 0 and is_path and start is not None and (layer, start) not in seen:
            pending.append(text)
            continue
        emit(text)
        retry()
    out.extend(pending)
    return out


def main():
    path = sys.argv[1]
    wanted = {name.replace("\\", "") for name in sys.argv[2:]}
    lines = open(path).read().split("\n")
    result = []
    reordered = 0
    in_nets = False
    net = ""
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if in_nets and line.lstrip().startswith("- "):
            net = line.split()[1].replace("\\", "")
        if not (in_nets and line.lstrip().startswith("+ ROUTED") and net in wanted):
            result.append(line)
            index += 1
            continue

        # Gather the net's routing statements up to the closing semicolon
        block = []
        while True:
            block.append(lines[index])
            if lines[index].rstrip().endswith(";"):
                break
            index += 1
        index += 1
        indent = re.match(r"\s*", block[0]).group(0)
        text = " ".join(part.strip() for part in block)
        text = text[len("+ ROUTED"):].rstrip().rstrip(";").strip()
        statements = [part.strip() for part in re.split(r"\s+NEW\s+", text)]
        ordered = order(statements)
        if ordered == statements:
            result.extend(block)
            continue
        reordered += 1
        for position, statement in enumerate(ordered):
            prefix = "+ ROUTED " if position == 0 else "NEW "
            end = " ;" if position == len(ordered) - 1 else ""
            result.append(f"{indent}{prefix}{statement}{end}")
    open(path, "w").write("\n".join(result))
    print(f"DEF wires: {reordered} nets reordered")


if __name__ == "__main__":
    main()
