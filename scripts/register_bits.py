#!/usr/bin/env python3
# Count register bits of a Yosys JSON netlist by register name, and compare two netlists
import json, re, sys
from collections import Counter

def register_bits(path, top):
    module = json.load(open(path))["modules"][top]
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        base = re.sub(r"(\[\d+\])+$", "", name)
        for bit in net["bits"]:
            names.setdefault(bit, set()).add(base)
    counts = Counter()
    for cell in module["cells"].values():
        if cell["type"] not in ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$ff", "$dffsr"):
            continue
        for bit in cell["connections"]["Q"]:
            counts[min(names.get(bit, {"(unnamed)"}))] += 1
    return counts

gold = register_bits(sys.argv[1], sys.argv[3])
gate = register_bits(sys.argv[2], sys.argv[3])
print(f"regs: gold {sum(gold.values())} register bits in {len(gold)} names, gate {sum(gate.values())} in {len(gate)}, unnamed {gold['(unnamed)']} and {gate['(unnamed)']}")
differ = sorted(name for name in set(gold) | set(gate) if gold[name] != gate[name])
for name in differ[:40]:
    print(f"  {name}: gold {gold[name]}, gate {gate[name]}")
print(f"regs: {len(differ)} names differ")
sys.exit(1 if differ else 0)
