"""Copy a flat Verilog netlist with one port of its top module made an internal wire."""

import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_port: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_port: {port} is not a port of the top module")
    names.remove(port)
    text = text[: header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit(f"drop_port: no output declaration of {port}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
