#!/usr/bin/env python3
"""Splice the routes of the changed nets from the router's DEF into the connected DEF."""
import re
import sys


def sections(text, name):
    start = text.index("\n%s " % name) + 1
    end = text.index("\nEND %s" % name, start) + 1
    return start, end


def net_records(text):
    start, end = sections(text, "NETS")
    body = text[start:end]
    header, _, rest = body.partition("\n")
    records = {}
    order = []
    for record in re.split(r"\n(?=    - )", "\n" + rest):
        record = record.strip("\n")
        if not record.startswith("    - "):
            continue
        name = record.split()[1]
        records[name] = record
        order.append(name)
    return start, end, header, order, records


def via_names(text):
    if "\nVIAS " not in text:
        return {}, None
    start, end = sections(text, "VIAS")
    vias = {}
    for record in re.split(r"\n(?=    - )", text[start:end]):
        if record.startswith("    - "):
            vias[record.split()[1]] = record.rstrip("\n").split("\nEND VIAS")[0]
    return vias, (start, end)


def main():
    connected_path, routed_path, nets_path, layers, vias, out_path = sys.argv[1:7]
    allowed = set(layers.split(","))
    allowed_vias = set(vias.split(","))
    changed = set(open(nets_path).read().split())
    connected = open(connected_path).read()
    routed = open(routed_path).read()

    _, _, _, _, routed_records = net_records(routed)
    start, end, header, order, records = net_records(connected)
    missing = sorted(name.replace("\\", "") for name in changed
                     if name not in records and name.replace("[", "\\[").replace("]", "\\]") not in records)
    if missing:
        sys.exit("splice: nets missing from the connected DEF: %s" % " ".join(missing))

    spliced = 0
    used_vias = set()
    for name in order:
        plain = name.replace("\\", "")
        if plain not in changed:
            continue
        record = routed_records.get(name)
        if record is None:
            sys.exit("splice: the router's DEF has no net %s" % plain)
        if "ROUTED" not in record:
            sys.exit("splice: net %s is not routed" % plain)
        for statement in re.split(r"\b(?=ROUTED|NEW)", record)[1:]:
            layer = statement.split()[1]
            via = re.search(r"\)\s+(\w+)\s*(?:;|$)", statement.strip())
            if via:
                used_vias.add(via.group(1))
                if via.group(1) not in allowed_vias:
                    sys.exit("splice: net %s has a via %s" % (plain, via.group(1)))
            elif layer not in allowed:
                sys.exit("splice: net %s has a wire on %s" % (plain, layer))
        records[name] = record
        spliced += 1
    if spliced != len(changed):
        sys.exit("splice: %d of %d changed nets found" % (spliced, len(changed)))

    # vias that the router made and the connected DEF lacks
    connected_vias, via_span = via_names(connected)
    routed_vias, _ = via_names(routed)
    new_vias = [routed_vias[v] for v in sorted(used_vias) if v in routed_vias and v not in connected_vias]
    unknown = [v for v in sorted(used_vias) if v not in routed_vias and not re.match(r"VIA\d\d$", v)]
    if unknown:
        sys.exit("splice: vias of no definition: %s" % " ".join(unknown))

    body = header + "\n" + "\n".join(records[name] for name in order) + "\n"
    text = connected[:start] + body + connected[end:]
    if new_vias:
        vstart, vend = sections(text, "VIAS")
        count = len(connected_vias) + len(new_vias)
        vias = text[vstart:vend]
        vias = re.sub(r"^VIAS \d+ ;", "VIAS %d ;" % count, vias)
        vias = vias.replace("\nEND VIAS", "\n" + "\n".join(new_vias) + "\nEND VIAS")
        text = text[:vstart] + vias + text[vend:]
    open(out_path, "w").write(text)
    print("splice: %d nets spliced, %d vias added, wires on %s, vias %s" % (
        spliced, len(new_vias), ",".join(sorted(allowed)), ",".join(sorted(used_vias))))


if __name__ == "__main__":
    main()
