import argparse
import random
import re
import sys

parser = argparse.ArgumentParser(description="Finds the nets of rev A's routed netlist that the rev B changes join, by "
                                             "their logic function over named registers, and writes them as Tcl.")
parser.add_argument("--netlist", required=True, help="rev A's final netlist")
parser.add_argument("--liberty", required=True, help="the cell library, for the cells' functions")
parser.add_argument("--out", required=True, help="Tcl file that sets eco_net(ROLE)")
args = parser.parse_args()


def fail(message):
    sys.exit(f"find_nets: {message}")


# cell functions
library = open(args.liberty).read()
functions = {}
for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', library):
    end = library.find("\n  cell", cell.end())
    block = library[cell.end():end if end > 0 else len(library)]
    for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', block):
        functions.setdefault(cell.group(1), {})[pin.group(1)] = pin.group(2)
if not functions:
    fail(f"no cell functions in {args.liberty}")


def python_expression(function):
    return function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")


# netlist
text = open(args.netlist).read()
header = text.find(");")
if header < 0:
    fail(f"{args.netlist} holds no module")
instances = {}
for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text[header + 2:], re.S | re.M):
    master, name, pins = found.groups()
    if master in ("module", "input", "output", "wire", "assign", "endmodule"):
        continue
    connections = {}
    for pin in re.finditer(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
        connections[pin.group(1)] = pin.group(2).strip().lstrip("\\").strip()
    instances[name.lstrip("\\")] = (master, connections)
drivers = {}
loads = {}
for name, (master, connections) in instances.items():
    outputs = functions.get(master, {})
    for pin, net in connections.items():
        if not net:
            continue
        if pin in outputs or (pin == "Q" and master.startswith("sg13g2_sdf")):
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))
print(f"find_nets: {len(instances)} instances in {args.netlist}")


def register(name):
    pattern = re.compile(re.escape(name) + r"\$_\w+$")
    found = [instance for instance in instances if pattern.match(instance)]
    if len(found) != 1:
        fail(f"{len(found)} registers match {name}")
    return found[0]


def q_net(name):
    return instances[register(name)][1]["Q"]


def d_net(name):
    return instances[register(name)][1]["D"]


# Truth tables over a few source nets, as integers with one bit for each assignment of the sources. Every net
# whose whole fan-in cone lies within the sources (and tie cells) gets its table.
def tables(sources):
    count = len(sources)
    full = (1 << (1 << count)) - 1
    table = {}
    for index, net in enumerate(sources):
        value = 0
        for assignment in range(1 << count):
            if (assignment >> index) & 1:
                value |= 1 << assignment
        table[net] = value
    for name, (master, connections) in instances.items():
        if master == "sg13g2_tielo":
            table.setdefault(connections.get("L_LO"), 0)
        elif master == "sg13g2_tiehi":
            table.setdefault(connections.get("L_HI"), full)
    pending = list(sources)
    done = set()
    while pending:
        net = pending.pop()
        for name, _ in loads.get(net, []):
            if name in done:
                continue
            master, connections = instances[name]
            outputs = functions.get(master)
            if not outputs or any("IQ" in function for function in outputs.values()):
                continue
            inputs = {pin: other for pin, other in connections.items() if pin not in outputs}
            if not all(other in table for other in inputs.values()):
                continue
            done.add(name)
            values = {pin: table[other] for pin, other in inputs.items()}
            for pin, function in outputs.items():
                if pin in connections and connections[pin] not in table:
                    table[connections[pin]] = eval(python_expression(function), {}, values) & full
                    pending.append(connections[pin])
    return table, full


def variables(count):
    full = (1 << (1 << count)) - 1
    result = []
    for index in range(count):
        value = 0
        for assignment in range(1 << count):
            if (assignment >> index) & 1:
                value |= 1 << assignment
        result.append(value)
    return result, full


def nets_with(table, value, full):
    positive = sorted(net for net, found in table.items() if found == value)
    negative = sorted(net for net, found in table.items() if found == full & ~value)
    return positive, negative


roles = {}
notes = []
missing = []


def take(role, candidates, what, needed=True):
    if not candidates:
        if needed:
            missing.append(what)
        return False
    roles[role] = candidates[0]
    notes.append(f"{role} = {candidates[0]}: {what}")
    return True


# lock check: the select stage's tag words, hit vector, lookup kind and lock hint, hazard and issue cycle
valid = [q_net(f"u_tag_pipe/word[{way}][2]") for way in range(4)]
lock = [q_net(f"u_tag_pipe/word[{way}][0]") for way in range(4)]
hit = [q_net(f"u_tag_pipe/hit[{way}]") for way in range(4)]
hint = q_net("u_tag_pipe/look_s[0]")
kind = [q_net("u_tag_pipe/look_s[33]"), q_net("u_tag_pipe/look_s[34]")]
hazard = q_net("u_tag_pipe/select_hazard")
issue_cycle = q_net("u_request/issue_cycle")
for way in range(4):
    roles[f"valid{way}"] = valid[way]
    roles[f"lock{way}"] = lock[way]
roles["hint"] = hint

sources = valid + lock + hit + [hint] + kind + [hazard, issue_cycle]
table, full = tables(sources)
bits, _ = variables(len(sources))
v = bits[0:4]
lk = bits[4:8]
h = bits[8:12]
hint_bit, kind0, kind1, hazard_bit, issue_bit = bits[12:17]
locked = [v[way] & lk[way] for way in range(4)]
hit_any = h[0] | h[1] | h[2] | h[3]
hit_way0 = ~h[0] & (h[1] | (~h[2] & h[3])) & full
hit_way1 = ~h[0] & ~h[1] & (h[2] | h[3]) & full
hit_lock = 0
for way in range(4):
    hit_lock |= (hit_way0 if way & 1 else ~hit_way0) & (hit_way1 if way & 2 else ~hit_way1) & lk[way]
hit_lock &= full
all_locked = locked[0] & locked[1] & locked[2] & locked[3]
no_unlocked_way = ~hit_any & all_locked & full
stash = kind1 & ~kind0 & full

# ~new_lock of rev A feeds the decision's lock bit, or new_lock itself where synthesis holds that polarity
positive, negative = nets_with(table, full & ~(hint_bit & ~no_unlocked_way), full)
if not take("new_lock_n", positive, "~new_lock of rev A", False):
    take("new_lock", negative, "~new_lock of rev A or new_lock")
# ~(hit_any & word[hit_way].lock), or the parts that a spare gate joins
positive, negative = nets_with(table, hit_any & hit_lock, full)
if not take("hit_lock_n", negative, "~(hit_any & word[hit_way].lock)", False):
    if not take("hit_lock", positive, "hit_any & word[hit_way].lock", False):
        positive, negative = nets_with(table, hit_any, full)
        if not take("hit_any", positive, "hit_any", False):
            take("hit_any_n", negative, "hit_any or its complement")
        positive, negative = nets_with(table, hit_lock, full)
        if not take("word_lock", positive, "word[hit_way].lock", False):
            take("word_lock_n", negative, "word[hit_way].lock or its complement")
take("select_stash_n", nets_with(table, ~issue_bit & stash & ~hazard_bit & full, full)[1],
     "~(select cycle & stash & no hazard)")
positive, negative = nets_with(table, hint_bit, full)
if negative:
    take("hint_n", negative, "~look_s.lock")

# two nets ~(locked[a] & locked[b]) whose pairs cover the four ways
pairs = []
for first in range(4):
    for second in range(first + 1, 4):
        candidates = nets_with(table, locked[first] & locked[second], full)[1]
        if candidates:
            pairs.append((first, second, candidates[0]))
found_pair = None
for first, second, net in pairs:
    for other_first, other_second, other_net in pairs:
        if {first, second, other_first, other_second} == {0, 1, 2, 3}:
            found_pair = (first, second, net, other_first, other_second, other_net)
            break
    if found_pair:
        break
if not found_pair:
    fail("no two nets ~(locked[a] & locked[b]) cover the four ways")
first, second, net, other_first, other_second, other_net = found_pair
roles["pair_a_n"] = net
roles["pair_b_n"] = other_net
roles["pair_a"] = f"{first} {second}"
roles["pair_b"] = f"{other_first} {other_second}"
notes.append(f"pair_a_n = {net}: ~(locked[{first}] & locked[{second}])")
notes.append(f"pair_b_n = {other_net}: ~(locked[{other_first}] & locked[{other_second}])")

roles["lock_failed_d"] = d_net("u_tag_pipe/decision[0]")
roles["outcome3_d"] = d_net("u_tag_pipe/decision[87]")
roles["lock_failed_register"] = register("u_tag_pipe/decision[0]")
roles["word_lock_register"] = register("u_tag_pipe/decision[1]")

# write-through stash: a decided stash (stash_done) and outcome bit 0
decision_valid = q_net("u_tag_pipe/decision_valid")
outcome = [q_net(f"u_tag_pipe/decision[{bit}]") for bit in range(84, 88)]
decision_kind = [q_net("u_tag_pipe/decision[88]"), q_net("u_tag_pipe/decision[89]")]
sources = [decision_valid] + outcome + decision_kind
table, full = tables(sources)
bits, _ = variables(len(sources))
stash_done = bits[0] & bits[6] & ~bits[5] & bits[4] & ~bits[3] & ~bits[2] & full
positive, negative = nets_with(table, stash_done, full)
if positive:
    take("stash_done", positive, "stash_done")
else:
    take("stash_done_n", negative, "~stash_done")
roles["outcome0"] = outcome[0]

# ring register block: request fields, handshake and decodes
address = [q_net(f"u_ring_node/request_address[{bit}]") for bit in range(8)]
write = q_net("u_ring_node/request_write")
synced = q_net("u_regs/u_request_sync/second_stage")
ready = q_net("u_tag_pipe/core_ready")
acknowledge = q_net("u_regs/acknowledge")
unlock_valid = q_net("u_regs/unlock_valid")
roles["data8"] = q_net("u_ring_node/request_data[8]")
sources = address + [write, synced, ready, acknowledge, unlock_valid]
table, full = tables(sources)
bits, _ = variables(len(sources))


def address_is(value):
    result = full
    for bit in range(8):
        result &= bits[bit] if (value >> bit) & 1 else ~bits[bit]
    return result & full


perform = bits[9] & bits[10] & ~bits[11] & ~bits[12] & full
positive, negative = nets_with(table, address_is(0x05), full)
take("address_overflow", positive, "request address 0x05")
positive, negative = nets_with(table, address_is(0x00), full)
if not take("address_info", positive, "request address 0x00", False):
    take("address_info_n", negative, "request address 0x00 or its complement")
positive, negative = nets_with(table, perform & bits[8] & address_is(0x05), full)
if not take("overflow_write", positive, "register write to 0x05", False):
    if not take("overflow_write_n", negative, "register write to 0x05 or its complement", False):
        # the decode may be merged into its loads: a spare NOR2 then joins ~(address 0x05) and ~(register write)
        take("address_overflow_n", nets_with(table, address_is(0x05), full)[1], "~(request address 0x05)")
        take("write_strobe_n", nets_with(table, perform & bits[8], full)[1],
             "~(register write), or a register write to 0x05 or its complement")


# The read-data bit that the answer register takes: with the register's Q and perform as the other
# sources, the D pin is perform ? X : Q for exactly one net X of its cone. Where synthesis holds only the
# complement of the bit, it is perform ? ~X : Q, and X is returned with inverted set.
def read_data_net(answer):
    name = register(answer)
    q = instances[name][1]["Q"]
    d = instances[name][1]["D"]
    cone = []
    frontier = [d]
    for _ in range(6):
        following = []
        for net in frontier:
            if net not in drivers or net in cone:
                continue
            cone.append(net)
            master, connections = instances[drivers[net][0]]
            if master.startswith("sg13g2_sdf"):
                continue
            following += [other for pin, other in connections.items() if pin not in functions.get(master, {})]
        frontier = following
    for candidate in cone:
        if candidate == d:
            continue
        sources = [q, candidate, synced, ready, acknowledge, unlock_valid]
        table, full = tables(sources)
        bits, _ = variables(len(sources))
        perform = bits[2] & bits[3] & ~bits[4] & ~bits[5] & full
        if table.get(d) == (perform & bits[1]) | (~perform & bits[0]) & full:
            return candidate, False
    for candidate in cone:
        if candidate == d:
            continue
        sources = [q, candidate, synced, ready, acknowledge, unlock_valid]
        table, full = tables(sources)
        bits, _ = variables(len(sources))
        perform = bits[2] & bits[3] & ~bits[4] & ~bits[5] & full
        if table.get(d) == (perform & ~bits[1]) | (~perform & bits[0]) & full:
            return candidate, True
    fail(f"no net of the cone of {answer} D is the read data or its complement")


for bit in (8, 12):
    net, inverted = read_data_net(f"u_regs/answer_data[{bit}]")
    if inverted:
        take(f"read_data{bit}_n", [net], f"read data bit {bit}, complemented")
    else:
        take(f"read_data{bit}", [net], f"read data bit {bit}")
roles["clear_register"] = register("u_regs/clear_log")
roles["overflow_register"] = register("u_lock_manager/log_overrun")
roles["answer8_d"] = d_net("u_regs/answer_data[8]")
roles["answer12_d"] = d_net("u_regs/answer_data[12]")


# The read-data nets must read 0 at the addresses whose bit rev B sets, as rev A's RTL has it. Random
# register values check that over the whole cone.
def cone_sources(net):
    seen = set()
    found = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current not in drivers:
            found.add(current)
            continue
        master, connections = instances[drivers[current][0]]
        if master.startswith("sg13g2_sdf") or master.startswith("RM_") or master.startswith("sg13g2_tie"):
            found.add(current)
            continue
        pending += [other for pin, other in connections.items() if pin not in functions.get(master, {})]
    return sorted(found)


def simulate(net, fixed, rounds=256):
    sources = cone_sources(net)
    generator = random.Random(1)
    width = rounds
    mask = (1 << width) - 1
    value = {}
    for source in sources:
        value[source] = fixed.get(source, generator.getrandbits(width))
    for name, (master, connections) in instances.items():
        if master == "sg13g2_tielo":
            value[connections.get("L_LO")] = 0
        elif master == "sg13g2_tiehi":
            value[connections.get("L_HI")] = mask

    def evaluate(current):
        if current in value:
            return value[current]
        master, connections = instances[drivers[current][0]]
        outputs = functions[master]
        inputs = {pin: evaluate(other) for pin, other in connections.items() if pin not in outputs}
        pin = drivers[current][1]
        value[current] = eval(python_expression(outputs[pin]), {}, inputs) & mask
        return value[current]

    sys.setrecursionlimit(100000)
    return evaluate(net), mask


for role, at in (("read_data8", 0x05), ("read_data12", 0x00)):
    if role not in roles:
        role += "_n"
    fixed = {address[bit]: (1 << 256) - 1 if (at >> bit) & 1 else 0 for bit in range(8)}
    result, mask = simulate(roles[role], fixed)
    expected = mask if role.endswith("_n") else 0
    if result != expected:
        fail(f"{roles[role]} is not {1 if expected else 0} at address {at:#04x} in rev A")
    notes.append(f"{role} reads {1 if expected else 0} at address {at:#04x} in 256 random states")

# A constant input on the path of read data bit 12 could be tied again for the revision field.
ties = [net for net in cone_sources(roles.get("read_data12", roles.get("read_data12_n"))) if net in drivers
        and instances[drivers[net][0]][0].startswith("sg13g2_tie")]
notes.append(f"read_data12 has {len(ties)} tie cells in its cone{': ' + ', '.join(ties) if ties else ''}")

if missing:
    fail("no net is " + "; no net is ".join(missing))

with open(args.out, "w") as channel:
    for role in sorted(roles):
        channel.write(f"set eco_net({role}) {{{roles[role]}}}\n")
for note in notes:
    print(f"find_nets: {note}")
print(f"find_nets: {len(roles)} roles written to {args.out}")
