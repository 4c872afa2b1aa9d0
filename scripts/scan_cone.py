#!/usr/bin/env python3
# Scan cone of a flat netlist

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
OUTPUT = re.compile(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_][\w\s,]*)")
SCAN_PINS = {"SI", "SE", "CLK"}


def model_outputs(paths):
    outputs = {}
    for path in paths:
        module = None
        for line in open(path):
            found = re.match(r"\s*(module|primitive)\s+(\w+)", line)
            if found:
                module = found.group(2) if found.group(1) == "module" else None
                if module:
                    outputs.setdefault(module, set())
            for names in OUTPUT.findall(line):
                if module:
                    outputs[module].update(name.strip() for name in names.split(",") if name.strip())
    return outputs


def statements(text):
    tokens = []
    start = 0
    for match in TOKEN.finditer(text):
        if not tokens:
            start = match.start()
        tokens.append(match.group(0))
        if match.group(0) == ";":
            yield tokens, text[start:match.end()]
            tokens = []


class Netlist:
    def __init__(self, text):
        self.widths = {}
        self.header = ""
        self.declarations = []
        self.instances = []
        self.assigns = []
        for tokens, source in statements(text):
            keyword = tokens[0]
            if keyword == "module":
                self.header = source
            elif keyword in ("input", "output", "wire"):
                self.declare(tokens)
                self.declarations.append(source)
            elif keyword == "assign":
                equals = tokens.index("=")
                self.assigns.append((self.bits(tokens[1:equals]), self.bits(tokens[equals + 1:-1]), source))
            elif keyword != "endmodule":
                self.instances.append((tokens[0], tokens[1], self.pins(tokens[3:-2]), source))

    def declare(self, tokens):
        if tokens[1] == "[":
            high, low = int(tokens[2]), int(tokens[4])
            for name in tokens[6:-1]:
                if name != ",":
                    self.widths[self.key(name)] = (high, low)

    @staticmethod
    def key(name):
        if name.startswith("\\") and SIMPLE.match(name[1:]):
            return name[1:]
        return name

    # Expand an expression into its bits, most significant first
    def bits(self, tokens):
        result = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
            elif token[0].isdigit():
                result.append(None)
                index += 1
            elif index + 1 < len(tokens) and tokens[index + 1] == "[":
                result.append(f"{self.key(token)}[{tokens[index + 2]}]")
                index += 4
            elif self.key(token) in self.widths:
                high, low = self.widths[self.key(token)]
                step = -1 if high >= low else 1
                result += [f"{self.key(token)}[{bit}]" for bit in range(high, low + step, step)]
                index += 1
            else:
                result.append(self.key(token))
                index += 1
        return result

    def pins(self, tokens):
        connections = {}
        index = 0
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                end = index + 2
                while True:
                    depth += tokens[end] == "("
                    depth -= tokens[end] == ")"
                    end += 1
                    if depth == 0:
                        break
                connections[pin] = self.bits(tokens[index + 3:end - 1])
                index = end
            else:
                index += 1
        return connections


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: scan_cone.py NETLIST OUTPUT MODEL...")
    netlist = Netlist(open(sys.argv[1]).read())
    outputs = model_outputs(sys.argv[3:])

    # Index the drivers of every bit
    drivers = {}
    for number, (cell, name, pins, source) in enumerate(netlist.instances):
        if cell not in outputs:
            sys.exit(f"scan_cone: no model for {cell} ({name})")
        for pin in outputs[cell] & pins.keys():
            for bit in pins[pin]:
                drivers.setdefault(bit, []).append(("instance", number))
    for number, (left, right, source) in enumerate(netlist.assigns):
        for bit, value in zip(left, right):
            drivers.setdefault(bit, []).append(("assign", value))

    # Seed with the scan outputs and the shift pins of flops and clock gates
    pending = [bit for bit in drivers if bit.startswith("scan_out[")]
    for cell, name, pins, source in netlist.instances:
        if cell.startswith("SDF"):
            pending += [bit for pin in SCAN_PINS & pins.keys() for bit in pins[pin]]
        elif cell.startswith("ICG"):
            pending += [bit for pin in pins if pin != "GCLK" for bit in pins[pin]]

    # Walk back to scan flops and ports. Other cells bring all their inputs.
    seen = set()
    kept = set()
    while pending:
        bit = pending.pop()
        if bit is None or bit in seen:
            continue
        seen.add(bit)
        for kind, source in drivers.get(bit, []):
            if kind == "assign":
                pending.append(source)
                continue
            kept.add(source)
            cell, name, pins, text = netlist.instances[source]
            if not cell.startswith("SDF"):
                pending += [bit for pin in pins.keys() - outputs[cell] for bit in pins[pin]]

    # Write the cone with every declaration and assignment
    with open(sys.argv[2], "w") as cone:
        cone.write(netlist.header + "\n")
        cone.write("\n".join(netlist.declarations) + "\n")
        for number in sorted(kept):
            cone.write(netlist.instances[number][3] + "\n")
        for left, right, source in netlist.assigns:
            cone.write(source + "\n")
        cone.write("endmodule\n")
    print(f"scan_cone: {len(kept)} of {len(netlist.instances)} cells reach a scan pin, a clock gate or a scan output")


if __name__ == "__main__":
    main()
