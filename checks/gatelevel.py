import os
import re
import shlex
import subprocess
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DIRECTIVE = re.compile(r"^\s*`.*$", re.M)
COMMENT = re.compile(r"//.*?$|/\*.*?\*/", re.S | re.M)


# LEF PIN DIRECTIONS
def read_pin_directions(lef_paths):
    masters = {}
    for path in lef_paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                    masters[master] = {}
                elif master and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    masters[master][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] in (pin, master):
                    if words[1] == pin:
                        pin = None
                    else:
                        master = None
    return masters


# NETLIST
class Netlist:
    def __init__(self, top):
        self.top = top
        self.ports = {}         # name: (direction, width or None)
        self.instances = {}     # name: (master, {pin: [net bits]})
        self.aliases = {}       # net: representative net
        self.driver = {}        # net: (instance, pin)
        self.loads = {}         # net: [(instance, pin)]

    def net(self, name):
        while name in self.aliases and self.aliases[name] != name:
            name = self.aliases[name]
        return name

    def port_bit(self, name, bit=None):
        return self.net(name if bit is None else f"{name}[{bit}]")


# A name, a bus bit, a constant or a concatenation
def _expression(tokens, at):
    bits = []
    if tokens[at] == "{":
        at += 1
        while tokens[at] != "}":
            more, at = _expression(tokens, at)
            bits.extend(more)
            if tokens[at] == ",":
                at += 1
        return bits, at + 1
    word = tokens[at]
    at += 1
    if at + 2 < len(tokens) and tokens[at] == "[" and tokens[at + 2] == "]":
        word = f"{word}[{tokens[at + 1]}]"
        at += 3
    return [word], at


def read_netlist(path, top, directions):
    text = Path(path).read_text()
    text = DIRECTIVE.sub("", COMMENT.sub("", text))
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not start:
        raise ValueError(f"{path} has no module {top}")
    end = text.index("endmodule", start.end())
    tokens = TOKEN.findall(text[start.end():end])
    netlist = Netlist(top)
    at = tokens.index(";") + 1
    pending_aliases = []
    while at < len(tokens):
        word = tokens[at]
        if word in ("input", "output", "inout", "wire"):
            width = None
            at += 1
            if tokens[at] == "[":
                width = abs(int(tokens[at + 1]) - int(tokens[at + 3])) + 1
                at += 5
            while tokens[at] != ";":
                if tokens[at] != "," and word != "wire":
                    netlist.ports[tokens[at]] = (word, width)
                at += 1
            at += 1
        elif word == "assign":
            left, at = _expression(tokens, at + 1)
            right, at = _expression(tokens, at + 1)
            pending_aliases.append((left[0], right[0]))
            at += 1
        else:
            master, name = word, tokens[at + 1]
            at += 2
            if tokens[at] == "#":
                raise ValueError(f"{path}: instance {name} has parameters, which a flat netlist should not")
            pins = {}
            at += 1
            while tokens[at] != ")":
                if tokens[at] == ".":
                    pin = tokens[at + 1]
                    at += 3
                    if tokens[at] == ")":
                        bits = []
                    else:
                        bits, at = _expression(tokens, at)
                    pins[pin] = bits
                    at += 1
                else:
                    at += 1
            netlist.instances[name] = (master, pins)
            at += 2

    # Both sides of an assign are one net; ports keep their own names.
    for left, right in pending_aliases:
        a, b = netlist.net(left), netlist.net(right)
        if a != b:
            keep, other = (a, b) if a.split("[")[0] in netlist.ports else (b, a)
            netlist.aliases[other] = keep
    for name, (master, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            known = directions.get(master, {})
            way = known.get(pin) or known.get(f"{pin}[0]")
            for bit in bits:
                net = netlist.net(bit)
                if way == "output":
                    netlist.driver[net] = (name, pin)
                else:
                    netlist.loads.setdefault(net, []).append((name, pin))
    return netlist


# CELL MODELS
# The kit models RVT cells only. The LVT and SLVT cells behave alike, so renamed copies serve.
def cell_model_files(work):
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    kit = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(kit) != 5:
        raise ValueError(f"expected five RVT model files in {folder}, found {len(kit)}")
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    files = [str(path) for path in kit]
    for tag in ("L", "SL"):
        for path in kit:
            copy = work / path.name.replace("_RVT_", f"_{tag}VT_")
            text = re.sub(r"\b(module\s+\w+?)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{tag}", path.read_text())
            if not copy.exists() or copy.read_text() != text:
                copy.write_text(text)
            files.append(str(copy))
    return files


# SIMULATOR
# CHECK_SIMULATE holds the simulator command, with {files} and {top} to fill in.
def simulate(files, top, work, log_name, timeout=3600):
    template = os.environ.get("CHECK_SIMULATE", "")
    if "{files}" not in template or "{top}" not in template:
        raise ValueError("CHECK_SIMULATE must hold the simulator command with {files} and {top}")
    work = Path(work)
    file_list = work / f"{log_name}.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    command = [part.replace("{files}", str(file_list)).replace("{top}", top) for part in shlex.split(template)]
    log = work / f"{log_name}.log"
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode, log.read_text(errors="replace")
