"""Structural Verilog netlist reader"""

import gzip
import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name: (direction, msb, lsb)
        self.order = []          # port names in declaration order
        self.wires = {}          # name: (msb, lsb)
        self.instances = []      # (cell, name, {pin: [bit nets]})
        self.assigns = []        # (target bit, source bit)

    def bits(self, name):
        """Bit names of a port or wire, most significant first."""
        if name in self.ports:
            _, msb, lsb = self.ports[name]
        elif name in self.wires:
            msb, lsb = self.wires[name]
        else:
            return [name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_text(path):
    data = Path(path).read_bytes()
    return gzip.decompress(data).decode() if data[:2] == b"\x1f\x8b" else data.decode(errors="replace")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return [token.strip() if token.startswith("\\") else token for token in TOKEN.findall(text)]


def clean(name):
    return name[1:] if name.startswith("\\") else name


def parse_range(items, at):
    """A [msb:lsb] range at items[at], or None; returns (msb, lsb, next index)."""
    if at < len(items) and items[at] == "[":
        close = items.index("]", at)
        body = items[at + 1:close]
        if len(body) != 3 or body[1] != ":":
            raise NetlistError(f"unread range {' '.join(body)}")
        return int(body[0]), int(body[2]), close + 1
    return None, None, at


def expression_bits(module, items):
    """Bit nets of a connection expression, most significant first."""
    if not items:
        return []
    if items[0] == "{":
        if items[-1] != "}":
            raise NetlistError(f"unclosed concatenation in {module.name}")
        parts, depth, current = [], 0, []
        for item in items[1:-1]:
            if item in "{(":
                depth += 1
            elif item in "})":
                depth -= 1
            if item == "," and depth == 0:
                parts.append(current)
                current = []
            else:
                current.append(item)
        parts.append(current)
        return [bit for part in parts for bit in expression_bits(module, part)]
    constant = re.fullmatch(r"(\d+)'([bhdoBHDO])([0-9a-fA-FxXzZ_]+)", items[0])
    if constant and len(items) == 1:
        width = int(constant[1])
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[constant[2].lower()]
        value = int(constant[3].replace("_", ""), base)
        return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
    name = clean(items[0])
    if len(items) == 1:
        return module.bits(name)
    if items[1] == "[" and items[-1] == "]":
        body = items[2:-1]
        if len(body) == 1:
            return [f"{name}[{body[0]}]"]
        if len(body) == 3 and body[1] == ":":
            msb, lsb = int(body[0]), int(body[2])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    raise NetlistError(f"unread expression {' '.join(items)} in {module.name}")


def read_netlists(paths):
    modules = {}
    for path in paths:
        items = tokens(read_text(path))
        at = 0
        while at < len(items):
            if items[at] != "module":
                at += 1
                continue
            module = Module(clean(items[at + 1]))
            at = items.index(";", at) + 1
            while items[at] != "endmodule":
                at = read_statement(module, items, at)
            modules[module.name] = module
            at += 1
    if not modules:
        raise NetlistError(f"no module in {' '.join(map(str, paths))}")
    return modules


def read_statement(module, items, at):
    end = items.index(";", at)
    statement = items[at:end]
    keyword = statement[0]
    if keyword in ("input", "output", "inout", "wire"):
        kind = keyword
        rest = statement[1:]
        if rest and rest[0] in ("wire", "logic", "reg"):
            rest = rest[1:]
        msb, lsb, start = parse_range(rest, 0)
        names = [clean(item) for item in rest[start:] if item != ","]
        for name in names:
            if kind == "wire":
                if name not in module.ports:
                    module.wires[name] = (msb, lsb)
            else:
                module.ports[name] = (kind, msb, lsb)
                if name not in module.order:
                    module.order.append(name)
        return end + 1
    if keyword == "assign":
        equal = statement.index("=")
        targets = expression_bits(module, statement[1:equal])
        sources = expression_bits(module, statement[equal + 1:])
        if len(targets) != len(sources):
            raise NetlistError(f"assign of unequal widths in {module.name}")
        module.assigns.extend(zip(targets, sources))
        return end + 1
    # an instance: CELL [#(...)] NAME ( .PIN(EXPR), ... );
    cell = clean(keyword)
    index = 1
    if statement[index] == "#":
        depth = 0
        for index in range(index + 1, len(statement)):
            if statement[index] == "(":
                depth += 1
            elif statement[index] == ")":
                depth -= 1
                if depth == 0:
                    index += 1
                    break
    name = clean(statement[index])
    body = statement[index + 1:]
    if not body or body[0] != "(" or body[-1] != ")":
        raise NetlistError(f"unread instance {cell} {name} in {module.name}")
    pins = {}
    position = 1
    while position < len(body) - 1:
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or body[position + 2] != "(":
            raise NetlistError(f"unread connection of {name} in {module.name}")
        pin = clean(body[position + 1])
        depth, close = 0, position + 2
        for close in range(position + 2, len(body)):
            if body[close] == "(":
                depth += 1
            elif body[close] == ")":
                depth -= 1
                if depth == 0:
                    break
        pins[pin] = expression_bits(module, body[position + 3:close])
        position = close + 1
    module.instances.append((cell, name, pins))
    return end + 1
