# Flat netlist reader

import re

token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+\]|[(){},;.=]|\d+'[bh][0-9a-fA-FxzXZ]+")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in token_pattern.findall(text):
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Netlist:
    def __init__(self, path, top):
        self.cells = {}
        self.aliases = {}
        with open(path) as handle:
            text = handle.read()
        if path.endswith(".def"):
            self.read_def(text)
        else:
            self.read_verilog(text, top, path)
        self.index()

    def read_verilog(self, text, top, path):
        start = text.find(f"module {top} ")
        if start < 0:
            start = text.find(f"module {top}(")
        if start < 0:
            raise SystemExit(f"no module {top} in {path}")
        end = text.find("endmodule", start)
        self.parse(list(tokens(text[start:end])))

    # Take masters from COMPONENTS and pins from NETS, with ports as nets of their own name
    def read_def(self, text):
        section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
        for match in re.finditer(r"^\s*- (\S+) (\S+)", section, flags=re.M):
            self.cells[match[1].replace("\\", "")] = (match[2], {})
        section = text[text.index("\nNETS"):text.index("\nEND NETS")]
        for statement in section.split(";")[1:]:
            match = re.match(r"\s*- (\S+)", statement)
            if not match:
                continue
            net = match[1].replace("\\", "")
            for cell, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
                cell = cell.replace("\\", "")
                if cell == "PIN" and pin != net:
                    self.aliases[pin] = net
                elif cell in self.cells:
                    self.cells[cell][1][pin] = [net]

    def parse(self, words):
        position = words.index(";") + 1
        while position < len(words):
            statement = []
            depth = 0
            while position < len(words):
                word = words[position]
                position += 1
                depth += {"(": 1, ")": -1}.get(word, 0)
                if word == ";" and depth == 0:
                    break
                statement.append(word)
            if not statement:
                continue
            keyword = statement[0]
            if keyword in ("input", "output", "wire", "inout"):
                continue
            if keyword == "assign":
                self.aliases[statement[1]] = statement[3]
            else:
                self.instance(statement)

    def instance(self, statement):
        master, name = statement[0], statement[1]
        pins = {}
        position = 2
        while position < len(statement):
            if statement[position] == ".":
                pin = statement[position + 1]
                position += 3
                depth = 1
                value = []
                while depth:
                    word = statement[position]
                    position += 1
                    depth += {"(": 1, ")": -1}.get(word, 0)
                    if depth:
                        value.append(word)
                if value and value[0] == "{":
                    pins[pin] = [word for word in value if word not in "{},"]
                elif value:
                    pins[pin] = [value[0]]
                else:
                    pins[pin] = []
            else:
                position += 1
        self.cells[name] = (master, pins)

    def index(self):
        self.loads = {}
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                if len(nets) != 1:
                    continue
                net = self.resolve(nets[0])
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def pin_net(self, cell, pin):
        nets = self.cells[cell][1].get(pin, [])
        return self.resolve(nets[0]) if len(nets) == 1 else None


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
