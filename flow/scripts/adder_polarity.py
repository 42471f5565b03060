#!/usr/bin/env python3
"""Chooses the polarity of each full adder that Yosys's extract_fa found, for minke's synthesis.

The kit's full adder inverts both outputs. Mapped as it stands, an adder feeds the next one of a carry-save tree
through an inverter. The adder is self-dual, so it can equally take inverted inputs and give true outputs. An
adder of polarity 0 takes its inputs as they are and is followed by inverters, one of polarity 1 is preceded by
them; an inverter pair between two adders cancels. This script reads the design as Yosys's write_json gives it
after extract_fa and opt_clean, and picks for each $fa the polarity that leaves the fewest inverters between
adders, counting an inverter at the edge of a tree, where ABC can often take it into the logic around it, as a
quarter. It prints 'module<TAB>cell' for each adder of polarity 1, and a summary on stderr.

Usage: adder_polarity.py DESIGN.json > FLIPPED.tsv
"""
import collections
import json
import sys

EDGE_COST = 0.25


def module_graph(module):
    cells = module["cells"]
    driver = {}
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            direction = directions.get(port)
            if direction is None:
                raise SystemExit(f"adder_polarity: no direction of port {port} of {name} ({cell['type']})")
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    driver[bit] = (name, port)
                else:
                    loads[bit].append((name, port))
    ports = set()
    for port in module.get("ports", {}).values():
        ports.update(bit for bit in port["bits"] if not isinstance(bit, str))
    return cells, driver, loads, ports


def through_inverters_back(cells, driver, bit):
    """Follows a bit back through $_NOT_ cells: the first other driver and the number of inverters."""
    count = 0
    seen = set()
    while bit in driver and bit not in seen:
        seen.add(bit)
        name, port = driver[bit]
        if cells[name]["type"] != "$_NOT_":
            return name, port, count
        bit = cells[name]["connections"]["A"][0]
        if isinstance(bit, str):
            return None, None, count
        count += 1
    return None, None, count


def choose(module_name, module):
    cells, driver, loads, ports = module_graph(module)
    adders = [name for name, cell in cells.items() if cell["type"] == "$fa"]
    for name in adders:
        width = int(cells[name]["parameters"]["WIDTH"], 2)
        if width != 1:
            raise SystemExit(f"adder_polarity: {module_name}/{name} has WIDTH {width}; one bit was expected")
    index = {name: number for number, name in enumerate(adders)}
    edges = []                      # (from adder, to adder, inverters between)
    edge_in = [0] * len(adders)     # inputs not driven by an adder
    edge_out = [0] * len(adders)    # outputs read by something other than an adder's input chain
    successors = collections.defaultdict(list)
    predecessors = collections.defaultdict(list)
    for name in adders:
        target = index[name]
        for port in ("A", "B", "C"):
            bit = cells[name]["connections"][port][0]
            if isinstance(bit, str):
                continue
            source, source_port, count = through_inverters_back(cells, driver, bit)
            if source is not None and cells[source]["type"] == "$fa" and source_port in ("X", "Y"):
                edge = (index[source], target, count)
                edges.append(edge)
                successors[index[source]].append(edge)
                predecessors[target].append(edge)
            else:
                edge_in[target] += 1
    for name in adders:
        for port in ("X", "Y"):
            pending = list(cells[name]["connections"][port])
            outside = False
            seen = set()
            while pending and not outside:
                bit = pending.pop()
                if isinstance(bit, str) or bit in seen:
                    continue
                seen.add(bit)
                if bit in ports:
                    outside = True
                for load, load_port in loads.get(bit, []):
                    kind = cells[load]["type"]
                    if kind == "$_NOT_":
                        pending.extend(cells[load]["connections"]["Y"])
                    elif kind != "$fa":
                        outside = True
            edge_out[index[name]] += outside

    def node_cost(node, polarity, state):
        cost = 0.0
        for source, _, count in predecessors[node]:
            cost += ((1 - state[source]) + count + polarity) % 2
        for _, target, count in successors[node]:
            cost += ((1 - polarity) + count + state[target]) % 2
        cost += EDGE_COST * (edge_in[node] * polarity + edge_out[node] * (1 - polarity))
        return cost

    # first choice in topological order, then single flips while any lowers the cost
    state = [0] * len(adders)
    indegree = [len(predecessors[node]) for node in range(len(adders))]
    ready = [node for node in range(len(adders)) if indegree[node] == 0]
    order = []
    while ready:
        node = ready.pop()
        order.append(node)
        for _, target, _ in successors[node]:
            indegree[target] -= 1
            if indegree[target] == 0:
                ready.append(target)
    if len(order) != len(adders):
        raise SystemExit(f"adder_polarity: adders of {module_name} form a loop")
    assigned = [False] * len(adders)
    for node in order:
        costs = []
        for polarity in (0, 1):
            cost = EDGE_COST * (edge_in[node] * polarity + edge_out[node] * (1 - polarity))
            for source, _, count in predecessors[node]:
                cost += ((1 - state[source]) + count + polarity) % 2
            costs.append(cost)
        state[node] = 0 if costs[0] <= costs[1] else 1
        assigned[node] = True
    for _ in range(50):
        changed = 0
        for node in order:
            now = node_cost(node, state[node], state)
            other = node_cost(node, 1 - state[node], state)
            if other < now:
                state[node] = 1 - state[node]
                changed += 1
        if not changed:
            break

    def between(state):
        return sum(((1 - state[source]) + count + state[target]) % 2 for source, target, count in edges)

    plain = [0] * len(adders)
    summary = (f"{module_name}: {len(adders)} adders, {len(edges)} adder-to-adder inputs; inverters between adders "
               f"{between(plain)} all at polarity 0, {between(state)} chosen; {sum(state)} at polarity 1")
    return [adders[node] for node in range(len(adders)) if state[node]], summary


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    design = json.load(open(sys.argv[1]))
    total = 0
    for module_name, module in design["modules"].items():
        if module.get("attributes", {}).get("blackbox"):
            continue
        if not any(cell["type"] == "$fa" for cell in module.get("cells", {}).values()):
            continue
        flipped, summary = choose(module_name, module)
        print(summary, file=sys.stderr)
        total += len(flipped)
        for name in flipped:
            print(f"{module_name}\t{name}")
    print(f"adder_polarity: {total} adders at polarity 1", file=sys.stderr)


if __name__ == "__main__":
    main()
