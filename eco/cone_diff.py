#!/usr/bin/env python3
# ============================================================================
# cone_diff.py: changed register cones between two synthesized netlists
# ============================================================================
"""Compare the fan-in cones of every register, macro input and output port of
two synthesized netlists (Yosys JSON of the same top) by random simulation,
and write the cells of the changed cones of the new netlist as a Tcl patch for
the ECO stage. The two syntheses map unchanged logic differently, so cones are
compared by function, with every register output and input port driven by the
same random words in both netlists."""

import argparse
import gzip
import json
import random
import re
import sys

sys.setrecursionlimit(100000)

SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ICG", "ASYNC_DFF", "fakeregfile")


# Three blocks of patterns: uniform, mostly 0 and mostly 1. The biased
# blocks reach rare conditions such as a counter that is all ones.
BLOCK = 65536
PATTERNS = 3 * BLOCK
MASK = (1 << PATTERNS) - 1


def is_sequential(cell_type):
    return cell_type.startswith(SEQUENTIAL)


def read_functions(paths):
    """Output pin functions of the Liberty cells, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            cell = cell_match.group(1)
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end(): end if end > 0 else len(text)]
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                window = body[pin_match.end(): pin_match.end() + 4000]
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", window.split("pin (")[0])
                if function:
                    expression = function.group(1)
                    expression = re.sub(r"!\s*", " ~", expression)
                    expression = expression.replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin_match.group(1)] = expression
    return functions


def random_word(key):
    source = random.Random(key)
    uniform = source.getrandbits(BLOCK)
    low = high = 0
    for _ in range(4):
        word = source.getrandbits(BLOCK)
        low = word if low == 0 else low & word
        high = high | source.getrandbits(BLOCK)
    return uniform | (low << BLOCK) | (high << (2 * BLOCK))


class Netlist:
    def __init__(self, path, top, functions):
        self.functions = functions
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.bit_name = {}
        for name, net in sorted(module["netnames"].items()):
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                if bit not in self.bit_name or net.get("hide_name", 0) == 0:
                    self.bit_name.setdefault(bit, label)
        self.port_bit = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.port_bit[bit] = (port["direction"], label)
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    for bit in bits:
                        self.driver[bit] = (name, pin)
        self.memo = {}
        self.support_memo = {}

    def value(self, bit):
        """Simulated value of one bit over every pattern."""
        if bit in self.memo:
            return self.memo[bit]
        if bit == "1":
            result = MASK
        elif bit in ("0", "x", "z"):
            result = 0
        elif bit in self.driver:
            name, pin = self.driver[bit]
            cell = self.cells[name]
            if is_sequential(cell["type"]):
                result = random_word(f"reg:{name}/{pin}")
            else:
                expression = self.functions[cell["type"]][pin]
                inputs = {input_pin: self.value(bits[0]) for input_pin, bits in cell["connections"].items()
                          if cell["port_directions"][input_pin] == "input"}
                result = eval(expression, {}, inputs) & MASK
        elif bit in self.port_bit and self.port_bit[bit][0] == "input":
            result = random_word(f"port:{self.port_bit[bit][1]}")
        else:
            raise SystemExit(f"cone_diff: bit {bit} is undriven")
        self.memo[bit] = result
        return result

    def support(self, bit):
        """Registers, ports and constants that a bit depends on."""
        if bit in self.support_memo:
            return self.support_memo[bit]
        if bit in ("0", "1", "x", "z"):
            result = frozenset()
        elif bit in self.driver:
            name, pin = self.driver[bit]
            cell = self.cells[name]
            if is_sequential(cell["type"]):
                result = frozenset([f"reg:{name}/{pin}"])
            else:
                self.support_memo[bit] = frozenset()
                parts = set()
                for input_pin, bits in cell["connections"].items():
                    if cell["port_directions"][input_pin] == "input":
                        parts |= self.support(bits[0])
                result = frozenset(parts)
        else:
            result = frozenset([f"port:{self.port_bit.get(bit, ('', bit))[1]}"])
        self.support_memo[bit] = result
        return result

    def endpoints(self):
        """Every register or macro input pin and every output port bit."""
        points = {}
        for name, cell in self.cells.items():
            if is_sequential(cell["type"]):
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "input":
                        points[("pin", name, pin)] = (cell["type"], bits)
        for bit, (direction, label) in self.port_bit.items():
            if direction == "output":
                points[("port", label, "")] = ("port", [bit])
        return points

    def cone_cells(self, bits):
        """Combinational cells behind a list of bits, back to registers and ports."""
        found = []
        seen = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if bit not in self.driver:
                continue
            name, _ = self.driver[bit]
            cell = self.cells[name]
            if name in seen or is_sequential(cell["type"]):
                continue
            seen.add(name)
            found.append(name)
            for pin, pin_bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    stack += pin_bits
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", default="aniso_accumulator")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--database-netlist", default="")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--summary", required=True)
    options = parser.parse_args()

    functions = read_functions(options.liberty)
    old = Netlist(options.old, options.top, functions)
    new = Netlist(options.new, options.top, functions)
    old_points = old.endpoints()
    new_points = new.endpoints()

    # Changed endpoints
    changed = []
    for key, (cell_type, bits) in sorted(new_points.items()):
        if key not in old_points:
            changed.append(key)
            continue
        old_type, old_bits = old_points[key]
        if old_type != cell_type or [old.value(b) for b in old_bits] != [new.value(b) for b in bits]:
            changed.append(key)
    removed = sorted(key for key in old_points if key not in new_points)

    old_registers = {key[1] for key in old_points if key[0] == "pin"}
    new_registers = sorted({key[1] for key in changed if key[0] == "pin" and key[1] not in old_registers})
    rewired = [key for key in changed if key[0] == "pin" and key[1] not in new_registers]
    ports = [key for key in changed if key[0] == "port"]
    macros = [key for key in rewired if new.cells[key[1]]["type"].startswith("fakeregfile")]

    # Existing nets of the database that carry the same function as a node of
    # a new cone, on the same registers and ports, are used in place of a
    # copy. Near-constant nets are never matched, since random patterns cannot
    # tell them apart. The sign-off equivalence check proves the result.
    database_nets = set()
    if options.database_netlist:
        with open(options.database_netlist) as handle:
            for line in handle:
                match = re.match(r"\s*wire\s+(?:\[[^]]*\]\s*)?\\?(\S+)\s*;", line)
                if match:
                    database_nets.add(match.group(1))
    old_index = {}
    if database_nets:
        for bit, (name, _) in old.driver.items():
            if is_sequential(old.cells[name]["type"]):
                continue
            label = old.bit_name.get(bit)
            if label in database_nets:
                word = old.value(bit)
                ones = bin(word).count("1")
                if 64 <= ones <= PATTERNS - 64:
                    old_index.setdefault(word, []).append((bit, label))

    cone = []
    seen = set()
    reused = {}

    def copy_cone(bits):
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if bit not in new.driver or bit in reused:
                continue
            name, _ = new.driver[bit]
            cell = new.cells[name]
            if name in seen or is_sequential(cell["type"]):
                continue
            word = new.value(bit)
            matches = [label for old_bit, label in old_index.get(word, [])
                       if old.support(old_bit) == new.support(bit)]
            if matches:
                reused[bit] = matches[0]
                continue
            seen.add(name)
            if not cell["type"].startswith("BUF"):
                cone.append(name)
            for pin, pin_bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    stack += pin_bits

    for key in changed:
        copy_cone(new_points[key][1])

    old_cone = set()
    for key in changed:
        if key in old_points:
            old_cone.update(old.cone_cells(old_points[key][1]))

    # A net reference is a new net, an existing net, a register or macro pin,
    # a port or a constant. Synthesis buffers inside a cone are not copied,
    # since the copy is placed next to its loads.
    def reference(bit):
        if bit in ("0", "1"):
            return f"const {bit}"
        if bit in reused:
            return f"net {{{reused[bit]}}}"
        if bit in new.driver:
            name, pin = new.driver[bit]
            if new.cells[name]["type"].startswith("BUF") and name in seen:
                return reference(new.cells[name]["connections"]["A"][0])
            if name in seen or name in new_registers:
                return f"new eco_net_{bit}"
            return f"pin {{{name}}} {pin}"
        if bit in new.port_bit:
            return f"port {{{new.port_bit[bit][1]}}}"
        raise SystemExit(f"cone_diff: bit {bit} has no driver")

    with open(options.patch, "w") as patch:
        patch.write("# Generated by eco/cone_diff.py from the two synthesized netlists; do not edit.\n")
        patch.write("# Each cell: name, master, and for each pin the net as new, pin, port or const.\n\n")
        patch.write("set eco_cells {\n")
        for name in cone + new_registers:
            cell = new.cells[name]
            pins = []
            for pin in sorted(cell["connections"]):
                bits = cell["connections"][pin]
                if len(bits) != 1:
                    raise SystemExit(f"cone_diff: {name}/{pin} is a bus")
                pins.append(f"{pin} {{{reference(bits[0])}}}")
            kind = "register" if name in new_registers else "logic"
            patch.write(f"  {{{{{name}}} {cell['type']} {kind} {{{' '.join(pins)}}}}}\n")
        patch.write("}\n\n")
        patch.write("set eco_rewired {\n")
        for _, name, pin in rewired:
            patch.write(f"  {{{{{name}}} {pin} {{{reference(new_points[('pin', name, pin)][1][0])}}}}}\n")
        patch.write("}\n")

    summary = {
        "changed_endpoints": len(changed),
        "new_registers": new_registers,
        "rewired_pins": [f"{name}/{pin}" for _, name, pin in rewired],
        "changed_ports": [name for _, name, _ in ports],
        "changed_macro_pins": [f"{name}/{pin}" for _, name, pin in macros],
        "removed_endpoints": [f"{name}/{pin}" for _, name, pin in removed],
        "new_cone_cells": len(cone),
        "old_cone_cells": len(old_cone),
        "reused_nets": sorted(set(reused.values())),
        "new_cells": len(cone) + len(new_registers),
    }
    with open(options.summary, "w") as handle:
        json.dump(summary, handle, indent=2)
    print(f"cone_diff: {len(changed)} changed endpoints, {len(new_registers)} new registers, "
          f"{len(rewired)} rewired pins, {len(cone)} cone cells to copy, {len(set(reused.values()))} nets reused, "
          f"{len(old_cone)} old cone cells")
    if ports or macros or removed:
        print("cone_diff: changed output ports, macro inputs or removed registers are not supported", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
