#!/usr/bin/env python3
"""Cut back the wires of nets that lost pins in the edited DEF.

From each lost pin, the wiring is taken away piece by piece on the layers that
the fix changes anyway (Metal1 to Metal3, Via1 and Via2), up to the first
piece on a higher layer. The rest of the net keeps its
wires and stays joined to its driver, so no higher mask changes.
"""
import re
import sys
from collections import defaultdict

from def_nets import finish, net_entries

edited_path, cuts_path, out_path, report_path = sys.argv[1:5]
LOWER = {"Metal1", "Metal2", "Metal3", "Via1", "Via2"}


class Piece:
    """One wire segment, via or patch of a routing statement, on its metal layers."""

    def __init__(self, statement, layer, kind, geometry, cut=None):
        self.statement = statement
        self.layer = layer
        self.kind = kind
        self.geometry = geometry
        self.cut = cut

    def metals(self):
        if self.kind == "via":
            number = int(self.cut[-1])
            return {f"Metal{number}": self.geometry, f"Metal{number + 1}": self.geometry}
        return {self.layer: self.geometry}

    def lower(self):
        return (self.cut if self.kind == "via" else self.layer) in LOWER


def parse(statement_number, text):
    """Pieces of one statement: 'Metal2 ( x y ) ( * y2 ) Via2_YX', 'Metal3 ( x y ) RECT ( ... )' and the like."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    pieces = []
    points = []
    position = 1
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            position = close + 1
        elif token == "RECT":
            close = tokens.index(")", position)
            x1, y1, x2, y2 = (int(value) for value in tokens[position + 2:close])
            x, y = points[-1]
            pieces.append(Piece(statement_number, layer, "box", (x + x1, y + y1, x + x2, y + y2)))
            points = []
            position = close + 1
        elif token in ("TAPER", "MASK") or token.isdigit():
            position += 1 if token == "TAPER" else 2 if token == "MASK" else 1
        elif re.match(r"^(Via\d|TopVia\d)", token):
            x, y = points[-1]
            cut = re.match(r"^(Via\d|TopVia\d)", token).group(1)
            pieces.append(Piece(statement_number, layer, "via", (x, y, x, y), cut))
            position += 1
        else:
            raise ValueError(f"unread token {token!r} in: {text}")
    for start, end in zip(points, points[1:]):
        pieces.append(Piece(statement_number, layer, "wire",
                            (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))))
    return pieces


# Wires and vias are drawn about their centre lines, so pieces count as
# touching within a wire's width (0.2 um).
REACH = 200


def touch(first, second):
    for metal, box in first.metals().items():
        other = second.metals().get(metal)
        if other and box[0] <= other[2] + REACH and other[0] <= box[2] + REACH \
                and box[1] <= other[3] + REACH and other[1] <= box[3] + REACH:
            return True
    return False


def inside(piece, box):
    x1, y1, x2, y2 = piece.geometry
    return piece.kind == "via" and piece.cut == "Via1" and box[0] <= x1 <= box[2] and box[1] <= y1 <= box[3]


def cut_back(entry, pins, source):
    """Return the entry without the pieces that served the lost pins, and a report line."""
    head, _, body = entry.partition("+ ROUTED")
    if not body:
        return entry, 0, 0, set()
    texts = [" ".join(part.replace(";", " ").split()) for part in re.split(r"\bNEW\b", body)]
    pieces = [piece for number, text in enumerate(texts) for piece in parse(number, text)]
    neighbours = defaultdict(list)
    for first in range(len(pieces)):
        for second in range(first + 1, len(pieces)):
            if touch(pieces[first], pieces[second]):
                neighbours[first].append(second)
                neighbours[second].append(first)

    # A Via1 or Via2 on the lost branch goes, or its lower pad would be left
    # alone under the minimum area. A Metal3 wire or patch stays where it
    # meets a Via3, since it is that via's landing.
    def removable(index):
        piece = pieces[index]
        if not piece.lower():
            return False
        return piece.kind == "via" or all(pieces[other].lower() for other in neighbours[index])

    starts = [index for index, piece in enumerate(pieces) if any(inside(piece, pin) for pin in pins)]
    if len(starts) < len(pins):
        raise ValueError("a lost pin has no via on it")
    removed = set()
    queue = [index for index in starts if removable(index)]
    while queue:
        index = queue.pop()
        if index in removed:
            continue
        removed.add(index)
        queue.extend(other for other in neighbours[index] if other not in removed and removable(other))

    gone = {piece.statement for index, piece in enumerate(pieces) if index in removed}
    kept = {piece.statement for index, piece in enumerate(pieces) if index not in removed}
    if gone & kept:
        raise ValueError("a statement would be cut in part")

    # what stays must hang together and reach the driver
    left = [index for index in range(len(pieces)) if index not in removed]
    if left:
        reached = set()
        queue = [index for index in left if any(inside(pieces[index], box) for box in [source])]
        while queue:
            index = queue.pop()
            if index not in reached:
                reached.add(index)
                queue.extend(other for other in neighbours[index] if other not in removed)
        if reached != set(left):
            raise ValueError(f"{len(set(left) - reached)} pieces would be left without the driver")

    statements = [text for number, text in enumerate(texts) if number not in gone]
    layers = {pieces[index].cut if pieces[index].kind == "via" else pieces[index].layer for index in left}
    header = head.rstrip()
    if not statements:
        return header + " ;\n", len(texts), len(gone), layers
    lines = [header, "      + ROUTED " + statements[0]]
    lines += ["      NEW " + text for text in statements[1:]]
    return "\n".join(lines) + " ;\n", len(texts), len(gone), layers


cuts = defaultdict(list)
sources = {}
for line in open(cuts_path):
    if line.strip():
        name, *values = line.split()
        values = [int(value) for value in values]
        cuts[name].append(tuple(values[:4]))
        sources[name] = tuple(values[4:])

lines = open(edited_path).readlines()
entries = net_entries(lines)

rows = []
failures = []
replacements = {}
for name, pins in cuts.items():
    if name not in entries:
        failures.append(f"net {name} is not in the DEF")
        continue
    first, last = entries[name]
    entry = "".join(lines[first:last + 1])
    loads = [pin for pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+ USE")[0])]
    if len(loads) != 1:
        failures.append(f"net {name} still has {len(loads) - 1} loads, so its wires are not cut back")
        continue
    try:
        new, total, gone, layers = cut_back(entry, pins, sources[name])
    except ValueError as error:
        failures.append(f"net {name}: {error}")
        continue
    replacements[first] = (last, new)
    rows.append(f"{name:48s} {total:10d} {gone:8d}  {' '.join(sorted(layers)) or '-'}")

sys.exit(finish(report_path, f"{'net':48s} {'statements':>10s} {'removed':>8s}  layers left",
                rows, failures, lines, replacements, out_path))
