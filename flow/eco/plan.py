#!/usr/bin/env python3
"""Edit list of release 1.3.1's change: STATUS.DROPPED from spare cells of release 1.3's routed top.

Nets and pins are found from the netlist's register names and from the function of the gates between
them, and spares by their cluster names and their distance to the taps. The output is the final edit
list (cell, pin, old net, new net) and the role of every net that the change touches.
"""
import argparse
import collections
import random
import re
import sys

MASK = (1 << 64) - 1
CELL_PREFIX = "sky130_fd_sc_hd__"

# Buffers and inverters that repair and the tree put on a net keep its function, so taps may follow them
REPEATERS = ("buf_", "clkbuf_", "bufbuf_", "inv_", "clkinv_", "dlygate", "dlymetal")

# A spare gate drives a new net of more than this span through its cluster's buffer
BUFFER_SPAN_UM = 300.0


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = collections.defaultdict(dict)
        self.net_pins = collections.defaultdict(list)
        self.net_layers = {}
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "I":
                    name, master = fields[1], fields[2]
                    x0, y0, x1, y1 = (int(value) for value in fields[3:7])
                    self.cells[name] = (master.replace(CELL_PREFIX, ""), (x0 + x1) / 2000.0, (y0 + y1) / 2000.0)
                elif fields[0] == "P":
                    cell, pin, direction, kind, net = fields[1:6]
                    self.pins[cell][pin] = (direction, kind, net)
                    self.net_pins[net].append((cell, pin, direction))
                elif fields[0] == "N":
                    self.net_layers[fields[1]] = fields[5].split()
                else:
                    sys.exit(f"plan: unread line in {path}: {line[:80]}")

    def master(self, cell):
        return self.cells[cell][0]

    def place(self, cell):
        return self.cells[cell][1:]

    def driver(self, net):
        for cell, pin, direction in self.net_pins.get(net, []):
            if direction == "OUTPUT":
                return cell, pin
        return None

    def loads(self, net):
        return [(cell, pin) for cell, pin, direction in self.net_pins.get(net, []) if direction == "INPUT"]

    def net(self, cell, pin):
        return self.pins[cell][pin][2]

    def cell_named(self, pattern):
        found = [name for name in self.cells if re.fullmatch(pattern, name)]
        if len(found) != 1:
            sys.exit(f"plan: {len(found)} cells match {pattern}")
        return found[0]


class Functions:
    """Gate functions from the kit's Liberty, evaluated on 64 random vectors at a time."""

    def __init__(self, liberty):
        self.table = {}
        sequential = set()
        cell = None
        with open(liberty) as stream:
            for line in stream:
                found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    cell = found.group(1).replace(CELL_PREFIX, "")
                    continue
                if re.match(r'\s*(ff|ff_bank|latch|latch_bank|statetable|clock_gating_integrated_cell)\b', line):
                    sequential.add(cell)
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell:
                    expression = found.group(1).replace("!", "~")
                    self.table[(cell, pin)] = compile(expression, cell, "eval")
        # Registers, latches and clock gates are where the evaluation stops
        self.table = {key: code for key, code in self.table.items() if key[0] not in sequential}

    def combinational(self, master, pin):
        return (master, pin) in self.table

    def evaluate(self, netlist, nets, leaves):
        values = dict(leaves)
        for start in nets:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                source = netlist.driver(net)
                if source is None or not self.combinational(netlist.master(source[0]), source[1]):
                    values[net] = random.getrandbits(64)
                    stack.pop()
                    continue
                cell, pin = source
                inputs = {name: entry[2] for name, entry in netlist.pins[cell].items()
                          if entry[0] == "INPUT" and entry[1] == "SIGNAL"}
                missing = [input_net for input_net in inputs.values() if input_net not in values]
                if missing:
                    stack.extend(missing)
                    continue
                known = {name: values[input_net] for name, input_net in inputs.items()}
                values[net] = eval(self.table[(netlist.master(cell), pin)], {}, known) & MASK
                stack.pop()
        return {net: values[net] for net in nets}


def register_output(netlist, pattern):
    cell = netlist.cell_named(pattern)
    return netlist.net(cell, "Q")


def repeater_chain(netlist, net):
    """Nets that carry the same value as net or its complement through single repeaters, with polarity."""
    chain = [(net, 0)]
    frontier = [(net, 0)]
    while frontier:
        current, inverted = frontier.pop()
        for cell, pin in netlist.loads(current):
            master = netlist.master(cell)
            if master.startswith(REPEATERS) and pin == "A":
                output = [name for name, entry in netlist.pins[cell].items() if entry[0] == "OUTPUT"]
                flip = 1 if "inv" in master else 0
                step = (netlist.net(cell, output[0]), inverted ^ flip)
                chain.append(step)
                frontier.append(step)
    return chain


def matching_nets(netlist, functions, candidates, leaves, target, rounds):
    """Candidates equal to target(leaf values) over every round, as (net, inverted)."""
    survivors = None
    for _ in range(rounds):
        leaf_values = {net: draw() for net, draw in leaves.items()}
        values = functions.evaluate(netlist, candidates, leaf_values)
        goal = target(leaf_values)
        found = {(net, 0) for net in candidates if values[net] == goal}
        found |= {(net, 1) for net in candidates if values[net] == (~goal & MASK)}
        survivors = found if survivors is None else survivors & found
    return survivors


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def clock_domain(netlist, cell):
    net = netlist.net(cell, "CLK")
    for _ in range(80):
        source = netlist.driver(net)
        if source is None:
            return None
        name = source[0]
        if "u_hclk_mux" in name:
            return "hclk"
        if "u_clk_mux" in name:
            return "clk"
        inputs = [entry[2] for pin, entry in netlist.pins[name].items()
                  if entry[0] == "INPUT" and pin in ("A", "CLK")]
        if not inputs:
            return None
        net = inputs[0]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="netlist dump of the start database")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--edits", required=True, help="edit list to write")
    parser.add_argument("--nets", required=True, help="roles of the touched nets to write")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)

    netlist = Netlist(args.dump)
    functions = Functions(args.liberty)

    # Bridge registers that the decode reads
    address = [register_output(netlist, rf"u_reg_bridge\.reg_addr\\\[{bit}\\\]\$.*") for bit in range(10)]
    wdata1 = register_output(netlist, r"u_reg_bridge\.reg_wdata\\\[1\\\]\$.*")
    access = register_output(netlist, r"u_reg_bridge\.reg_access\$.*")
    write = register_output(netlist, r"u_reg_bridge\.reg_write\$.*")
    status_offset = 1
    clear_offset = 0

    # Register bank's combinational nets: everything that the decode and the read data registers see
    read_flop = netlist.cell_named(r"u_reg_bridge\.read_data\\\[12\\\]\$.*")
    region = [netlist.place(read_flop)]
    for bit in range(10):
        region.append(netlist.place(netlist.driver(address[bit])[0]))
    span = 600.0
    candidates = []
    for net in netlist.net_pins:
        source = netlist.driver(net)
        if source is None or not functions.combinational(netlist.master(source[0]), source[1]):
            continue
        if min(distance(netlist.place(source[0]), point) for point in region) < span:
            candidates.append(net)

    # STATUS select: address equal to the STATUS word, drawn so that half the vectors hit it
    def address_draw(bit, offset):
        def draw():
            hit = random.getrandbits(64)
            other = random.getrandbits(64)
            return (hit if (offset >> bit) & 1 else 0) | (other & ~hit & MASK)
        return draw

    leaves = {net: address_draw(bit, status_offset) for bit, net in enumerate(address)}

    def address_equals(values, offset):
        result = MASK
        for bit, net in enumerate(address):
            result &= values[net] if (offset >> bit) & 1 else ~values[net]
        return result & MASK

    select = matching_nets(netlist, functions, candidates, leaves, lambda values: address_equals(values, status_offset), 48)

    # Clear pulse: a CTRL write with bit 1 set
    leaves = {net: address_draw(bit, clear_offset) for bit, net in enumerate(address)}
    for net in (wdata1, access, write):
        leaves[net] = lambda: random.getrandbits(64) | random.getrandbits(64)
    clear = matching_nets(netlist, functions, candidates, leaves,
                          lambda values: values[access] & values[write] & values[wdata1] & address_equals(values, clear_offset), 48)
    if not select or not clear:
        sys.exit(f"plan: {len(select)} STATUS select and {len(clear)} clear nets found")

    # Read data register bit 12: the data input of its load mux is the pin whose net depends on the address
    read_d = netlist.net(read_flop, "D")
    read_q = netlist.net(read_flop, "Q")
    mux = netlist.driver(read_d)[0]
    mux_inputs = {pin: entry[2] for pin, entry in netlist.pins[mux].items() if entry[0] == "INPUT" and entry[1] == "SIGNAL"}
    access_copies = {net for net, _ in repeater_chain(netlist, access)}
    data_pins = [pin for pin, net in mux_inputs.items() if net != read_q and net not in access_copies]
    if len(data_pins) != 1:
        sys.exit(f"plan: read data mux {mux} has data pins {data_pins}")
    data_pin = data_pins[0]
    data_net = mux_inputs[data_pin]

    # Registered drop pulses, at the end of their repeater chains, in true polarity
    drops = []
    for lane in range(4):
        pulse = register_output(netlist, rf"u_regs\.drop\\\[{lane}\\\]\$.*")
        chain = [net for net, inverted in repeater_chain(netlist, pulse) if not inverted]
        drops.append(chain[-1])

    # Spare clusters on the clk tree: tie, gates and the reset flop
    clusters = collections.defaultdict(dict)
    for cell in netlist.cells:
        found = re.fullmatch(r"(spare\d+)_(\w+)", cell)
        if found:
            clusters[found.group(1)][found.group(2)] = cell
    usable = {}
    for name, members in clusters.items():
        flop = members.get("flop_reset")
        if flop and clock_domain(netlist, flop) == "clk":
            usable[name] = netlist.place(members["tie"])

    def nearest_cluster(point, taken=()):
        choices = sorted((distance(place, point), name) for name, place in usable.items() if name not in taken)
        return choices[0][1]

    def nearest_net(options, point):
        return min(options, key=lambda option: distance(netlist.place(netlist.driver(option[0])[0]), point))

    # Clusters: the drop OR beside the drop taps, the register beside the decode, the read OR beside the
    # read data register
    drop_points = [netlist.place(netlist.driver(net)[0]) for net in drops]
    drop_centre = (sum(p[0] for p in drop_points) / 4, sum(p[1] for p in drop_points) / 4)
    select_any = [netlist.place(netlist.driver(net)[0]) for net, _ in select]
    decode_centre = (sum(p[0] for p in select_any) / len(select_any), sum(p[1] for p in select_any) / len(select_any))
    or_cluster = nearest_cluster(drop_centre)
    flag_cluster = nearest_cluster(decode_centre, (or_cluster,))
    read_cluster = nearest_cluster(netlist.place(mux), (or_cluster, flag_cluster))
    flag_place = usable[flag_cluster]

    # The select in true polarity and the clear in inverted polarity, nearest the register
    select_net = nearest_net([item for item in select if item[1] == 0], flag_place)[0]
    clear_options = [item for item in clear if item[1] == 1]
    if not clear_options:
        sys.exit("plan: no inverted clear net")
    not_clear_net = nearest_net(clear_options, flag_place)[0]

    edits = []
    roles = collections.OrderedDict()

    def spare(cluster, member):
        cell = clusters[cluster][member]
        if cell in used:
            sys.exit(f"plan: {cell} taken twice")
        used.add(cell)
        return cell

    def connect(cell, pin, net, role):
        old = netlist.pins[cell].get(pin, (None, None, "-"))[2]
        edits.append((cell, pin, old, net))
        roles.setdefault(net, role)
        if old != "-" and old not in roles:
            roles[old] = "rerouted"

    used = set()
    flop = spare(flag_cluster, "flop_reset")
    flag_net = netlist.net(flop, "Q")
    roles[flag_net] = "rerouted"

    # Any of the four drop pulses
    # Each tap is taken at its repeater's output, where the old wiring starts. One repeater stands beyond the
    # stacks, and its branch on met1 to met3 must go round them, some 1.5 mm. Unbuffered, that branch overloads
    # the repeater and breaks the slew limit at the gate. It is split by the buffer of the cluster nearest the
    # repeater, and from there enters through the drop cluster's AOI21 with all three inputs on it, an inverter
    # with six times an OR2 input's gate area, so that the long second stretch stays within the antenna rule.
    near = [net for net in drops if distance(netlist.place(netlist.driver(net)[0]), usable[or_cluster]) <= BUFFER_SPAN_UM]
    far = [net for net in drops if net not in near]
    if len(near) != 3 or len(far) != 1:
        sys.exit(f"plan: {len(near)} drop taps near {or_cluster} and {len(far)} far; the gate list serves 3 and 1")
    pair_gate = spare(or_cluster, "nor2_1")
    third_inverter = spare(or_cluster, "inv_1")
    far_inverter = spare(or_cluster, "aoi21_0")
    high_gate = spare(or_cluster, "and2_0")
    any_gate = spare(or_cluster, "nand2_0")
    connect(pair_gate, "A", near[1], "tapped")
    connect(pair_gate, "B", near[0], "tapped")
    connect(pair_gate, "Y", "eco_drops_pair_n", "new")
    connect(third_inverter, "A", near[2], "tapped")
    connect(third_inverter, "Y", "eco_drops_third_n", "new")
    far_place = netlist.place(netlist.driver(far[0])[0])
    split_cluster = nearest_cluster(far_place, (or_cluster, flag_cluster))
    far_buffer = spare(split_cluster, "buf_0")
    connect(far_buffer, "A", far[0], "tapped")
    connect(far_buffer, "X", "eco_drop_far_buffered", "new")
    for pin in ("A1", "A2", "B1"):
        connect(far_inverter, pin, "eco_drop_far_buffered", "new")
    connect(far_inverter, "Y", "eco_drops_far_n", "new")
    connect(high_gate, "A", "eco_drops_third_n", "new")
    connect(high_gate, "B", "eco_drops_far_n", "new")
    connect(high_gate, "X", "eco_drops_other_n", "new")
    connect(any_gate, "A", "eco_drops_pair_n", "new")
    connect(any_gate, "B", "eco_drops_other_n", "new")
    any_net = "eco_drop_any"
    connect(any_gate, "Y", any_net, "new")
    if distance(usable[or_cluster], flag_place) > BUFFER_SPAN_UM:
        any_buffer = spare(or_cluster, "buf_0")
        connect(any_buffer, "A", any_net, "new")
        any_net = "eco_drop_any_buffered"
        connect(any_buffer, "X", any_net, "new")

    # Next state: (flag or any drop) and not clear, as the complement of an OAI and an inverter
    next_gate = spare(flag_cluster, "oai21_0")
    next_inverter = spare(flag_cluster, "inv_0")
    connect(next_gate, "A1", flag_net, "rerouted")
    connect(next_gate, "A2", any_net, "new")
    connect(next_gate, "B1", not_clear_net, "tapped")
    connect(next_gate, "Y", "eco_dropped_next_n", "new")
    connect(next_inverter, "A", "eco_dropped_next_n", "new")
    connect(next_inverter, "Y", "eco_dropped_next", "new")
    connect(flop, "D", "eco_dropped_next", "new")

    # Read term, ORed into the data input of bit 12's load mux
    term_gate = spare(flag_cluster, "and2_0")
    connect(term_gate, "A", flag_net, "rerouted")
    connect(term_gate, "B", select_net, "tapped")
    term_net = "eco_dropped_read"
    connect(term_gate, "X", term_net, "new")
    if distance(flag_place, usable[read_cluster]) > BUFFER_SPAN_UM:
        term_buffer = spare(flag_cluster, "buf_0")
        connect(term_buffer, "A", term_net, "new")
        term_net = "eco_dropped_read_buffered"
        connect(term_buffer, "X", term_net, "new")
    read_or = spare(read_cluster, "or2_0")
    connect(read_or, "A", data_net, "rerouted")
    connect(read_or, "B", term_net, "new")
    connect(read_or, "X", "eco_read_data_12", "new")
    connect(mux, data_pin, "eco_read_data_12", "new")

    # Tie nets of the clusters that gave a gate input or the flop's D
    for cell, pin, old, new in edits:
        if old.endswith("_tie_lo"):
            roles[old] = "rerouted"

    # A rerouted net loses its wiring, so none may reach above met3; a tapped net keeps it
    upper = ("via3", "met4", "via4", "met5", "M3M4", "M4M5")
    for net, role in roles.items():
        if role == "rerouted" and any(layer.endswith(upper) for layer in netlist.net_layers.get(net, [])):
            sys.exit(f"plan: net {net} would be rerouted but has wiring above met3")
    for net, role in roles.items():
        if role == "tapped":
            layers = netlist.net_layers.get(net, [])
            print(f"plan: tapped net {net} keeps its wiring on {' '.join(sorted(set(layers)))}")

    with open(args.edits, "w") as stream:
        stream.write("cell\tpin\told_net\tnew_net\n")
        for row in edits:
            stream.write("\t".join(row) + "\n")
    # A tapped net's branch starts at the net's driver pin, where the old wiring lands. An input pin would be
    # nearer, but the held via beside it leaves a small input pin no second way in (DRT-0073).
    anchors = {}
    for net, role in roles.items():
        if role != "tapped":
            continue
        new_cells = [cell for cell, pin, old, new in edits if new == net]
        centre = (sum(netlist.place(cell)[0] for cell in new_cells) / len(new_cells),
                  sum(netlist.place(cell)[1] for cell in new_cells) / len(new_cells))
        options = [(distance(netlist.place(cell), centre), cell, pin) for cell, pin, direction in netlist.net_pins[net]
                   if direction == "OUTPUT"]
        _, cell, pin = min(options)
        anchors[net] = f"{cell}/{pin}"
        print(f"plan: branch of {net} from {cell}/{pin}, {min(options)[0]:.0f} um from its new pins")

    with open(args.nets, "w") as stream:
        stream.write("net\trole\tanchor\n")
        for net, role in roles.items():
            stream.write(f"{net}\t{role}\t{anchors.get(net, '-')}\n")
    print(f"plan: register {flop}, drop OR in {or_cluster}, read OR in {read_cluster}, far drop buffered in {split_cluster}")
    print(f"plan: STATUS select {select_net}, inverted clear {not_clear_net}, read data pin {mux}/{data_pin} on {data_net}")
    print(f"plan: drop taps {' '.join(drops)}")
    print(f"plan: {len(edits)} edits, {len(roles)} nets touched, {len(used)} spares used")


if __name__ == "__main__":
    main()
