"""Net entries of a DEF's NETS section, found and replaced as whole lines."""
import re

ENTRY = re.compile(r"^    - (\S+) ")


def net_entries(lines):
    """Map each net of the NETS section to its first and last line."""
    entries = {}
    start = next(number for number, line in enumerate(lines) if line.startswith("NETS ")) + 1
    end = lines.index("END NETS\n")
    name = None
    for number in range(start, end):
        match = ENTRY.match(lines[number])
        if match:
            name, first = match.group(1), number
        if name and lines[number].rstrip().endswith(";"):
            entries[name] = (first, number)
            name = None
    return entries


def finish(report_path, header, rows, failures, lines, replacements, out_path):
    """Write the report, and the DEF with its replaced entries unless something failed."""
    with open(report_path, "w") as report:
        report.write(header + "\n" + "\n".join(rows) + "\n")
        for failure in failures:
            report.write(f"FAIL: {failure}\n")
    print(open(report_path).read(), end="")
    if failures:
        return 1
    with open(out_path, "w") as out:
        number = 0
        while number < len(lines):
            if number in replacements:
                last, text = replacements[number]
                out.write(text)
                number = last + 1
            else:
                out.write(lines[number])
                number += 1
    return 0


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

    def mask(self):
        return self.cut if self.kind == "via" else self.layer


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
