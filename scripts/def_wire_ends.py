#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# def_wire_ends.py : short wire ends merged before streaming
# ------------------------------------------------------------------------------

# The detailed router ends some paths with a step shorter than the half width
# and no extension, such as "( 70680 * ) ( 70677 * 0 )". The DEF reader of the
# GDS stream joins that step into the path and drops the default extension of
# the point before it, so the GDS lost up to 6 nm of the wire that the database
# holds (five M2 ends in run 13-full-pass, found by the sign-off command's
# comparison of database and GDS). Dropping the last point gives the same
# union of shapes, which the reader draws in full.

import argparse
import re
import sys

HALF_WIDTH = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16, "M8": 20, "M9": 20}
VIA = re.compile(r"^VIA(\d)(\d)")
POINT_END = ")"


class DefError(Exception):
    pass


# ------------------------------------------------------------------------------
# One net's routing
# ------------------------------------------------------------------------------

def parse_point(tokens, index, previous):
    if tokens[index] != "(":
        raise DefError(f"point expected at '{tokens[index]}'")
    close = tokens.index(POINT_END, index)
    fields = tokens[index + 1:close]
    if len(fields) not in (2, 3):
        raise DefError(f"point with {len(fields)} fields: {' '.join(fields)}")
    x = previous[0] if fields[0] == "*" else int(fields[0])
    y = previous[1] if fields[1] == "*" else int(fields[1])
    extension = int(fields[2]) if len(fields) == 3 else None
    return (x, y), extension, close + 1


def merge_pieces(routing, nondefault):
    """Returns the routing tokens with short ends merged, and the count."""
    tokens = routing.split()
    default_width = not nondefault
    keep = [True] * len(tokens)
    merged = 0
    index = 0
    layer = None
    point = (None, None)
    # (token span, coordinates, extension, layer, where the wire came from) of
    # the last two points of the current piece, with no via between them
    last = []
    origin = None

    def close_piece():
        nonlocal merged
        if len(last) == 2:
            (_, _, (xa, ya), ext_a, layer_a, from_a), (start_b, end_b, (xb, yb), ext_b, layer_b, _) = last
            length = abs(xb - xa) + abs(yb - ya)
            if (default_width and ext_b == 0 and ext_a is None and layer_a == layer_b and 0 < length <= HALF_WIDTH[layer_b]
                    and (xa == xb or ya == yb) and from_a is not None and from_a != (xa, ya)):
                for position in range(start_b, end_b):
                    keep[position] = False
                merged += 1

    while index < len(tokens):
        token = tokens[index]
        if token in ("+", "ROUTED", "FIXED", "COVER", "NEW"):
            if token in ("ROUTED", "FIXED", "COVER", "NEW"):
                close_piece()
                last = []
                origin = None
                layer = tokens[index + 1]
                if layer not in HALF_WIDTH:
                    raise DefError(f"unknown layer '{layer}'")
                index += 2
                default_width = not nondefault
                if tokens[index] == "TAPER":
                    default_width = True
                    index += 1
                elif tokens[index] in ("TAPERRULE", "STYLE", "MASK"):
                    default_width = False
                    index += 2
            else:
                index += 1
            continue
        if token == "(":
            coordinates, extension, next_index = parse_point(tokens, index, point)
            last = (last + [(index, next_index, coordinates, extension, layer, origin)])[-2:]
            point = coordinates
            origin = coordinates
            index = next_index
            continue
        if token == "RECT":
            # A patch at the current point, which ends the run of points
            close = tokens.index(POINT_END, index)
            if tokens[index + 1] != "(" or close != index + 6:
                raise DefError(f"patch not understood: {' '.join(tokens[index:close + 1])}")
            last = []
            index = close + 1
            continue
        via = VIA.match(token)
        if via:
            bottom, top = f"M{via.group(1)}", f"M{via.group(2)}"
            if layer not in (bottom, top):
                raise DefError(f"via {token} on layer {layer}")
            layer = top if layer == bottom else bottom
            last = []
            index += 1
            continue
        raise DefError(f"token '{token}' not understood")
    close_piece()
    return " ".join(token for token, flag in zip(tokens, keep) if flag), merged


# ------------------------------------------------------------------------------
# The NETS section
# ------------------------------------------------------------------------------

def rewrite(text):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise DefError("no NETS section")
    body = text[start:end]
    header, _, statements = body.partition(";")
    out = []
    total = 0
    for statement in statements.split(";"):
        routed = statement.find("+ ROUTED")
        if routed < 0:
            out.append(statement)
            continue
        try:
            routing, count = merge_pieces(statement[routed + 1:], "+ NONDEFAULTRULE" in statement[:routed])
        except DefError as error:
            raise DefError(f"{error} in net {statement.split()[1]}") from None
        if count:
            out.append(statement[:routed + 1] + " " + routing + "\n")
            total += count
        else:
            out.append(statement)
    return text[:start] + header + ";" + ";".join(out) + text[end:], total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    with open(args.def_file) as stream:
        text = stream.read()
    try:
        result, total = rewrite(text)
    except DefError as error:
        print(f"def_wire_ends: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as stream:
        stream.write(result)
    print(f"def_wire_ends: {total} short wire ends merged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
