#!/usr/bin/env python3
import argparse
import re
import sys

# Liberty leaves the clock gates' function to a statetable, so their models are written here
CLOCK_GATES = {
    "sg13g2_slgcp_1": """module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input CLK;
  input GATE;
  input SCE;
  reg enable;
  always @*
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
""",
    "sg13g2_lgcp_1": """module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  output GCLK;
  input CLK;
  input GATE;
  reg enable;
  always @*
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
endmodule
""",
}

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace():
            if "\n" in token:
                yield "\n"
        elif not token.startswith("/*") and token != "\\\n":
            yield token


def parse(text):
    stream = tokens(text)
    root = Group("file", [])
    stack = [root]
    pending = []
    opening = None
    depth = 0
    for token in stream:
        if token == "\n":
            continue
        if depth:
            pending.append(token)
            depth += {"(": 1, ")": -1}.get(token, 0)
        elif token == "(":
            opening = len(pending)
            pending.append(token)
            depth = 1
        elif token == "{":
            args = "".join(pending[opening + 1:-1]).split(",")
            group = Group(pending[opening - 1], [arg.strip().strip('"') for arg in args])
            stack[-1].groups.append(group)
            stack.append(group)
            pending = []
        elif token == ":" and pending:
            value = []
            # some views end an attribute at the line's end without a semicolon
            for token in stream:
                if token in (";", "}") or (token == "\n" and value):
                    break
                if token != "\n":
                    value.append(token)
            stack[-1].attributes[pending[-1]] = " ".join(value).strip('"')
            if token == "}":
                stack.pop()
            pending = []
        elif token == "}":
            stack.pop()
            pending = []
        elif token == ";":
            pending = []
        else:
            pending.append(token)
    return root


class Expression:
    """Liberty boolean function to a Verilog expression."""

    def __init__(self, text, names):
        self.items = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
        self.names = names
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        self.position += 1
        return self.items[self.position - 1]

    def convert(self):
        result = self.sum()
        if self.peek() is not None:
            raise ValueError(f"unexpected {self.peek()}")
        return result

    def sum(self):
        terms = [self.product()]
        while self.peek() in ("+", "|", "^"):
            operator = "|" if self.take() in ("+", "|") else "^"
            terms.append(operator)
            terms.append(self.product())
        return "(" + " ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def product(self):
        factors = [self.factor()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.factor())
        return "(" + " & ".join(factors) + ")" if len(factors) > 1 else factors[0]

    def factor(self):
        token = self.take()
        if token == "!":
            result = "~" + self.factor()
        elif token == "(":
            result = self.sum()
            if self.take() != ")":
                raise ValueError("unbalanced parenthesis")
        elif token in ("0", "1"):
            result = "1'b" + token
        elif token in self.names:
            result = self.names[token]
        else:
            raise ValueError(f"unknown name {token}")
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result


def edge(text, names):
    text = text.strip()
    match = re.fullmatch(r"!\s*([A-Za-z_]\w*)", text)
    if match and match.group(1) in names:
        return "negedge " + match.group(1), "!" + match.group(1)
    if text in names:
        return "posedge " + text, text
    raise ValueError(f"unsupported edge expression {text}")


def model(cell, types):
    ports = []
    declarations = []
    names = {}
    outputs = []
    for group in cell.groups:
        if group.kind not in ("pin", "bus"):
            continue
        name = group.args[0]
        direction = group.attributes.get("direction", "").strip('"')
        if direction == "internal" or not direction:
            continue
        width = ""
        if group.kind == "bus":
            bus_type = types[group.attributes["bus_type"]]
            width = f"[{bus_type.attributes['bit_from']}:{bus_type.attributes['bit_to']}] "
        ports.append(name)
        declarations.append(f"  {direction} {width}{name};")
        names[name] = name
        if direction in ("output", "inout"):
            outputs.append((name, width, group.attributes.get("function", "").strip('"')))

    body = []
    for kind in ("ff", "latch"):
        for group in cell.find(kind):
            state, inverse = group.args[0], group.args[1]
            names[state] = state
            names[inverse] = "~" + state
            body.append(f"  reg {state};")
            clear = group.attributes.get("clear")
            preset = group.attributes.get("preset")
            if kind == "ff":
                clock, _ = edge(group.attributes["clocked_on"], names)
                events = [clock]
                branches = []
                for value, condition in (("1'b0", clear), ("1'b1", preset)):
                    if condition:
                        event, test = edge(condition, names)
                        events.append(event)
                        branches.append((test, value))
                next_state = Expression(group.attributes["next_state"], names).convert()
                body.append(f"  always @({' or '.join(events)})")
                for number, (test, value) in enumerate(branches):
                    keyword = "if" if number == 0 else "else if"
                    body.append(f"    {keyword} ({test})\n      {state} <= {value};")
                body.append(f"    {'else ' if branches else ''}{state} <= {next_state};")
            else:
                enable = Expression(group.attributes["enable"], names).convert()
                data = Expression(group.attributes["data_in"], names).convert()
                body.append("  always @*")
                keyword = "if"
                for value, condition in (("1'b0", clear), ("1'b1", preset)):
                    if condition:
                        body.append(f"    {keyword} ({Expression(condition, names).convert()})\n      {state} = {value};")
                        keyword = "else if"
                body.append(f"    {keyword} ({enable})\n      {state} = {data};")

    for name, width, function in outputs:
        if function:
            body.append(f"  assign {name} = {Expression(function, names).convert()};")
        else:
            # a macro without a function answers with unknowns, which two-state simulators read as 0
            bits = int(width[1:].split(":")[0]) + 1 if width else 1
            body.append(f"  assign {name} = {{{bits}{{1'bx}}}};")

    return "\n".join([f"module {cell.args[0]} ({', '.join(ports)});", *declarations, *body, "endmodule", ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("liberty", nargs="+")
    options = parser.parse_args()

    cells = {}
    types = {}
    for path in options.liberty:
        with open(path) as stream:
            library = parse(stream.read()).groups[0]
        for group in library.find("type"):
            types[group.args[0]] = group
        for group in library.find("cell"):
            cells.setdefault(group.args[0], group)

    with open(options.netlist) as stream:
        netlist = stream.read()
    used = sorted(set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", netlist, re.M)))
    modules = set(re.findall(r"^\s*module\s+(\w+)", netlist, re.M)) | {"module"}
    missing = [name for name in used if name not in cells and name not in CLOCK_GATES and name not in modules]
    if missing:
        sys.exit(f"FAIL no Liberty cell for {', '.join(missing)}")

    with open(options.out, "w") as stream:
        for name in used:
            if name in modules:
                continue
            stream.write(CLOCK_GATES[name] if name in CLOCK_GATES else model(cells[name], types))
    print(f"{len([name for name in used if name not in modules])} cell models written to {options.out}")


if __name__ == "__main__":
    main()
