#!/usr/bin/env python3
# ============================================================================
# wrapper.py
# Two renamed design copies under one comparing top
# ============================================================================

import argparse
import fnmatch
import json
import pathlib
import re
import sys

RELEASED = "released"
GRADE = "grade"

# names of the two copies in the wrapper's text and messages
LABELS = ("release 1.3", "grade")

# Scan outputs are tied low until stitching, and the chains of two layouts
# need not match, so they are never compared.
UNCOMPARED = ["scan_out*"]

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:(?:logic|wire|reg)\s+)?(?:(signed)\s+)?(\[[^\]]+\])?\s*(\w+)\s*,?\s*(?://.*)?$")


def design_files(design_path):
    design = json.loads(pathlib.Path(design_path).read_text())
    return design["top"], [pathlib.Path(name) for name in design["files"]]


def declared_modules(files):
    names = {}
    for path in files:
        for name in MODULE.findall(path.read_text()):
            if name in names:
                raise RuntimeError(f"module {name} is declared in both {names[name]} and {path}")
            names[name] = path
    return names


def rename_copy(files, prefix, out_dir):
    """Write every file with each module it declares given the prefix."""
    names = declared_modules(files)
    pattern = re.compile(r"(?<![\w.$`])(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    out_dir.mkdir(parents=True, exist_ok=True)
    written = []
    seen = set()
    for path in files:
        if path.name in seen:
            raise RuntimeError(f"two files named {path.name} in one copy")
        seen.add(path.name)
        target = out_dir / path.name
        target.write_text(pattern.sub(lambda match: prefix + match.group(1), path.read_text()))
        written.append(target)
    return names, written


def top_ports(path, top):
    text = path.read_text()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        raise RuntimeError(f"{path}: no module {top}")
    header = text[start.end():]
    header = header[:header.index(");")]
    ports = []
    for line in header.splitlines():
        match = PORT.match(line)
        if match:
            direction, signed, width, name = match.groups()
            ports.append((direction, " ".join(part for part in (signed, width) if part), name))
        elif re.match(r"^\s*(input|output|inout)\b", line):
            raise RuntimeError(f"{path}: port line not understood: {line.strip()}")
    if not ports:
        raise RuntimeError(f"{path}: no ports found in {top}")
    return ports


def instance(module, name, ports, prefix):
    lines = [f"    {module} {name} ("]
    for index, (direction, _, port) in enumerate(ports):
        signal = port if direction == "input" else f"{prefix}_{port}"
        comma = "," if index < len(ports) - 1 else ""
        lines.append(f"        .{port:<16}({signal}){comma}")
    lines.append("    );")
    return lines


def wrapper_text(top, ports, released_top, grade_top, labels=LABELS):
    released_label, grade_label = labels
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    compared = [name for _, name in outputs if not any(fnmatch.fnmatch(name, skip) for skip in UNCOMPARED)]

    lines = [
        "// " + "=" * 76,
        f"// {top}.sv",
        "// " + heading(labels),
        "// " + "=" * 76,
        "",
        "`timescale 1ns/1fs",
        "",
        f"module {top} (",
    ]
    for index, (direction, width, name) in enumerate(ports):
        comma = "," if index < len(ports) - 1 else ""
        lines.append(f"    {direction:<6} logic {width:<9} {name}{comma}")
    lines += [");", ""]

    lines.append("    // outputs of both copies")
    for width, name in outputs:
        for prefix in (RELEASED, GRADE):
            lines.append(f"    logic {width:<9} {prefix}_{name};")
    lines.append("")

    lines += instance(released_top, f"u_{RELEASED}", ports, RELEASED)
    lines.append("")
    lines += instance(grade_top, f"u_{GRADE}", ports, GRADE)
    lines.append("")

    lines.append(f"    // the testbench sees {released_label}")
    for _, name in outputs:
        lines.append(f"    assign {name} = {RELEASED}_{name};")

    lines += [
        "",
        "    // " + "=" * 72,
        "    // Comparison",
        "    // " + "=" * 72,
        "",
        "    // Each edge of either clock samples the outputs before that edge's own",
        "    // updates, so every clk and hclk cycle is compared at its end.",
        "    longint clk_edges;",
        "    longint hclk_edges;",
        "    longint clk_cycle;",
        "    longint hclk_cycle;",
        "    int     mismatches;",
        "",
        "    function automatic void mismatch(string name, string clock_edge, string released, string grade);",
        "        mismatches++;",
        '        $display("LOCKSTEP FAIL %s at %s, %0.3f ns, clk cycle %0d, hclk cycle %0d: '
        f'{released_label} %s, {grade_label} %s",',
        "                 name, clock_edge, $realtime, clk_cycle, hclk_cycle, released, grade);",
        "    endfunction",
        "",
        "    function automatic void compare(string clock_edge);",
        "        if (mismatches != 0)",
        "            return;",
    ]
    for name in compared:
        lines += [
            f"        if ({RELEASED}_{name} !== {GRADE}_{name})",
            f'            mismatch("{name}", clock_edge,',
            f"                     $sformatf(\"%0d'h%h\", $bits({RELEASED}_{name}), {RELEASED}_{name}),",
            f"                     $sformatf(\"%0d'h%h\", $bits({GRADE}_{name}), {GRADE}_{name}));",
        ]
    lines += [
        "        if (mismatches != 0)",
        "            $finish;",
        "    endfunction",
        "",
        "    always @(posedge clk) begin",
        "        clk_cycle++;",
        "        clk_edges++;",
        '        compare("posedge clk");',
        "    end",
        "",
        "    always @(negedge clk) begin",
        "        clk_edges++;",
        '        compare("negedge clk");',
        "    end",
        "",
        "    always @(posedge hclk) begin",
        "        hclk_cycle++;",
        "        hclk_edges++;",
        '        compare("posedge hclk");',
        "    end",
        "",
        "    always @(negedge hclk) begin",
        "        hclk_edges++;",
        '        compare("negedge hclk");',
        "    end",
        "",
        "    final",
        f'        $display("LOCKSTEP SUMMARY %0d outputs compared at %0d clk and %0d hclk edges, %0d mismatches",',
        f"                 {len(compared)}, clk_edges, hclk_edges, mismatches);",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines), compared


def heading(labels):
    if tuple(labels) == LABELS:
        return "Release 1.3 and the grade run in lockstep"
    released_label, grade_label = labels
    return f"{released_label[:1].upper()}{released_label[1:]} and {grade_label} run in lockstep"


def generate(top, released_files, grade_files, out_dir, labels=LABELS):
    """Write both renamed copies and the wrapper, and return the file list."""
    released_label, grade_label = labels
    out_dir = pathlib.Path(out_dir)
    released_names, released_written = rename_copy(released_files, RELEASED + "_", out_dir / RELEASED)
    grade_names, grade_written = rename_copy(grade_files, GRADE + "_", out_dir / GRADE)
    for names, label in ((released_names, released_label), (grade_names, grade_label)):
        if top not in names:
            raise RuntimeError(f"the {label} files declare no module {top}")

    released_ports = top_ports(released_names[top], top)
    grade_ports = top_ports(grade_names[top], top)
    if released_ports != grade_ports:
        difference = sorted(set(released_ports) ^ set(grade_ports), key=lambda port: port[2])
        if tuple(labels) == LABELS:
            raise RuntimeError(f"the grade's ports differ from release 1.3: {difference}")
        raise RuntimeError(f"the ports of {grade_label} differ from {released_label}: {difference}")

    text, compared = wrapper_text(top, released_ports, RELEASED + "_" + top, GRADE + "_" + top, labels)
    wrapper = out_dir / f"{top}.sv"
    wrapper.write_text(text)
    return released_written + grade_written + [wrapper], compared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="design description of release 1.3")
    parser.add_argument("--grade", required=True, help="design description of the grade")
    parser.add_argument("--out", required=True, help="folder for the copies and the wrapper")
    parser.add_argument("--labels", nargs=2, metavar=("RELEASED", "GRADE"), default=list(LABELS),
                        help="names of the two copies in the wrapper and its messages")
    arguments = parser.parse_args()

    top, released_files = design_files(arguments.released)
    grade_top, grade_files = design_files(arguments.grade)
    if grade_top != top:
        sys.exit(f"top {grade_top} of the grade is not {top}")
    try:
        files, compared = generate(top, released_files, grade_files, arguments.out, tuple(arguments.labels))
    except RuntimeError as error:
        sys.exit(str(error))
    print("\n".join(str(path) for path in files))
    print(f"{len(compared)} outputs compared", file=sys.stderr)


if __name__ == "__main__":
    main()
