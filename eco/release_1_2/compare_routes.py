#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_routes.py  Compare two routed DEF files and netlists
# ---------------------------------------------------------------------------
"""Usage: compare_routes.py NAME_A DIR_A NAME_B DIR_B

Each DIR holds 6_final.def and 6_final.v of one run.
"""

import hashlib
import re
import sys


def sections(path):
    components, nets = {}, {}
    section, name, body = None, None, []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS ") or text.startswith("SPECIALNETS "):
                section = "nets" if text.startswith("NETS ") else "special"
                continue
            if text.startswith("END "):
                section = None
                continue
            if section not in ("components", "nets"):
                continue
            if text.startswith("- "):
                name, body = text.split()[1], [text]
            else:
                body.append(text)
            if text.endswith(";"):
                target = components if section == "components" else nets
                target[name] = " ".join(body)
    return components, nets


def routing(body):
    return re.sub(r"^- \S+ ((\( \S+ \S+ \) ?)*)", "", body)


def pins(body):
    return sorted(re.findall(r"\( (\S+ \S+) \)", body.split("+ ROUTED")[0]))


def netlist_lines(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("//")]
    return hashlib.sha256("".join(lines).encode()).hexdigest(), sorted(lines)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    name_a, dir_a, name_b, dir_b = sys.argv[1:]
    comp_a, nets_a = sections(f"{dir_a}/6_final.def")
    comp_b, nets_b = sections(f"{dir_b}/6_final.def")
    if not comp_a or not nets_a or not comp_b or not nets_b:
        sys.exit("compare_routes: a DEF has no COMPONENTS or NETS section")

    print(f"# Written by eco/release_1_2/compare_routes.py: {name_a} against {name_b}")
    same_comp = sum(1 for key in comp_a if comp_b.get(key) == comp_a[key])
    print(f"components      {name_a} {len(comp_a):>8}  {name_b} {len(comp_b):>8}  equal {same_comp:>8}")
    only_a = sorted(set(comp_a) - set(comp_b))
    only_b = sorted(set(comp_b) - set(comp_a))
    print(f"components only in {name_a}: {len(only_a)}, only in {name_b}: {len(only_b)}")
    for key in sorted(key for key in comp_a if key in comp_b and comp_b[key] != comp_a[key])[:20]:
        print(f"  {name_a}: {comp_a[key]}")
        print(f"  {name_b}: {comp_b[key]}")

    common = set(nets_a) & set(nets_b)
    same_pins = sum(1 for key in common if pins(nets_a[key]) == pins(nets_b[key]))
    same_route = sum(1 for key in common if nets_a[key] == nets_b[key])
    print(f"nets            {name_a} {len(nets_a):>8}  {name_b} {len(nets_b):>8}  in both {len(common):>8}")
    print(f"nets with equal connections {same_pins:>8}, routed equally {same_route:>8}, routed differently {len(common) - same_route:>8}")
    print(f"nets only in {name_a}: {len(set(nets_a) - set(nets_b))}, only in {name_b}: {len(set(nets_b) - set(nets_a))}")
    differing = sorted(key for key in common if nets_a[key] != nets_b[key])
    clock = [key for key in differing if key.startswith("clknet") or "clk" in key]
    print(f"clock nets routed differently: {len(clock)}")
    for key in differing[:20]:
        print(f"  routed differently: {key}")

    hash_a, lines_a = netlist_lines(f"{dir_a}/6_final.v")
    hash_b, lines_b = netlist_lines(f"{dir_b}/6_final.v")
    print(f"netlist sha256  {name_a} {hash_a[:16]}  {name_b} {hash_b[:16]}  "
          f"{'equal' if hash_a == hash_b else 'different'}; "
          f"as sorted lines {'equal' if lines_a == lines_b else 'different'}")


if __name__ == "__main__":
    main()
