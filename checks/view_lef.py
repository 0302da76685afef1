"""Reader of a block's abstract LEF, as written for the hand-off, shared by
the view checks. Any statement that it does not know is an error, so that a
view it cannot read never passes."""

import re


class LefError(Exception):
    pass


def read_lef(path):
    macro = None
    pin = None
    layer = None
    section = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            where = "%s:%d" % (path, number)
            keyword = words[0]

            if macro is None:
                if keyword == "MACRO":
                    if len(words) != 2:
                        raise LefError("%s: unread MACRO line" % where)
                    macro = {"name": words[1], "pins": {}, "obstructions": {}, "size": None,
                             "origin": (0.0, 0.0), "class": None, "foreign": None}
                elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                    pass
                else:
                    raise LefError("%s: unread line %r" % (where, line.strip()))
                continue

            if keyword == "RECT":
                if layer is None or len(words) != 6 or words[5] != ";":
                    raise LefError("%s: unread RECT line" % where)
                box = tuple(float(value) for value in words[1:5])
                if section == "port":
                    pin["shapes"].append((layer, box))
                elif section == "obs":
                    macro["obstructions"].setdefault(layer, []).append(box)
                else:
                    raise LefError("%s: RECT outside a port or OBS" % where)
            elif keyword == "LAYER":
                if section not in ("port", "obs") or len(words) != 3:
                    raise LefError("%s: unread LAYER line" % where)
                layer = words[1]
            elif keyword == "PIN":
                if pin is not None or len(words) != 2:
                    raise LefError("%s: unread PIN line" % where)
                if words[1] in macro["pins"]:
                    raise LefError("%s: pin %s given twice" % (where, words[1]))
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                section = "pin"
            elif keyword in ("DIRECTION", "USE") and section == "pin":
                pin[keyword.lower()] = words[1]
            elif keyword == "PORT" and section == "pin":
                section = "port"
                layer = None
            elif keyword == "OBS" and pin is None:
                section = "obs"
                layer = None
            elif keyword == "END":
                name = words[1] if len(words) > 1 else None
                if section == "port" and name is None:
                    section = "pin"
                elif section == "pin" and name == pin["name"]:
                    macro["pins"][name] = pin
                    pin = None
                    section = None
                elif section == "obs" and name is None:
                    section = None
                elif section is None and name == macro["name"]:
                    return macro
                elif section is None and name == "LIBRARY":
                    break
                else:
                    raise LefError("%s: unexpected %r" % (where, line.strip()))
            elif section is None and keyword == "SIZE" and len(words) == 5 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif section is None and keyword == "ORIGIN" and len(words) == 4:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif section is None and keyword == "CLASS":
                macro["class"] = " ".join(words[1:-1])
            elif section is None and keyword == "FOREIGN":
                macro["foreign"] = words[1]
            elif section is None and keyword == "SYMMETRY":
                macro["symmetry"] = words[1:-1]
            else:
                raise LefError("%s: unread line %r" % (where, line.strip()))
    raise LefError("%s: no complete MACRO" % path)


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None
