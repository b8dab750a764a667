#!/usr/bin/env python3
"""Nets and layers that differ between two routed DEFs: urgent_layers.py OLD NEW."""
import re
import sys
from collections import defaultdict


def parse(statement):
    """Pins and routing items of one net statement."""
    items = set()
    head, _, routing = statement.partition("+")
    for pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
        items.add(("pin", " ".join(pin)))
    for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\b", routing)[1:]:
        part = re.split(r"\+", part)[0]
        tokens = part.split()
        if tokens:
            items.add((tokens[0], " ".join(tokens[1:])))
    return items


def sections(path):
    """Pins and routing of every net, by section."""
    nets = {"NETS": {}, "SPECIALNETS": {}}
    section = None
    statement = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in nets:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "-":
                statement = []
            if statement is None:
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement).rstrip(";")
                name = text.split()[1]
                nets[section][name] = parse(text[text.index(name) + len(name):])
                statement = None
    return nets


def layers_of(items):
    """Metal layers of segments and via names of an item set."""
    found = set()
    for layer, shape in items:
        if layer == "pin":
            continue
        found.add(layer)
        for token in shape.split():
            if not re.fullmatch(r"[()*\-\d]+|RECT|MASK|VIRTUAL|\d+", token):
                found.add(token)
    return found


def main():
    old, new = (sections(path) for path in sys.argv[1:3])
    status = 0
    for section in ("NETS", "SPECIALNETS"):
        if not old[section] or not new[section]:
            print(f"FAIL: no {section} section in one of the DEFs")
            status = 1
            continue
        changed = []
        touched = defaultdict(int)
        for name in sorted(set(old[section]) | set(new[section])):
            before = old[section].get(name, set())
            after = new[section].get(name, set())
            if before == after:
                continue
            kind = "new" if name not in old[section] else "removed" if name not in new[section] else "changed"
            difference = before ^ after
            changed.append((name, kind, sorted(layers_of(difference))))
            for layer in layers_of(difference):
                touched[layer] += 1
        print(f"{section}: {len(changed)} of {len(new[section])} nets differ")
        for name, kind, layers in changed:
            print(f"  {name} {kind} {' '.join(layers)}")
        print(f"{section} layers and vias touched: " +
              (", ".join(f"{layer} ({count} nets)" for layer, count in sorted(touched.items())) or "none"))
    return status


if __name__ == "__main__":
    sys.exit(main())
