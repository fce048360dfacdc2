"""Flat gate netlists and Liberty cell functions for the ECO patch."""

import gzip
import re


class NetlistError(Exception):
    pass


# liberty

def _open(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Library:
    """Cell pins, directions and output functions from Liberty files."""

    def __init__(self):
        self.cells = {}

    def read(self, path):
        text = _open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*{", text):
            name = match.group(1)
            body = _group_body(text, match.end() - 1)
            if name in self.cells:
                continue
            self.cells[name] = _read_cell(body)

    def cell(self, name):
        if name not in self.cells:
            raise NetlistError(f"no Liberty cell {name}")
        return self.cells[name]


def _group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise NetlistError("unbalanced Liberty group")


def _read_cell(body):
    cell = {"inputs": [], "outputs": {}, "sequential": False, "buses": {}}
    if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body):
        cell["sequential"] = True
    for match in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*{", body):
        bus_body = _group_body(body, match.end() - 1)
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", bus_body)
        cell["buses"][match.group(1)] = direction.group(1) if direction else "internal"
        cell["sequential"] = True
    for match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*{", body):
        pin = match.group(1)
        pin_body = _group_body(body, match.end() - 1)
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
        direction = direction.group(1) if direction else "internal"
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
        if direction == "input":
            cell["inputs"].append(pin)
        elif direction == "output":
            cell["outputs"][pin] = function.group(1) if function else None
    if not cell["sequential"] and any(f is None for f in cell["outputs"].values()):
        cell["sequential"] = True
    return cell


# boolean functions of Liberty, as Python expressions on integers used as
# bit vectors (one pattern a bit)

_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|(.))")


def function_to_python(function, mask="M"):
    tokens = []
    for name, op in _TOKEN.findall(function):
        if name:
            tokens.append(("id", name))
        elif op.strip():
            tokens.append(("op", op))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expr_or():
        left = expr_xor()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            left = f"({left} | {expr_xor()})"
        return left

    def expr_xor():
        left = expr_and()
        while peek() == ("op", "^"):
            take()
            left = f"({left} ^ {expr_and()})"
        return left

    def starts_factor():
        kind, value = peek()
        return kind == "id" or value in ("(", "!")

    def expr_and():
        left = expr_unary()
        while True:
            if peek() in (("op", "*"), ("op", "&")):
                take()
                left = f"({left} & {expr_unary()})"
            elif starts_factor():
                left = f"({left} & {expr_unary()})"
            else:
                return left

    def expr_unary():
        if peek() == ("op", "!"):
            take()
            return f"({mask} ^ {expr_unary()})"
        value = expr_atom()
        while peek() == ("op", "'"):
            take()
            value = f"({mask} ^ {value})"
        return value

    def expr_atom():
        kind, value = take()
        if kind == "id":
            if value in ("0",):
                return "0"
            return f"p[{value!r}]"
        if value == "(":
            inner = expr_or()
            if take() != ("op", ")"):
                raise NetlistError(f"unbalanced function {function!r}")
            return inner
        if value == "1":
            return mask
        if value == "0":
            return "0"
        raise NetlistError(f"unread function {function!r} at {value!r}")

    result = expr_or()
    if position != len(tokens):
        raise NetlistError(f"unread function {function!r}")
    return result


# verilog netlists written by yosys or OpenROAD

_ESCAPED = re.compile(r"\\(\S+)\s")


def _unescape(text):
    return _ESCAPED.sub(lambda m: m.group(1) + " ", text + " ").strip()


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self._read(path)

    def _read(self, path):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            raise NetlistError(f"{path}: no module")
        self.name = module.group(1)
        body = module.group(3)
        statements = [s.strip() for s in _split_statements(body)]
        for statement in statements:
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                width, names = _declaration(statement[len(keyword):])
                for name in names:
                    self.ports[name] = (keyword, width)
                    if width is not None:
                        self.vectors[name] = width
            elif keyword == "wire":
                width, names = _declaration(statement[len(keyword):])
                if width is not None:
                    for name in names:
                        self.vectors[name] = width
            elif keyword == "assign":
                raise NetlistError(f"{path}: assign statements are not read: {statement[:80]}")
            else:
                self._instance(statement)

    def _instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise NetlistError(f"{self.path}: unread statement {statement[:80]}")
        cell, name, connections = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, value in _connections(connections):
            bits = []
            for bit in _bits(value):
                bit = self._bit(bit)
                if bit in self.vectors:
                    high, low = self.vectors[bit]
                    step = -1 if high >= low else 1
                    bits.extend(f"{bit}[{i}]" for i in range(high, low + step, step))
                else:
                    bits.append(bit)
            pins[pin] = bits
        self.instances[name] = (cell, pins)

    def _bit(self, text):
        text = _unescape(text)
        if re.fullmatch(r"1'b[01]", text):
            return "const" + text[-1]
        return text

    def port_bits(self, direction):
        bits = []
        for name, (kind, width) in self.ports.items():
            if kind != direction:
                continue
            if width is None:
                bits.append(name)
            else:
                high, low = width
                step = 1 if high >= low else -1
                bits.extend(f"{name}[{i}]" for i in range(low, high + step, step))
        return bits


def _split_statements(body):
    statements = []
    current = []
    depth = 0
    escaped = False
    for char in body:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        elif char == ";" and depth == 0:
            statements.append("".join(current))
            current = []
            continue
        current.append(char)
    if "".join(current).strip():
        statements.append("".join(current))
    return statements


def _declaration(text):
    text = text.strip()
    width = None
    match = re.match(r"\[(\d+):(\d+)\]\s*(.*)$", text, re.S)
    if match:
        width = (int(match.group(1)), int(match.group(2)))
        text = match.group(3)
    names = [n.strip() for n in text.split(",") if n.strip()]
    return width, [n[1:] if n.startswith("\\") else n for n in names]


def _connections(text):
    result = []
    position = 0
    while True:
        match = re.compile(r"\s*,?\s*\.(\w+)\s*\(").match(text, position)
        if not match:
            if text[position:].strip(" \n\t,"):
                raise NetlistError(f"unread connection {text[position:position + 80]!r}")
            return result
        depth = 1
        index = match.end()
        escaped = False
        while depth:
            char = text[index]
            if escaped:
                if char.isspace():
                    escaped = False
            elif char == "\\":
                escaped = True
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        result.append((match.group(1), text[match.end():index - 1].strip()))
        position = index


def _bits(value):
    value = value.strip()
    if not value:
        return []
    if value.startswith("{"):
        if not value.endswith("}"):
            raise NetlistError(f"unread concatenation {value[:80]!r}")
        parts = []
        current = ""
        escaped = False
        for char in value[1:-1]:
            if escaped:
                current += char
                if char.isspace():
                    escaped = False
                continue
            if char == "\\":
                escaped = True
                current += char
            elif char == ",":
                parts.append(current)
                current = ""
            else:
                current += char
        parts.append(current)
        bits = []
        for part in parts:
            bits.extend(_bits(part))
        return bits
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", value):
        width, digits = value.split("'")
        base = 2 if digits[0] in "bB" else 16
        number = int(digits[1:], base)
        return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]
    match = re.fullmatch(r"(\\?\S+?)\[(\d+):(\d+)\]", value)
    if match and not value.startswith("\\"):
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    return [value + " "] if value.startswith("\\") else [value]
