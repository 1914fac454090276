import re


def read_reference(path):
    """Block name, die (x0, y0, x1, y1) in um and pins {name: (direction, use)}."""
    block = None
    die = None
    pins = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "block" and len(words) == 2:
                block = words[1]
            elif words[0] == "die" and len(words) == 5:
                die = tuple(float(word) for word in words[1:])
            elif words[0] == "pin" and len(words) == 4:
                pins[words[1]] = (words[2], words[3])
            else:
                raise ValueError(f"{path}:{number}: unknown line: {line.rstrip()}")
    if block is None or die is None or not pins:
        raise ValueError(f"{path} lacks the block, its die or its pins")
    return block, die, pins


def die_area(die):
    return (die[2] - die[0]) * (die[3] - die[1])


def cell_group(text, cell):
    """Start and end offsets of the body of cell ("CELL") in a Liberty text."""
    found = re.search(r'^\s*cell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{', text, re.MULTILINE)
    if not found:
        return None
    return found.end(), group_end(text, found.end())


def group_end(text, start):
    depth = 1
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced braces in Liberty group")
