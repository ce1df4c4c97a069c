import argparse
import random
import re
import sys

parser = argparse.ArgumentParser(description="Finds the nets of rev B's routed netlist that the rev C changes join, by "
                                             "their logic function over named registers, and writes them as Tcl.")
parser.add_argument("--netlist", required=True, help="rev B's final netlist")
parser.add_argument("--liberty", required=True, help="the cell library, for the cells' functions")
parser.add_argument("--out", required=True, help="Tcl file that sets eco_net(ROLE)")
parser.add_argument("--changes", nargs="+", choices=["e1", "e3", "revision"], default=["e1", "e3", "revision"],
                    help="the changes whose nets are found: the mends of errata E1 and E3 in spare cells, which "
                         "rtl/ carries from commit d3363ab on, and the revision field")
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


def is_register(master):
    return master.startswith("sg13g2_sdf") or master.startswith("RM_")


# Truth tables over a few source nets, as integers with one bit for each assignment of the sources. Every net
# whose whole fan-in cone lies within the sources (and tie cells) gets its table.
def tables(sources):
    count = len(sources)
    full = (1 << (1 << count)) - 1
    table = {}
    for index, net in enumerate(variables_for(sources)):
        table[sources[index]] = net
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


def variables_for(sources):
    values, _ = variables(len(sources))
    return values


def variables(count):
    full = (1 << (1 << count)) - 1
    result = []
    for index in range(count):
        value = 0
        block = 1 << index
        # bit a of the table is set where bit index of the assignment a is set
        pattern = ((1 << block) - 1) << block
        period = block * 2
        repeated = 0
        for start in range(0, 1 << count, period):
            repeated |= pattern << start
        value = repeated & full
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


# The cone of a net back to registers, macros, ties and ports, as source nets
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
        if is_register(master) or master.startswith("sg13g2_tie"):
            found.add(current)
            continue
        pending += [other for pin, other in connections.items() if pin not in functions.get(master, {})]
    return sorted(found)


# Random simulation of the cones of some nets, with some sources fixed; returns each net's value as an integer
# with one bit for each of the rounds.
def simulate(nets, fixed, rounds=512, seed=1):
    sources = sorted({source for net in nets for source in cone_sources(net)})
    generator = random.Random(seed)
    mask = (1 << rounds) - 1
    value = {}
    for source in sources:
        value[source] = fixed[source] if source in fixed else generator.getrandbits(rounds)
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
    return {net: evaluate(net) for net in nets}, value, mask


def cone_nets(net, depth):
    found = []
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            if current in found or current not in drivers:
                continue
            found.append(current)
            master, connections = instances[drivers[current][0]]
            if is_register(master):
                continue
            following += [other for pin, other in connections.items() if pin not in functions.get(master, {})]
        frontier = following
    return found


# the register block's handshake, which the revision's read data and E1's change read
unlock_valid = q_net("u_regs/unlock_valid")
synced = q_net("u_regs/u_request_sync/second_stage")
acknowledge = q_net("u_regs/acknowledge")
roles["unlock_valid"] = unlock_valid
roles["request_synced"] = synced
roles["acknowledge"] = acknowledge
roles["acknowledge_register"] = register("u_regs/acknowledge")
roles["acknowledge_d"] = d_net("u_regs/acknowledge")
# E1: the ring answer of an unlock write that a ring reset gave up
# The acknowledge's next state takes the take (unlock_valid & unlock_ready) through one net; rev C gates it
# with the new flop. The complement of the take and the take itself stand in rev B's netlist.
if "e1" in args.changes:
    table, full = tables([unlock_valid])
    take("unlock_valid_n", nets_with(table, full & ~variables(1)[0][0], full)[0], "~unlock_valid")


    # the unlock queue's ready: a net of unlock_valid's next-state cone that, with unlock_valid, makes a net of
    # the acknowledge's cone as their AND (the take) or its complement
    ready_candidates = [net for net in cone_nets(d_net("u_regs/unlock_valid"), 4) if net != unlock_valid]
    take_found = None
    for candidate in ready_candidates:
        table, full = tables([unlock_valid, candidate])
        bits, _ = variables(2)
        positive, negative = nets_with(table, bits[0] & bits[1], full)
        positive = [net for net in positive if net in cone_nets(roles["acknowledge_d"], 4)]
        negative = [net for net in negative if net in cone_nets(roles["acknowledge_d"], 6)]
        if positive and negative:
            take_found = (candidate, positive[0], negative[0])
            break
    if not take_found:
        fail("no net of the acknowledge's cone is unlock_valid & unlock_ready with its complement")
    roles["unlock_ready"], roles["unlock_take"], roles["unlock_take_n"] = take_found
    notes.append(f"unlock_ready = {take_found[0]}, unlock_take = {take_found[1]}, unlock_take_n = {take_found[2]}")

    # the acknowledge's own load of the take, which rev C gates; the lock manager's loads stay. Repair can have put
    # buffers between the take and its loads, and such a buffer can feed the lock manager as well, so the loads are
    # followed through buffers to the gates.
    def loads_through_buffers(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in loads.get(current, []):
                master, connections = instances[name]
                if master.startswith("sg13g2_buf_"):
                    pending += [other for port, other in connections.items() if port in functions.get(master, {})]
                else:
                    found.append((name, pin))
        return found


    ack_cone = cone_nets(roles["acknowledge_d"], 3)
    pins = []
    for name, pin in loads_through_buffers(roles["unlock_take"]):
        master, connections = instances[name]
        outputs = [net for port, net in connections.items() if port in functions.get(master, {})]
        if any(net in ack_cone for net in outputs):
            pins.append(f"{name} {pin}")
    if len(pins) != 1:
        fail(f"{len(pins)} loads of the take lie in the acknowledge's cone")
    roles["acknowledge_take_pin"] = pins[0]
    notes.append(f"acknowledge_take_pin = {pins[0]}: the take's load in the acknowledge's next state")


if "e3" in args.changes:
    # E3: tag errors a cycle later. Each tag event register gets a spare flop behind it, and the register block's
    # loads move to that flop, so that a tag error reaches it in the cycle after the data errors of its slot.
    for kind in ("corrected", "uncorrectable"):
        name = register(f"u_tag_pipe/ecc_tag_{kind}")
        roles[f"tag_{kind}_register"] = name
        roles[f"tag_{kind}"] = instances[name][1]["Q"]
        kept = [f"{inst} {pin}" for inst, pin in loads.get(roles[f"tag_{kind}"], []) if pin == "SCD"]
        moved = [f"{inst} {pin}" for inst, pin in loads.get(roles[f"tag_{kind}"], []) if pin != "SCD"]
        if not moved:
            fail(f"ecc_tag_{kind} has no load but scan")
        notes.append(f"tag_{kind} = {roles[f'tag_{kind}']}: {len(moved)} loads move, {len(kept)} scan input stays")

    # The error address's line select, which the poison joins. Each bit's next state is count_beat ? (issue_cycle ? decision.line :
    # look_s.line) : transport.line, and the middle term is the decision register's own next state. The select is
    # the net of all these cones for which random states bear that out; its loads towards the data-error
    # registers stay on it, and the others, towards the line bits, move to rev C's select.
    line_d = [d_net(f"u_tag_pipe/ecc_line_address[{bit}]") for bit in range(27)]
    held_line = [d_net(f"u_tag_pipe/decision[{57 + bit}]") for bit in range(27)]
    transport_line = [q_net(f"u_tag_pipe/transport[{6 + bit}]") for bit in range(27)]
    data_d = [d_net("u_tag_pipe/ecc_data_corrected"), d_net("u_tag_pipe/ecc_data_uncorrectable")]
    common = set(cone_nets(line_d[0], 10))
    for net in line_d[1:] + data_d:
        common &= set(cone_nets(net, 10))
    select_found = None
    for candidate in sorted(common):
        master = instances[drivers[candidate][0]][0]
        if re.match(r"sg13g2_(buf|inv)", master) or is_register(master):
            continue
        values, _, mask = simulate(line_d + held_line + transport_line + [candidate], {}, rounds=256, seed=3)
        select = values[candidate]
        if all(values[line_d[bit]] == ((select & values[transport_line[bit]]) | (~select & mask & values[held_line[bit]]))
               for bit in range(27)):
            select_found = candidate
            break
    if not select_found:
        fail("no net is the error address's line select (~count_beat)")
    roles["count_beat_n"] = select_found
    data_cone = set(cone_nets(data_d[0], 4)) | set(cone_nets(data_d[1], 4))
    line_loads = []
    for name, pin in loads.get(select_found, []):
        master, connections = instances[name]
        outputs = [net for port, net in connections.items() if port in functions.get(master, {})]
        if not any(net in data_cone for net in outputs):
            line_loads.append(name)
    roles["line_select_loads"] = " ".join(sorted(line_loads))
    notes.append(f"count_beat_n = {select_found}: the error address's line select, complemented, "
                 f"{len(line_loads)} of {len(loads.get(select_found, []))} loads towards the line bits")


if "revision" not in args.changes:
    fail("the revision field's nets are always found")

# revision: INFO[15:12] reads 2. Rev B's spare mux sets bit 12 at INFO from its own address decode; rev C
# clears that bit again and sets bit 13 the same way.
for role, net in (("address_info", "eco_revision_address_info"), ("revb_read_data12", "eco_revision_read_data")):
    if net not in drivers:
        fail(f"rev B's net {net} is missing")
    roles[role] = net
roles["revb_revision_mux"] = drivers["eco_revision_read_data"][0]
if instances[roles["revb_revision_mux"]][0] != "sg13g2_mux2_1":
    fail(f"rev B's revision bit is not driven by a spare mux2")
if instances[roles["revb_revision_mux"]][1].get("A1") != "eco_revision_address_info":
    fail("rev B's revision mux does not pass the INFO decode, so a tie low on it would not clear bit 12")


# The read-data bit that the answer register takes: with the register's Q and perform as the other
# sources, the D pin is perform ? X : Q for exactly one net X of its cone, or perform ? ~X : Q where
# synthesis holds only the complement.
address = [q_net(f"u_ring_node/request_address[{bit}]") for bit in range(8)]
ready = q_net("u_tag_pipe/core_ready")


def read_data_net(answer):
    name = register(answer)
    q = instances[name][1]["Q"]
    d = instances[name][1]["D"]
    for candidate in cone_nets(d, 6):
        if candidate == d:
            continue
        sources = [q, candidate, synced, ready, acknowledge, unlock_valid]
        table, full = tables(sources)
        bits, _ = variables(len(sources))
        perform = bits[2] & bits[3] & ~bits[4] & ~bits[5] & full
        if table.get(d) == (perform & bits[1]) | (~perform & bits[0]) & full:
            return candidate, False
        if table.get(d) == (perform & ~bits[1]) | (~perform & bits[0]) & full:
            return candidate, True
    fail(f"no net of the cone of {answer} D is the read data or its complement")


net, inverted = read_data_net("u_regs/answer_data[13]")
role = "read_data13_n" if inverted else "read_data13"
roles[role] = net
roles["answer13_d"] = d_net("u_regs/answer_data[13]")
fixed = {address[bit]: 0 for bit in range(8)}
values, _, mask = simulate([net], fixed, rounds=256, seed=5)
expected = mask if inverted else 0
if values[net] != expected:
    fail(f"{net} is not {1 if inverted else 0} at INFO in rev B")
notes.append(f"{role} = {net}: reads {1 if inverted else 0} at INFO in 256 random states")

if missing:
    fail("no net is " + "; no net is ".join(missing))

with open(args.out, "w") as channel:
    for role in sorted(roles):
        channel.write(f"set eco_net({role}) {{{roles[role]}}}\n")
for note in notes:
    print(f"find_nets: {note}")
print(f"find_nets: {len(roles)} roles written to {args.out}")
