#!/usr/bin/env python3
import re
import sys


def drop_outputs(text, top, ports):
    header = re.search(r"\bmodule\s+\\?%s\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;" % re.escape(top), text, re.S)
    if header is None:
        sys.exit(f"module {top} not found")
    body_end = text.index("endmodule", header.end())
    names = [name.strip() for name in header.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"no port {' '.join(missing)} in module {top}")

    kept = ", ".join(name for name in names if name not in ports)
    head = text[:header.start(2)] + kept + text[header.end(2):header.end()]
    body = text[header.end():body_end]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"no output declaration of {port}")
    return head + body + text[body_end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_outputs.py NETLIST TOP OUT PORT...")
    netlist, top, out, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(netlist) as source:
        text = source.read()
    with open(out, "w") as target:
        target.write(drop_outputs(text, top, ports))


if __name__ == "__main__":
    main()
