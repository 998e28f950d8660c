# ============================================================================
# eco_patch.py  Functional patch from a new netlist into a routed database
# ============================================================================
#
# Run with 'openroad -python'. Registers, clock gates, macro pins and ports
# of both designs are matched by name. Every net of both is simulated on
# random words from the same register and port values, with scan_en and
# test_mode at 0. An endpoint of the new netlist whose value differs from
# the database's, or that the database lacks, is patched: its fan-in cone is
# copied from the new netlist down to nets that the database already has
# with the same value. Cells of the database that then drive nothing, back
# from the replaced connections, are removed.

import argparse
import fnmatch
import hashlib
import json
import math
import random
import re
import sys

import numpy
import odb

# Half of the patterns are uniform. In the other half every register or
# port vector holds a value below 16, so that decodes of addresses and
# states, which uniform patterns almost never hit, are exercised (a write
# to one register address is 1 in 256 of uniform patterns).
HALF = 4096
WIDTH = 2 * HALF
MASK = (1 << WIDTH) - 1

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="start database")
parser.add_argument("--netlist", required=True, help="netlist of the patched RTL")
parser.add_argument("--liberty", required=True)
parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
parser.add_argument("--out-db", required=True)
parser.add_argument("--report", required=True, help="JSON record of the patch")
# Only scan_en is held, as in sign-off's equivalence check. With test_mode
# held too, a reset pin and its synchronized copy looked equal.
parser.add_argument("--hold", nargs="*", default=["scan_en=0"])
parser.add_argument("--inserted", nargs="*", default=["scan_out*"], help="outputs that scan stitching drives")
parser.add_argument("--whole", nargs="*", default=[],
                    help="registers whose cones are copied whole, down to registers and ports")
args = parser.parse_args()

held_inputs = {}
for item in args.hold:
    name, value = item.split("=")
    held_inputs[name] = MASK if value == "1" else 0

# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------


def liberty_cells(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[start:position]
        pins = {}
        functions = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            chunk = body[pin.end():pin.end() + 400]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
            pins[pin.group(1)] = direction.group(1) if direction else "input"
            function = re.search(r'function\s*:\s*"([^"]*)"', chunk)
            if function and pins[pin.group(1)] == "output":
                functions[pin.group(1)] = function.group(1)
        kind = "logic"
        state = {}
        if re.search(r"\n\s*ff\s*\(", body):
            kind = "register"
            state["next"] = re.search(r'next_state\s*:\s*"([^"]*)"', body).group(1)
            clear = re.search(r'\bclear\s*:\s*"([^"]*)"', body)
            preset = re.search(r'\bpreset\s*:\s*"([^"]*)"', body)
            state["async"] = [item.group(1) for item in (clear, preset) if item]
        elif re.search(r"\n\s*latch\s*\(", body):
            kind = "latch"
        elif re.search(r"statetable\s*\(", body):
            kind = "clock_gate"
        cells[name] = {"pins": pins, "functions": functions, "kind": kind, "state": state}
    return cells


def compile_function(expression):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b0\b", "0", python)
    python = re.sub(r"\b1\b", "MASK", python)
    code = compile(python, expression, "eval")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    return code, names


def evaluate(code, values):
    return eval(code, {"MASK": MASK}, values) & MASK


cells = liberty_cells(args.liberty)
compiled = {}
for name, cell in cells.items():
    for pin, function in cell["functions"].items():
        if cell["kind"] == "logic":
            compiled[(name, pin)] = compile_function(function)
    if cell["kind"] == "register":
        compiled[(name, "next")] = compile_function(cell["state"]["next"])


def seeded(key):
    return random.Random(int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little"))


small_values = {}


def random_word(key):
    uniform = seeded(key).getrandbits(HALF)
    vector = re.fullmatch(r"(\S+ .*)\[(\d+)\](_reg)?", key)
    if vector is None:
        return uniform | (seeded(key + " small").getrandbits(HALF) << HALF)
    base, index = vector.group(1), int(vector.group(2))
    if base not in small_values:
        small_values[base] = numpy.array([seeded(base).randrange(16) for _ in range(HALF)], dtype=numpy.uint8)
    bits = (small_values[base] >> index) & 1 if index < 8 else numpy.zeros(HALF, dtype=numpy.uint8)
    small = int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")
    return uniform | (small << HALF)


# ----------------------------------------------------------------------------
# A netlist as instances and nets
# ----------------------------------------------------------------------------


class Netlist:
    def __init__(self):
        self.instances = {}        # name -> (master, {pin: net})
        self.inputs = []
        self.outputs = []
        self.driver = {}           # net -> (instance, pin) or ("port", name)
        self.loads = {}            # net -> [(instance, pin)]
        self.values = {}

    def index(self):
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = cell["pins"].get(pin, "input") if cell else macro_direction(master, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.outputs:
            self.loads.setdefault(port, []).append(("port", port))

    def kind(self, instance):
        master = self.instances[instance][0]
        if master in cells:
            return cells[master]["kind"]
        return "macro"

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "const0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "const1"):
                self.values[current] = MASK
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = random_word("undriven " + current)
                stack.pop()
                continue
            instance, pin = source
            if instance == "port":
                self.values[current] = held_inputs.get(pin, random_word("port " + pin))
                stack.pop()
                continue
            kind = self.kind(instance)
            master, pins = self.instances[instance]
            if kind == "register":
                word = random_word("register " + instance)
                self.values[current] = word if pin == "Q" else ~word & MASK
                stack.pop()
                continue
            if kind != "logic":
                self.values[current] = random_word(f"{kind} {instance} {pin}")
                stack.pop()
                continue
            code, names = compiled[(master, pin)]
            missing = [pins[name] for name in names if pins.get(name) is not None and pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: self.values[pins[name]] if pins.get(name) is not None else 0 for name in names}
            self.values[current] = evaluate(code, inputs)
            stack.pop()
        return self.values[net]

    def outputs_of(self, instance):
        master, pins = self.instances[instance]
        return [net for pin, net in pins.items() if net is not None and cells[master]["pins"].get(pin) == "output"]

    def endpoint_key(self, instance, pin):
        kind = self.kind(instance)
        master = self.instances[instance][0]
        if kind == "register":
            if pin in compiled[(master, "next")][1]:
                return (instance, "next")
            if any(pin in expression for expression in cells[master]["state"]["async"]):
                return (instance, pin)
            return None
        if kind == "clock_gate":
            return (instance, pin) if pin in ("GATE", "SCE", "GATE_N") else None
        if kind == "macro":
            return (instance, pin)
        return None

    def forward(self, nets):
        """Nets and endpoints that the given nets reach through logic."""
        reached = set(nets)
        queue = list(nets)
        points = set()
        while queue:
            net = queue.pop()
            for instance, pin in self.loads.get(net, []):
                if instance == "port":
                    points.add(("port", pin))
                    continue
                if self.kind(instance) == "logic":
                    for output in self.outputs_of(instance):
                        if output not in reached:
                            reached.add(output)
                            queue.append(output)
                    continue
                key = self.endpoint_key(instance, pin)
                if key is not None:
                    points.add(key)
        return reached, points

    def forward_pins(self, pins):
        """Nets and endpoints that the given load pins reach."""
        nets = set()
        points = set()
        for instance, pin in pins:
            if instance == "port":
                points.add(("port", pin))
            elif self.kind(instance) == "logic":
                nets.update(self.outputs_of(instance))
            else:
                key = self.endpoint_key(instance, pin)
                if key is not None:
                    points.add(key)
        reached, more = self.forward(nets)
        return reached, points | more

    def value_pins(self, net, pin_values, reached, memo):
        """Value of a net when some load pins see other values."""
        if net not in reached:
            return self.value(net)
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master, pins = self.instances[instance]
            code, names = compiled[(master, pin)]
            missing = [pins[name] for name in names if (instance, name) not in pin_values
                       and pins.get(name) in reached and pins[name] not in memo]
            if missing:
                stack.extend(missing)
                continue
            inputs = {}
            for name in names:
                item = pins.get(name)
                if (instance, name) in pin_values:
                    inputs[name] = pin_values[(instance, name)]
                elif item is None:
                    inputs[name] = 0
                elif item in reached:
                    inputs[name] = memo[item]
                else:
                    inputs[name] = self.value(item)
            memo[current] = evaluate(code, inputs)
            stack.pop()
        return memo[net]

    def endpoint_pins(self, key, pin_values, reached, memo):
        instance, point = key
        if instance == "port":
            return self.value_pins(point, pin_values, reached, memo)
        master, pins = self.instances[instance]

        def seen(name):
            if (instance, name) in pin_values:
                return pin_values[(instance, name)]
            return self.value_pins(pins[name], pin_values, reached, memo) if pins.get(name) else 0
        if point == "next":
            code, names = compiled[(master, "next")]
            return evaluate(code, {name: seen(name) for name in names})
        return seen(point)

    def endpoints(self):
        # Registers by next state and asynchronous pins, clock gates by
        # enable, macros by input pin, outputs by port
        points = {}
        for instance, (master, pins) in self.instances.items():
            kind = self.kind(instance)
            if kind == "register":
                code, names = compiled[(master, "next")]
                inputs = {name: self.value(pins[name]) if pins.get(name) else 0 for name in names}
                points[(instance, "next")] = evaluate(code, inputs)
                for expression in cells[master]["state"]["async"]:
                    for name in re.findall(r"[A-Za-z_]\w*", expression):
                        points[(instance, name)] = self.value(pins[name])
            elif kind == "clock_gate":
                for pin in ("GATE", "SCE", "GATE_N"):
                    if pins.get(pin):
                        points[(instance, pin)] = self.value(pins[pin])
            elif kind == "macro":
                for pin, net in pins.items():
                    if net is not None and macro_direction(master, pin) == "input":
                        points[(instance, pin)] = self.value(net)
        for port in self.outputs:
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted):
                points[("port", port)] = self.value(port)
        return points


# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------

database = odb.dbDatabase.create()
odb.read_db(database, args.db)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()

macro_pins = {}


def macro_direction(master, pin):
    return macro_pins[master][pin]


for library in database.getLibs():
    for master in library.getMasters():
        if master.getName() not in cells:
            macro_pins[master.getName()] = {
                term.getName(): "output" if term.getIoType() == "OUTPUT" else "input"
                for term in master.getMTerms()}

def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\.", ".").replace("\\/", "/")


database_inst = {}
database_net_name = {}
for inst in block.getInsts():
    database_inst[plain(inst.getName())] = inst
for net in block.getNets():
    database_net_name[plain(net.getName())] = net.getName()


def find_inst(name):
    return database_inst.get(name) or block.findInst(name)


def find_net(name):
    return block.findNet(database_net_name.get(name, name))


start = Netlist()
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    (start.inputs if term.getIoType() == "INPUT" else start.outputs).append(term.getName())
    if term.getIoType() == "OUTPUT":
        # An output port's net may carry another name
        pass
port_nets = {}
for term in block.getBTerms():
    if term.getSigType() not in ("POWER", "GROUND") and term.getNet():
        port_nets[term.getName()] = plain(term.getNet().getName())

for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master not in cells and master not in macro_pins:
        continue
    cell = cells.get(master)
    if cell is not None and not any(direction == "output" for direction in cell["pins"].values()) \
            and cell["kind"] == "logic":
        continue
    pins = {}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        pins[iterm.getMTerm().getName()] = plain(net.getName()) if net else None
    start.instances[plain(inst.getName())] = (master, pins)

# Port nets carry the port's name in the comparison
rename = {net: port for port, net in port_nets.items() if net != port}
for name, (master, pins) in start.instances.items():
    for pin, net in pins.items():
        if net in rename:
            pins[pin] = rename[net]
start.index()

# ----------------------------------------------------------------------------
# New netlist
# ----------------------------------------------------------------------------


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token.strip()


def split_bits(concatenation):
    """Bits of a concatenation, most significant first."""
    bits = []
    for item in re.findall(r"\\\S+|[^\s,{}]+", concatenation):
        constant = re.fullmatch(r"(\d+)'b([01]+)", item)
        if constant:
            bits.extend(f"1'b{digit}" for digit in constant.group(2).zfill(int(constant.group(1))))
        else:
            bits.append(net_name(item))
    return bits


def read_netlist(path):
    text = open(path).read()
    netlist = Netlist()
    body = text[text.index(");", text.index("module ")) + 2:]
    for direction, width, names in re.findall(r"\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = net_name(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (netlist.inputs if direction == "input" else netlist.outputs).extend(bits)
    aliases = {}
    for left, right in re.findall(r"\bassign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*([^;]+);", body):
        aliases[net_name(left)] = net_name(right)
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, instance, connections in statement.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if net.startswith("{"):
                for bit, item in enumerate(reversed(split_bits(net))):
                    pins[f"{pin}[{bit}]"] = item
            else:
                pins[pin] = net_name(net) if net else None
        netlist.instances[net_name(instance)] = (master, pins)
    # An assign joins two names of one net, the driven side taking the name
    # of its source
    for instance, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            while net in aliases and aliases[net] != net:
                net = aliases[net]
            pins[pin] = net
    netlist.aliases = aliases

    # ABC's buffers are skipped, as the flow removes them at floorplan, so
    # that no cone copies them
    buffer_outputs = {}
    for instance, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell and cell["kind"] == "logic" and list(cell["functions"].values()) == ["A"]:
            output = [net for pin, net in pins.items() if cell["pins"].get(pin) == "output"][0]
            buffer_outputs[output] = pins["A"]
    for instance, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            if cell is not None and cell["pins"].get(pin) == "output":
                continue
            while net in buffer_outputs:
                net = buffer_outputs[net]
            pins[pin] = net
    netlist.index()
    return netlist


new = read_netlist(args.netlist)

# Output ports that an assign drives take their source's driver or value
for left, right in new.aliases.items():
    if left not in new.outputs:
        continue
    while right in new.aliases and new.aliases[right] != right:
        right = new.aliases[right]
    if right.startswith("1'b"):
        new.values[left] = 0 if right == "1'b0" else MASK
    elif right in new.driver:
        new.driver[left] = new.driver[right]

# ----------------------------------------------------------------------------
# Endpoints that differ
# ----------------------------------------------------------------------------

start_points = start.endpoints()
new_points = new.endpoints()

removed_endpoints = sorted(f"{inst}/{pin}" for inst, pin in start_points if (inst, pin) not in new_points)
changed = []
added = []
for key, value in new_points.items():
    if key not in start_points:
        added.append(key)
    elif start_points[key] != value:
        changed.append(key)

# Random patterns almost never reach a decode of a wide register field, such
# as a write to one ring address, so an endpoint that differs only there
# looks unchanged and a net that differs only there looks equal. The
# registers named by --whole are therefore replaced in any case, with their
# cones copied whole, and sign-off's equivalence check proves the result.
def whole_register(instance):
    return any(fnmatch.fnmatchcase(instance, pattern) for pattern in args.whole)


forced = set()
for key in new_points:
    instance, point = key
    if instance != "port" and key in start_points and new.kind(instance) == "register" and whole_register(instance):
        forced.add(key)
        if key not in changed:
            changed.append(key)

print(f"endpoints: start {len(start_points)}, new {len(new_points)}, "
      f"changed {len(changed)} ({len(forced)} copied whole), added {len(added)}, "
      f"missing in new {len(removed_endpoints)}")
if removed_endpoints:
    for item in removed_endpoints[:20]:
        print(f"  missing in new: {item}")
    sys.exit("the new netlist lacks endpoints of the start database")

# Start nets by value, non-constant ones only, without clock and scan nets
by_value = {}
for net, value in start.values.items():
    if value in (0, MASK) or net.startswith("1'b"):
        continue
    db_net = find_net(port_nets.get(net, net))
    if db_net is None or db_net.getSigType() in ("CLOCK", "POWER", "GROUND"):
        continue
    by_value.setdefault(value, []).append(db_net.getName())

# ----------------------------------------------------------------------------
# Points of change
# ----------------------------------------------------------------------------
# With every added register at 0, a net of the new netlist that the added
# registers reach often equals a start net (with a zero mask, the masked
# result valid is the result valid). That start net is replaced by the new
# one, its loads moving over, where every endpoint that it reaches then
# equals the new netlist's. The downstream start logic is kept, and only the
# remaining differences are copied as cones.
added_registers = sorted({instance for instance, point in added if new.kind(instance) == "register"})
zero = {}
for instance in added_registers:
    master, pins = new.instances[instance]
    for pin, value in (("Q", 0), ("Q_N", MASK)):
        for load in new.loads.get(pins.get(pin), []):
            zero[load] = value
new_reached, _ = new.forward_pins(list(zero))
zero_memo = {}

order = []
frontier = [pins[pin] for instance in added_registers for pin, pins in
            [("Q", new.instances[instance][1]), ("Q_N", new.instances[instance][1])] if pins.get(pin)]
seen = set(frontier)
while frontier:
    following = []
    for net in frontier:
        for instance, pin in new.loads.get(net, []):
            if instance != "port" and new.kind(instance) == "logic":
                for output in new.outputs_of(instance):
                    if output not in seen:
                        seen.add(output)
                        order.append(output)
                        following.append(output)
    frontier = following

start_nets_by_value = {}
for net, value in start.values.items():
    if value in (0, MASK) or net.startswith("1'b"):
        continue
    db_net = find_net(port_nets.get(net, net))
    if db_net is None or db_net.getSigType() in ("CLOCK", "POWER", "GROUND") or db_net.getBTerms():
        continue
    start_nets_by_value.setdefault(value, []).append(net)

# Cells that a new net's cone would copy, for ranking the candidates
def cone_cost(net, seen):
    if net in seen:
        return 0
    seen.add(net)
    source = new.driver.get(net)
    if source is None or source[0] == "port" or net.startswith("1'b"):
        return 0
    if new.value(net) in by_value and new.value(net) not in (0, MASK):
        return 0
    instance = source[0]
    if new.kind(instance) != "logic":
        return 0
    master, pins = new.instances[instance]
    return 1 + sum(cone_cost(item, seen) for pin, item in pins.items()
                   if item is not None and cells[master]["pins"].get(pin) != "output")


candidates = []
for position, net in enumerate(order):
    value_new = new.value(net)
    value_zero = new.value_pins(net, zero, new_reached, zero_memo)
    if value_zero != value_new and value_zero in start_nets_by_value:
        candidates.append((cone_cost(net, set()), position, net, value_new, value_zero))
candidates.sort()

# A load of a start net moves to the new net only where everything that it
# reaches is a changed endpoint. The move is kept when every endpoint that
# the moved loads reach then equals the new netlist's.
changed_all = set(changed)
changed_left = set(changed)
accepted = []          # (new net, [(start instance, pin)])
pin_values = {}
for cost, position, net, value_new, value_zero in candidates:
    movable = []
    for target in start_nets_by_value[value_zero]:
        for instance, pin in start.loads.get(target, []):
            if (instance, pin) in pin_values or instance == "port":
                continue
            _, points = start.forward_pins([(instance, pin)])
            if points and points <= changed_all and not points & forced:
                movable.append((instance, pin))
    if not movable:
        continue
    trial = dict(pin_values)
    for item in movable:
        trial[item] = value_new
    reached, points = start.forward_pins(list(trial))
    if not points & changed_left:
        continue
    memo = {}
    if all(key in new_points and start.endpoint_pins(key, trial, reached, memo) == new_points[key] for key in points):
        pin_values = trial
        accepted.append((net, movable))
        fixed = len(points & changed_left)
        changed_left -= points
        print(f"point of change: {len(movable)} loads of start value {start_nets_by_value[value_zero][0]} "
              f"take new net {net}, a cone of {cost} cells, {fixed} endpoints fixed")

# Start nets downstream of a replaced net are not reused, since their value
# changes and a new cone joined to them could close a loop
if accepted:
    reached, _ = start.forward_pins(list(pin_values))
    for net in reached:
        old_value = start.values.get(net)
        db_net = find_net(port_nets.get(net, net))
        if old_value is None or db_net is None:
            continue
        name = db_net.getName()
        if old_value in by_value and name in by_value[old_value]:
            by_value[old_value].remove(name)
            if not by_value[old_value]:
                del by_value[old_value]
changed = sorted(changed_left)
print(f"points of change: {len(accepted)}, endpoints left to copy: {len(changed)}")

# ----------------------------------------------------------------------------
# Cones to copy
# ----------------------------------------------------------------------------

copied = {}           # new instance -> database name
made_nets = {}        # new net -> database net name
reused = {}           # new net -> candidate start nets
tie_uses = []         # (new instance, pin, value)


def tied(net):
    """Constant of a net that a tie cell or a literal drives, else None."""
    if net in ("1'b0", "1'b1"):
        return 0 if net == "1'b0" else MASK
    source = new.driver.get(net)
    if source is None or source[0] == "port":
        return None
    master = new.instances[source[0]][0]
    if cells[master]["functions"].get(source[1]) in ("0", "1"):
        return 0 if cells[master]["functions"][source[1]] == "0" else MASK
    return None


def resolve(net, whole=False):
    """Database net (or candidate list) for a net of the new netlist."""
    if net in made_nets or (net in reused and not whole) or tied(net) is not None:
        return
    value = new.value(net)
    source = new.driver.get(net)
    if whole and source is not None and source[0] != "port" and new.kind(source[0]) == "logic":
        reused.pop(net, None)
        made_nets[net] = f"{args.prefix}net_{len(made_nets)}"
        copy(source[0], whole)
        return
    # A register, macro or port output is joined to its own net or a buffered
    # copy of it, never to another net that merely looked equal
    if source is not None and (source[0] == "port" or new.kind(source[0]) != "logic"):
        if source[0] == "port":
            start_net = find_net(port_nets[source[1]])
        else:
            start_inst = find_inst(source[0])
            start_net = start_inst.findITerm(source[1]).getNet() if start_inst is not None else None
        if start_net is not None:
            reused[net] = buffered_copies(start_net)
            return
    if value in by_value:
        reused[net] = by_value[value]
        return
    if source is None:
        sys.exit(f"net {net} has no equal in the start database and no driver to copy")
    instance, pin = source
    made_nets[net] = f"{args.prefix}net_{len(made_nets)}"
    copy(instance, whole_register(instance))


def buffered_copies(db_net):
    """A net and the nets that buffers drive from it, nearest first."""
    found = [db_net.getName()]
    queue = [db_net]
    while queue and len(found) < 200:
        current = queue.pop(0)
        for iterm in current.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and master in cells and list(cells[master]["functions"].values()) == ["A"]:
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        found.append(output.getNet().getName())
                        queue.append(output.getNet())
    return found


def start_tied(instance, pin):
    """Constant of a start pin that a tie cell drives, else None."""
    net = find_inst(instance).findITerm(pin).getNet()
    for iterm in net.getITerms() if net is not None else []:
        if iterm.isOutputSignal():
            function = cells.get(iterm.getInst().getMaster().getName(), {}).get("functions", {}).get(iterm.getMTerm().getName())
            if function in ("0", "1"):
                return 0 if function == "0" else MASK
    return None


def escaped(name):
    """A register's name as the database holds it, with its brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def skipped(instance, pin):
    """Scan pins, and clock pins on a clock port, which later steps join."""
    kind = new.kind(instance)
    net = new.instances[instance][1].get(pin)
    if kind == "register" and pin in ("SCD", "SCE"):
        return True
    if kind in ("register", "clock_gate") and pin == "CLK":
        source = new.driver.get(net)
        return source is None or source[0] == "port"
    return False


def copy(instance, whole=False):
    if instance in copied:
        return
    master, pins = new.instances[instance]
    kind = new.kind(instance)
    if kind in ("register", "clock_gate", "latch"):
        copied[instance] = escaped(instance)
    else:
        copied[instance] = f"{args.prefix}cell_{len(copied)}"
    cell = cells[master]
    for pin, net in pins.items():
        if net is None or cell["pins"].get(pin) == "output" or skipped(instance, pin):
            continue
        resolve(net, whole)
    for pin, net in pins.items():
        if net is not None and cell["pins"].get(pin) == "output" and net not in made_nets:
            made_nets[net] = f"{args.prefix}net_{len(made_nets)}"


patched_inputs = []   # (database instance, pin, new net)
# Whole cones first, so that no other cone takes a start net in their place
for instance, point in sorted(changed + added, key=lambda key: (not whole_register(key[0]), key)):
    if instance == "port":
        sys.exit(f"output port {point} changed; ports are not patched")
    master, pins = new.instances[instance]
    kind = new.kind(instance)
    if (instance, point) in added:
        copy(instance, whole_register(instance))
        continue
    if kind == "register" and point == "next":
        pin_names = ["D"]
    else:
        pin_names = [point]
    for pin in pin_names:
        if tied(pins[pin]) is not None and tied(pins[pin]) == start_tied(instance, pin):
            continue
        before = len(copied)
        resolve(pins[pin], (instance, point) in forced)
        print(f"  endpoint {instance}/{pin}: {len(copied) - before} cells")
        patched_inputs.append((instance, pin, pins[pin]))

moved_loads = []      # (database iterm, new net)
for net, loads in accepted:
    resolve(net)
    if net not in made_nets:
        sys.exit(f"point of change {net} was not copied")
    for instance, pin in loads:
        moved_loads.append((find_inst(instance).findITerm(pin), net))

print(f"cells copied: {len(copied)}, new nets: {len(made_nets)}, reused start nets: {len(reused)}")

# ----------------------------------------------------------------------------
# Placement targets
# ----------------------------------------------------------------------------


def center(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


target = {}
fixed_points = {}    # new instance -> start pin locations it connects to
for instance, pin, net in patched_inputs:
    db_inst = find_inst(instance)
    location = center(db_inst.findITerm(pin))
    source = new.driver.get(net)
    if source and source[0] in copied:
        fixed_points.setdefault(source[0], []).append(location)

for instance in copied:
    if find_inst(instance) is None:
        continue

# Loads and drivers in the start database pull each new cell; candidate
# nets are then chosen nearest to it
net_points = {}
for instance, (master, pins) in new.instances.items():
    if instance in copied:
        continue
    start_inst = find_inst(instance)
    if start_inst is None:
        continue
    for pin, net in pins.items():
        if net in made_nets and start_inst.findITerm(pin) is not None:
            net_points.setdefault(net, []).append(center(start_inst.findITerm(pin)))
for instance, pin, net in patched_inputs:
    net_points.setdefault(net, []).append(center(find_inst(instance).findITerm(pin)))

core = block.getCoreArea()
middle = ((core.xMin() + core.xMax()) / 2.0, (core.yMin() + core.yMax()) / 2.0)


def driver_point(name):
    db_net = block.findNet(name)
    for iterm in db_net.getITerms():
        if iterm.isOutputSignal():
            return center(iterm)
    for bterm in db_net.getBTerms():
        box = bterm.getBBox()
        return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)
    return middle


for instance in copied:
    target[instance] = middle
for rounds in range(20):
    for instance in copied:
        master, pins = new.instances[instance]
        points = list(fixed_points.get(instance, []))
        for pin, net in pins.items():
            if net is None:
                continue
            if net in made_nets:
                points.extend(net_points.get(net, []))
                source = new.driver.get(net)
                if source and source[0] in copied and source[0] != instance:
                    points.append(target[source[0]])
                for load, load_pin in new.loads.get(net, []):
                    if load in copied and load != instance:
                        points.append(target[load])
            elif net in reused:
                candidates = reused[net]
                points.append(min((driver_point(name) for name in candidates[:200]),
                                  key=lambda p: math.dist(p, target[instance])))
        if points:
            target[instance] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

masters = {master.getName(): master for library in database.getLibs() for master in library.getMasters()}
nets = {}
for net, name in made_nets.items():
    nets[net] = odb.dbNet_create(block, name)


# Equal start nets are chosen by distance among those below the fanout
# limit, each new load counting as 50 um, so that new loads spread over a
# buffered net's copies
FANOUT_LIMIT = 8
loads_added = {}


def fanout(name):
    return sum(1 for iterm in block.findNet(name).getITerms() if iterm.isInputSignal())


def database_net(net, near):
    if net in nets:
        return nets[net]
    # A port net takes no new load, since every port meets its own buffer
    candidates = [name for name in reused[net][:200] if not block.findNet(name).getBTerms()] or reused[net][:200]
    open_candidates = [name for name in candidates if fanout(name) < FANOUT_LIMIT] or candidates
    best = min(open_candidates, key=lambda name: math.dist(driver_point(name), near)
               + 50.0 * units * loads_added.get(name, 0))
    loads_added[best] = loads_added.get(best, 0) + 1
    return block.findNet(best)


touched = set()


def connect(iterm, net):
    old = iterm.getNet()
    if old is not None:
        touched.add(old.getName())
        iterm.disconnect()
    iterm.connect(net)
    touched.add(net.getName())


tie_cells = {0: "sg13g2_tielo", MASK: "sg13g2_tiehi"}
tie_pins = {0: "L_LO", MASK: "L_HI"}
ties = 0
added_cells = []
for instance, name in copied.items():
    master, pins = new.instances[instance]
    db_inst = odb.dbInst_create(block, masters[master], name)
    added_cells.append(name)
    x, y = target[instance]
    db_inst.setLocation(int(x), int(y))
    db_inst.setPlacementStatus("PLACED")
    kind = new.kind(instance)
    for pin, net in pins.items():
        if net is None or skipped(instance, pin) or cells[master]["pins"].get(pin) == "output" and net not in nets:
            continue
        iterm = db_inst.findITerm(pin)
        value = tied(net)
        if value is not None:
            tie = odb.dbInst_create(block, masters[tie_cells[value]], f"{args.prefix}tie_{ties}")
            tie.setLocation(int(x), int(y))
            tie.setPlacementStatus("PLACED")
            tie_net = odb.dbNet_create(block, f"{args.prefix}tie_net_{ties}")
            connect(tie.findITerm(tie_pins[value]), tie_net)
            connect(iterm, tie_net)
            added_cells.append(tie.getName())
            ties += 1
            continue
        connect(iterm, database_net(net, (x, y)))

replaced = []
for iterm, net in moved_loads:
    replaced.append(iterm.getNet().getName())
    connect(iterm, nets[net])
for instance, pin, net in patched_inputs:
    iterm = find_inst(instance).findITerm(pin)
    old = iterm.getNet()
    replaced.append(old.getName() if old else None)
    value = tied(net)
    if value is not None:
        x, y = center(iterm)
        tie = odb.dbInst_create(block, masters[tie_cells[value]], f"{args.prefix}tie_{ties}")
        tie.setLocation(int(x), int(y))
        tie.setPlacementStatus("PLACED")
        tie_net = odb.dbNet_create(block, f"{args.prefix}tie_net_{ties}")
        connect(tie.findITerm(tie_pins[value]), tie_net)
        connect(iterm, tie_net)
        added_cells.append(tie.getName())
        ties += 1
        continue
    connect(iterm, database_net(net, center(iterm)))

# Cells of the replaced cones that now drive nothing, back to registers,
# macros, ports and shared logic. Diodes, fillers and ties are never taken.
removed_cells = []
work = [name for name in replaced if name]
kept_kinds = ("register", "latch", "clock_gate")
while work:
    db_net = block.findNet(work.pop())
    if db_net is None or db_net.getBTerms():
        continue
    loads = [iterm for iterm in db_net.getITerms() if iterm.isInputSignal()
             and not iterm.getInst().getMaster().getName().startswith("sg13g2_antenna")]
    if loads:
        continue
    drivers = [iterm.getInst() for iterm in db_net.getITerms() if iterm.isOutputSignal()]
    for inst in drivers:
        master = inst.getMaster().getName()
        if master not in cells or cells[master]["kind"] in kept_kinds or master.startswith("sg13g2_tie"):
            continue
        outputs_used = False
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet() != db_net:
                other = iterm.getNet()
                if other.getBTerms() or any(load.isInputSignal() for load in other.getITerms()):
                    outputs_used = True
        if outputs_used:
            continue
        inputs = [iterm.getNet().getName() for iterm in inst.getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        touched.update(inputs)
        removed_cells.append(inst.getName())
        odb.dbInst_destroy(inst)
        work.extend(inputs)
    # A net left with only diodes or nothing keeps its diodes, which are
    # disconnected so that no net is left without a driver
    if not any(iterm.isOutputSignal() for iterm in db_net.getITerms()) and not db_net.getBTerms():
        for iterm in list(db_net.getITerms()):
            iterm.disconnect()
        touched.discard(db_net.getName())
        odb.dbNet_destroy(db_net)

odb.write_db(database, args.out_db)

record = {
    "endpoints_changed": sorted(f"{inst}/{pin}" for inst, pin in changed),
    "endpoints_added": sorted(f"{inst}/{pin}" for inst, pin in added),
    "registers_added": sorted(copied[inst] for inst in copied if new.kind(inst) == "register"),
    "clock_gates_added": sorted(copied[inst] for inst in copied if new.kind(inst) == "clock_gate"),
    "cells_added": sorted(added_cells),
    "cells_removed": sorted(removed_cells),
    "inputs_reconnected": sorted(f"{inst}/{pin}" for inst, pin, net in patched_inputs),
    "points_of_change": [{"new_net": net, "loads": [f"{inst}/{pin}" for inst, pin in loads]} for net, loads in accepted],
    "loads_moved": len(moved_loads),
    "nets_touched": sorted(name for name in touched if block.findNet(name) is not None),
    "start_nets_reused": len(reused),
    "clock_sources": {},
}
for instance in copied:
    if new.kind(instance) not in ("register", "clock_gate"):
        continue
    master, pins = new.instances[instance]
    source = new.driver.get(pins.get("CLK"))
    clock = source[1] if source and source[0] == "port" else copied.get(source[0], source[0]) if source else None
    record["clock_sources"][copied[instance]] = clock
json.dump(record, open(args.report, "w"), indent=1)
print(f"added {len(added_cells)} cells, removed {len(removed_cells)}, "
      f"reconnected {len(patched_inputs)} inputs")
