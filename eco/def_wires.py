import re
import odb

STATEMENT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")


def read_nets(path):
    """Each net of a DEF file's NETS section: its text and its routing statements."""
    nets = {}
    with open(path) as source:
        inside = False
        entry = []
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            entry.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(entry)
                name = text.split()[1]
                nets[name] = text
                entry = []
    return nets


def routing(text):
    """The wiring statements of one net's DEF text."""
    body = text.rstrip(";").strip()
    for kind in ("FIXED", "COVER", "NOSHIELD", "SHIELD"):
        if f"+ {kind} " in body:
            raise ValueError(f"unsupported wiring {kind}")
    if "+ ROUTED " not in body:
        return []
    wiring = body.split("+ ROUTED ", 1)[1]
    if " + " in wiring:
        raise ValueError(f"unparsed attribute after the wiring: {wiring.split(' + ', 1)[1][:40]}")
    return [part.strip() for part in wiring.split(" NEW ")]


def patches(text):
    """The patches (RECT statements) of a net's DEF wiring, as (layer name, box) in database units."""
    found = []
    for statement in routing(text):
        if "RECT" not in statement:
            continue
        tokens = STATEMENT.findall(statement)
        layer = tokens[0][7]
        x = y = None
        for px, py, ext, r1, r2, r3, r4, word in tokens[1:]:
            if px:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
            elif r1:
                found.append((layer, x + int(r1), y + int(r2), x + int(r3), y + int(r4)))
    return found


def encode(block, net, text):
    """Writes the net's wiring from its DEF text, as the DEF reader does."""
    tech = block.getDb().getTech()
    rule = net.getNonDefaultRule()
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for statement in routing(text):
        tokens = STATEMENT.findall(statement)
        layer = tech.findLayer(tokens[0][7])
        if layer is None:
            raise ValueError(f"{net.getName()}: no layer in {statement}")
        index = 1
        taper = False
        if index < len(tokens) and tokens[index][7] == "TAPER":
            taper = True
            index += 1
        layer_rule = None if taper or rule is None else rule.getLayerRule(layer)
        if layer_rule is None:
            encoder.newPath(layer, "ROUTED")
        else:
            encoder.newPath(layer, "ROUTED", layer_rule)
        x = y = None
        for token in tokens[index:]:
            px, py, ext, r1, r2, r3, r4, word = token
            if px:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                if ext:
                    encoder.addPoint(x, y, int(ext))
                else:
                    encoder.addPoint(x, y)
            elif r1:
                encoder.addRect(int(r1), int(r2), int(r3), int(r4))
            else:
                via = tech.findVia(word)
                if via is not None:
                    encoder.addTechVia(via)
                    continue
                block_via = block.findVia(word)
                if block_via is None:
                    raise ValueError(f"{net.getName()}: unparsed {word} in {statement}")
                encoder.addVia(block_via)
    encoder.end()
    return wire
