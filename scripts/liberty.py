import re

TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = []
        self.groups = []

    def attribute(self, name):
        values = [value for key, value in self.attributes if key == name]
        if len(values) > 1:
            raise LibertyError(f"{self.kind}({','.join(self.arguments)}) at line {self.line} has {name} {len(values)} times")
        return values[0] if values else None

    def children(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.arguments[:1] == [name])]


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def tokens(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"line {line}: cannot read {text[position:position + 20]!r}")
        word = match.group(0)
        if not word.isspace():
            yield word, line
        line += word.count("\n")
        position = match.end()


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise LibertyError("the file ends inside a group")
        word, line = stream[index]
        if expected is not None and word != expected:
            raise LibertyError(f"line {line}: expected {expected!r}, found {word!r}")
        index += 1
        return word, line

    def statement(parent):
        name, line = take()
        if name in "(){}:;,":
            raise LibertyError(f"line {line}: unexpected {name!r}")
        word, _ = take()
        if word == ":":
            value = []
            while True:
                word, _ = take()
                if word == ";":
                    break
                if word in "(){}:":
                    raise LibertyError(f"line {line}: {name} runs into {word!r} before its ';'")
                value.append(word)
            if not value:
                raise LibertyError(f"line {line}: {name} has no value")
            parent.attributes.append((name, unquote(" ".join(value))))
            return
        if word != "(":
            raise LibertyError(f"line {line}: expected ':' or '(' after {name}, found {word!r}")
        arguments = []
        while True:
            word, _ = take()
            if word == ")":
                break
            if word != ",":
                arguments.append(unquote(word))
        if index < len(stream) and stream[index][0] == "{":
            take("{")
            group = Group(name, arguments, line)
            while index < len(stream) and stream[index][0] != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            take(";")
            parent.attributes.append((name, arguments))

    top = Group("file", [], 0)
    while index < len(stream):
        statement(top)
    libraries = top.children("library")
    if len(libraries) != 1 or top.attributes or len(top.groups) != 1:
        raise LibertyError("the file does not hold exactly one library group")
    return libraries[0]


def read(path):
    with open(path) as handle:
        return parse(handle.read())


def numbers(text, where):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise LibertyError(f"{where}: {text!r} is not a list of numbers") from None


def capacitance_scale(library):
    unit = library.attribute("capacitive_load_unit")
    if not isinstance(unit, list) or len(unit) != 2:
        raise LibertyError("no capacitive_load_unit")
    scale = {"ff": 1.0, "pf": 1000.0}.get(unit[1].lower())
    if scale is None:
        raise LibertyError(f"capacitive_load_unit {unit} is neither fF nor pF")
    return float(unit[0]) * scale


def time_scale(library):
    unit = library.attribute("time_unit")
    scale = {"1ps": 1.0, "1ns": 1000.0}.get((unit or "").lower())
    if scale is None:
        raise LibertyError(f"time_unit {unit!r} is neither 1ps nor 1ns")
    return scale


def the_cell(library, name=None):
    cells = library.children("cell", name)
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells named {name or 'in the library'}")
    return cells[0]


def pins(cell):
    # pins inside buses and bundles count as the cell's own
    found = {}
    for group in cell.groups:
        members = [group] if group.kind == "pin" else group.children("pin") if group.kind in ("bus", "bundle") else []
        for pin in members:
            for name in pin.arguments:
                if name in found:
                    raise LibertyError(f"pin {name} is given twice")
                found[name] = pin
    return found
