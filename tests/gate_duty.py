#!/usr/bin/env python3
# ============================================================================
# gate_duty.py
# Register load duties and clock-gate open shares
# ============================================================================

import argparse
import hashlib
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
GATE_MODULE = "fmu_clock_gate"
RUN = "workload"
DUMP_PLUSARG = "duty_vcd"


class DutyError(Exception):
    pass


# ---------------------------------------------------------------- RTL tokens
TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<directive>`\w+[^\n]*)
    | (?P<string>"(?:\\.|[^"\\])*")
    | (?P<number>\d*\s*'[sS]?[bodhBODH]\s*[0-9a-fA-FxXzZ_?]+|\d+'(?=\()|'\{|'[01xXzZ]|\d[\d_]*(?:\.\d+)?)
    | (?P<name>[A-Za-z_$][\w$]*)
    | (?P<symbol>===|!==|<<<|>>>|<=|>=|==|!=|&&|\|\||<<|>>|\+:|-:|::|[-+*/%&|^~!<>=?:;,.()\[\]{}\#@'])
""", re.S | re.X)

KEYWORDS = {"begin", "end", "if", "else", "case", "casez", "casex", "endcase", "for", "foreach", "while",
            "repeat", "default", "unique", "unique0", "priority", "logic", "int", "integer", "bit", "reg",
            "genvar", "assign", "always_ff", "always_comb", "always_latch", "always", "posedge", "negedge", "or"}

# words that can stand before a name and a bracket without being a module
NOT_MODULES = KEYWORDS | {"module", "function", "task", "automatic", "static", "void", "return", "input", "output",
                          "inout", "parameter", "localparam", "typedef", "struct", "packed", "signed", "unsigned",
                          "wire", "var", "const", "import", "export", "new", "endfunction", "endtask", "endmodule",
                          "generate", "endgenerate", "endcase"}

RESET_TERM = re.compile(r"^[!~]\s*\(?\s*\w*(?:rst|reset)\w*\s*\)?$")


class Token:
    __slots__ = ("kind", "text", "start", "end")

    def __init__(self, kind, text, start, end):
        self.kind, self.text, self.start, self.end = kind, text, start, end


def tokenize(text, source="text"):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise DutyError(f"{source}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment", "directive"):
            tokens.append(Token(kind, match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


def closing(tokens, index):
    """Index of the bracket that closes tokens[index]."""
    pairs = {"(": ")", "[": "]", "{": "}", "'{": "}"}
    stack = []
    for position in range(index, len(tokens)):
        text = tokens[position].text
        if text in pairs:
            stack.append(pairs[text])
        elif stack and text == stack[-1]:
            stack.pop()
            if not stack:
                return position
    raise DutyError(f"unbalanced {tokens[index].text!r}")


def span(text, tokens, first, last):
    """Source text of tokens[first:last] with its white space collapsed."""
    if first >= last:
        return ""
    return " ".join(text[tokens[first].start:tokens[last - 1].end].split())


# ---------------------------------------------------------------- RTL modules
class Module:
    def __init__(self, name):
        self.name = name
        self.registers = {}
        self.instances = {}

    def instance(self, name, block=None):
        """An instance by name, told apart by its generate block where the name repeats."""
        entries = self.instances.get(name, [])
        for entry in entries:
            if entry["block"] == block:
                return entry
        return entries[0] if entries else None


def split_top(text, operator):
    parts, depth, current = [], 0, ""
    index = 0
    while index < len(text):
        character = text[index]
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if depth == 0 and text.startswith(operator, index):
            parts.append(current.strip())
            current = ""
            index += len(operator)
            continue
        current += character
        index += 1
    parts.append(current.strip())
    return parts


class BlockParser:
    """Nonblocking targets of one always_ff block with the conditions above them."""

    def __init__(self, text, tokens, clock, module):
        self.text, self.tokens, self.clock, self.module = text, tokens, clock, module

    def statement(self, index, guards):
        tokens = self.tokens
        word = tokens[index].text
        while word in ("unique", "unique0", "priority"):
            index += 1
            word = tokens[index].text

        if word == "begin":
            index += 1
            if tokens[index].text == ":":
                index += 2
            while tokens[index].text != "end":
                index = self.statement(index, guards)
            index += 1
            if index < len(tokens) and tokens[index].text == ":":
                index += 2
            return index

        if word == "if":
            last = closing(tokens, index + 1)
            condition = span(self.text, tokens, index + 2, last)
            index = self.statement(last + 1, guards + [("if", condition)])
            if index < len(tokens) and tokens[index].text == "else":
                index = self.statement(index + 1, guards + [("else", condition)])
            return index

        if word in ("case", "casez", "casex"):
            last = closing(tokens, index + 1)
            selector = span(self.text, tokens, index + 2, last)
            index = last + 1
            while tokens[index].text != "endcase":
                if tokens[index].text == "default":
                    index += 1
                    if tokens[index].text == ":":
                        index += 1
                    index = self.statement(index, guards + [("case", f"{selector} is default")])
                    continue
                start, depth = index, 0
                while depth or tokens[index].text != ":":
                    if tokens[index].text in ("(", "[", "{", "'{"):
                        depth += 1
                    elif tokens[index].text in (")", "]", "}"):
                        depth -= 1
                    index += 1
                labels = span(self.text, tokens, start, index)
                index = self.statement(index + 1, guards + [("case", f"{selector} == {labels}")])
            return index + 1

        if word in ("for", "foreach", "while", "repeat"):
            last = closing(tokens, index + 1)
            return self.statement(last + 1, guards)

        if word == ";":
            return index + 1

        end, depth, operator = index, 0, None
        while depth or tokens[end].text != ";":
            text = tokens[end].text
            if text in ("(", "[", "{", "'{"):
                depth += 1
            elif text in (")", "]", "}"):
                depth -= 1
            elif depth == 0 and operator is None and text in ("<=", "="):
                operator = end
            end += 1
            if end >= len(tokens):
                raise DutyError(f"module {self.module.name}: statement without ';'")
        if operator is not None and tokens[operator].text == "<=":
            for target in self.targets(index, operator):
                entry = self.module.registers.setdefault(target, {"clock": self.clock, "paths": []})
                entry["paths"].append(list(guards))
        return end + 1

    def targets(self, first, last):
        names, depth = [], 0
        for position in range(first, last):
            token = self.tokens[position]
            if token.text in ("[", "("):
                depth += 1
            elif token.text in ("]", ")"):
                depth -= 1
            elif depth == 0 and token.kind == "name" and token.text not in KEYWORDS:
                if position > first and self.tokens[position - 1].text == ".":
                    continue
                names.append(token.text)
        return names


def statement_start(tokens, index):
    before = tokens[index - 1].text
    if before in (";", "begin", "end", "generate", "endgenerate"):
        return True
    return index >= 3 and tokens[index - 2].text == ":" and tokens[index - 3].text == "begin"


def parse_modules(sources):
    """Modules of the design from {file name: text}."""
    found = {}
    for source, text in sources.items():
        tokens = tokenize(text, source)
        index = 0
        while index < len(tokens):
            if tokens[index].text == "module":
                name = tokens[index + 1].text
                end = index + 1
                while tokens[end].text != "endmodule":
                    end += 1
                found[name] = (source, text, tokens[index:end + 1])
                index = end
            index += 1

    modules = {}
    for name, (source, text, tokens) in found.items():
        module = Module(name)
        modules[name] = module
        index = 2
        blocks = []
        while index < len(tokens):
            word = tokens[index].text

            if word == "begin":
                labelled = tokens[index + 1].text == ":"
                blocks.append(tokens[index + 2].text if labelled else None)
            elif word == "end" and blocks:
                blocks.pop()

            if word in ("always_ff", "always") and tokens[index + 1].text == "@":
                last = closing(tokens, index + 2)
                events = [tokens[k].text for k in range(index + 3, last)]
                if "posedge" in events:
                    clock = events[events.index("posedge") + 1]
                    parser = BlockParser(text, tokens, clock, module)
                    index = parser.statement(last + 1, [])
                    continue

            if (tokens[index].kind == "name" and word not in NOT_MODULES and index + 2 < len(tokens)
                    and statement_start(tokens, index)):
                cursor = index + 1
                if tokens[cursor].text == "#" and tokens[cursor + 1].text == "(":
                    cursor = closing(tokens, cursor + 1) + 1
                instance = tokens[cursor].text
                named = tokens[cursor].kind == "name" and instance not in NOT_MODULES
                cursor += 1
                while named and tokens[cursor].text == "[":
                    cursor = closing(tokens, cursor) + 1
                if named and tokens[cursor].text == "(":
                    last = closing(tokens, cursor)
                    ports = {}
                    position = cursor + 1
                    while position < last:
                        if tokens[position].text == "." and tokens[position + 2].text == "(":
                            end = closing(tokens, position + 2)
                            ports[tokens[position + 1].text] = span(text, tokens, position + 3, end)
                            position = end
                        position += 1
                    block = next((label for label in reversed(blocks) if label), None)
                    module.instances.setdefault(instance, []).append({"module": word, "ports": ports,
                                                                      "block": block})
                    index = last
            index += 1
    return modules


def load_condition(paths):
    """Load condition of a register from the guards of its assignments."""
    terms, every, reset = [], False, False
    for guards in paths:
        conjunction, reset_path = [], False
        for kind, text in guards:
            if kind == "case":
                conjunction.append(text)
                continue
            parts = split_top(text, "||")
            resets = [part for part in parts if RESET_TERM.match(part)]
            rest = [part for part in parts if not RESET_TERM.match(part)]
            if kind == "else":
                continue
            if resets and not rest:
                reset_path = True
                break
            if resets:
                reset = True
            conjunction.append(" || ".join(rest))
        if reset_path:
            reset = True
            continue
        if not conjunction:
            every = True
            continue
        joined = " && ".join(f"({term})" if "||" in term and len(conjunction) > 1 else term for term in conjunction)
        if joined not in terms:
            terms.append(joined)
    if every:
        condition = "every cycle"
    else:
        condition = " | ".join(f"({term})" if " " in term and len(terms) > 1 else term for term in terms)
    return condition, reset


# ---------------------------------------------------------------- VCD
def read_header(stream):
    """Variables of a VCD as (code, width, scope, name), up to $enddefinitions."""
    variables, scope = [], []
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            if len(words) < 6 or words[-1] != "$end":
                raise DutyError(f"VCD: cannot read {line.strip()!r}")
            variables.append((words[3], int(words[2]), tuple(scope), words[4]))
        elif words[0] == "$enddefinitions":
            return variables
    raise DutyError("VCD: no $enddefinitions")


def value_number(text):
    if text and all(character in "01" for character in text):
        return int(text, 2)
    return None


class Probe:
    """The design as seen in one VCD: scopes, modules, registers, gates."""

    def __init__(self, variables, modules, top, instance):
        roots = sorted({scope[:scope.index(instance) + 1] for code, width, scope, name in variables
                        if instance in scope}, key=len)
        if not roots:
            raise DutyError(f"VCD: no scope {instance}")
        self.root = roots[0]
        self.modules = modules
        self.codes = {}
        self.widths = {}
        self.scope_modules = {(): top}
        self.instance_scopes = {()}
        depth = len(self.root)
        for code, width, scope, name in variables:
            if scope[:depth] != self.root:
                continue
            inner = scope[depth:]
            self.codes.setdefault(".".join(inner + (name,)), code)
            self.widths[code] = width
            self.module_of(inner)
        for name in ("clk", "hclk"):
            if name not in self.codes:
                raise DutyError(f"VCD: no {name} at the design's top")
        self.clock_codes = {self.codes["clk"]: "clk", self.codes["hclk"]: "hclk"}

    def module_of(self, scope):
        """Module of a scope; a generate block belongs to the module around it."""
        if scope in self.scope_modules:
            return self.scope_modules[scope]
        parent = self.module_of(scope[:-1])
        module = None
        if parent in self.modules:
            base = re.sub(r"\[\d+\]$", "", scope[-1])
            instance = self.modules[parent].instance(base, self.block_of(scope[:-1]))
            if instance:
                module = instance["module"]
                self.instance_scopes.add(scope)
            else:
                module = parent
        self.scope_modules[scope] = module
        return module

    def block_of(self, scope):
        """Generate block that a scope stands for, or None for an instance."""
        if not scope or scope in self.instance_scopes:
            return None
        return re.sub(r"\[\d+\]$", "", scope[-1])

    def lookup(self, scope, name):
        """Code of a name seen from a scope, up through generate blocks."""
        while True:
            path = ".".join(scope + (name,))
            if path in self.codes:
                return self.codes[path]
            if scope in self.instance_scopes:
                return None
            scope = scope[:-1]

    def domain(self, code, gate_clocks, seen=()):
        if code in self.clock_codes:
            return self.clock_codes[code]
        if code in gate_clocks and code not in seen:
            return self.domain(gate_clocks[code], gate_clocks, seen + (code,))
        return None

    def gates(self):
        found = []
        for scope, module in sorted(self.scope_modules.items()):
            if module != GATE_MODULE or scope not in self.instance_scopes:
                continue
            codes = {}
            for port in ("clk", "enable", "test_enable", "gclk"):
                code = self.codes.get(".".join(scope + (port,)))
                if code is None:
                    raise DutyError(f"VCD: gate {'.'.join(scope)} has no {port}")
                codes[port] = code
            base = re.sub(r"\[\d+\]$", "", scope[-1])
            parent = self.modules[self.module_of(scope[:-1])]
            ports = parent.instance(base, self.block_of(scope[:-1]))["ports"]
            found.append({"gate": ".".join(scope), "codes": codes, "enable": ports.get("enable", "")})
        gate_clocks = {gate["codes"]["gclk"]: gate["codes"]["clk"] for gate in found}
        for gate in found:
            gate["domain"] = self.domain(gate["codes"]["clk"], gate_clocks)
            if gate["domain"] is None:
                raise DutyError(f"gate {gate['gate']}: its clk reaches neither clk nor hclk")
        return found

    def registers(self, gates):
        """Register groups: every always_ff target in every scope of its module."""
        gate_clocks = {gate["codes"]["gclk"]: gate["codes"]["clk"] for gate in gates}
        gate_by_clock = {gate["codes"]["gclk"]: gate for gate in gates}
        elements = {}
        for path, code in self.codes.items():
            parts = path.split(".")
            base = re.sub(r"\[\d+\]$", "", parts[-1])
            elements.setdefault((tuple(parts[:-1]), base), []).append(code)

        declared = {}
        for scope, module in self.scope_modules.items():
            if module in self.modules:
                for name in self.modules[module].registers:
                    declared.setdefault((module, name), []).append(scope)

        groups, missing = {}, []
        for (module, name), scopes in sorted(declared.items()):
            entry = self.modules[module].registers[name]
            condition, reset = load_condition(entry["paths"])
            found = False
            for scope in scopes:
                if (scope, name) not in elements:
                    continue
                found = True
                path = ".".join(scope + (name,))
                clock_code = self.lookup(scope, entry["clock"])
                domain = self.domain(clock_code, gate_clocks) if clock_code else None
                if domain is None:
                    raise DutyError(f"{path}: clock {entry['clock']} reaches neither clk nor hclk")
                codes = elements[(scope, name)]
                gate = gate_by_clock.get(clock_code)
                load = condition
                if gate and condition == "every cycle":
                    load = f"gate enable {gate['enable']}"
                groups[path] = {
                    "path": path,
                    "unit": scope[0] if scope else "(top)",
                    "module": module,
                    "bits": sum(self.widths[code] for code in codes),
                    "domain": domain,
                    "clock": entry["clock"],
                    "gate": gate["gate"] if gate else None,
                    "load": load,
                    "reset": reset,
                    "codes": sorted(set(codes)),
                }
            if not found:
                missing.append(f"{module}.{name}")
        return groups, missing


# ---------------------------------------------------------------- expressions
EXPRESSION_TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<number>\d+\s*'[bdhoBDHO][0-9a-fA-F_]+|\d+)
    | (?P<name>[A-Za-z_][\w$]*(?:\[\d+\])*(?:\.[A-Za-z_][\w$]*(?:\[\d+\])*)*(?:\[\d+(?::\d+)?\])?)
    | (?P<symbol>&&|\|\||==|!=|[~!&|^()])
""", re.X)


class Expression:
    """A boolean expression over design signals, evaluated on sampled values."""

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        while position < len(text):
            match = EXPRESSION_TOKEN.match(text, position)
            if not match:
                raise DutyError(f"cannot read {text[position:]!r} in {text!r}")
            if match.lastgroup != "space":
                self.tokens.append((match.lastgroup, match.group()))
            position = match.end()
        if not self.tokens:
            raise DutyError("empty expression")
        self.index = 0
        self.tree = self.logical_or()
        if self.index != len(self.tokens):
            raise DutyError(f"cannot read {self.tokens[self.index][1]!r} in {text!r}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.index]
        self.index += 1
        return token

    def binary(self, operators, lower):
        tree = lower()
        while self.peek() in operators:
            operator = self.take()[1]
            tree = ("binary", operator, tree, lower())
        return tree

    def logical_or(self):
        return self.binary(("||",), self.logical_and)

    def logical_and(self):
        return self.binary(("&&",), self.bit_or)

    def bit_or(self):
        return self.binary(("|",), self.bit_xor)

    def bit_xor(self):
        return self.binary(("^",), self.bit_and)

    def bit_and(self):
        return self.binary(("&",), self.equality)

    def equality(self):
        return self.binary(("==", "!="), self.unary)

    def unary(self):
        if self.peek() in ("~", "!"):
            operator = self.take()[1]
            return ("unary", operator, self.unary())
        return self.primary()

    def primary(self):
        if self.index >= len(self.tokens):
            raise DutyError(f"expression ends early: {self.text!r}")
        kind, text = self.take()
        if text == "(":
            tree = self.logical_or()
            if self.index >= len(self.tokens) or self.take()[1] != ")":
                raise DutyError(f"no ')' in {self.text!r}")
            return tree
        if kind == "number":
            match = re.match(r"(\d+)\s*'([bdhoBDHO])([0-9a-fA-F_]+)$", text)
            if match:
                base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
                return ("number", int(match.group(3).replace("_", ""), base), int(match.group(1)))
            return ("number", int(text), 32)
        if kind == "name":
            return ("signal", text)
        raise DutyError(f"unexpected {text!r} in {self.text!r}")

    def signals(self, tree=None):
        tree = self.tree if tree is None else tree
        if tree[0] == "signal":
            return [tree[1]]
        if tree[0] == "unary":
            return self.signals(tree[2])
        if tree[0] == "binary":
            return self.signals(tree[2]) + self.signals(tree[3])
        return []

    def bind(self, codes, widths):
        """Resolve every signal to a code, a bit range and a width."""
        self.bound = {}
        for name in self.signals():
            if name in codes:
                code = codes[name]
                self.bound[name] = (code, 0, widths[code])
                continue
            match = re.match(r"(.+)\[(\d+)(?::(\d+))?\]$", name)
            if match and match.group(1) in codes:
                code = codes[match.group(1)]
                high = int(match.group(2))
                low = int(match.group(3)) if match.group(3) else high
                if high < low or high >= widths[code]:
                    raise DutyError(f"{name}: outside {match.group(1)} of {widths[code]} bits")
                self.bound[name] = (code, low, high - low + 1)
                continue
            raise DutyError(f"no signal {name} in the simulation")

    def evaluate(self, values, tree=None):
        """(value, width), or None where a signal is unknown."""
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "number":
            return tree[1], tree[2]
        if kind == "signal":
            code, low, width = self.bound[tree[1]]
            number = value_number(values.get(code))
            if number is None:
                return None
            return (number >> low) & ((1 << width) - 1), width
        if kind == "unary":
            operand = self.evaluate(values, tree[2])
            if operand is None:
                return None
            if tree[1] == "!":
                return int(operand[0] == 0), 1
            return ~operand[0] & ((1 << operand[1]) - 1), operand[1]
        left = self.evaluate(values, tree[2])
        right = self.evaluate(values, tree[3])
        if left is None or right is None:
            return None
        operator = tree[1]
        if operator == "||":
            return int(bool(left[0]) or bool(right[0])), 1
        if operator == "&&":
            return int(bool(left[0]) and bool(right[0])), 1
        if operator == "==":
            return int(left[0] == right[0]), 1
        if operator == "!=":
            return int(left[0] != right[0]), 1
        width = max(left[1], right[1])
        if operator == "|":
            return left[0] | right[0], width
        if operator == "&":
            return left[0] & right[0], width
        return left[0] ^ right[0], width


def parse_signal_table(text, source="signals"):
    """Expressions of a signal table, one a line; '#' starts a comment."""
    expressions = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        try:
            expressions.append(Expression(line))
        except DutyError as error:
            raise DutyError(f"{source}:{number}: {error}") from None
    return expressions


# ---------------------------------------------------------------- counting
def measure(stream, modules, top, instance, expressions=()):
    """Edges, register changes, gate and expression shares from a VCD stream."""
    variables = read_header(stream)
    probe = Probe(variables, modules, top, instance)
    gates = probe.gates()
    registers, missing = probe.registers(gates)
    if missing:
        raise DutyError(f"registers of the RTL not in the simulation: {', '.join(missing)}")
    for expression in expressions:
        expression.bind(probe.codes, probe.widths)

    # counted groups: registers, indexed families and each gate's registers
    counted = []
    for group in registers.values():
        counted.append((group["domain"], group["codes"]))
        group["slot"] = len(counted) - 1
    families = {}
    for group in registers.values():
        families.setdefault(re.sub(r"\[\d+\]", "[*]", group["path"]), []).append(group)
    family_rows = {}
    for key, members in families.items():
        if len(members) > 1:
            codes = sorted({code for member in members for code in member["codes"]})
            counted.append((members[0]["domain"], codes))
            family_rows[key] = (members, len(counted) - 1)
    for gate in gates:
        behind = [group for group in registers.values() if group["gate"] == gate["gate"]]
        counted.append((gate["domain"], sorted({code for group in behind for code in group["codes"]})))
        gate["slot"] = len(counted) - 1
        gate["bits"] = sum(group["bits"] for group in behind)

    watch = {"clk": {}, "hclk": {}}
    for slot, (domain, codes) in enumerate(counted):
        for code in codes:
            watch[domain].setdefault(code, []).append(slot)
    changes = [0] * len(counted)
    open_counts = [[0, 0, 0] for _ in gates]
    true_counts = [[0, 0] for _ in expressions]
    edges = {"clk": 0, "hclk": 0}
    clk_code = probe.codes["clk"]
    hclk_code = probe.codes["hclk"]

    values = {}
    pending = {}
    final_time = 0

    def settle():
        rising = []
        if pending.get(clk_code) == "1" and values.get(clk_code) == "0":
            rising.append("clk")
        if pending.get(hclk_code) == "1" and values.get(hclk_code) == "0":
            rising.append("hclk")
        for domain in rising:
            edges[domain] += 1
            touched = set()
            table = watch[domain]
            for code, value in pending.items():
                if code in table and value != values.get(code):
                    touched.update(table[code])
            for slot in touched:
                changes[slot] += 1
            for gate, counts in zip(gates, open_counts):
                if gate["domain"] != domain:
                    continue
                enable = values.get(gate["codes"]["enable"])
                test = values.get(gate["codes"]["test_enable"])
                if enable not in ("0", "1") or test not in ("0", "1"):
                    counts[2] += 1
                    continue
                counts[0] += enable == "1" or test == "1"
                counts[1] += test == "1"
            if domain == "clk":
                for expression, counts in zip(expressions, true_counts):
                    result = expression.evaluate(values)
                    if result is None:
                        counts[1] += 1
                    elif result[0]:
                        counts[0] += 1
        values.update(pending)
        pending.clear()

    for line in stream:
        if not line:
            continue
        first = line[0]
        if first == "#":
            time_now = int(line[1:])
            if time_now != final_time:
                settle()
                final_time = time_now
        elif first in "01xzXZ":
            pending[line[1:].strip()] = first
        elif first in "bB":
            value, code = line[1:].split()
            pending[code] = value
        elif first in "rR":
            continue
        elif first == "$":
            continue
        elif line.strip():
            raise DutyError(f"VCD: cannot read {line.strip()!r}")
    settle()

    if edges["clk"] == 0:
        raise DutyError("VCD: no rising edge of clk")

    def share(count, domain):
        return count / edges[domain] if edges[domain] else 0.0

    rows = []
    for group in registers.values():
        count = changes[group["slot"]]
        rows.append({key: group[key] for key in ("path", "unit", "module", "bits", "domain", "clock", "gate",
                                                 "load", "reset")}
                    | {"changes": count, "duty": share(count, group["domain"])})
    family_list = []
    for key, (members, slot) in family_rows.items():
        duties = [share(changes[member["slot"]], member["domain"]) for member in members]
        family_list.append({
            "path": key, "unit": members[0]["unit"], "instances": len(members),
            "bits": sum(member["bits"] for member in members), "domain": members[0]["domain"],
            "load": members[0]["load"], "changes": changes[slot],
            "duty": share(changes[slot], members[0]["domain"]),
            "mean_duty": sum(duties) / len(duties),
        })
    gate_rows = []
    for gate, counts in zip(gates, open_counts):
        gate_rows.append({
            "gate": gate["gate"], "domain": gate["domain"], "enable": gate["enable"],
            "open": counts[0], "open_share": share(counts[0], gate["domain"]),
            "test_open": counts[1], "unknown": counts[2], "bits": gate["bits"],
            "load_changes": changes[gate["slot"]], "load_duty": share(changes[gate["slot"]], gate["domain"]),
        })
    signal_rows = []
    for expression, counts in zip(expressions, true_counts):
        signal_rows.append({"expression": expression.text, "true": counts[0], "unknown": counts[1],
                            "share": share(counts[0], "clk")})
    return {"edges": edges, "registers": rows, "families": family_list, "gates": gate_rows,
            "signals": signal_rows}


# ---------------------------------------------------------------- simulation
def design_sources(design):
    files = [ROOT / path for path in design["files"]]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise DutyError(f"design files missing: {', '.join(missing)}")
    return files


def patched_design(design, patch, folder):
    """A copy of the design's RTL with a patch applied, for a bad input."""
    copy = folder / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    (copy / "rtl").mkdir(parents=True)
    files = []
    for path in design_sources(design):
        target = copy / "rtl" / path.name
        shutil.copyfile(path, target)
        files.append(str(target))
    result = subprocess.run(["patch", "-d", str(copy), "-p1", "--no-backup-if-mismatch", "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    (folder / "patch.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise DutyError(f"{patch} does not apply to the design's RTL:\n{result.stdout}{result.stderr}")
    return dict(design, files=files)


DUMP_MODULE = """\
module duty_dump;
  string file;
  initial begin
    if ($value$plusargs("{plusarg}=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, {top}.{instance});
    end
  end
endmodule

bind {top} duty_dump u_duty_dump ();
"""

# The bench's own signals stay out of the dump, only the design below it.
TRACE_CONFIG = """\
`verilator_config
tracing_off -scope "{top}" -levels 1
"""


def bench_instance(bench, top):
    text = bench.read_text()
    match = re.search(r"^\s*" + re.escape(top) + r"\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", text, re.M)
    if not match:
        raise DutyError(f"{bench}: no instance of {top}")
    return match.group(1)


def simulate(design, models, folder, period, threads, timeout):
    """Build the bench with a dump of the design and run the workload."""
    bench_top = design["bench"]["top"]
    bench = ROOT / design["bench"]["files"][0]
    if not bench.exists():
        raise DutyError(f"bench {bench} missing, build the design's sources first")
    instance = bench_instance(bench, design["top"])
    folder.mkdir(parents=True, exist_ok=True)
    dump = folder / "duty_dump.sv"
    dump.write_text(DUMP_MODULE.format(plusarg=DUMP_PLUSARG, top=bench_top, instance=instance))
    config = folder / "duty.vlt"
    config.write_text(TRACE_CONFIG.format(top=bench_top))
    sources = [config, bench] + design_sources(design) + [pathlib.Path(model) for model in models] + [dump]

    # Compiled without optimization, as the lockstep runs are: the bench's
    # main process is one very large coroutine.
    binary = folder / "verilator" / f"V{bench_top}"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(threads),
               "--trace", "--trace-max-width", "4096",
               "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", bench_top, "-Mdir", str(folder / "verilator")] + [str(path) for path in sources]
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        digest.update(path.read_bytes())
    stamp = folder / "build.sha256"
    built = 0.0
    if not (binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest()):
        shutil.rmtree(folder / "verilator", ignore_errors=True)
        stamp.unlink(missing_ok=True)
        start = time.time()
        log = folder / "verilator.log"
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT)
        if result.returncode != 0 or not binary.exists():
            tail = "".join(log.read_text().splitlines(keepends=True)[-30:])
            raise DutyError(f"build failed, see {log}:\n{tail}")
        stamp.write_text(digest.hexdigest())
        built = time.time() - start

    vcd = folder / f"{RUN}.vcd"
    vcd.unlink(missing_ok=True)
    log = folder / f"{RUN}.log"
    start = time.time()
    try:
        with open(log, "w") as out:
            result = subprocess.run([str(binary), f"+test={RUN}", f"+period_ns={period}",
                                     f"+{DUMP_PLUSARG}={vcd}"], stdout=out, stderr=subprocess.STDOUT,
                                    cwd=ROOT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise DutyError(f"run {RUN} timed out after {timeout:.0f} s, see {log}") from None
    ran = time.time() - start
    verdicts = [line for line in log.read_text(errors="replace").splitlines()
                if re.match(r"^BENCH (PASS|FAIL)", line)]
    if not verdicts or verdicts[-1] != "BENCH PASS" or result.returncode != 0:
        verdict = verdicts[-1] if verdicts else "no bench verdict"
        raise DutyError(f"run {RUN}: {verdict}, exit code {result.returncode}, see {log}")
    if not vcd.exists():
        raise DutyError(f"run {RUN} wrote no {vcd}")
    return vcd, built, ran


def analyse(design_path, name, arguments, signal_files=None, patch=None):
    design = json.loads(design_path.read_text())
    folder = arguments.out / f"sim-{name}"
    if patch is not None:
        folder.mkdir(parents=True, exist_ok=True)
        design = patched_design(design, patch, folder)
    expressions = []
    for table in signal_files or []:
        expressions += parse_signal_table(table.read_text(), str(table))
    sources = {str(path): path.read_text() for path in design_sources(design)}
    modules = parse_modules(sources)
    if design["top"] not in modules:
        raise DutyError(f"top {design['top']} not found in the design's files")

    vcd, built, ran = simulate(design, arguments.models, folder, arguments.period, arguments.threads,
                               arguments.timeout)
    start = time.time()
    instance = bench_instance(ROOT / design["bench"]["files"][0], design["top"])
    with open(vcd) as stream:
        result = measure(stream, modules, design["top"], instance, expressions)
    read = time.time() - start
    result["design"] = str(design_path)
    result["patch"] = str(patch) if patch else None
    result["run"] = {"test": RUN, "period_ns": float(arguments.period), "vcd": str(vcd),
                     "build_s": round(built, 1), "run_s": round(ran, 1), "read_s": round(read, 1)}
    return result


# ---------------------------------------------------------------- tables
def percent(share):
    return f"{100.0 * share:6.2f}"


def duty_table(result):
    edges = result["edges"]
    run = result["run"]
    lines = [
        f"Register load duties and clock-gate open shares of {result['design']}",
        f"Run test={run['test']} at clk {run['period_ns']} ns: {edges['clk']} clk and {edges['hclk']} hclk "
        f"rising edges, BENCH PASS.",
        "",
        "Duty is the share of the rising edges of a register's clock (clk or hclk, through its gate) at which its",
        "value changes. A row marked [*] joins indexed instances: its duty is the share at which any of them",
        "changes and 'each' is the mean of their own duties. Idle bits are bits x (1 - duty).",
        "",
    ]
    rows = []
    family_members = set()
    for family in result["families"]:
        rows.append(family)
        family_members.add(family["path"])
    for row in result["registers"]:
        if re.sub(r"\[\d+\]", "[*]", row["path"]) not in family_members:
            rows.append(row)
    units = {}
    for row in rows:
        units.setdefault(row["unit"], []).append(row)
    for unit in sorted(units):
        members = sorted(units[unit], key=lambda row: -row["bits"] * (1.0 - row["duty"]))
        bits = sum(row["bits"] for row in members)
        lines.append(f"{unit}: {bits} bits")
        lines.append(f"  {'register':<44} {'bits':>5} {'duty %':>7} {'each %':>7} {'idle':>7}  "
                     f"{'clock':<5} load condition")
        for row in members:
            path = row["path"][len(unit) + 1:] if row["path"].startswith(unit + ".") else row["path"]
            if row.get("instances"):
                path = f"{path} x{row['instances']}"
            each = percent(row.get("mean_duty", row["duty"]))
            idle = row["bits"] * (1.0 - row["duty"])
            lines.append(f"  {path:<44} {row['bits']:>5} {percent(row['duty']):>7} {each:>7} {idle:>7.1f}  "
                         f"{row['domain']:<5} {row['load']}")
        lines.append("")

    lines.append("Clock gates: open is the share of edges at which enable | test_enable is high just before the")
    lines.append("edge, load the share at which any register behind the gate changes.")
    lines.append(f"  {'gate':<44} {'bits':>5} {'open %':>7} {'load %':>7} {'test %':>7}  {'clock':<5} enable")
    for gate in result["gates"]:
        test = 100.0 * gate["test_open"] / max(1, edges[gate["domain"]])
        lines.append(f"  {gate['gate']:<44} {gate['bits']:>5} {percent(gate['open_share']):>7} "
                     f"{percent(gate['load_duty']):>7} {test:>7.2f}  {gate['domain']:<5} {gate['enable']}")
    lines.append("")

    if result["signals"]:
        lines.append("Signals: the share of clk edges at which each is true just before the edge.")
        lines.append(f"  {'expression':<66} {'true %':>7} {'edges':>6}")
        for signal in result["signals"]:
            unknown = f"  unknown at {signal['unknown']} edges" if signal["unknown"] else ""
            lines.append(f"  {signal['expression']:<66} {percent(signal['share']):>7} {signal['true']:>6}{unknown}")
        lines.append("")
    lines.append(f"Build {run['build_s']:.0f} s, run {run['run_s']:.1f} s, VCD read {run['read_s']:.1f} s.")
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------- gating check
def parse_limits(text, source="limits"):
    """Gate instance and open-share limit in percent, one a line."""
    limits = {}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 2 or not re.fullmatch(r"\d+(?:\.\d+)?", words[1]) or float(words[1]) > 100.0:
            raise DutyError(f"{source}:{number}: cannot read {line!r}, expected a gate and a share in %")
        if words[0] in limits:
            raise DutyError(f"{source}:{number}: {words[0]} listed twice")
        limits[words[0]] = float(words[1])
    if not limits:
        raise DutyError(f"{source}: no gate listed")
    return limits


def parse_reference(text, source="reference"):
    gates = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if len(line.split()) != 1:
            raise DutyError(f"{source}:{number}: cannot read {line!r}, expected one gate instance")
        gates.append(line)
    if not gates:
        raise DutyError(f"{source}: no gate listed")
    return set(gates)


def judge(gates, limits, reference, tolerance):
    """Rows of (gate, limit, share, verdict); a verdict not starting with PASS fails."""
    measured = {gate["gate"]: gate for gate in gates}
    rows = []
    for name, limit in limits.items():
        gate = measured.get(name)
        if gate is None:
            rows.append((name, limit, None, "FAIL listed gate not in the design"))
        elif gate["unknown"]:
            rows.append((name, limit, gate["open_share"], f"FAIL enable unknown at {gate['unknown']} edges"))
        elif 100.0 * gate["open_share"] > limit + tolerance:
            rows.append((name, limit, gate["open_share"], "FAIL open share above its limit"))
        else:
            rows.append((name, limit, gate["open_share"], "PASS"))
    for name, gate in measured.items():
        if name in limits:
            continue
        if name in reference:
            rows.append((name, None, gate["open_share"], "PASS existing gate, not limited"))
        else:
            rows.append((name, None, gate["open_share"], "FAIL new gate without a limit"))
    return rows


def check_table(rows, tolerance):
    lines = [f"  {'gate':<44} {'limit %':>8} {'open %':>7}  verdict"]
    for name, limit, share, verdict in rows:
        limit_text = f"{limit:8.2f}" if limit is not None else f"{'-':>8}"
        share_text = percent(share) if share is not None else f"{'-':>6}"
        lines.append(f"  {name:<44} {limit_text} {share_text:>7}  {verdict}")
    lines.append(f"  tolerance {tolerance} points above each limit")
    return "\n".join(lines)


# ---------------------------------------------------------------- commands
def write_result(result, out, name):
    out.mkdir(parents=True, exist_ok=True)
    text = duty_table(result)
    (out / f"duty_{name}.txt").write_text(text)
    (out / f"duty_{name}.json").write_text(json.dumps(result, indent=1) + "\n")
    return text


def command_measure(arguments):
    result = analyse(arguments.design, arguments.name, arguments, arguments.signals)
    text = write_result(result, arguments.out, arguments.name)
    print(text, end="")
    print(f"written {arguments.out / f'duty_{arguments.name}.txt'} and .json")
    return True


def command_gates(arguments):
    result = analyse(arguments.design, arguments.name, arguments)
    lines = [f"# Clock gates of {arguments.name}, written by tests/gate_duty.py gates from {arguments.design}",
             *[gate["gate"] for gate in result["gates"]]]
    text = "\n".join(lines) + "\n"
    if arguments.write:
        arguments.write.write_text(text)
        print(f"{len(result['gates'])} gates written to {arguments.write}")
    else:
        print(text, end="")
    return True


def command_check(arguments):
    limits = parse_limits(arguments.limits.read_text(), str(arguments.limits))
    reference = parse_reference(arguments.reference.read_text(), str(arguments.reference))
    name = arguments.name
    result = analyse(arguments.design, name, arguments, patch=arguments.bad)
    write_result(result, arguments.out, name)
    if arguments.bad:
        pathlib.Path(result["run"]["vcd"]).unlink(missing_ok=True)
    rows = judge(result["gates"], limits, reference, arguments.tolerance)
    print(f"gating check of {arguments.design}" + (f" patched with {arguments.bad}" if arguments.bad else "")
          + f", test={RUN} at {arguments.period} ns, {result['edges']['clk']} clk edges")
    print(check_table(rows, arguments.tolerance))
    failed = [row for row in rows if not row[3].startswith("PASS")]
    passed = len(rows) - len(failed)
    if arguments.bad:
        # A bad input is caught only by an open share above its limit, on a
        # bench run that still passes.
        caught = [row for row in failed if row[3] == "FAIL open share above its limit"]
        if caught:
            print(f"bad input {arguments.bad.name}: caught, {', '.join(row[0] for row in caught)} above its limit")
            print("gating bad input: 1 passed, 0 failed")
            return True
        print(f"bad input {arguments.bad.name}: FAIL no gate above its limit")
        print("gating bad input: 0 passed, 1 failed")
        return False
    print(f"gating: {passed} passed, {len(failed)} failed")
    return not failed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    def common(sub):
        sub.add_argument("--design", required=True, type=pathlib.Path, help="design description")
        sub.add_argument("--name", required=True, help="name of the results, for example 2.0")
        sub.add_argument("--models", nargs="+", help="SRAM and clock-gate models, by default tb/models",
                         default=sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb/models").glob("*.sv")))
        sub.add_argument("--period", default="0.8333", help="core clock period in ns")
        sub.add_argument("--threads", type=int, default=4, help="compile jobs")
        sub.add_argument("--timeout", type=float, default=600.0, help="seconds for the run")
        sub.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/lowpower/duty"))

    measure_parser = commands.add_parser("measure", help="register duties, gate and signal shares")
    common(measure_parser)
    measure_parser.add_argument("--signals", type=pathlib.Path, nargs="+", help="tables of signals or expressions")

    gates_parser = commands.add_parser("gates", help="list the design's clock gates")
    common(gates_parser)
    gates_parser.add_argument("--write", type=pathlib.Path)

    check_parser = commands.add_parser("check", help="hold open shares to their limits")
    common(check_parser)
    check_parser.add_argument("--limits", required=True, type=pathlib.Path)
    check_parser.add_argument("--reference", required=True, type=pathlib.Path, help="gates that already exist")
    check_parser.add_argument("--tolerance", type=float, default=0.5, help="points of open share over a limit")
    check_parser.add_argument("--bad", type=pathlib.Path, help="patch for a copy of the RTL that must fail")

    arguments = parser.parse_args()
    try:
        command = {"measure": command_measure, "gates": command_gates, "check": command_check}[arguments.command]
        good = command(arguments)
    except (DutyError, OSError, json.JSONDecodeError) as error:
        print(f"gate_duty: FAIL {error}")
        good = False
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
