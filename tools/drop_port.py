#!/usr/bin/env python3
"""Copy a flat Verilog netlist with one output port turned into an internal wire."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_port.py PORT NETLIST OUT")
    port, source, target = sys.argv[1:]
    text = open(source).read()
    header_end = text.index(";")
    header = text[:header_end]
    name = re.escape(port)
    header, count = re.subn(r",\s*" + name + r"\s*(?=[,)])", "", header)
    if count == 0:
        header, count = re.subn(r"\(\s*" + name + r"\s*,\s*", "(", header)
    if count != 1:
        sys.exit(f"drop_port: {port} is not in the port list of {source}")
    body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";",
                          text[header_end:])
    if count != 1:
        sys.exit(f"drop_port: no output declaration of {port} in {source}")
    open(target, "w").write(header + body)
    print(f"drop_port: {port} is a wire in {target}")


if __name__ == "__main__":
    main()
