# ------------------------------------------------------------------
#  def_wiring.py    regular wiring of a DEF's nets, read from its text
# ------------------------------------------------------------------
#
# The wire decoder of the Python binding cannot return a patch, so the
# ECO's scripts read routing from the DEF text that their session was
# built from. Imported by eco/route_held.py, eco/splice.py,
# eco/picture.py and eco/layout_xor.py.


def section(text, name):
    """The text of one DEF section, from its header to its END line."""
    start = text.index(f"\n{name} ")
    return text[start:text.index(f"\nEND {name}", start)]


def components(text):
    """Each placed component: master, x, y and orientation by name."""
    placed = {}
    for entry in section(text, "COMPONENTS").split("\n    - ")[1:]:
        tokens = entry.replace("(", " ").replace(")", " ").split()
        for status in ("PLACED", "FIXED", "FIRM"):
            if status in tokens:
                index = tokens.index(status)
                placed[tokens[0]] = (tokens[1], int(tokens[index + 1]), int(tokens[index + 2]),
                                     tokens[index + 3])
                break
    return placed


def net_wiring(text, keywords=("+ ROUTED", "+ FIXED", "+ COVER")):
    """Each net's regular wiring as a list of path strings (split at NEW)."""
    wiring = {}
    for entry in section(text, "NETS").split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        body = entry.rstrip().rstrip(";")
        for keyword in keywords:
            if keyword in body:
                routing = body[body.index(keyword) + len(keyword):]
                if "+ " in routing:
                    routing = routing[:routing.index("+ ")]
                wiring[name] = routing.split("NEW")
                break
    return wiring


def path_items(path):
    """The layer name of one path and its items in order: ("point", x, y,
    extension or None), ("rect", dx1, dy1, dx2, dy2) or ("via", name).
    A '*' coordinate repeats the previous point's."""
    tokens = path.replace("(", " ( ").replace(")", " ) ").split()
    items = []
    point = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            items.append(("point", x, y, int(values[2]) if len(values) > 2 else None))
            point = (x, y)
            index = end + 1
        elif token == "RECT":
            items.append(("rect", *(int(value) for value in tokens[index + 2:index + 6])))
            index += 7
        elif token == "MASK":
            index += 2
        elif token in ("TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
            raise ValueError(f"{token} in regular wiring")
        else:
            items.append(("via", token))
            index += 1
    return tokens[0], items
