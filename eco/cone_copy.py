#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cone_copy.py  Whole changed cones into the base database
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
FLOP = re.compile(r"__(s?e?df[a-z]*|s?edf[a-z]*)_\d+$")
MACRO = re.compile(r"sky130_sram_")
SCAN_TWIN = {"dfxtp": "sdfxtp", "dfrtp": "sdfrtp", "dfstp": "sdfstp", "edfxtp": "sedfxtp"}
SINK_PINS = {"D", "DE"}


class EcoError(Exception):
    pass


# ======================================================================
# Netlists
# ======================================================================

def db_name(name):
    """Verilog identifier to the database's name."""
    if name.startswith("\\"):
        name = name[1:].rstrip()
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


def is_output(master, pin):
    if MACRO.search(master):
        return pin.startswith("dout")
    return pin in OUTPUT_PINS


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    header_end = text.index(");")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    body = text[header_end + 2:]
    if re.search(r"^\s*assign\b", body, re.M):
        raise EcoError(f"{path}: assign statements are not read")
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|[\w.$]+)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = net
        cells[db_name(name)] = (master, pins)
    if not cells:
        raise EcoError(f"{path}: no cells read")
    return ports, cells


def net_key(net):
    """Verilog net reference to the database's net name."""
    net = net.strip()
    if net.startswith("\\"):
        return db_name(net)
    return net


def connectivity(cells):
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            key = net_key(net)
            if is_output(master, pin):
                drivers[key] = (name, pin)
            else:
                loads[key].append((name, pin))
    return drivers, loads


def read_locations(def_path):
    locations = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    locations[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    if not locations:
        raise EcoError(f"{def_path}: no COMPONENTS read")
    return locations


# ======================================================================
# Cones
# ======================================================================

def cone(net, cells, drivers, seen_cells, leaves):
    stack = [net]
    while stack:
        key = stack.pop()
        driver = drivers.get(key)
        if driver is None:
            leaves.add(("port", key))
            continue
        name, pin = driver
        master = cells[name][0]
        if FLOP.search(master) or MACRO.search(master):
            leaves.add(("cell", name, pin, key))
            continue
        if name in seen_cells:
            continue
        seen_cells.add(name)
        for input_pin, input_net in cells[name][1].items():
            if not is_output(master, input_pin):
                stack.append(net_key(input_net))


def main():
    parser = argparse.ArgumentParser(description="Edits that copy the changed registers' whole cones")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--base", required=True, help="netlist of the base database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the base database")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    new_ports, new_cells = read_verilog(options.netlist)
    base_ports, base_cells = read_verilog(options.base)
    locations = read_locations(options.def_file)
    new_drivers, new_loads = connectivity(new_cells)
    base_drivers, base_loads = connectivity(base_cells)

    # Registers that only the changed RTL has
    new_flops = sorted(name for name, (master, _) in new_cells.items()
                       if FLOP.search(master) and name not in base_cells)
    for name, (master, _) in new_cells.items():
        if (FLOP.search(master) or MACRO.search(master)) and name not in base_cells and name not in new_flops:
            raise EcoError(f"{name} is in the new netlist only")

    # Sinks: data pins of registers, clock gate enables, macro inputs and
    # output ports. A sink changes when its cone reaches a new register.
    sinks = []
    for name, (master, pins) in new_cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                continue
            new_flop_pin = name in new_flops and pin != "CLK"
            if (FLOP.search(master) and pin in SINK_PINS) or new_flop_pin \
                    or ("dlclkp" in master and pin == "GATE") \
                    or (MACRO.search(master) and not pin.startswith("clk")):
                sinks.append((name, pin, net_key(net)))
    for port, direction in new_ports.items():
        if direction == "output":
            sinks.append(("port", port, port))

    copied = set()
    changed = []
    for name, pin, net in sinks:
        seen, leaves = set(), set()
        cone(net, new_cells, new_drivers, seen, leaves)
        reaches_new = any(leaf[0] == "cell" and leaf[1] in new_flops for leaf in leaves)
        if reaches_new or name in new_flops:
            changed.append((name, pin, net))
            copied |= seen

    # Nets of the copied cones: internal ones are made anew, leaves take the
    # base database's nets.
    def base_net_of(leaf_net):
        driver = new_drivers.get(leaf_net)
        if driver is None:
            if leaf_net not in base_ports:
                raise EcoError(f"net {leaf_net} has no driver and is no port")
            # An input port drives its buffer alone, so new loads take the
            # buffer's output.
            port_loads = base_loads.get(leaf_net, [])
            if len(port_loads) == 1 and "__buf_" in base_cells[port_loads[0][0]][0]:
                buffer = base_cells[port_loads[0][0]][1]
                return net_key(buffer["X"])
            return leaf_net
        name, pin = driver
        if name in new_flops:
            return f"eco_q_{new_flops.index(name)}"
        if name == "port":
            return pin
        if name in copied:
            return f"eco_net_{leaf_net}"
        if name not in base_cells:
            raise EcoError(f"leaf {name} is not in the base database")
        base_net = base_cells[name][1].get(pin)
        if base_net is None:
            raise EcoError(f"{name}/{pin} is not connected in the base database")
        return net_key(base_net)

    edits = []
    made_nets = set()

    def make_net(net):
        if net not in made_nets:
            made_nets.add(net)
            edits.append(f"net {{{net}}}")

    def place(connected):
        points = [locations[name] for name in connected if name in locations]
        if not points:
            return 0, 0
        return sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points)

    # Places: each new cell goes to the mean place of its neighbours, the
    # base cells fixed and the new ones moving, until the places settle.
    movable = set(copied) | set(new_flops)
    neighbours = defaultdict(set)
    for name in movable:
        for pin, net in new_cells[name][1].items():
            key = net_key(net)
            linked = [load for load, _ in new_loads.get(key, [])]
            if key in new_drivers:
                linked.append(new_drivers[key][0])
            neighbours[name].update(other for other in linked
                                    if other != name and (other in movable or other in locations))
    places = {}
    for name in movable:
        fixed = [locations[other] for other in neighbours[name] if other in locations]
        if fixed:
            places[name] = (sum(x for x, _ in fixed) / len(fixed), sum(y for _, y in fixed) / len(fixed))
    for _ in range(50):
        for name in sorted(movable):
            points = [locations[other] if other in locations else places[other]
                      for other in neighbours[name] if other in locations or other in places]
            if points:
                places[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    missing = sorted(name for name in movable if name not in places)
    if missing:
        raise EcoError(f"{len(missing)} new cells reach no placed cell, such as {missing[0]}")

    # New flops
    for index, name in enumerate(new_flops):
        master, pins = new_cells[name]
        family = re.search(r"__(\w+)_(\d+)$", master)
        twin = SCAN_TWIN.get(family.group(1))
        if twin is None:
            raise EcoError(f"{name}: no scan twin of {master}")
        module = name.split(".")[0]
        x, y = (int(value) for value in places[name])
        edits.append(f"flop {{{name}}} sky130_fd_sc_hd__{twin}_{family.group(2)} {x} {y} port {{sym_clk}} {{{module}}}")
        make_net(f"eco_q_{index}")
        edits.append(f"connect {{{name}}} {{Q}} {{eco_q_{index}}}")
        if "Q_N" in pins:
            raise EcoError(f"{name}: Q_N is not read")

    # Copied cells
    number = 0
    for name in sorted(copied):
        master, pins = new_cells[name]
        number += 1
        cell_name = f"eco_{number}"
        x, y = (int(value) for value in places[name])
        edits.append(f"cell {{{cell_name}}} {master} {x} {y}")
        for pin, net in pins.items():
            key = net_key(net)
            if is_output(master, pin):
                target = f"eco_net_{key}"
                make_net(target)
            else:
                target = base_net_of(key)
                if target.startswith("eco_net_"):
                    make_net(target)
            edits.append(f"connect {{{cell_name}}} {{{pin}}} {{{target}}}")

    # A macro pin keeps its held driver beside it: the driver's input takes
    # the new cone instead of the pin.
    def held_driver(name, pin):
        if name == "port" or name in new_flops:
            return name, pin
        old = base_cells[name][1].get(pin)
        driver = base_drivers.get(net_key(old)) if old else None
        if driver and driver[0].startswith("sram_driver") and len(base_loads[net_key(old)]) == 1:
            return driver[0], "A"
        return name, pin

    changed = [(*held_driver(name, pin), net) for name, pin, net in changed]

    # Changed sinks take the new cones
    for name, pin, net in changed:
        target = base_net_of(net)
        if target.startswith("eco_net_"):
            make_net(target)
        if name == "port":
            edits.append(f"port {{{pin}}} {{{target}}}")
        else:
            edits.append(f"connect {{{name}}} {{{pin}}} {{{target}}}")

    # Base cells that then drive nothing
    load_count = defaultdict(int)
    for net, pins in base_loads.items():
        for load, pin in pins:
            if "diode" not in base_cells[load][0]:
                load_count[net] += 1
    for port, direction in base_ports.items():
        if direction == "output":
            load_count[port] += 1
    for name, pin, net in changed:
        if name == "port" or name in new_flops:
            continue
        old = base_cells[name][1].get(pin)
        if old is None:
            raise EcoError(f"{name}/{pin} is not in the base database")
        load_count[net_key(old)] -= 1

    removed = []
    dead_nets = []
    work = True
    while work:
        work = False
        for name, (master, pins) in base_cells.items():
            if name in removed or FLOP.search(master) or MACRO.search(master) or "dlclkp" in master \
                    or "diode" in master:
                continue
            outputs = [net_key(net) for pin, net in pins.items() if is_output(master, pin)]
            if outputs and all(load_count[net] <= 0 for net in outputs):
                removed.append(name)
                dead_nets += outputs
                for pin, net in pins.items():
                    if not is_output(master, pin):
                        load_count[net_key(net)] -= 1
                work = True
    for name, (master, pins) in base_cells.items():
        if "diode" in master and any(net_key(net) in dead_nets for net in pins.values()):
            removed.append(name)
    for name in removed:
        edits.append(f"remove {{{name}}}")
    for net in dead_nets:
        edits.append(f"remove_net {{{net}}}")

    with open(options.edits, "w") as handle:
        handle.write("\n".join(edits) + "\n")
    with open(options.report, "w") as handle:
        handle.write(f"new flops            {len(new_flops):6d}\n")
        handle.write(f"changed sinks        {len(changed):6d}\n")
        handle.write(f"cells copied         {len(copied):6d}\n")
        handle.write(f"cells removed        {len(removed):6d}\n\nchanged sinks\n")
        for name, pin, _ in changed:
            handle.write(f"  {name}/{pin}\n")
    print(f"{len(new_flops)} new flops, {len(changed)} changed sinks, {len(copied)} cells copied, "
          f"{len(removed)} removed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except EcoError as error:
        print(f"error: {error}")
        sys.exit(1)
