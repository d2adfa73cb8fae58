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
