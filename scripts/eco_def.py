#!/usr/bin/env python3
"""Hold, splice and compare the routed nets of a metal-only change in DEF."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# default wire widths of the routing layers, in database units, from the technology LEF
LAYER_WIDTH = {"li1": 170, "met1": 140, "met2": 140, "met3": 300, "met4": 300, "met5": 1600}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
CHANGE_LAYERS = {"mcon", "met1", "via", "met2", "via2", "met3"}


class DefError(Exception):
    pass


def sections(lines, name):
    """Return the first and last line index of a DEF section."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name}\s+\d+\s*;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        raise DefError(f"no {name} section")
    return start, end


def entries(lines, start, end):
    """Yield (name, first, last) for each entry of a section."""
    index = start + 1
    while index < end:
        line = lines[index]
        match = re.match(r"^\s*-\s+(\S+)", line)
        if not match:
            raise DefError(f"line {index + 1}: no entry starts here: {line.strip()[:60]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise DefError(f"entry {match.group(1)} does not end")
        yield match.group(1), first, index
        index += 1


def split_entry(text):
    """Return the connection part and the list of routing statements of a net entry."""
    text = " ".join(text.split())
    if text.endswith(";"):
        text = text[:-1].rstrip()
    marker = text.find("+ ROUTED ")
    if marker < 0:
        return text, []
    head = text[:marker].rstrip()
    rest = text[marker + len("+ ROUTED "):]
    tail = ""
    plus = re.search(r"\s\+\s(?!ROUTED)", rest)
    if plus:
        tail = rest[plus.start():]
        rest = rest[:plus.start()]
    statements = [part.strip() for part in re.split(r"\bNEW\b", rest) if part.strip()]
    return (head + tail).strip(), statements


def statement_shapes(statement):
    """Return (layers, vias) that one routing statement draws."""
    layer = statement.split()[0]
    vias = [token for token in re.sub(r"\([^)]*\)", " ", statement).split()[1:] if token not in ("RECT",)]
    return layer, vias


def special_statements(statement):
    """Turn one regular routing statement into special wiring with the same shapes."""
    tokens = statement.split(None, 1)
    layer, rest = tokens[0], tokens[1] if len(tokens) > 1 else ""
    if layer not in LAYER_WIDTH:
        raise DefError(f"unknown routing layer {layer}")
    width = LAYER_WIDTH[layer]
    if " RECT " in f" {rest} ":
        point, box = rest.split("RECT", 1)
        x, y = (int(v) for v in POINT.match(point.strip()).group(1, 2))
        dx1, dy1, dx2, dy2 = (int(v) for v in box.strip(" ()").split())
        x1, y1, x2, y2 = x + dx1, y + dy1, x + dx2, y + dy2
        # a patch of odd size grows by one unit, so that the held shape covers it
        if x2 - x1 >= y2 - y1:
            y2 += (y2 - y1) % 2
            return [f"{layer} {y2 - y1} ( {x1} {(y1 + y2) // 2} 0 ) ( {x2} {(y1 + y2) // 2} 0 )"]
        x2 += (x2 - x1) % 2
        return [f"{layer} {x2 - x1} ( {(x1 + x2) // 2} {y1} 0 ) ( {(x1 + x2) // 2} {y2} 0 )"]
    points = POINT.findall(rest)
    after = POINT.sub(" ", rest).split()
    if len(points) == 1 and len(after) == 1:
        x, y, _ = points[0]
        return [f"{layer} 0 ( {x} {y} ) {after[0]}"]
    if len(points) == 2 and not after:
        (x1, y1, e1), (x2, y2, e2) = points
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        e1 = e1 or str(width // 2)
        e2 = e2 or str(width // 2)
        return [f"{layer} {width} ( {x1} {y1} {e1} ) ( {x2} {y2} {e2} )"]
    raise DefError(f"unread routing statement: {statement[:80]}")


def read_list(path):
    names = [line.split("#")[0].strip() for line in Path(path).read_text().splitlines()]
    return [name for name in names if name]


def hold(args):
    """Write a copy in which every routed net but the changed ones is special wiring."""
    lines = Path(args.def_file).read_text().splitlines()
    changed = set(read_list(args.nets))
    net_start, net_end = sections(lines, "NETS")
    special_start, special_end = sections(lines, "SPECIALNETS")
    kept, held, seen, unrouted = [], [], set(), 0
    for name, first, last in entries(lines, net_start, net_end):
        text = " ".join(lines[first:last + 1])
        head, statements = split_entry(text)
        if name in changed:
            seen.add(name)
            kept.append(lines[first:last + 1])
            continue
        if not statements:
            unrouted += 1
            continue
        wiring = []
        for statement in statements:
            wiring.extend(special_statements(statement))
        body = [f"    {head}", f"      + ROUTED {wiring[0]}"] + [f"      NEW {item}" for item in wiring[1:]]
        body[-1] += " ;"
        held.append(body)
    missing = changed - seen
    if missing:
        raise DefError(f"changed nets not in the DEF: {' '.join(sorted(missing))}")
    special_count = int(lines[special_start].split()[1]) + len(held)
    out = lines[:special_start] + [f"SPECIALNETS {special_count} ;"] + lines[special_start + 1:special_end]
    for body in held:
        out.extend(body)
    out += lines[special_end:net_start] + [f"NETS {len(kept)} ;"]
    for body in kept:
        out.extend(body)
    out += lines[net_end:]
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"eco_def hold: {len(held)} nets held as special wiring, {len(kept)} to route, "
          f"{unrouted} unrouted nets left out")


def net_entries(path):
    lines = Path(path).read_text().splitlines()
    start, end = sections(lines, "NETS")
    return lines, start, end, {name: (first, last) for name, first, last in entries(lines, start, end)}


def splice(args):
    """Put the routed wiring of the changed nets into the change's DEF."""
    changed = read_list(args.nets)
    lines, start, end, base = net_entries(args.base)
    routed_lines, _, _, routed = net_entries(args.routed)
    allowed = set(args.layers.split(","))
    replaced = {}
    for name in changed:
        if name not in base or name not in routed:
            raise DefError(f"net {name} is missing from {'the base' if name not in base else 'the routed DEF'}")
        first, last = routed[name]
        text = " ".join(routed_lines[first:last + 1])
        _, statements = split_entry(text)
        if not statements:
            raise DefError(f"net {name} was not routed")
        for statement in statements:
            layer, vias = statement_shapes(statement)
            points = POINT.findall(statement)
            if layer not in allowed or (layer == "li1" and (len(points) != 1 or " RECT " in statement)):
                raise DefError(f"net {name} draws on {layer}: {statement[:70]}")
        base_head, base_statements = split_entry(" ".join(lines[base[name][0]:base[name][1] + 1]))
        if base_statements:
            raise DefError(f"net {name} still has wiring in the change's DEF")
        routed_head, _ = split_entry(text)
        if routed_head.split("+")[0].split() != base_head.split("+")[0].split():
            raise DefError(f"net {name} has other connections in the routed DEF")
        replaced[base[name][0]] = (base[name][1], routed_lines[first:last + 1])
    out = []
    index = 0
    while index < len(lines):
        if index in replaced:
            last, body = replaced[index]
            out.extend(body)
            index = last + 1
            continue
        out.append(lines[index])
        index += 1
    Path(args.out).write_text("\n".join(out) + "\n")
    if args.nets_out:
        header = [line for line in lines[:start] if re.match(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS)\b", line)]
        body = [line for first, (last, entry) in sorted(replaced.items()) for line in entry]
        Path(args.nets_out).write_text("\n".join(header + [f"NETS {len(replaced)} ;"] + body + ["END NETS", "END DESIGN"]) + "\n")
    print(f"eco_def splice: {len(replaced)} nets spliced from {args.routed}")


VIA_LAYERS = {}


def via_cuts(tech_lef, def_lines):
    """Map each via name to its cut layer, from the technology LEF and the DEF's VIAS."""
    cuts = {}
    current = None
    for line in Path(tech_lef).read_text().splitlines():
        match = re.match(r"^\s*VIA\s+(\S+)", line)
        if match:
            current = match.group(1)
            continue
        match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        if current and match and match.group(1) in ("mcon", "via", "via2", "via3", "via4"):
            cuts[current] = match.group(1)
        if re.match(rf"^\s*END\s+{re.escape(current or ' ')}\s*$", line or ""):
            current = None
    for line in def_lines:
        match = re.match(r"^\s*-\s+(\S+)\s+\+\s+VIARULE.*\+\s+LAYERS\s+\S+\s+(\S+)\s+\S+", line)
        if match:
            cuts[match.group(1)] = match.group(2)
    return cuts


def shape_layers(statements, cuts):
    """Count the shapes of a net by mask: wires by layer, vias by cut layer."""
    counts = Counter()
    for statement in statements:
        layer, vias = statement_shapes(statement)
        points = POINT.findall(statement)
        if vias:
            for via in vias:
                if via not in cuts:
                    raise DefError(f"via {via} has no cut layer")
                counts[cuts[via]] += 1
        if len(points) == 2 or " RECT " in statement:
            counts[layer] += 1
    return counts


def masks(args):
    """List the nets whose wiring changed and the masks that they draw on."""
    before_lines, _, _, before = net_entries(args.before)
    after_lines, _, _, after = net_entries(args.after)
    cuts = via_cuts(args.tech_lef, before_lines + after_lines)
    rerouted, masks_changed, points = [], Counter(), []
    for name in sorted(set(before) | set(after)):
        old = split_entry(" ".join(before_lines[slice(before[name][0], before[name][1] + 1)]))[1] if name in before else []
        new = split_entry(" ".join(after_lines[slice(after[name][0], after[name][1] + 1)]))[1] if name in after else []
        if sorted(old) == sorted(new):
            continue
        rerouted.append(name)
        gone = Counter(old) - Counter(new)
        added = Counter(new) - Counter(old)
        for statement in list(gone.elements()) + list(added.elements()):
            for mask in shape_layers([statement], cuts):
                masks_changed[mask] += 1
            last = None
            for x, y, _ in POINT.findall(statement):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                points.append((x, y))
                last = (x, y)
    texts = [text.splitlines() for text in (Path(args.before).read_text(), Path(args.after).read_text())]
    special = [lines[slice(*sections(lines, "SPECIALNETS"))] for lines in texts]
    if special[0] != special[1]:
        raise DefError("the supply wiring differs")
    rest = [lines[:sections(lines, "NETS")[0]] + lines[sections(lines, "NETS")[1]:] for lines in texts]
    for number, (old, new) in enumerate(zip(rest[0], rest[1])):
        if old != new:
            raise DefError(f"outside its nets the DEF differs: {old.strip()[:60]} | {new.strip()[:60]}")
    if len(rest[0]) != len(rest[1]):
        raise DefError("outside its nets the DEF differs in length")
    held = sorted(set(masks_changed) - CHANGE_LAYERS)
    lines = [f"nets rerouted {len(rerouted)}"]
    lines += [f"  {name}" for name in rerouted]
    lines.append("masks changed " + " ".join(f"{mask}:{masks_changed[mask]}" for mask in sorted(masks_changed)))
    lines.append("held masks changed " + (" ".join(held) if held else "none"))
    if points:
        margin = 5000
        lines.append("window " + " ".join(f"{value / 1000:.3f}" for value in (
            min(p[0] for p in points) - margin, min(p[1] for p in points) - margin,
            max(p[0] for p in points) + margin, max(p[1] for p in points) + margin)))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if args.planned:
        planned = set(read_list(args.planned))
        if set(rerouted) != planned:
            raise DefError(f"rerouted nets differ from the plan: extra {sorted(set(rerouted) - planned)}, "
                           f"missing {sorted(planned - set(rerouted))}")
    if held:
        raise DefError(f"held masks changed: {' '.join(held)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--nets", required=True, help="the nets to route, one a line")
    command.add_argument("--out", required=True)
    command = commands.add_parser("splice")
    command.add_argument("--base", required=True, help="the change's DEF, with the changed nets unrouted")
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--layers", default="li1,met1,met2,met3", help="layers that routing statements may start on")
    command.add_argument("--out", required=True)
    command.add_argument("--nets-out", help="a DEF of the spliced nets alone")
    command = commands.add_parser("masks")
    command.add_argument("--before", required=True)
    command.add_argument("--after", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--planned", help="the nets that may be rerouted, one a line")
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        {"hold": hold, "splice": splice, "masks": masks}[args.command](args)
    except DefError as error:
        print(f"eco_def {args.command}: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
