import re
from pathlib import Path

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
RANGE = re.compile(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]")


def plain(name):
    """A name without its escape, as the layout reports it."""
    return name[1:] if name.startswith("\\") else name


def bits_of(expression, widths):
    """The nets of a connection, most significant bit first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        nets = []
        for part in split_top(inner):
            nets.extend(bits_of(part, widths))
        return nets
    if re.fullmatch(r"\d+'[bB][01xXzZ]+", expression):
        digits = expression.split("'")[1][1:]
        return [f"1'b{digit}" for digit in digits]
    match = re.fullmatch(r"(" + NAME + r")\s*(\[\s*(-?\d+)\s*(?::\s*(-?\d+)\s*)?\])?", expression)
    if not match:
        raise ValueError(f"unread connection {expression!r}")
    name = plain(match.group(1))
    if match.group(2) is None:
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]
    high = int(match.group(3))
    low = int(match.group(4)) if match.group(4) is not None else high
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def split_top(text):
    parts = []
    depth = 0
    word = ""
    escaped = False
    for char in text:
        if escaped:
            word += char
            escaped = not char.isspace()
            continue
        if char == "\\":
            escaped = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(word)
            word = ""
            continue
        word += char
    if word.strip():
        parts.append(word)
    return parts


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # port bit -> direction
        self.port_order = []
        self.widths = {}         # bus -> (high, low)
        self.instances = {}      # name -> (master, {pin bit: net})
        self.loads = {}          # net -> [(instance, pin bit)]

    def connect(self, instance, pin, net):
        self.loads.setdefault(net, []).append((instance, pin))


def read(paths):
    """All modules of the given netlists, by name."""
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(" + NAME + r")\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            module = Module(plain(match.group(1)))
            read_body(module, match.group(3))
            modules[module.name] = module
    for module in modules.values():
        link_ports(module, modules)
    return modules


def read_body(module, body):
    statements = split_statements(body)
    for statement in statements:
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            rest = words[1] if len(words) > 1 else ""
            span = RANGE.match(rest.strip())
            names = rest.strip()[span.end():] if span else rest
            for name in (plain(n.strip()) for n in names.split(",") if n.strip()):
                if span:
                    module.widths[name] = (int(span.group(1)), int(span.group(2)))
                if keyword != "wire":
                    bits = bits_of(name, module.widths)
                    for bit in bits:
                        module.ports[bit] = keyword
                    module.port_order.append(name)
        elif keyword == "assign":
            target, _, source = words[1].partition("=")
            targets = bits_of(target, module.widths)
            sources = bits_of(source, module.widths)
            for target_bit, source_bit in zip(targets, sources):
                name = f"assign {target_bit}"
                module.instances[name] = ("assign", {"A": source_bit, "Y": target_bit})
                module.connect(name, "A", source_bit)
        else:
            match = re.match(r"(" + NAME + r")\s+(" + NAME + r")\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            master, name = plain(match.group(1)), plain(match.group(2))
            pins = {}
            for pin, expression in re.findall(r"\.(" + NAME + r")\s*\(((?:[^()]|\([^()]*\))*)\)",
                                             match.group(3), re.S):
                pins[plain(pin)] = expression
            module.instances[name] = (master, pins)


def split_statements(body):
    statements = []
    word = []
    escaped = False
    for char in body:
        if escaped:
            word.append(char)
            escaped = not char.isspace()
            continue
        if char == "\\":
            escaped = True
            word.append(char)
        elif char == ";":
            statements.append("".join(word).strip())
            word = []
        else:
            word.append(char)
    return statements


def link_ports(module, modules):
    """Expands each connection to bits, using a child module's port widths."""
    for name, (master, pins) in list(module.instances.items()):
        if master == "assign":
            continue
        child = modules.get(master)
        expanded = {}
        for pin, expression in pins.items():
            nets = bits_of(expression, module.widths)
            if child is not None and pin in child.widths:
                high, low = child.widths[pin]
                step = -1 if high >= low else 1
                pin_bits = [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
            elif len(nets) > 1:
                pin_bits = [f"{pin}[{bit}]" for bit in range(len(nets) - 1, -1, -1)]
            else:
                pin_bits = [pin]
            for pin_bit, net in zip(pin_bits, nets):
                expanded[pin_bit] = net
                module.connect(name, pin_bit, net)
        module.instances[name] = (master, expanded)


def physical(master):
    """Cells that sign-off leaves out of the placed count."""
    return re.match(r"(TAPCELL|FILLER|DECAP|ENDCAP)", master) is not None
