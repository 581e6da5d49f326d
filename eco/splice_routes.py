#!/usr/bin/env python3
# ============================================================================
# splice_routes.py: routed ECO nets into the edited DEF
# ============================================================================
"""Usage: splice_routes.py EDITED_DEF ROUTED_DEF NET_LIST OUTPUT_DEF

Replaces the entry of each listed net in the NETS section of EDITED_DEF by its
routed entry from ROUTED_DEF, and adds the vias that the router defined."""

import re
import sys


def section(text, name):
    """Start, end and entries (name to text) of a DEF section."""
    match = re.search(rf"^{name} (\d+) ;\n", text, re.MULTILINE)
    if not match:
        raise SystemExit(f"splice_routes: no {name} section")
    end = text.index(f"END {name}\n", match.end())
    body = text[match.end():end]
    entries = {}
    order = []
    for entry in re.split(r"(?m)^(?=    - )", body):
        if not entry.strip():
            continue
        name_match = re.match(r"    - (\S+)", entry)
        if not name_match:
            raise SystemExit(f"splice_routes: unparsed {name} entry: {entry[:80]}")
        entries[name_match.group(1)] = entry
        order.append(name_match.group(1))
    return match.start(), end + len(f"END {name}\n"), entries, order


def write_section(name, entries, order):
    return f"{name} {len(order)} ;\n" + "".join(entries[key] for key in order) + f"END {name}\n"


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    edited = open(sys.argv[1]).read()
    routed = open(sys.argv[2]).read()
    nets = [line.strip() for line in open(sys.argv[3]) if line.strip()]

    # Nets
    start, end, entries, order = section(edited, "NETS")
    _, _, routed_entries, _ = section(routed, "NETS")
    unrouted = []
    for net in nets:
        if net not in entries or net not in routed_entries:
            raise SystemExit(f"splice_routes: net {net} is missing from a DEF")
        if "+ ROUTED" not in routed_entries[net] and "ROUTED" not in routed_entries[net]:
            unrouted.append(net)
        entries[net] = routed_entries[net]
    edited = edited[:start] + write_section("NETS", entries, order) + edited[end:]

    # Vias that the router made
    start, end, vias, via_order = section(edited, "VIAS")
    _, _, routed_vias, routed_order = section(routed, "VIAS")
    added = 0
    for name in routed_order:
        if name not in vias:
            vias[name] = routed_vias[name]
            via_order.append(name)
            added += 1
    edited = edited[:start] + write_section("VIAS", vias, via_order) + edited[end:]

    with open(sys.argv[4], "w") as handle:
        handle.write(edited)
    print(f"splice_routes: {len(nets)} nets spliced, {len(unrouted)} without routing, {added} vias added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
