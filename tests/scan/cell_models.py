#!/usr/bin/env python3
"""Behavioural models of the standard cells that a set of netlists uses, from the kit's Liberty."""

import argparse
import gzip
import json
import os
import re
import sys

VT_LIBRARY = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]


# Liberty reading

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def library_files(liberty_dir, vt):
    files = []
    for group in LIBRARY_GROUPS:
        pattern = re.compile(r"asap7sc7p5t_%s_%s_SS_nldm_\d+\.lib(\.gz)?$" % (group, VT_LIBRARY[vt]))
        names = sorted(name for name in os.listdir(liberty_dir) if pattern.match(name))
        if not names:
            sys.exit("cell_models: no %s %s Liberty in %s" % (group, VT_LIBRARY[vt], liberty_dir))
        files.append(os.path.join(liberty_dir, names[0]))
    return files


def cell_texts(path, wanted):
    """Text of each wanted cell group, found by brace matching."""
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    found = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}\"]").search(text, position)
            if brace.group() == "\"":
                position = text.index("\"", brace.end()) + 1
                continue
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        found[name] = text[match.end():position - 1]
    return found


def parse_group(text):
    """Attributes and subgroups of one Liberty group body, as nested lists."""
    # A simple attribute ends at its semicolon or, where that is left out, at the line end
    tokens = re.findall(r"\"[^\"]*\"|[{}();:,\n]|[^\s{}();:,\"]+", text)
    position = 0

    def skip_lines():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1

    def parse_body():
        nonlocal position
        items = []
        skip_lines()
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] not in (";", "\n", "}"):
                    value.append(tokens[position])
                    position += 1
                if tokens[position] != "}":
                    position += 1
                items.append(("attribute", name, " ".join(value).strip("\"")))
                skip_lines()
                continue
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] not in (",", "\n"):
                    arguments.append(tokens[position].strip("\""))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                body = parse_body()
                position += 1
                items.append(("group", name, arguments, body))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                items.append(("complex", name, arguments))
            skip_lines()
        return items

    return parse_body()


def attribute(body, name):
    for item in body:
        if item[0] == "attribute" and item[1] == name:
            return item[2]
    return None


def groups(body, name):
    return [item for item in body if item[0] == "group" and item[1] == name]


# Boolean functions

def parse_function(text):
    """Liberty function to an expression tree: ('var', n), ('const', v), ('not', a), (op, a, b)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_and()
        while peek() in ("+", "|"):
            take()
            left = ("or", left, parse_and())
        return left

    def parse_and():
        left = parse_xor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            left = ("and", left, parse_xor())
        return left

    def parse_xor():
        left = parse_unary()
        while peek() == "^":
            take()
            left = ("xor", left, parse_unary())
        return left

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function: %s" % text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek() is not None:
        raise ValueError("unparsed function: %s" % text)
    return tree


def verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return "1'b%d" % tree[1]
    if kind == "not":
        return "~%s" % verilog(tree[1])
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (verilog(tree[1]), operator, verilog(tree[2]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# Models

def statetable_model(table_group, lines):
    inputs = table_group[2][0].split()
    state = table_group[2][1].split()[0]
    rows = attribute(table_group[3], "table").replace("\\", " ").split(",")
    lines.append("  /* verilator lint_off LATCH */")
    lines.append("  always @(*) begin")
    first = True
    for row in rows:
        levels, _, next_state = [part.split() for part in row.split(":")]
        terms = []
        for name, level in zip(inputs, levels):
            if level == "H":
                terms.append(name)
            elif level == "L":
                terms.append("~" + name)
        if next_state[0] == "N":
            continue
        condition = " & ".join(terms) if terms else "1'b1"
        value = "1'b1" if next_state[0] == "H" else "1'b0"
        lines.append("    %s (%s) %s = %s;" % ("if" if first else "else if", condition, state, value))
        first = False
    lines.append("  end")
    lines.append("  /* verilator lint_on LATCH */")


def cell_model(name, body, scan_cells):
    pins = []
    for pin in groups(body, "pin"):
        direction = attribute(pin[3], "direction")
        if direction in ("input", "output"):
            pins.append((pin[2][0], direction, pin[3]))
    lines = ["module %s (%s);" % (name, ", ".join(pin[0] for pin in pins))]
    for pin_name, direction, _ in pins:
        lines.append("  %s %s;" % (direction, pin_name))

    sequential = groups(body, "ff") + groups(body, "latch") + groups(body, "statetable")
    for group in sequential:
        kind = group[1]
        if kind == "statetable":
            lines.append("  reg %s;" % group[2][1].split()[0])
            statetable_model(group, lines)
            continue
        state, inverse = group[2]
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (inverse, state))
        group_body = group[3]
        clear = attribute(group_body, "clear")
        preset = attribute(group_body, "preset")
        if kind == "ff":
            clock = parse_function(attribute(group_body, "clocked_on"))
            next_state = verilog(parse_function(attribute(group_body, "next_state")))
            edge = "negedge %s" % verilog(clock[1]) if clock[0] == "not" else "posedge %s" % verilog(clock)
            events = [edge]
            branches = []
            for function, value in ((clear, "1'b0"), (preset, "1'b1")):
                if function:
                    tree = parse_function(function)
                    events.append("negedge %s" % verilog(tree[1]) if tree[0] == "not" else "posedge %s" % verilog(tree))
                    branches.append((verilog(tree), value))
            lines.append("  always @(%s) begin" % " or ".join(events))
            keyword = "if"
            for condition, value in branches:
                lines.append("    %s (%s) %s <= %s;" % (keyword, condition, state, value))
                keyword = "else if"
            if branches:
                lines.append("    else %s <= %s;" % (state, next_state))
            else:
                lines.append("    %s <= %s;" % (state, next_state))
            lines.append("  end")
        else:
            enable = verilog(parse_function(attribute(group_body, "enable")))
            data = verilog(parse_function(attribute(group_body, "data_in")))
            lines.append("  /* verilator lint_off LATCH */")
            lines.append("  always @(*) begin")
            keyword = "if"
            for function, value in ((clear, "1'b0"), (preset, "1'b1")):
                if function:
                    lines.append("    %s (%s) %s = %s;" % (keyword, verilog(parse_function(function)), state, value))
                    keyword = "else if"
            lines.append("    %s (%s) %s = %s;" % (keyword, enable, state, data))
            lines.append("  end")
            lines.append("  /* verilator lint_on LATCH */")

    for pin_name, direction, pin_body in pins:
        if direction != "output":
            continue
        function = attribute(pin_body, "function") or attribute(pin_body, "state_function")
        if function:
            lines.append("  assign %s = %s;" % (pin_name, verilog(parse_function(function))))
    lines.append("endmodule")

    # Scan flops: the pin that shifts, and whether it inverts the scan input
    input_names = [pin[0] for pin in pins if pin[1] == "input"]
    ff = groups(body, "ff")
    if ff and "SI" in input_names and "SE" in input_names:
        state, inverse = ff[0][2]
        next_state = parse_function(attribute(ff[0][3], "next_state"))
        for pin_name, direction, pin_body in pins:
            function = attribute(pin_body, "function") if direction == "output" else None
            if function not in (state, inverse):
                continue
            stored = [evaluate(next_state, dict({pin: 0 for pin in input_names}, SE=1, SI=bit)) for bit in (0, 1)]
            if stored not in ([0, 1], [1, 0]):
                continue
            output = [bit if function == state else 1 - bit for bit in stored]
            scan_cells[name] = {"input": "SI", "enable": "SE", "output": pin_name, "inverting": output == [1, 0]}
            break
    return "\n".join(lines)


# Netlist reading

def netlist_cells(paths):
    """Masters instantiated in the netlists, whether any instance connects a pin, and the modules defined."""
    masters = {}
    modules = set()
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.?)")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                if line.startswith("module "):
                    modules.add(line.split()[1].split("(")[0])
                    continue
                match = instance.match(line)
                if not match or match.group(1) in keywords:
                    continue
                connected = match.group(3) not in (")", "")
                masters[match.group(1)] = masters.get(match.group(1), False) or connected
    return masters, modules


def generate(liberty_dir, model_files, netlists, output, scan_cells_path):
    masters, modules = netlist_cells(netlists)
    for path in model_files:
        with open(path) as handle:
            modules.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", handle.read(), flags=re.M))
    wanted = {name: connected for name, connected in masters.items() if name not in modules}

    by_vt = {}
    for name in wanted:
        match = re.match(r".*_ASAP7_75t_(L|R|SL)$", name)
        if match:
            by_vt.setdefault(match.group(1), set()).add(name)
    bodies = {}
    for vt, names in sorted(by_vt.items()):
        for path in library_files(liberty_dir, vt):
            bodies.update(cell_texts(path, names))

    models = []
    scan_cells = {}
    for name in sorted(wanted):
        if name in bodies:
            models.append(cell_model(name, parse_group(bodies[name]), scan_cells))
        elif not wanted[name]:
            # Physical cells without signal pins (taps, fillers)
            models.append("module %s ();\nendmodule" % name)
        else:
            sys.exit("cell_models: %s is used with connections but is in no Liberty or model file" % name)

    header = [
        "// Generated by tests/scan/cell_models.py from the Liberty functions of the",
        "// ASAP7 cells that these netlists use. Do not edit: it is rewritten on every run.",
    ]
    header += ["//   %s" % path for path in netlists]
    with open(output, "w") as handle:
        handle.write("\n".join(header) + "\n\n" + "\n\n".join(models) + "\n")
    with open(scan_cells_path, "w") as handle:
        json.dump(scan_cells, handle, indent=1, sort_keys=True)
    print("cell_models: %d cell models, %d scan flop types" % (len(models), len(scan_cells)))
    return scan_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="Verilog files that define further modules")
    parser.add_argument("--output", required=True)
    parser.add_argument("--scan-cells", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    generate(arguments.liberty_dir, arguments.models, arguments.netlists, arguments.output, arguments.scan_cells)


if __name__ == "__main__":
    main()
