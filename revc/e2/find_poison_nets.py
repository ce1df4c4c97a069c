import argparse
import random
import re
import sys

parser = argparse.ArgumentParser(description="Finds the nets of rev B's routed netlist that rev C's poison of partial "
                                             "writes joins, by their logic function over named registers, and writes "
                                             "them as Tcl.")
parser.add_argument("--netlist", required=True, help="rev B's final netlist")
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
# A bus pin, as on the macros, is a concatenation with its most significant bit first; each bit becomes a pin
# of its own, PIN[k].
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
    for pin in re.finditer(r"\.(\w+)\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", pins):
        value = pin.group(2).strip()
        if value.startswith("{"):
            bits = [bit.strip().lstrip("\\").strip() for bit in value[1:-1].split(",")]
            for index, bit in enumerate(bits):
                connections[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
        else:
            connections[pin.group(1)] = value.lstrip("\\").strip()
    instances[name.lstrip("\\")] = (master, connections)
drivers = {}
loads = {}
for name, (master, connections) in instances.items():
    outputs = functions.get(master, {})
    for pin, net in connections.items():
        if not net:
            continue
        if pin in outputs or (pin == "Q" and master.startswith("sg13g2_sdf")) or (
                master.startswith("RM_") and pin.startswith("A_DOUT")):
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


# a cell whose outputs are functions of its own input pins only (no flop, latch or clock gate state)
def is_combinational(master):
    outputs = functions.get(master)
    if not outputs:
        return False
    names = set(re.findall(r"[A-Za-z_]\w*", " ".join(outputs.values())))
    return not names & set(outputs) and all(not name.startswith(("IQ", "int_")) for name in names)


def variables(count):
    full = (1 << (1 << count)) - 1
    result = []
    for index in range(count):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        repeated = 0
        for start in range(0, 1 << count, block * 2):
            repeated |= pattern << start
        result.append(repeated & full)
    return result, full


# Truth tables over a few source nets, as integers with one bit for each assignment of the sources. Every net
# whose whole fan-in cone lies within the sources (and tie cells) gets its table.
def tables(sources):
    bits, full = variables(len(sources))
    table = dict(zip(sources, bits))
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
            if not is_combinational(master):
                continue
            outputs = functions[master]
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


def nets_with(table, value, full):
    positive = sorted(net for net, found in table.items() if found == value)
    negative = sorted(net for net, found in table.items() if found == full & ~value)
    return positive, negative


# Random simulation of the whole netlist: every net that no gate drives (registers, macros, ports) takes random
# values, or those given, one bit for each round.
def simulate(given, rounds, seed=1):
    generator = random.Random(seed)
    mask = (1 << rounds) - 1
    value = dict(given)
    for name, (master, connections) in instances.items():
        if master == "sg13g2_tielo":
            value[connections.get("L_LO")] = 0
        elif master == "sg13g2_tiehi":
            value[connections.get("L_HI")] = mask

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in value:
                stack.pop()
                continue
            driver = drivers.get(current)
            if driver is None or not is_combinational(instances[driver[0]][0]):
                value[current] = generator.getrandbits(rounds)
                stack.pop()
                continue
            master, connections = instances[driver[0]]
            outputs = functions[master]
            inputs = {pin: other for pin, other in connections.items() if pin not in outputs}
            waiting = [other for other in inputs.values() if other not in value]
            if waiting:
                stack += waiting
                continue
            values = {pin: value[other] for pin, other in inputs.items()}
            value[current] = eval(python_expression(outputs[driver[1]]), {}, values) & mask
            stack.pop()
        return value[net]

    return evaluate, mask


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


# select stage: each way's and half's uncorrectable term, or its complement (the clean term that rev C's flops
# take), or else the nonzero and single-error terms it is made of
columns = [code for code in range(256) if bin(code).count("1") == 3]
columns += [((0x1f << shift) | (0x1f >> (8 - shift))) & 0xff for shift in range(8)]
correctable_codes = set(columns) | {1 << row for row in range(8)}


def half_terms(bits, full):
    nonzero = 0
    for bit in bits:
        nonzero |= bit
    single = 0
    for code in correctable_codes:
        term = full
        for row in range(8):
            term &= bits[row] if (code >> row) & 1 else ~bits[row]
        single |= term
    return nonzero & ~single & full, nonzero & full, single & full


for way in range(4):
    syndrome = [q_net(f"u_read_select/transport_syndrome[{way}][{bit}]") for bit in range(16)]
    table, full = tables(syndrome)
    bits, _ = variables(16)
    for half in range(2):
        double, nonzero, single = half_terms(bits[8 * half:8 * half + 8], full)
        term = f"{way}_{half}"
        positive, negative = nets_with(table, double, full)
        if take(f"clean{term}", negative, f"way {way} half {half}: no uncorrectable error", False):
            continue
        if take(f"double{term}", positive, f"way {way} half {half}: an uncorrectable error", False):
            continue
        # ~double is ~nonzero | single: one gate from nonzero and ~single, or from ~nonzero and single
        nonzero_nets = nets_with(table, nonzero, full)
        single_nets = nets_with(table, single, full)
        if nonzero_nets[0] and single_nets[1]:
            take(f"nonzero{term}", nonzero_nets[0], f"way {way} half {half}: a nonzero syndrome")
            take(f"single{term}_n", single_nets[1], f"way {way} half {half}: no correctable error")
        elif nonzero_nets[1] and single_nets[0]:
            take(f"nonzero{term}_n", nonzero_nets[1], f"way {way} half {half}: a zero syndrome")
            take(f"single{term}", single_nets[0], f"way {way} half {half}: a correctable error")
        else:
            missing.append(f"way {way} half {half}: no uncorrectable term, nor a nonzero and a single-error term "
                           f"of opposite polarity")

# rev C's flops take no reset, as the transport registers beside them
roles["unreset_register"] = register("u_read_select/transport_syndrome[0][0]")

# the tag pipe's decision: way and write slot
roles["way0"] = q_net("u_tag_pipe/decision[50]")
roles["way1"] = q_net("u_tag_pipe/decision[51]")
sources = [q_net("u_request/issue_cycle"), q_net("u_tag_pipe/decision_valid")]
sources += [q_net(f"u_tag_pipe/decision[{bit}]") for bit in range(84, 88)]
table, full = tables(sources)
bits, _ = variables(len(sources))
value = bits[0] & bits[1] & ~bits[2] & ~bits[3] & bits[4] & ~bits[5] & full
positive, negative = nets_with(table, value, full)
if not take("write_slot", positive, "issue_cycle & decision_valid & outcome == WRITE_HIT", False):
    take("write_slot_n", negative, "~(issue_cycle & decision_valid & outcome == WRITE_HIT)")

# the error counter's uncorrectable-data register
roles["uncorrectable_register"] = register("u_tag_pipe/ecc_data_uncorrectable")
roles["uncorrectable_d"] = d_net("u_tag_pipe/ecc_data_uncorrectable")
notes.append(f"uncorrectable_register = {roles['uncorrectable_register']}, D on {roles['uncorrectable_d']}")

# write strobes of both beats, by random simulation against the slave's strobe logic
# Half of the rounds take a single-beat write (aw_length 0), whose strobes come from the address and size.
rounds = 4096
generator = random.Random(7)
mask = (1 << rounds) - 1
single_beat = generator.getrandbits(rounds)
given = {}
for bit in range(8):
    given[q_net(f"u_axi_slave/aw_length[{bit}]")] = generator.getrandbits(rounds) & ~single_beat & mask
address = [generator.getrandbits(rounds) for _ in range(5)]
size = [generator.getrandbits(rounds) for _ in range(3)]
for bit in range(5):
    given[q_net(f"u_axi_slave/aw_address[{bit}]")] = address[bit]
for bit in range(3):
    given[q_net(f"u_axi_slave/aw_size[{bit}]")] = size[bit]
w_strobe = [[generator.getrandbits(rounds) for _ in range(16)] for _ in range(2)]
for beat in range(2):
    for byte in range(16):
        given[q_net(f"u_axi_slave/w_strobe[{beat}][{byte}]")] = w_strobe[beat][byte]
length_zero = mask
for bit in range(8):
    length_zero &= ~given[q_net(f"u_axi_slave/aw_length[{bit}]")]
lanes = [0] * 16
for first in range(16):
    for shift in range(8):
        selected = mask
        for bit in range(4):
            selected &= address[bit] if (first >> bit) & 1 else ~address[bit]
        for bit in range(3):
            selected &= size[bit] if (shift >> bit) & 1 else ~size[bit]
        end = (((((first >> shift) << shift) & 0x1f) + ((1 << shift) & 0x1f)) & 0x1f)
        for byte in range(16):
            if first <= byte < end:
                lanes[byte] |= selected
strobe = [[0] * 16 for _ in range(2)]
for beat in range(2):
    this_beat = address[4] if beat else ~address[4] & mask
    for byte in range(16):
        own = (w_strobe[0][byte] & ~address[4]) | (w_strobe[1][byte] & address[4])
        other = (w_strobe[1][byte] & ~address[4]) | (w_strobe[0][byte] & address[4])
        burst = other if beat else own
        strobe[beat][byte] = ((length_zero & this_beat & w_strobe[0][byte] & lanes[byte]) |
                              (~length_zero & burst)) & mask
evaluate, _ = simulate(given, rounds)
slave_nets = [net for net, (name, _) in drivers.items()
              if name.startswith("u_axi_slave/") or name.startswith("u_request/") or name.startswith("u_read_select/")
              or not name.startswith("u_")]
simulated = {net: evaluate(net) for net in slave_nets}
for beat in range(2):
    for byte in range(16):
        positive = sorted(net for net, found in simulated.items() if found == strobe[beat][byte])
        negative = sorted(net for net, found in simulated.items() if found == mask & ~strobe[beat][byte])
        if not take(f"strobe{beat}_{byte}", positive, f"write_strobe[{beat}][{byte}]", False):
            take(f"strobe{beat}_{byte}_n", negative, f"write_strobe[{beat}][{byte}], or its complement")
    for half in range(2):
        any_strobe = 0
        for byte in range(8 * half, 8 * half + 8):
            any_strobe |= strobe[beat][byte]
        positive = sorted(net for net, found in simulated.items() if found == any_strobe)
        negative = sorted(net for net, found in simulated.items() if found == mask & ~any_strobe)
        if not take(f"any{beat}_{half}", positive, f"|write_strobe[{beat}][{8 * half + 7}:{8 * half}]", False):
            take(f"any{beat}_{half}_n", negative, f"|write_strobe[{beat}][{8 * half + 7}:{8 * half}], or its complement",
                 False)
        all_strobes = mask
        for byte in range(8 * half, 8 * half + 8):
            all_strobes &= strobe[beat][byte]
        positive = sorted(net for net, found in simulated.items() if found == all_strobes)
        negative = sorted(net for net, found in simulated.items() if found == mask & ~all_strobes)
        if not take(f"all{beat}_{half}", positive, f"&write_strobe[{beat}][{8 * half + 7}:{8 * half}]", False):
            take(f"all{beat}_{half}_n", negative, f"&write_strobe[{beat}][{8 * half + 7}:{8 * half}], or its complement", False)
        if f"any{beat}_{half}" in roles or f"any{beat}_{half}_n" in roles:
            continue
        # synthesis may have split the OR into parts, as complements: two of them that cover the half make it
        # with one NAND2
        parts = {}
        for net, found in simulated.items():
            complement = mask & ~found
            subset = [byte for byte in range(8 * half, 8 * half + 8)
                      if complement & strobe[beat][byte] == strobe[beat][byte]]
            covered = 0
            for byte in subset:
                covered |= strobe[beat][byte]
            if len(subset) > 1 and covered == complement:
                parts.setdefault(frozenset(subset), net)
        bytes_of_half = frozenset(range(8 * half, 8 * half + 8))
        pair = sorted((sorted(first), sorted(second)) for first in parts for second in parts
                      if first | second == bytes_of_half and min(first) < min(second))
        if pair:
            first, second = [parts[frozenset(subset)] for subset in pair[0]]
            roles[f"any{beat}_{half}_parts"] = f"{first} {second}"
            notes.append(f"any{beat}_{half}_parts = {first} {second}: ~|write_strobe[{beat}] over bytes "
                         f"{pair[0][0]} and {pair[0][1]}")
        else:
            missing.append(f"|write_strobe[{beat}][{8 * half + 7}:{8 * half}], its complement or two complement parts")


# check bits 0, 1, 8 and 9: the root of each bit's parity tree, which reaches the bit's pin of all four check
# macros through buffers and inverters only, and nothing else
def through_buffers(net):
    while net in drivers and re.match(r"sg13g2_(buf|inv|dlygate)", instances[drivers[net][0]][0]):
        net = instances[drivers[net][0]][1]["A"]
    return net


def tree_ends(net):
    ends = []
    for name, pin in loads.get(net, []):
        master, connections = instances[name]
        if re.match(r"sg13g2_(buf|inv|dlygate)", master):
            ends += tree_ends(connections["Y" if "Y" in connections else "X"])
        else:
            ends.append((name, pin))
    return ends


for bit in (0, 1, 8, 9):
    pins = [(f"u_data_way{way}/u_check/u_macro", f"A_DIN[{bit}]") for way in range(4)]
    found = {through_buffers(instances[name][1][pin]) for name, pin in pins}
    if len(found) != 1:
        fail(f"check bit {bit}: the four macros' pins trace back to {sorted(found)}")
    root = found.pop()
    master = instances[drivers[root][0]][0]
    if not re.match(r"sg13g2_x(n)?or2", master):
        fail(f"check bit {bit}: {root} is driven by {master}, not an XOR of the parity tree")
    if sorted(tree_ends(root)) != sorted(pins):
        fail(f"check bit {bit}: {root} reaches {sorted(tree_ends(root))}, not only the check macros")
    roles[f"check{bit}"] = root
    notes.append(f"check{bit} = {root}: root of check bit {bit}'s parity tree ({master}), "
                 f"{len(loads[root])} load(s), all buffers to the four macros")

if missing:
    fail("not found: " + "; ".join(missing))
for note in notes:
    print(f"find_nets: {note}")
with open(args.out, "w") as out:
    for role in sorted(roles):
        out.write(f"set eco_net({role}) {{{roles[role]}}}\n")
