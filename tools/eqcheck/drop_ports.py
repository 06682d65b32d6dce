#!/usr/bin/env python3
"""Scan output removal for equivalence"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a netlist's top into internal wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    header = re.search(rf"\bmodule\s+\\?{re.escape(arguments.top)}\s*(#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: module {arguments.top} not found in {arguments.netlist}")
    end = text.index("endmodule", header.end())
    body = text[header.end():end]
    ports = header.group(2)

    # Take each port off the header and declare it as a wire
    for port in arguments.port:
        listed = re.compile(rf"(\s*,\s*)?\b(output\s+(wire\s+)?(\[[^\]]*\]\s*)?)?{re.escape(port)}\b(\s*,)?")
        found = listed.search(ports)
        if not found:
            sys.exit(f"drop_ports: {port} is not a port of {arguments.top}")
        joiner = "," if found.group(1) and found.group(5) else ""
        ports = ports[:found.start()] + joiner + ports[found.end():]
        declared = re.compile(rf"\boutput\s+(wire\s+)?(\[[^\]]*\]\s*)?{re.escape(port)}\s*;")
        if declared.search(body):
            body = declared.sub(lambda match: f"wire {match.group(2) or ''}{port};", body, count=1)
        elif found.group(2):
            body = f"\n  wire {found.group(4) or ''}{port};" + body
        else:
            sys.exit(f"drop_ports: no declaration of {port}")
        print(f"drop_ports: {port} is now a wire of {arguments.top}")

    start = header.start(2)
    text = text[:start] + ports + text[header.end(2):header.end()] + body + text[end:]
    open(arguments.output, "w").write(text)


if __name__ == "__main__":
    main()
