import argparse
import collections
import re

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*{IDENTIFIER}\s+{IDENTIFIER}\s*\(")
MODULE = re.compile(rf"^\s*module\s+{IDENTIFIER}")
KINDS = [
    ("flops", re.compile(r"^(DFF|SDF|DHL|DLL)")),
    ("clock gates", re.compile(r"^ICG")),
    ("buffers", re.compile(r"^(BUF|HB)")),
    ("inverters", re.compile(r"^INV")),
    ("ties", re.compile(r"^TIE")),
]


def read_modules(path):
    modules = {}
    current = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            found = MODULE.match(line)
            if found:
                current = found.group(1).lstrip("\\")
                modules[current] = []
                continue
            if current is None:
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                modules[current].append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\")))
    return modules


def flatten(modules, name, prefix, leaves):
    for cell, instance in modules[name]:
        path = prefix + instance
        if cell in modules:
            flatten(modules, cell, path + "/", leaves)
        else:
            leaves.append((cell, path))


def kind_of(cell):
    for kind, pattern in KINDS:
        if pattern.match(cell):
            return kind
    return "logic"


def register_name(path):
    leaf = path.rsplit("/", 1)[-1]
    leaf = re.sub(r"\$_.*$", "", leaf)
    leaf = re.sub(r"\[\d+\]$", "", leaf)
    return re.sub(r"^g_channel\[\d+\]\.(g_token\[\d+\]\.)?", "", leaf)


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a synthesized netlist.")
    parser.add_argument("netlist")
    parser.add_argument("top")
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    leaves = []
    flatten(modules, args.top, "", leaves)
    kinds = collections.Counter(kind_of(cell) for cell, _ in leaves)
    total = len(leaves)
    print(f"cells {total}")
    print(f"cells without buffers and ties {total - kinds['buffers'] - kinds['ties']}")
    for kind, count in sorted(kinds.items()):
        print(f"  {kind:12} {count}")

    print("\nmodules (cells of one instance, instances)")
    instances = collections.Counter()
    for cells in modules.values():
        for cell, _ in cells:
            if cell in modules:
                instances[re.sub(r"\$.*", "", cell)] += 1
    sizes = collections.defaultdict(list)
    for name in modules:
        sub = []
        flatten(modules, name, "", sub)
        sizes[re.sub(r"\$.*", "", name)].append(len(sub))
    for name, counts in sorted(sizes.items()):
        average = sum(counts) / len(counts)
        print(f"  {name:20} {average:8.0f} {instances.get(name, 1):4}")

    print("\nregisters (bits)")
    registers = collections.Counter(register_name(path) for cell, path in leaves if kind_of(cell) == "flops")
    for name, count in sorted(registers.items()):
        print(f"  {name:24} {count}")


if __name__ == "__main__":
    main()
