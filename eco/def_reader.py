"""Components and nets of a routed DEF, as the ECO's reports compare them."""
import hashlib
import re

COMPONENT_RE = re.compile(r"^- (\S+) (\S+)(?: .*?\+ (PLACED|FIXED|LOCKED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+))?")
CONNECTION_RE = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")


def statements(handle, section):
    """Yields the statements of one section, each joined to one line."""
    inside = False
    parts = []
    for line in handle:
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        text = line.strip()
        if not text:
            continue
        parts.append(text)
        if text.endswith(";"):
            yield " ".join(parts)
            parts = []


def read_def(path, nets=True):
    """Returns components {name: (master, status, x, y, orient)} and, if
    asked, nets {name: (connections, routing digest or None)}."""
    components = {}
    routes = {}
    with open(path) as handle:
        for statement in statements(handle, "COMPONENTS"):
            match = COMPONENT_RE.match(statement)
            if not match:
                raise ValueError(f"{path}: cannot read component '{statement[:80]}'")
            name, master, status, x, y, orient = match.groups()
            components[name] = (master, status, int(x) if x else None, int(y) if y else None, orient)
        if not nets:
            return components, routes
        for statement in statements(handle, "NETS"):
            head, _, routing = statement.partition(" + ROUTED ")
            name = head.split()[1]
            connections = frozenset(CONNECTION_RE.findall(head.split(" + ", 1)[0]))
            digest = hashlib.blake2b(routing.encode(), digest_size=16).digest() if routing else None
            routes[name] = (connections, digest)
    return components, routes
