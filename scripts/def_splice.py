"""Replace the NETS entries of the named nets in one DEF by those of another."""
import argparse
import sys


def read_nets(path):
    with open(path) as f:
        lines = f.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    nets = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        text = line.lstrip()
        if text.startswith("- "):
            name = text.split()[1]
            nets[name] = []
            order.append(name)
        if name is None:
            sys.exit(f"{path}: text before the first net")
        nets[name].append(line)
    return lines, start, end, nets, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF whose other nets are kept")
    parser.add_argument("routed", help="DEF that holds the new wires")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("out")
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    lines, start, end, base, order = read_nets(args.base)
    _, _, _, routed, _ = read_nets(args.routed)
    for name in names:
        if name not in base or name not in routed:
            sys.exit(f"net {name} is missing from one of the DEFs")
        base[name] = routed[name]

    with open(args.out, "w") as f:
        f.writelines(lines[:start + 1])
        for name in order:
            f.writelines(base[name])
        f.writelines(lines[end:])
    print(f"joined the wires of {len(names)} nets")


if __name__ == "__main__":
    main()
