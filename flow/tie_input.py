#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: tie_input.py NETLIST MODULE PORT VALUE OUT")
    netlist, module, port, value, out = sys.argv[1:]
    text = open(netlist).read()

    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"FAIL tie_input: no module {module} in {netlist}")
    ports = [name.strip() for name in match.group(1).split(",")]
    if port not in ports:
        sys.exit(f"FAIL tie_input: {module} has no port {port}")
    header = f"module {module}({', '.join(name for name in ports if name != port)});"
    body_start = match.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    declaration = re.compile(r"^\s*input\s+" + re.escape(port) + r"\s*;\s*$", re.M)
    if len(declaration.findall(body)) != 1:
        sys.exit(f"FAIL tie_input: {port} is not declared once as a one-bit input of {module}")
    body = declaration.sub(f"  wire {port};\n  assign {port} = 1'b{value};", body)

    open(out, "w").write(text[:match.start()] + header + body + text[body_end:])


if __name__ == "__main__":
    main()
