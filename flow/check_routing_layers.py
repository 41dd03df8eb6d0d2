"""Signal and clock wiring of a routed DEF against the highest routing layer."""

import argparse
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def via_top(name, vias):
    # the kit's vias are named after their lower layer, generated ones list their layers
    if name in vias:
        return max(vias[name], key=LAYERS.index)
    match = re.match(r"(TopVia\d|Via\d)", name)
    if not match:
        return None
    cut = match.group(1)
    if cut.startswith("TopVia"):
        return "TopMetal" + cut[-1]
    return "Metal" + str(int(cut[-1]) + 1)


def read_def(path):
    vias = {}
    nets = {}
    section = None
    current = None
    via_name = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "SPECIALNETS", "NETS") and len(words) >= 2 and words[-1] == ";":
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("VIAS", "SPECIALNETS", "NETS"):
                section = None
                continue
            if section == "VIAS":
                if words[0] == "-":
                    via_name = words[1]
                    vias[via_name] = set()
                for layer in LAYERS:
                    if layer in words[1:] and via_name is not None:
                        vias[via_name].add(layer)
            elif section in ("NETS", "SPECIALNETS"):
                if words[0] == "-":
                    current = [words[1], "SIGNAL", set(), section]
                    nets[(section, words[1])] = current
                if current is None:
                    continue
                if "USE" in words:
                    current[1] = words[words.index("USE") + 1]
                for index, word in enumerate(words):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                        current[2].add(words[index + 1])
                    if word == ")" and index + 1 < len(words) and words[index + 1] not in ("(", ";", "+"):
                        top = via_top(words[index + 1], vias)
                        if top:
                            current[2].add(top)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top-layer", default="Metal5")
    args = parser.parse_args()

    nets = read_def(args.def_file)
    if not any(section == "NETS" for section, _ in nets):
        print(f"FAIL no NETS section read in {args.def_file}")
        return 1
    limit = LAYERS.index(args.top_layer)
    over = []
    for (section, name), (_, use, layers, _) in sorted(nets.items()):
        if use in ("POWER", "GROUND"):
            continue
        high = [layer for layer in layers if layer in LAYERS and LAYERS.index(layer) > limit]
        if high:
            over.append((name, sorted(high, key=LAYERS.index)))
    routed = sum(1 for (section, _), net in nets.items() if section == "NETS" and net[2])
    print(f"{routed} routed signal and clock nets, highest layer allowed {args.top_layer}")
    for name, high in over[:20]:
        print(f"  {name}: {' '.join(high)}")
    if over:
        print(f"FAIL {len(over)} nets wired above {args.top_layer}")
        return 1
    print("PASS no signal or clock wire or via above the top routing layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
