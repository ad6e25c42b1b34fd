# ============================================================================
# remove_ports.py
# Output ports turned into inner wires of a netlist
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--rename", action="append", default=[], metavar="CELL=NAME",
                        help="cell given another instance name")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    # port list of the top
    header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\(([^;]*?)\)\s*;", text)
    if header is None:
        sys.exit(f"{arguments.netlist}: no module {arguments.top}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in arguments.port:
        if port not in names:
            sys.exit(f"{arguments.netlist}: {arguments.top} has no port {port}")
    kept = [name for name in names if name not in arguments.port]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # The driver stays and feeds a wire that nothing reads.
    end = text.index("endmodule", header.start())
    for port in arguments.port:
        declaration = re.compile(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;")
        match = declaration.search(text, header.start(), end)
        if match is None:
            sys.exit(f"{arguments.netlist}: {port} is not declared as an output")
        wire = f"wire{match.group(1) or ''} {port};"
        text = text[:match.start()] + wire + text[match.end():]
        end += len(wire) - (match.end() - match.start())

    # instance names, written escaped as the netlist has them
    for pair in arguments.rename:
        old, new = pair.split("=", 1)
        instance = re.compile(r"(^\s*\S+\s+)\\?" + re.escape(old) + r"(\s+\()", re.M)
        text, count = instance.subn(lambda match: match.group(1) + "\\" + new + " " + match.group(2).lstrip(), text)
        if count != 1:
            sys.exit(f"{arguments.netlist}: {count} cells named {old}")

    with open(arguments.out, "w") as result:
        result.write(text)


if __name__ == "__main__":
    main()
