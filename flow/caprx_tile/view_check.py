"""Check that the tile's clock-to-output arcs slow down from the fast view to the slow one."""

import re
import sys


def groups(text, keyword):
    """Bodies of every 'keyword(...) { ... }' group, braces matched."""
    for match in re.finditer(keyword + r'\s*\([^)]*\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r'[{}]').search(text, position)
            depth += 1 if brace.group() == '{' else -1
            position = brace.end()
        yield text[match.end():position - 1]


def clock_to_output(path):
    """Mean of every cell_rise and cell_fall value of the arcs that start at clk."""
    values = []
    for body in groups(open(path).read(), r'\btiming'):
        if not re.search(r'related_pin\s*:\s*"?clk"?\s*;', body):
            continue
        if not re.search(r'timing_type\s*:\s*"?rising_edge"?\s*;', body):
            continue
        for table in re.finditer(r'cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}', body, re.S):
            numbers = re.search(r'values\s*\((.*?)\)\s*;', table.group(1), re.S)
            if numbers:
                values += [float(value) for value in re.findall(r'-?\d+(?:\.\d*)?(?:[eE]-?\d+)?', numbers.group(1))]
    if not values:
        sys.exit(f"view check: no clock-to-output arc in {path}")
    return sum(values) / len(values), len(values)


def main():
    delays = []
    for name, path in zip(("slow", "typ", "fast"), sys.argv[1:4]):
        mean, count = clock_to_output(path)
        print(f"view check: {name} clock to output {mean:.1f} ps (mean of {count} values)")
        delays.append(mean)
    if not delays[0] > delays[1] > delays[2]:
        sys.exit("view check: the clock-to-output arcs are not ordered slow > typ > fast")
    print("view check: slow > typ > fast")


if __name__ == "__main__":
    main()
