"""DEF sections, net entries and routing statements of the cluster's layouts."""

import re

TOKEN = re.compile(r"\(|\)|;|[^\s()]+")


def read_sections(path):
    """The DEF as a list of parts: plain text, or (NAME, header, entries, footer)
    for COMPONENTS, PINS, NETS, SPECIALNETS and VIAS."""
    with open(path) as file:
        lines = file.readlines()
    parts = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS|VIAS) (\d+) ;", line)
        if not match:
            parts.append(line)
            index += 1
            continue
        name = match.group(1)
        entries = []
        entry = []
        index += 1
        while not lines[index].startswith("END " + name):
            entry.append(lines[index])
            if lines[index].rstrip().endswith(";"):
                entries.append("".join(entry))
                entry = []
            index += 1
        if entry:
            raise ValueError(f"{path}: unterminated entry in {name}: {entry[0][:80]}")
        if len(entries) != int(match.group(2)):
            raise ValueError(f"{path}: {name} says {match.group(2)} entries, has {len(entries)}")
        parts.append((name, line, entries, lines[index]))
        index += 1
    return parts


def write_sections(path, parts):
    with open(path, "w") as file:
        for part in parts:
            if isinstance(part, str):
                file.write(part)
                continue
            name, header, entries, footer = part
            file.write(f"{name} {len(entries)} ;\n")
            file.writelines(entries)
            file.write(footer)


def section(parts, name):
    for part in parts:
        if not isinstance(part, str) and part[0] == name:
            return part
    raise ValueError(f"no {name} section")


def replace_section(parts, name, entries):
    for index, part in enumerate(parts):
        if not isinstance(part, str) and part[0] == name:
            parts[index] = (name, part[1], entries, part[3])
            return
    raise ValueError(f"no {name} section")


def entry_name(entry):
    return entry.split(None, 2)[1]


ROUTE_START = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")


def split_net(entry):
    """(header, routing) of a net entry: the connections and properties, and
    the routing text from its first + ROUTED on, without the closing ';'."""
    body = entry.rstrip()
    if not body.endswith(";"):
        raise ValueError(f"net entry without ';': {body[:80]}")
    body = body[:-1]
    match = ROUTE_START.search(body)
    if not match:
        return body, ""
    return body[: match.start()], body[match.start():]


def statements(routing):
    """Routing statements of a regular net: each (layer, taper, items), an
    item being ('point', x, y, ext), ('via', name) or ('rect', dx1, dy1, dx2, dy2).
    Anything else stops with an error, so that no shape is dropped unseen."""
    tokens = TOKEN.findall(routing)
    result = []
    index = 0

    def number(text):
        return int(text)

    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            if tokens[index + 1] != "ROUTED":
                raise ValueError(f"wiring of kind {tokens[index + 1]} is not handled")
            index += 2
        elif token == "NEW":
            index += 1
        else:
            raise ValueError(f"unexpected '{token}' in routing")
        layer = tokens[index]
        index += 1
        taper = False
        if tokens[index] == "TAPER":
            taper = True
            index += 1
        elif tokens[index] in ("TAPERRULE", "STYLE", "MASK"):
            raise ValueError(f"routing with {tokens[index]} is not handled")
        items = []
        previous = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1: close]
                if len(values) not in (2, 3):
                    raise ValueError(f"point {' '.join(values)}")
                x = previous[1] if values[0] == "*" else number(values[0])
                y = previous[2] if values[1] == "*" else number(values[1])
                ext = number(values[2]) if len(values) == 3 else None
                previous = ("point", x, y, ext)
                items.append(previous)
                index = close + 1
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise ValueError("RECT without four values")
                items.append(("rect",) + tuple(number(value) for value in tokens[index + 2: index + 6]))
                index += 7
            elif token in ("VIRTUAL", "MASK"):
                raise ValueError(f"routing with {token} is not handled")
            elif re.match(r"^[A-Za-z_]", token):
                items.append(("via", token))
                index += 1
            else:
                raise ValueError(f"unexpected '{token}' in routing")
        result.append((layer, taper, items))
    return result
