#!/usr/bin/env python3
# ============================================================================
# rerouted_nets.py: nets changed between two routed DEFs, by cause
# ============================================================================
"""Compare the nets of two routed DEFs of the same design and sort the nets
that changed into those the ECO routed and the rest, by cause."""

import argparse
import sys
import time

SECTIONS = ("COMPONENTS", "SPECIALNETS", "NETS")
FILL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
EXAMPLES = 10

# Net keywords
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_PROPERTIES = ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "XTALK", "ORIGINAL",
                  "PATTERN", "FREQUENCY", "ESTCAP", "SHIELDNET")
SPECIAL_WIRING = ("SHIELD", "RECT", "POLYGON", "VIA")
SPECIAL_PROPERTIES = ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN",
                      "ESTCAP", "FIXEDBUMP")


class DefError(Exception):
    pass


class Net:
    __slots__ = ("pins", "wiring", "properties")

    def __init__(self, pins, wiring, properties):
        self.pins = pins
        self.wiring = wiring
        self.properties = properties


# ============================================================================
# DEF reader
# ============================================================================

def section_entries(lines, section, where):
    """Token lists of the entries of one section, up to its END line."""
    tokens = []
    start = None
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if not tokens and words[0] == "END":
            if words[1:] != [section]:
                raise DefError(f"{where}:{number}: expected END {section}, found: {line.strip()}")
            return
        if not tokens:
            if words[0] != "-":
                raise DefError(f"{where}:{number}: unparsed line in {section}: {line.strip()[:80]}")
            start = number
        for word in words:
            if tokens and tokens[-1] == ";":
                raise DefError(f"{where}:{number}: text after ';' in {section}: {line.strip()[:80]}")
            tokens.append(word)
        if tokens[-1] == ";":
            yield start, tokens
            tokens = []
    if tokens:
        raise DefError(f"{where}:{start}: {section} entry has no closing ';' before the end of the file")
    raise DefError(f"{where}: END {section} is missing, the file ends inside the section")


def read_point(tokens, i, previous, where):
    """One routing point '( x y [ext] )', with '*' taken from the previous point."""
    end = tokens.index(")", i)
    values = tokens[i + 1:end]
    if len(values) not in (2, 3) or not all(value == "*" or value.lstrip("-").isdigit() for value in values):
        raise DefError(f"{where}: bad point {' '.join(tokens[i:end + 1])}")
    if "*" in values[:2] and previous is None:
        raise DefError(f"{where}: '*' with no previous point")
    x = previous[0] if values[0] == "*" else values[0]
    y = previous[1] if values[1] == "*" else values[1]
    return (x, y) + tuple(values[2:]), end + 1


def point_text(point):
    return ",".join(point)


def read_statement(tokens, where, shapes):
    """Shapes of one regular wiring statement, keyed by layer or via name."""
    layer = tokens[0]
    i = 1
    rule = ""
    while tokens[i] in ("TAPER", "TAPERRULE", "STYLE"):
        if tokens[i] == "TAPER":
            rule += " TAPER"
            i += 1
        else:
            rule += f" {tokens[i]} {tokens[i + 1]}"
            i += 2

    # Path
    points = []
    mask = ""
    while i < len(tokens) and tokens[i] in ("(", "MASK"):
        if tokens[i] == "MASK":
            mask = f" MASK {tokens[i + 1]}"
            i += 2
            continue
        point, i = read_point(tokens, i, points[-1] if points else None, where)
        if points:
            ends = sorted((point_text(points[-1]), point_text(point)))
            shapes.setdefault(layer, []).append(f"{layer}{rule} {ends[0]} {ends[1]}{mask}")
        points.append(point)
        mask = ""
    if not points:
        raise DefError(f"{where}: wiring on {layer} does not start with a point")
    last = point_text(points[-1])

    # A statement ends with a via or a patch. A point after a via would lie on
    # the via's other layer, which only the LEF gives, so it is refused.
    if i == len(tokens):
        if len(points) == 1:
            shapes.setdefault(layer, []).append(f"{layer}{rule} {last}")
        return
    token = tokens[i]
    if token == "RECT":
        if tokens[i + 1] != "(" or tokens[i + 6] != ")":
            raise DefError(f"{where}: bad RECT on layer {layer}")
        box = " ".join(tokens[i + 2:i + 6])
        shapes.setdefault(layer, []).append(f"{layer}{rule} RECT {last} {box}{mask}")
        i += 7
    elif token == "VIRTUAL":
        raise DefError(f"{where}: VIRTUAL points are not supported")
    else:
        orient = ""
        if i + 1 < len(tokens) and tokens[i + 1] in ORIENTS:
            orient = f" {tokens[i + 1]}"
            i += 1
        shapes.setdefault(token, []).append(f"{token}{orient} {last}{mask}")
        i += 1
    if i != len(tokens):
        raise DefError(f"{where}: unparsed wiring on {layer} after {last}: {' '.join(tokens[i:i + 6])}")


def split_at(tokens, starts):
    """Chunks of a token list, each beginning at a token in starts."""
    chunks = []
    for token in tokens:
        if token in starts or not chunks:
            chunks.append([])
        chunks[-1].append(token)
    return chunks


def read_pins(tokens, where):
    """Connection list at the head of a net entry, and where it ends."""
    pins = []
    i = 2
    while i < len(tokens) and tokens[i] == "(":
        end = tokens.index(")", i)
        body = tokens[i + 1:end]
        if body[2:] == ["+", "SYNTHESIZED"]:
            body = body[:2]
        if len(body) != 2:
            raise DefError(f"{where}: bad connection {' '.join(tokens[i:end + 1])}")
        pins.append(" ".join(body))
        i = end + 1
    if i < len(tokens) and tokens[i] == "MUSTJOIN":
        raise DefError(f"{where}: MUSTJOIN connections are not supported")
    return tuple(sorted(pins)), i


def read_net(tokens, where):
    pins, i = read_pins(tokens, where)
    shapes = {}
    properties = []
    body = tokens[i:-1]
    if body and body[0] != "+":
        raise DefError(f"{where}: unparsed text {' '.join(body[:6])}")

    # Net keywords
    for chunk in split_at(body, ("+",)):
        keyword = chunk[1] if len(chunk) > 1 else ""
        if keyword in WIRING:
            for statement in split_at(chunk[2:], ("NEW",)):
                if statement[0] == "NEW":
                    statement = statement[1:]
                if not statement:
                    raise DefError(f"{where}: empty wiring statement")
                read_statement(statement, where, shapes)
        elif keyword in NET_PROPERTIES and len(chunk) == 3:
            properties.append(" ".join(chunk[1:]))
        else:
            raise DefError(f"{where}: unparsed net text {' '.join(chunk[:6])}")

    wiring = {group: "\n".join(sorted(items)) for group, items in shapes.items()}
    return Net(pins, wiring, tuple(sorted(properties)))


def check_special_statement(statement, where):
    """Layer, width, options, then points that may end with a via."""
    text = " ".join(statement[:8])
    if len(statement) < 3 or not statement[1].isdigit():
        raise DefError(f"{where}: special wiring without layer and width: {text}")
    i = 2
    while i < len(statement):
        token = statement[i]
        if token == "+" and statement[i + 1] in ("SHAPE", "MASK", "STYLE"):
            i += 3
        elif token == "(":
            end = statement.index(")", i)
            values = statement[i + 1:end]
            if len(values) not in (2, 3) or not all(value == "*" or value.lstrip("-").isdigit() for value in values):
                raise DefError(f"{where}: bad point in special wiring: {text}")
            i = end + 1
        elif i + 1 == len(statement) or statement[i + 1] == "DO":
            break
        else:
            raise DefError(f"{where}: unparsed special wiring: {text}")


def read_special_net(tokens, where):
    pins, i = read_pins(tokens, where)
    statements = []
    properties = []
    body = tokens[i:-1]
    if body and body[0] != "+":
        raise DefError(f"{where}: unparsed text {' '.join(body[:6])}")

    # Special wiring holds '+ SHAPE' and '+ MASK' inside its statements, so split on net keywords only.
    chunks = []
    for j, token in enumerate(body):
        net_keyword = token == "+" and j + 1 < len(body) and body[j + 1] not in ("SHAPE", "MASK", "STYLE")
        if net_keyword or token == "NEW" or not chunks:
            chunks.append([])
        chunks[-1].append(token)
    for chunk in chunks:
        if chunk[0] == "NEW" or chunk[1] in ("ROUTED", "FIXED", "COVER"):
            statement = chunk[1:] if chunk[0] == "NEW" else chunk[2:]
            check_special_statement(statement, where)
            statements.append(" ".join(statement))
        elif chunk[1] in SPECIAL_WIRING:
            statements.append(" ".join(chunk[1:]))
        elif len(chunk) in (2, 3) and chunk[1] in SPECIAL_PROPERTIES:
            properties.append(" ".join(chunk[1:]))
        else:
            raise DefError(f"{where}: unparsed special net text {' '.join(chunk[:6])}")
    return Net(pins, tuple(sorted(statements)), tuple(sorted(properties)))


def read_component(tokens, where):
    if len(tokens) < 4:
        raise DefError(f"{where}: bad component entry")
    placement = ""
    for j, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[j - 1] == "+":
            placement = " ".join(tokens[j + 2:j + 4] + tokens[j + 5:j + 6])
    return tokens[2], placement


def read_def(path):
    """Components, special nets and nets of a DEF file."""
    readers = {"COMPONENTS": read_component, "SPECIALNETS": read_special_net, "NETS": read_net}
    design = {}
    finished = False
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    with handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if words == ["END", "DESIGN"]:
                finished = True
                break
            if len(words) != 3 or words[0] not in SECTIONS or not words[1].isdigit() or words[2] != ";":
                continue
            section = words[0]
            if section in design:
                raise DefError(f"{path}:{number}: second {section} section")
            entries = {}
            for start, tokens in section_entries(lines, section, path):
                where = f"{path}:{start}"
                if tokens[1] in entries:
                    raise DefError(f"{where}: {tokens[1]} appears twice in {section}")
                try:
                    entries[tokens[1]] = readers[section](tokens, where)
                except (IndexError, ValueError):
                    raise DefError(f"{where}: unparsed {section} entry {tokens[1]}")
            if len(entries) != int(words[1]):
                raise DefError(f"{path}:{number}: {section} declares {words[1]} entries, {len(entries)} read")
            design[section] = entries

    missing = [section for section in SECTIONS if section not in design]
    if missing:
        raise DefError(f"{path}: no {' or '.join(missing)} section")
    if not finished:
        raise DefError(f"{path}: END DESIGN is missing, the file is truncated")
    return design


def read_list(path, label):
    try:
        with open(path) as handle:
            names = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    print(f"{label}: {len(names)} lines, {len(set(names))} distinct names ({path})")
    return set(names)


def plain(name):
    return name.replace("\\", "")


# ============================================================================
# Comparison
# ============================================================================

def is_fill(name, master):
    return name.startswith(FILL_PREFIXES) or master.startswith(FILL_PREFIXES)


def instance(pin):
    return pin.split(" ")[0]


def pin_label(pin):
    name, terminal = pin.split(" ")
    return f"port {terminal}" if name == "PIN" else f"{name}/{terminal}"


def shape_count(net):
    return sum(len(text.split("\n")) for text in net.wiring.values())


def difference(before, after):
    """Kind of change of one net, or None if it is unchanged."""
    if before is None:
        return "final only"
    if after is None:
        return "start only"
    wiring = before.wiring != after.wiring
    pins = before.pins != after.pins
    if wiring and pins:
        return "wiring and connections"
    if wiring:
        return "wiring"
    if pins:
        return "connections"
    if before.properties != after.properties:
        return "properties"
    return None


def changed_layers(before, after):
    """Layers and vias whose shapes differ, as 'M2 -1/+3'."""
    changes = []
    for group in sorted(set(before.wiring) | set(after.wiring)):
        old = before.wiring.get(group, "")
        new = after.wiring.get(group, "")
        if old != new:
            old = set(old.split("\n")) - {""}
            new = set(new.split("\n")) - {""}
            changes.append(f"{group} -{len(old - new)}/+{len(new - old)}")
    return ", ".join(changes)


class Comparison:
    def __init__(self, start, final, new_cells):
        self.start_cells = start["COMPONENTS"]
        self.final_cells = final["COMPONENTS"]
        self.new_cells = new_cells
        self.removed_cells = set(self.start_cells) - set(self.final_cells)
        self.final_pin_net = {pin: name for name, net in final["NETS"].items() for pin in net.pins}

    def cell_kind(self, name):
        before = self.start_cells.get(name)
        after = self.final_cells.get(name)
        if name == "PIN":
            return "port"
        if before is None and after is None:
            return "no such component"
        if name in self.new_cells:
            return f"new {after[0]}"
        if after is None:
            return f"removed {before[0]}"
        if before is None:
            return f"added {after[0]}"
        if before != after:
            return f"moved or resized {after[0]}"
        return after[0]

    def pin_text(self, pins):
        return ", ".join(f"{pin_label(pin)} ({self.cell_kind(instance(pin))})" for pin in pins)

    def change_text(self, kind, before, after):
        """Short account of what changed, for the table."""
        if kind == "final only":
            return f"{shape_count(after)} shapes, pins {self.pin_text(after.pins[:3])}"
        if kind == "start only":
            return f"{shape_count(before)} shapes, pins {self.pin_text(before.pins[:3])}"
        parts = []
        if before.wiring != after.wiring:
            parts.append(changed_layers(before, after))
        added = sorted(set(after.pins) - set(before.pins))
        removed = sorted(set(before.pins) - set(after.pins))
        if added:
            parts.append("pins added " + self.pin_text(added))
        if removed:
            parts.append("pins removed " + self.pin_text(removed))
        if kind == "properties":
            parts.append(f"{' '.join(before.properties)} -> {' '.join(after.properties)}")
        return "; ".join(parts)

    def classify(self, kind, before, after):
        """Cause of a change that the ECO routing does not account for."""
        if kind == "start only":
            kept = [pin for pin in before.pins if instance(pin) not in self.removed_cells]
            if len(kept) == len(before.pins):
                return "net removed, none of its cells removed", ""
            if not kept:
                return "net removed with its cells", "every pin on a removed cell"
            moves = [f"{pin_label(pin)} now on {self.final_pin_net.get(pin, 'no net')}" for pin in kept]
            return "net removed with its driver, loads moved", ", ".join(moves)

        if kind == "final only":
            if any(instance(pin) in self.new_cells for pin in after.pins):
                return "new net of a new cell, not in the routed list", ""
            return "new net between old cells, not in the routed list", ""

        if kind == "connections":
            return "connections changed, wiring identical", ""
        if kind == "properties":
            return "net properties changed only", ""

        cells = {instance(pin) for pin in before.pins + after.pins} - {"PIN"}
        moved = sorted(name for name in cells & set(self.start_cells) & set(self.final_cells)
                       if self.start_cells[name] != self.final_cells[name])
        if moved:
            return "wiring changed at a moved or resized cell", f"cells {', '.join(moved[:3])}"
        if kind == "wiring":
            return "wiring changed, not routed by the ECO", ""
        return "wiring and connections changed, not routed by the ECO", ""


def compare_special(start, final):
    changes = []
    for name in sorted(set(start) | set(final)):
        before = start.get(name)
        after = final.get(name)
        if before is None or after is None:
            changes.append((name, "in one DEF only"))
        elif before.wiring != after.wiring or before.pins != after.pins or before.properties != after.properties:
            old = set(before.wiring)
            new = set(after.wiring)
            pins = "same" if before.pins == after.pins else "differ"
            changes.append((name, f"{len(old - new)} statements removed, {len(new - old)} added, connections {pins}"))
    return changes


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--routed", required=True, help="nets the ECO routed, one per line")
    parser.add_argument("--new-cells", required=True, help="cells the ECO added, one per line")
    parser.add_argument("--out", help="TSV of every changed net")
    arguments = parser.parse_args()
    began = time.time()

    try:
        routed = read_list(arguments.routed, "routed list")
        new_cells = read_list(arguments.new_cells, "new cells")
        start = read_def(arguments.start)
        final = read_def(arguments.final)
    except DefError as error:
        print(f"rerouted_nets: {error}", file=sys.stderr)
        return 1
    for label, design, path in (("start", start, arguments.start), ("final", final, arguments.final)):
        print(f"{label}: {len(design['NETS'])} nets, {len(design['SPECIALNETS'])} special nets, "
              f"{len(design['COMPONENTS'])} components ({path})")

    # Cells
    start_cells = start["COMPONENTS"]
    final_cells = final["COMPONENTS"]
    missing = sorted(new_cells - set(final_cells))
    if missing:
        print(f"rerouted_nets: {len(missing)} listed new cells are not in the final DEF ({', '.join(missing[:3])})",
              file=sys.stderr)
        return 1
    removed = set(start_cells) - set(final_cells)
    added = set(final_cells) - set(start_cells)
    kept = set(start_cells) & set(final_cells)
    logic_removed = sorted(name for name in removed if not is_fill(name, start_cells[name][0]))
    logic_added = sorted(name for name in added - new_cells if not is_fill(name, final_cells[name][0]))
    changed = [name for name in kept if start_cells[name] != final_cells[name]]
    changed_logic = sorted(name for name in changed if not is_fill(name, final_cells[name][0]))
    print(f"cells: {len(removed)} removed ({len(logic_removed)} logic, {len(removed) - len(logic_removed)} fill), "
          f"{len(added)} added ({len(added & new_cells)} listed new, {len(logic_added)} other logic, "
          f"{len(added - new_cells) - len(logic_added)} fill), "
          f"{len(changed)} moved or resized ({len(changed_logic)} logic)")

    # Special nets
    special = compare_special(start["SPECIALNETS"], final["SPECIALNETS"])
    print(f"special nets: {len(special)} of {len(set(start['SPECIALNETS']) | set(final['SPECIALNETS']))} differ")
    for name, reason in special:
        print(f"  {name}: {reason}")

    # Regular nets
    start_nets = start["NETS"]
    final_nets = final["NETS"]
    comparison = Comparison(start, final, new_cells)
    routed_plain = {plain(name) for name in routed}
    rows = []
    kinds = {}
    for name in sorted(set(start_nets) | set(final_nets)):
        before = start_nets.get(name)
        after = final_nets.get(name)
        kind = difference(before, after)
        if kind is None:
            continue
        kinds[kind] = kinds.get(kind, 0) + 1
        listed = plain(name) in routed_plain
        if listed:
            label, cause = "routed by the ECO", ""
        else:
            label, cause = comparison.classify(kind, before, after)
        detail = "; ".join(filter(None, (cause, comparison.change_text(kind, before, after))))
        rows.append((name, "yes" if listed else "no", kind, label, detail))

    changed_names = {plain(row[0]) for row in rows}
    all_names = {plain(name) for name in set(start_nets) | set(final_nets)}
    listed_absent = sorted(routed_plain - all_names)
    listed_same = sorted(routed_plain & all_names - changed_names)
    listed_changed = sum(row[1] == "yes" for row in rows)

    print(f"regular nets: {len(rows)} differ")
    for kind in ("wiring and connections", "wiring", "connections", "properties", "start only", "final only"):
        print(f"  {kind:<24} {kinds.get(kind, 0):>6}")
    print(f"  routed by the ECO        {listed_changed:>6}")
    print(f"  not routed by the ECO    {len(rows) - listed_changed:>6}")
    print(f"listed nets: {len(listed_same)} unchanged, {len(listed_absent)} in neither DEF")
    for name in listed_same[:EXAMPLES]:
        print(f"  unchanged {name}")
    for name in listed_absent[:EXAMPLES]:
        print(f"  absent {name}")

    # Causes
    classes = {}
    for row in rows:
        if row[1] == "no":
            classes.setdefault(row[3], []).append(row)
    for label, members in sorted(classes.items(), key=lambda item: -len(item[1])):
        print(f"\n{label}: {len(members)}")
        for row in members[:EXAMPLES]:
            print(f"  {row[0]}: {row[4]}")

    # Table
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("net\trouted_by_eco\tdifference\tclass\tdetail\n")
            for row in rows:
                handle.write("\t".join(row) + "\n")
        print(f"\ntable: {arguments.out} ({len(rows)} nets)")
    print(f"runtime: {time.time() - began:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
