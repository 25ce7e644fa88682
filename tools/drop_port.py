#!/usr/bin/env python3
# ------------------------------------------------------------------
# drop_port.py    turn top-level output ports into internal wires
# ------------------------------------------------------------------

import re
import sys


def drop(text, top, ports):
    header = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*(#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_port.py: module {top} not found")
    names = [name.strip() for name in header.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_port.py: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    start, end = header.span(2)
    text = text[:start] + kept + text[end:]

    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if count != 1:
            sys.exit(f"drop_port.py: no output declaration of {port}")
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_port.py TOP IN.v OUT.v PORT..")
    top, source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop(text, top, ports))


if __name__ == "__main__":
    main()
