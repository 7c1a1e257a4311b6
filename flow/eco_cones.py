#!/usr/bin/env python3
import argparse
import gzip
import json
import numpy as np
import os
import random
import re
import subprocess
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIB_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
MACROS = ("fakeram_256x64", "fakeram7_64x256", "fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_256x32")
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL|\$scopeinfo)")
INSERTED = re.compile(r"scan_(in|out)\[")
CLOCK_PORTS = ("clk_core", "clk_reg")
FUNCTIONAL_MODE = {"scan_en": 0}

WIDTH = 8192                          # simulated vectors per signal
CHUNK = 512                           # vectors that share one bias per source
RARE = 16                             # a cut point needs this many ones and zeros
BIASES = (1, 1, 1, 2, 2, 4, -2, -4)   # k > 0: AND of k random words; k < 0: OR of -k
MASK = (1 << WIDTH) - 1
TRUTH = (0xAAAAAAAAAAAAAAAA, 0xCCCCCCCCCCCCCCCC, 0xF0F0F0F0F0F0F0F0, 0xFF00FF00FF00FF00, 0xFFFF0000FFFF0000,
         0xFFFFFFFF00000000)


# LIBERTY FUNCTIONS
def expression(text):
    """Compiles a Liberty function to a Python expression over bit-vector integers."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(M ^ {primary()})"
        elif token == "(":
            value = disjunction()
            take()
        elif token == "1":
            value = "M"
        elif token == "0":
            value = "0"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() not in (None, "+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    return disjunction()


def blocks(text, keyword):
    """Yields (name, body) for each 'keyword (name) { ... }' group at any depth."""
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{", text):
        depth = 1
        index = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            depth += 1 if brace.group(0) == "{" else -1
            index = brace.end()
        yield match.group(1), text[match.end():index - 1]


def read_liberty():
    cells = {}
    for group in LIB_GROUPS:
        for path in sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_RVT_SS_nldm_*.lib*")):
            text = gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()
            for name, body in blocks(text, "cell"):
                cell = {"inputs": [], "outputs": {}, "state": None}
                for pin, pin_body in blocks(body, "pin"):
                    direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body).group(1)
                    function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", pin_body)
                    if direction == "input":
                        cell["inputs"].append(pin)
                    else:
                        cell["outputs"][pin] = expression(function.group(1)) if function else None
                for (variables, state_body) in blocks(body, "ff"):
                    first = variables.split(",")[0].strip()
                    next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", state_body).group(1)
                    cell["state"] = ("ff", first, expression(next_state))
                for (variables, state_body) in blocks(body, "latch"):
                    cell["state"] = ("latch", variables.split(",")[0].strip(), None)
                if "clock_gating_integrated_cell" in body:
                    cell["state"] = ("clock_gate", None, None)
                cells[VT.sub("", name)] = cell
    return cells


# NETLISTS
YOSYS_READ = "read_liberty -lib {libs}; read_verilog -defer {netlist}; hierarchy -top chest; " \
             "setattr -mod -unset keep_hierarchy; scratchpad -set flatten.separator /; flatten; write_json {json}"


def load_json(netlist, json_path, log):
    libs = " ".join(str(path) for group in LIB_GROUPS for vt in ("L", "R", "SL")
                    for path in sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{vt}VT_SS_nldm_*.lib*")))
    libs += " " + " ".join(str(LIB_DIR / f"{macro}.lib") for macro in MACROS)
    script = YOSYS_READ.format(libs=libs, netlist=netlist, json=json_path)
    with open(log, "w") as out:
        subprocess.run(["yosys", "-q", "-p", script], check=True, stdout=out, stderr=subprocess.STDOUT)
    return json.loads(Path(json_path).read_text())["modules"]["chest"]


def clean(name):
    return name.replace("\\", "")


def register_name(instance):
    return FLOP_SUFFIX.sub("", clean(instance))


class Netlist:
    def __init__(self, module, library):
        self.library = library
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.ports = {}
        self.names = {}
        for port, data in module["ports"].items():
            for index, bit in enumerate(data["bits"]):
                key = port if len(data["bits"]) == 1 else f"{port}[{index}]"
                self.ports[key] = (data["direction"], bit)
                if data["direction"] == "input":
                    self.driver[bit] = ("port", key)
                else:
                    self.loads.setdefault(bit, []).append(("port", key))
        for name, data in module["netnames"].items():
            for index, bit in enumerate(data["bits"]):
                if isinstance(bit, int):
                    key = name if len(data["bits"]) == 1 else f"{name}[{index}]"
                    if bit not in self.names or (data.get("hide_name") == 0 and key < self.names[bit]):
                        self.names[bit] = clean(key)
        for name, data in module["cells"].items():
            master = data["type"]
            if PHYSICAL.match(master):
                continue
            base = VT.sub("", master)
            raw = name
            name = clean(name)
            pins = {}
            for pin, bits in data["connections"].items():
                direction = data.get("port_directions", {}).get(pin, "input")
                for index, bit in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{index}]"
                    pins[key] = bit
                    if direction == "output" and isinstance(bit, int):
                        self.driver[bit] = (name, key)
                    elif isinstance(bit, int):
                        self.loads.setdefault(bit, []).append((name, key))
            self.cells[name] = {"master": master, "base": base, "pins": pins, "lib": library.get(base), "raw": raw}

    def kind(self, instance):
        lib = self.cells[instance]["lib"]
        if lib is None:
            return "macro"
        if lib["state"]:
            return lib["state"][0]
        return "gate"


# SIMULATION
def source_value(seed, key):
    rng = random.Random(f"{seed}:{key}")
    value = 0
    for chunk in range(WIDTH // CHUNK):
        bias = BIASES[rng.randrange(len(BIASES))]
        word = rng.getrandbits(CHUNK)
        for _ in range(abs(bias) - 1):
            other = rng.getrandbits(CHUNK)
            word = word & other if bias > 0 else word | other
        value |= word << (chunk * CHUNK)
    return value


class Simulator:
    """Evaluates every net of a netlist over WIDTH random vectors, with registers, ports and macro outputs free."""

    mask = MASK

    def __init__(self, netlist, seed, alias=None):
        self.netlist = netlist
        self.seed = seed
        self.alias = alias or {}
        self.values = {}
        self.compiled = {}

    def lookup(self, key):
        return source_value(self.seed, key)

    def function(self, code):
        if code not in self.compiled:
            self.compiled[code] = eval(f"lambda v, M: {code}")
        return self.compiled[code]

    def source_key(self, bit):
        """The free variable that drives a net, or None for a gate's output."""
        kind, key = self.netlist.driver[bit]
        if kind == "port":
            return "port:" + key
        cell_kind = self.netlist.kind(kind)
        if cell_kind in ("ff", "latch"):
            name = register_name(kind)
            return "register:" + self.alias.get(name, name) + ":" + key
        if cell_kind == "macro":
            return "macro:" + kind + ":" + key
        if cell_kind == "clock_gate":
            return "clock:" + kind
        return None

    def source(self, bit):
        key = self.source_key(bit)
        if key is None:
            return None
        if key[len("port:"):] in FUNCTIONAL_MODE and key.startswith("port:"):
            return self.mask if FUNCTIONAL_MODE[key[len("port:"):]] else 0
        return self.lookup(key)

    def support(self, bit):
        """The free variables of a net's cone."""
        keys = set()
        pending = [bit]
        seen = set()
        while pending:
            current = pending.pop()
            if not isinstance(current, int) or current in seen or current not in self.netlist.driver:
                continue
            seen.add(current)
            key = self.source_key(current)
            if key is not None:
                if not (key.startswith("port:") and key[len("port:"):] in FUNCTIONAL_MODE):
                    keys.add(key)
                continue
            instance, _ = self.netlist.driver[current]
            cell = self.netlist.cells[instance]
            pending += [b for p, b in cell["pins"].items() if p in cell["lib"]["inputs"]]
        return keys

    def value(self, bit):
        MASK = self.mask
        if bit == "1":
            return MASK
        if not isinstance(bit, int):
            return 0
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.netlist.driver:
                self.values[current] = 0
                stack.pop()
                continue
            direct = self.source(current)
            if direct is not None:
                self.values[current] = direct
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            cell = self.netlist.cells[instance]
            pending = [b for p, b in cell["pins"].items() if p in cell["lib"]["inputs"] and isinstance(b, int)
                       and b not in self.values]
            if pending:
                stack.extend(pending)
                continue
            inputs = {p: self.constant(b) for p, b in cell["pins"].items() if p in cell["lib"]["inputs"]}
            for p in cell["lib"]["inputs"]:
                inputs.setdefault(p, 0)
            for output, code in cell["lib"]["outputs"].items():
                if output in cell["pins"] and isinstance(cell["pins"][output], int) and code:
                    self.values[cell["pins"][output]] = self.function(code)(inputs, MASK) & MASK
            stack.pop()
        return self.values[bit]

    def constant(self, bit):
        if bit == "1":
            return self.mask
        if not isinstance(bit, int):
            return 0
        return self.values[bit]

    def next_state(self, instance):
        """The register's next output value on its first output pin."""
        MASK = self.mask
        cell = self.netlist.cells[instance]
        lib = cell["lib"]
        inputs = {p: self.value(b) for p, b in cell["pins"].items() if p in lib["inputs"]}
        for p in lib["inputs"]:
            inputs.setdefault(p, 0)
        state = self.function(lib["state"][2])(inputs, MASK) & MASK
        output = sorted(lib["outputs"])[0]
        code = lib["outputs"][output]
        return self.function(code)({lib["state"][1]: state, lib["state"][1] + "N": MASK ^ state}, MASK) & MASK


class Exhaustive(Simulator):
    """Evaluates cones over every assignment of the given free variables, as packed 64-bit words."""

    mask = np.uint64(0xFFFFFFFFFFFFFFFF)

    def __init__(self, netlist, alias, keys):
        super().__init__(netlist, None, alias)
        self.patterns = {}
        words = max(1, (1 << len(keys)) // 64)
        index = np.arange(words, dtype=np.uint64)
        for position, key in enumerate(sorted(keys)):
            if position < 6:
                self.patterns[key] = np.full(words, TRUTH[position], dtype=np.uint64)
            else:
                self.patterns[key] = np.where((index >> np.uint64(position - 6)) & np.uint64(1), self.mask,
                                              np.uint64(0))
        self.used = len(keys)

    def lookup(self, key):
        return self.patterns[key]


# ANALYSIS
def registers(netlist):
    found = {}
    for instance in netlist.cells:
        if netlist.kind(instance) == "ff":
            found[register_name(instance)] = instance
    return found


def observed(netlist):
    """Cells with a path to an output port or a macro pin."""
    pending = [bit for direction, bit in netlist.ports.values() if direction == "output"]
    for instance, cell in netlist.cells.items():
        if netlist.kind(instance) == "macro":
            pending += [bit for pin, bit in cell["pins"].items() if netlist.driver.get(bit) != (instance, pin)]
    seen = set()
    cells = set()
    while pending:
        bit = pending.pop()
        if bit in seen or bit not in netlist.driver:
            continue
        seen.add(bit)
        instance, _ = netlist.driver[bit]
        if instance == "port" or instance in cells:
            continue
        cells.add(instance)
        cell = netlist.cells[instance]
        pending += [b for p, b in cell["pins"].items() if netlist.driver.get(b) != (instance, p) and isinstance(b, int)]
    return cells


def fanout(netlist, instances):
    """Nets reached from the outputs of the given cells through gates alone."""
    pending = [bit for instance in instances for pin, bit in netlist.cells[instance]["pins"].items()
               if netlist.driver.get(bit) == (instance, pin)]
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for instance, _ in netlist.loads.get(bit, []):
            if instance != "port" and netlist.kind(instance) == "gate":
                cell = netlist.cells[instance]
                pending += [b for p, b in cell["pins"].items() if netlist.driver.get(b) == (instance, p)]
    return seen


def clock_nets(netlist):
    """Nets reached from the clock ports through buffers, inverters and clock gates."""
    pending = [netlist.ports[port][1] for port in CLOCK_PORTS if port in netlist.ports]
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for instance, pin in netlist.loads.get(bit, []):
            if instance == "port":
                continue
            cell = netlist.cells[instance]
            through = (netlist.kind(instance) == "clock_gate" and pin == "CLK") or \
                (re.match(r"(BUF|INV|CKINV|HB)", cell["base"]) and pin == "A")
            if through:
                pending += [cell["pins"][output] for output in cell["lib"]["outputs"]
                            if isinstance(cell["pins"].get(output), int)]
    return seen


# RESUBSTITUTION
# A changed register's new next state is sought as a small function of nets that the database already has: its old
# next state, registers of its support and the nets of its old cone. Random vectors choose the nets, and every
# assignment of the cone's free variables then decides the function exactly, or rejects the choice.
MAX_DIVISORS = 18
MAX_SUPPORT = 24


def vector(value):
    data = np.frombuffer(value.to_bytes(WIDTH // 8, "little"), dtype=np.uint8)
    return np.unpackbits(data, bitorder="little").astype(np.int64)


def conflicts(columns, target):
    """Pairs of vectors that agree on the columns and differ in the target."""
    key = np.zeros(len(target), dtype=np.int64)
    for column in columns:
        key = key * 2 + column
    count = np.bincount(key)
    ones = np.bincount(key, weights=target, minlength=len(count))
    return int((ones * (count - ones)).sum())


def truth_table(columns, target):
    """The target's value for each code of the columns that some assignment reaches, or None if one code has both."""
    table = {}

    def split(mask, depth, code):
        if depth == len(columns):
            one = mask & target
            zero = mask & ~target
            if one.any() and zero.any():
                table["conflict"] = (one, zero)
                return False
            table[code] = int(bool(one.any()))
            return True
        for value, part in ((0, mask & ~columns[depth]), (1, mask & columns[depth])):
            if part.any() and not split(part, depth + 1, code | (value << depth)):
                return False
        return True

    split(np.full(len(target), Exhaustive.mask, dtype=np.uint64), 0, 0)
    return table


def assignments(mask, count):
    """Indices of the first assignments set in a packed mask."""
    bits = np.unpackbits(mask.view(np.uint8), bitorder="little")
    return np.flatnonzero(bits)[:count]


def at(packed, indices):
    return ((packed[indices // 64] >> (indices % 64).astype(np.uint64)) & np.uint64(1)).astype(np.int64)


def minimize(table, inputs):
    """Sum of products over the codes of value 1, with unreached codes free, by prime implicants and a greedy cover."""
    on = {code for code, value in table.items() if value}
    free = {code for code in range(1 << inputs) if code not in table}
    if not on:
        return "1'b0"
    terms = {(code, 0) for code in on | free}
    primes = set()
    while terms:
        merged = set()
        combined = set()
        by_care = {}
        for code, dashes in terms:
            by_care.setdefault(dashes, []).append(code)
        for dashes, codes in by_care.items():
            present = set(codes)
            for code in codes:
                for position in range(inputs):
                    bit = 1 << position
                    if dashes & bit or code & bit:
                        continue
                    if code | bit in present:
                        combined.add((code, dashes | bit))
                        merged.add((code, dashes))
                        merged.add((code | bit, dashes))
        primes |= terms - merged
        terms = combined
    uncovered = set(on)
    cover = []

    def covers(prime):
        code, dashes = prime
        return {m for m in uncovered if m & ~dashes == code & ~dashes}

    while uncovered:
        best = max(sorted(primes), key=lambda prime: (len(covers(prime)), bin(prime[1]).count("1")))
        cover.append(best)
        uncovered -= covers(best)
    products = []
    for code, dashes in cover:
        literals = [("" if code >> k & 1 else "~") + f"s[{k}]" for k in range(inputs) if not dashes >> k & 1]
        products.append("(" + " & ".join(literals) + ")" if literals else "1'b1")
    return " | ".join(products)


def map_function(expression, inputs, work):
    """Maps y = expression over s[inputs-1:0] to the kit's LVT cells with Yosys and ABC."""
    source = work / "resub.v"
    source.write_text(f"module resub(input [{inputs - 1}:0] s, output y);\n  assign y = {expression};\nendmodule\n")
    libs = [path for group in ("AO", "INVBUF", "OA", "SIMPLE")
            for path in sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_LVT_SS_nldm_*.lib*"))]
    script = f"read_verilog {source}; synth -top resub -flatten; " + \
        "".join(f"read_liberty -lib {lib}; " for lib in libs) + \
        f"abc {' '.join('-liberty ' + str(lib) for lib in libs)} -dont_use *x1p* -dont_use *xp*; " + \
        f"opt_clean; write_json {work / 'resub.json'}"
    subprocess.run(["yosys", "-q", "-p", script], check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return json.loads((work / "resub.json").read_text())["modules"]["resub"]


def main():
    parser = argparse.ArgumentParser(description="Finds the registers whose next state differs between a routed "
                                     "database and a new synthesized netlist, and writes the new netlist's fan-in "
                                     "cones of those registers, cut where a net of the database has the same "
                                     "function, as a patch for flow/eco_revb.tcl.")
    parser.add_argument("--start", type=Path, required=True, help="routed database of the old revision")
    parser.add_argument("--netlist", type=Path, required=True, help="synthesized netlist of the new revision")
    parser.add_argument("--work", type=Path, required=True, help="folder for the netlists and the patch")
    parser.add_argument("--seed", default="1")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    # NETLISTS
    start_verilog = args.work / "start.v"
    script = args.work / "start_netlist.tcl"
    if not start_verilog.exists() or start_verilog.stat().st_mtime < args.start.stat().st_mtime:
        script.write_text(f"read_db {args.start.resolve()}\nwrite_verilog {start_verilog.resolve()}\n")
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], check=True,
                       stdout=subprocess.DEVNULL)
    library = read_liberty()
    old = Netlist(load_json(start_verilog, args.work / "start.json", args.work / "start_yosys.log"), library)
    new = Netlist(load_json(args.netlist.resolve(), args.work / "new.json", args.work / "new_yosys.log"), library)
    unknown = sorted({c["base"] for n in (old, new) for c in n.cells.values() if c["lib"] is None
                      and not any(c["base"].startswith(m) for m in MACROS)})
    if unknown:
        sys.exit(f"eco_cones: FAIL cells without a Liberty function: {', '.join(unknown[:10])}")
    print(f"eco_cones: start {len(old.cells)} cells, new netlist {len(new.cells)} cells")

    # REGISTER PAIRS
    # Registers pair by name. Generated names pair in order within a unit, and a register that one side merged
    # into another pairs with the register whose next state it shares.
    old_sim = Simulator(old, args.seed)
    old_registers = registers(old)
    new_registers = registers(new)
    alias = {}
    generated = re.compile(r"^(\w+)/_(\d+)_$")
    for scope in sorted({name.split("/")[0] for name in new_registers}):
        old_names = sorted((n for n in set(old_registers) - set(new_registers) if generated.match(n)
                            and n.startswith(scope + "/")), key=lambda n: int(generated.match(n).group(2)))
        new_names = sorted((n for n in set(new_registers) - set(old_registers) if generated.match(n)
                            and n.startswith(scope + "/")), key=lambda n: int(generated.match(n).group(2)))
        if len(old_names) == len(new_names):
            alias.update(zip(new_names, old_names))
    while True:
        new_sim = Simulator(new, args.seed, alias)
        unpaired = [n for n in sorted(new_registers) if n not in old_registers and n not in alias]
        by_next = {}
        for name in sorted(old_registers):
            by_next.setdefault(old_sim.next_state(old_registers[name]), name)
        found = {n: by_next[new_sim.next_state(new_registers[n])] for n in unpaired
                 if new_sim.next_state(new_registers[n]) in by_next}
        if not found:
            break
        alias.update(found)
    for name, partner in sorted(alias.items()):
        print(f"eco_cones: {name} pairs with {partner}")

    # CHANGED REGISTERS
    def partner(name):
        return old_registers[alias.get(name, name)]

    # Registers that reach no output or macro pin were removed by the flow, so they are left out
    live = observed(new)
    for name in sorted(n for n in new_registers if new_registers[n] not in live):
        print(f"eco_cones: {name} reaches no output")
    added = sorted(n for n in new_registers if n not in old_registers and n not in alias and new_registers[n] in live)
    removed = sorted(set(old_registers) - set(new_registers) - set(alias.values()))
    changed = sorted(name for name in set(new_registers) - set(added) if new_registers[name] in live
                     and new_sim.next_state(new_registers[name]) != old_sim.next_state(partner(name)))
    # A register that reads an added one has changed, however rarely the random vectors reach that path
    tainted = fanout(new, [new_registers[n] for n in added])
    changed = sorted(set(changed) | {n for n in set(new_registers) - set(added) if new_registers[n] in live
                                     and new.cells[new_registers[n]]["pins"].get("D") in tainted})

    # A changed register that the database holds only as a merged copy needs a flop of its own
    merged = [name for name in changed if name in alias and alias[name] in new_registers]
    added = sorted(added + merged)
    changed = [name for name in changed if name not in merged]
    outputs = sorted(port for port, (direction, bit) in new.ports.items() if direction == "output"
                     and not INSERTED.match(port) and new_sim.value(bit) != old_sim.value(old.ports[port][1]))
    macro_pins = []
    for instance, cell in new.cells.items():
        if new.kind(instance) == "macro":
            for pin, bit in cell["pins"].items():
                if new.driver.get(bit) != (instance, pin) and instance in old.cells:
                    old_bit = old.cells[instance]["pins"].get(pin)
                    if new_sim.value(bit) != old_sim.value(old_bit):
                        macro_pins.append(f"{instance}/{pin}")
    print(f"eco_cones: {len(changed)} registers changed, {len(added)} added, {len(removed)} removed, "
          f"{len(outputs)} outputs and {len(macro_pins)} macro pins changed")
    for name in changed:
        print(f"eco_cones: changed {name}")
    for name in added:
        print(f"eco_cones: added {name}")
    for name in removed:
        print(f"eco_cones: removed {name}")
    if outputs or macro_pins:
        sys.exit("eco_cones: FAIL a port or macro pin changed: " + ", ".join(outputs + macro_pins))

    # CUT POINTS
    clocks = clock_nets(old)
    cuts = {}
    for bit in sorted(old.driver, key=lambda b: (old.names.get(b, ""), b)):
        if bit in clocks or old.driver[bit][0] == "port" or old.kind(old.driver[bit][0]) != "gate":
            continue
        value = old_sim.value(bit)
        ones = bin(value).count("1")
        if ones < RARE or ones > WIDTH - RARE:
            continue
        cuts.setdefault(value, []).append(bit)

    # CONES
    # A net of the database is named by its driver, "pin INSTANCE PIN" or "port NAME"; a patch net by "new NAME".
    cells = []
    nets = {}
    count = {"cell": 0, "net": 0}

    def fresh(kind, scope):
        count[kind] += 1
        return f"{scope}/eco_revb_{kind}_{count[kind]}"

    def reference(bit):
        kind, key = old.driver[bit]
        if kind == "port":
            return f"port {{{key}}}"
        return f"pin {{{old.cells[kind]['raw']}}} {key}"

    def choose(bits, scope):
        return min(bits, key=lambda b: (not old.names.get(b, "").startswith(scope + "/"), old.names.get(b, ""), b))

    def mapped(bit, scope):
        if bit in ("0", "1"):
            if ("tie", bit) not in nets:
                net = fresh("net", scope)
                pin = "H" if bit == "1" else "L"
                cells.append((fresh("cell", scope), f"TIE{'HI' if bit == '1' else 'LO'}x1_ASAP7_75t_L",
                              {pin: f"new {{{net}}}"}, scope))
                nets[("tie", bit)] = f"new {{{net}}}"
            return nets[("tie", bit)]
        if bit in nets:
            return nets[bit]
        kind, key = new.driver[bit]
        if kind == "port":
            nets[bit] = f"port {{{key}}}"
            return nets[bit]
        cell_kind = new.kind(kind)
        if cell_kind in ("ff", "latch") and register_name(kind) not in added:
            nets[bit] = reference(old.cells[partner(register_name(kind))]["pins"][key])
            return nets[bit]
        if cell_kind == "macro":
            nets[bit] = reference(old.cells[kind]["pins"][key])
            return nets[bit]
        if cell_kind == "gate" and bit not in tainted:
            value = new_sim.value(bit)
            if value in cuts:
                nets[bit] = reference(choose(cuts[value], scope))
                return nets[bit]
            if (MASK ^ value) in cuts:
                net = fresh("net", scope)
                cells.append((fresh("cell", scope), "INVx1_ASAP7_75t_L",
                              {"A": reference(choose(cuts[MASK ^ value], scope)), "Y": f"new {{{net}}}"}, scope))
                nets[bit] = f"new {{{net}}}"
                return nets[bit]
        copy(kind, scope)
        return nets[bit]

    def copy(instance, scope):
        cell = new.cells[instance]
        kind = new.kind(instance)
        if kind not in ("gate", "ff"):
            sys.exit(f"eco_cones: FAIL the cone reaches {instance}, a {kind} that the database lacks")
        outputs = {pin: bit for pin, bit in cell["pins"].items() if new.driver.get(bit) == (instance, pin)}
        connections = {}
        for pin, bit in outputs.items():
            nets[bit] = f"new {{{fresh('net', scope)}}}"
            connections[pin] = nets[bit]
        master = cell["master"]
        if kind == "ff":
            scope = instance.split("/")[0]
        name = fresh("cell", scope)
        if kind == "ff":
            # Scan flop of the same drive, as the flow swaps them in; clock and chain come from flow/eco_revb.tcl
            master = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
            name = instance
            connections["SE"] = "scan_enable"
            connections["SI"] = "scan_in"
        cells.append((name, master, connections, scope))
        for pin, bit in sorted(cell["pins"].items()):
            if pin in outputs:
                continue
            if kind == "ff" and pin == "CLK":
                connections[pin] = f"clock {{{new.names.get(bit, '')}}}"
                continue
            connections[pin] = mapped(bit, scope)

    def old_cone(bit):
        nets = set()
        pending = [bit]
        while pending:
            current = pending.pop()
            if current in nets or current not in old.driver or old.driver[current][0] == "port":
                continue
            instance = old.driver[current][0]
            if old.kind(instance) != "gate":
                continue
            nets.add(current)
            cell = old.cells[instance]
            pending += [b for p, b in cell["pins"].items() if p in cell["lib"]["inputs"] and isinstance(b, int)]
        return nets

    def resubstitute(name):
        instance = new_registers[name]
        target_bit = new.cells[instance]["pins"]["D"]
        old_data = old.cells[partner(name)]["pins"]["D"]
        keys = new_sim.support(target_bit)
        divisors = [("old", old_data)]
        for key in sorted(keys):
            if key.startswith("register:"):
                register, pin = key[len("register:"):].rsplit(":", 1)
                if register in added:
                    divisors.append(("new", new.cells[new_registers[register]]["pins"][pin]))
                elif register in old_registers:
                    divisors.append(("old", old.cells[old_registers[register]]["pins"][pin]))
            elif key.startswith("port:") and key[len("port:"):] in old.ports:
                divisors.append(("old", old.ports[key[len("port:"):]][1]))
        divisors += [("old", bit) for bit in sorted(old_cone(old_data) - {old_data},
                                                     key=lambda b: (old.names.get(b, ""), b))]
        target = vector(new_sim.value(target_bit))
        columns = [vector((new_sim if kind == "new" else old_sim).value(bit)) for kind, bit in divisors]
        exact_new = exact_old = None
        for attempt in range(10):
            chosen = []
            remaining = conflicts([], target)
            while remaining and len(chosen) < MAX_DIVISORS:
                score, best = min((conflicts([columns[c] for c in chosen] + [columns[k]], target), k)
                                  for k in range(len(divisors)) if k not in chosen)
                if score >= remaining:
                    break
                chosen.append(best)
                remaining = score
            if remaining:
                print(f"eco_cones: {name} keeps {remaining} conflicting pairs after {len(chosen)} nets")
                return None
            for k in list(reversed(chosen)):
                rest = [c for c in chosen if c != k]
                if not conflicts([columns[c] for c in rest], target):
                    chosen = rest
            support = set(keys)
            for k in chosen:
                kind, bit = divisors[k]
                support |= (new_sim if kind == "new" else old_sim).support(bit)
            if len(support) > MAX_SUPPORT:
                print(f"eco_cones: {name} has {len(support)} free variables, too many to decide exactly")
                return None
            if exact_new is None or not support <= exact_keys:
                exact_keys = support
                exact_new = Exhaustive(new, alias, support)
                exact_old = Exhaustive(old, {}, support)
            exact = [(exact_new if divisors[k][0] == "new" else exact_old).value(divisors[k][1]) for k in chosen]
            exact_target = exact_new.value(target_bit)
            table = truth_table(exact, exact_target)
            if "conflict" not in table:
                break
            # Assignments that the chosen nets cannot tell apart join the vectors, and the choice starts again
            one, zero = table["conflict"]
            indices = np.concatenate([assignments(one, 64), assignments(zero, 64)])
            extra = []
            for kind, bit in divisors:
                try:
                    extra.append(at((exact_new if kind == "new" else exact_old).value(bit), indices))
                except KeyError:
                    extra.append(np.zeros(len(indices), dtype=np.int64))
            columns = [np.concatenate([column, more]) for column, more in zip(columns, extra)]
            target = np.concatenate([target, at(exact_target, indices)])
        else:
            print(f"eco_cones: {name} is no function of the nets that the vectors chose")
            return None
        expression = minimize(table, len(chosen))
        return [divisors[k] for k in chosen], expression, map_function(expression, len(chosen), args.work)

    reconnect = []
    for name in changed + added:
        instance = new_registers[name]
        scope = instance.split("/")[0]
        if name in added:
            if not any(entry[0] == instance for entry in cells):
                copy(instance, scope)
            continue
        found = resubstitute(name)
        if found is None:
            reconnect.append((old.cells[partner(name)]["raw"], "D", mapped(new.cells[instance]["pins"]["D"], scope)))
            continue
        chosen, expression, module = found
        inputs = {}
        for index, bit in enumerate(module["ports"]["s"]["bits"]):
            kind, divisor = chosen[index]
            inputs[bit] = reference(divisor) if kind == "old" else mapped(divisor, scope)
        output = module["ports"]["y"]["bits"][0]
        local = {}

        def net_of(bit):
            if bit in inputs:
                return inputs[bit]
            if bit not in local:
                local[bit] = f"new {{{fresh('net', scope)}}}"
            return local[bit]

        for cell_name, cell in sorted(module["cells"].items()):
            cells.append((fresh("cell", scope), cell["type"],
                          {pin: net_of(bits[0]) for pin, bits in cell["connections"].items()}, scope))
        result = net_of(output) if isinstance(output, int) else mapped(output, scope)
        reconnect.append((old.cells[partner(name)]["raw"], "D", result))
        print(f"eco_cones: {name} = {expression} over " +
              ", ".join(old.names.get(b, str(b)) if k == "old" else new.names.get(b, str(b)) for k, b in chosen) +
              f", {len(module['cells'])} cells")

    # PATCH
    lines = [f"# Written by flow/eco_cones.py from {args.start} and {args.netlist}"]
    lines.append("set eco_changed {" + " ".join(f"{{{n}}}" for n in changed) + "}")
    lines.append("set eco_added {" + " ".join(f"{{{n}}}" for n in added) + "}")
    lines.append("set eco_cells {")
    for name, master, connections, scope in cells:
        pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
        lines.append(f"  {{{{{name}}} {master} {scope} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_reconnect {")
    for instance, pin, net in reconnect:
        lines.append(f"  {{{{{instance}}} {pin} {{{net}}}}}")
    lines.append("}")
    (args.work / "patch.tcl").write_text("\n".join(lines) + "\n")
    by_scope = {}
    for _, master, _, scope in cells:
        by_scope[scope] = by_scope.get(scope, 0) + 1
    print(f"eco_cones: {len(cells)} cells in the patch, " +
          ", ".join(f"{number} under {scope}" for scope, number in sorted(by_scope.items())))
    print(f"eco_cones: wrote {args.work / 'patch.tcl'}")


if __name__ == "__main__":
    main()
