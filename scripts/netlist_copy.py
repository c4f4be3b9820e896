#!/usr/bin/env python3
"""Copy a flat netlist without some output ports and without unconnected cells."""
import re
import sys

DECLARATION = re.compile(r"^(\s*)output(\s*(\[[^\]]*\])?\s*)(\\\S+|\S+)(\s*;\s*)$", re.S)
UNCONNECTED = re.compile(r"^\s*\S+\s+(\\\S+|\S+)\s*\(\s*\)\s*;\s*$", re.S)


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        stripped = line.strip()
        if stripped.endswith(";") or stripped in ("", "endmodule") or stripped.startswith("//"):
            yield "".join(text)
            text = []
    if text:
        yield "".join(text)


def header(statement, removed, found):
    head, _, rest = statement.partition("(")
    names, _, tail = rest.rpartition(")")
    kept = []
    for name in names.split(","):
        if name.strip() in removed:
            found.add(name.strip())
        else:
            kept.append(name.strip())
    return head + "(" + ",\n    ".join(kept) + ")" + tail


# A removed output port becomes an internal wire, so the logic that drove it stays.
# Fill and tap cells have no connection and no function, and are left out.
def main():
    if len(sys.argv) < 4:
        sys.exit("usage: netlist_copy.py NETLIST COPY PORT...")
    source, target = sys.argv[1:3]
    removed = set(sys.argv[3:])
    in_header = set()
    declared = set()
    modules = 0
    dropped = 0

    with open(source) as netlist, open(target, "w") as copy:
        for statement in statements(netlist):
            stripped = statement.lstrip()
            if stripped.startswith("module "):
                modules += 1
                statement = header(statement, removed, in_header)
            else:
                declaration = DECLARATION.match(statement)
                if declaration and declaration.group(4) in removed:
                    declared.add(declaration.group(4))
                    statement = declaration.expand(r"\1wire\2\4\5")
                elif UNCONNECTED.match(statement):
                    dropped += 1
                    continue
            copy.write(statement)

    # The copy is only good for a netlist of one module in which every port was found.
    if modules != 1:
        sys.exit(f"netlist_copy: {source} holds {modules} modules, expected one")
    missing = sorted(removed - (in_header & declared))
    if missing:
        sys.exit(f"netlist_copy: no output port {', '.join(missing)} in {source}")
    print(f"netlist_copy: {target} without {', '.join(sorted(removed))} and {dropped} unconnected cells")


if __name__ == "__main__":
    main()
