"""Liberty reader for block timing views"""

import gzip
import re
from bisect import bisect_left

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!\'$]+|[{}();:,]')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(text):
    tokens = tokens_of(text)
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = []
            position += 2
            while tokens[position] != ";":
                value.append(unquote(tokens[position]))
                position += 1
            stack[-1].attributes[token] = " ".join(value)
            position += 1
        elif following == "(":
            arguments = []
            position += 2
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(unquote(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].complex.setdefault(token, []).append(arguments)
        else:
            raise ValueError(f"unexpected token {token!r} before {following!r}")
    if len(stack) != 1:
        raise ValueError("unbalanced braces at the end")
    return root


def numbers(arguments):
    values = []
    for argument in arguments:
        values.extend(float(item) for item in argument.replace(",", " ").split())
    return values


def table_of(group, templates):
    """(index_1, values) of a one-axis table, or (index_1, index_2, rows) of a two-axis one."""
    template = templates.get(group.name, {})
    index_1 = numbers(group.complex["index_1"][0]) if "index_1" in group.complex else template.get("index_1")
    index_2 = numbers(group.complex["index_2"][0]) if "index_2" in group.complex else template.get("index_2")
    rows = [numbers([row]) for row in group.complex.get("values", [[]])[0]]
    if index_2:
        return dict(variables=template.get("variables", []), index_1=index_1, index_2=index_2, rows=rows)
    return dict(variables=template.get("variables", []), index_1=index_1 or [0.0], values=rows[0] if rows else [])


def table_at(table, x):
    """Linear interpolation of a one-axis table, held flat beyond its last points."""
    index, values = table["index_1"], table["values"]
    if len(values) == 1:
        return values[0]
    if x <= index[0]:
        return values[0]
    if x >= index[-1]:
        return values[-1]
    high = bisect_left(index, x)
    low = high - 1
    share = (x - index[low]) / (index[high] - index[low])
    return values[low] + share * (values[high] - values[low])


def read_liberty(path):
    """The library's units and its cells, each with its pins, arcs and clock tree paths."""
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        root = parse(handle.read())
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    templates = {}
    for template in library.children("lu_table_template"):
        variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
        templates[template.name] = dict(
            variables=variables,
            index_1=numbers(template.complex["index_1"][0]) if "index_1" in template.complex else None,
            index_2=numbers(template.complex["index_2"][0]) if "index_2" in template.complex else None)

    result = dict(name=library.name, time_unit=library.attributes.get("time_unit"),
                  capacitive_load_unit=library.complex.get("capacitive_load_unit"),
                  nom_voltage=library.attributes.get("nom_voltage"),
                  nom_temperature=library.attributes.get("nom_temperature"), cells={})
    for cell in library.children("cell"):
        pins = {}
        clock_tree = {}
        containers = [(cell, None)] + [(bus, bus.name) for bus in cell.children("bus")]
        for container, bus in containers:
            for pin in container.children("pin"):
                arcs = []
                for timing in pin.children("timing"):
                    kind = timing.attributes.get("timing_type", "combinational")
                    tables = {group.kind: table_of(group, templates) for group in timing.groups}
                    arcs.append(dict(related_pin=timing.attributes.get("related_pin", ""), timing_type=kind,
                                     sdf_cond=timing.attributes.get("sdf_cond"), tables=tables))
                    if kind in ("max_clock_tree_path", "min_clock_tree_path"):
                        side = "max" if kind.startswith("max") else "min"
                        for edge in ("rise", "fall"):
                            if f"cell_{edge}" in tables:
                                clock_tree.setdefault(pin.name, {}).setdefault(side, {}).setdefault(
                                    edge, []).append(tables[f"cell_{edge}"])
                direction = pin.attributes.get("direction", container.attributes.get("direction", ""))
                pins[pin.name] = dict(direction=direction, bus=bus, clock=pin.attributes.get("clock") == "true",
                                      capacitance=float(pin.attributes.get("capacitance", "0")), arcs=arcs)
        result["cells"][cell.name] = dict(area=float(cell.attributes.get("area", "0")), pins=pins,
                                          clock_tree=clock_tree,
                                          pg_pins=[group.name for group in cell.children("pg_pin")])
    if len(result["cells"]) == 1:
        only = next(iter(result["cells"].values()))
        result["clock_tree"] = only["clock_tree"]
        result["pins"] = only["pins"]
    return result
