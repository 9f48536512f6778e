# usage: liberty.py MODEL.lib... (prints the arcs of each model by type, and fails on a model without any)
import bisect
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            stack.pop()
            position += 1
            continue
        if name == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            while tokens[end] != ";":
                end += 1
            stack[-1].attributes[name] = " ".join(token.strip('"') for token in tokens[position + 2:end])
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            arguments = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(name, arguments)
                position = end + 1
        else:
            raise ValueError(f"{path}: unexpected token {name!r} near token {position}")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root.groups[0]


def numbers(values):
    return [float(value) for entry in values for value in entry.split(",") if value.strip()]


def pins(cell):
    found = {}
    for pin in cell.find("pin"):
        found[pin.arguments[0]] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            found[pin.arguments[0]] = pin
    return found


def arcs(pin):
    return [(timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"), timing)
            for timing in pin.find("timing")]


def table_value(table, load):
    values = numbers(table.attributes["values"])
    if "index_1" not in table.attributes:
        return values[0]
    index = numbers(table.attributes["index_1"])
    if load <= index[0]:
        lower = 0
    elif load >= index[-1]:
        lower = len(index) - 2
    else:
        lower = bisect.bisect_right(index, load) - 1
    fraction = (load - index[lower]) / (index[lower + 1] - index[lower])
    return values[lower] + fraction * (values[lower + 1] - values[lower])


# worst of rise and fall: a constraint, or a delay at the given load in pF
def arc_value(timing, load=0.0):
    kinds = ("rise_constraint", "fall_constraint") if "constraint" in "".join(group.kind for group in timing.groups) \
        else ("cell_rise", "cell_fall")
    found = [table_value(group, load) for group in timing.groups if group.kind in kinds]
    return max(found) if found else None


if __name__ == "__main__":
    status = 0
    for path in sys.argv[1:]:
        library = parse(path)
        for cell in library.find("cell"):
            counts = {}
            for name, pin in pins(cell).items():
                for related, kind, _ in arcs(pin):
                    counts[kind] = counts.get(kind, 0) + 1
            total = sum(counts.values())
            text = ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
            print(f"{path}: library {library.arguments[0]}, cell {cell.arguments[0]}, {len(pins(cell))} pins, {total} arcs ({text})")
            if not total:
                status = 1
    sys.exit(status)
