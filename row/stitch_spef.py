#!/usr/bin/env python3
"""Parasitics of the row's top nets, each joining the boundary nets of the engines that it connects."""

# OpenSTA keeps one parasitic network for each top-level net, so after read_spef -path
# for each engine, a net between two engines holds only one engine's half, and a net
# from a row port holds none. This file gives each top net both halves, joined at the
# port node, and is read after the engines' own parasitics.

import re
import sys
from collections import defaultdict


def read_row(path):
    text = open(path).read()
    ports = {}
    for direction, body in re.findall(r"\b(input|output)\b([^;]*);", text):
        for name in re.findall(r"\w+", re.sub(r"\[[^\]]*\]", "", body)):
            ports[name] = "I" if direction == "input" else "O"
    instances = []
    for name, body in re.findall(r"\bminke\s+(\w+)\s*\((.*?)\);", text, re.S):
        instances.append((name, dict(re.findall(r"\.(\w+)\((\w+)\)", body))))
    if not instances:
        sys.exit(f"{path}: no minke instances")
    return ports, instances


def read_boundary_nets(path):
    header = {}
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
                header[keyword] = " ".join(words[1:])
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*D_NET":
                section = "net"
                net = {"name": words[1], "conn": [], "cap": [], "res": [], "port": None}
                part = None
            elif section == "names" and keyword.startswith("*"):
                names[keyword] = words[1]
            elif section == "net":
                if keyword in ("*CONN", "*CAP", "*RES"):
                    part = keyword[1:].lower()
                elif keyword == "*END":
                    if net["port"] is not None:
                        nets[net["port"]] = net
                    section = None
                elif part == "conn":
                    net["conn"].append(words)
                    if keyword == "*P":
                        net["port"] = names.get(words[1], words[1])
                elif part in ("cap", "res"):
                    net[part].append(words[1:])
    return header, names, nets


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: stitch_spef.py ENGINE.spef ROW.v OUT.spef")
    spef_path, row_path, out_path = sys.argv[1:]
    ports, instances = read_row(row_path)
    header, names, boundary = read_boundary_nets(spef_path)
    delimiter = header.get("*DELIMITER", ":")

    # top net -> the engine ports on it
    top_nets = defaultdict(list)
    for instance, connections in instances:
        for port in boundary:
            base, _, bit = port.partition("[")
            if base not in connections:
                sys.exit(f"{row_path}: {instance}.{base} is not connected")
            top = connections[base] + (f"[{bit}" if bit else "")
            top_nets[top].append((instance, port))

    out = open(out_path, "w")
    out.write('*SPEF "IEEE 1481-1998"\n*DESIGN "minke_row"\n*DATE ""\n*VENDOR ""\n')
    out.write('*PROGRAM "row/stitch_spef.py"\n*VERSION ""\n*DESIGN_FLOW "PIN_CAP NONE"\n')
    for keyword in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
        if keyword not in header:
            sys.exit(f"{spef_path}: no {keyword}")
        out.write(f"{keyword} {header[keyword]}\n")
    out.write("\n*PORTS\n")
    for top in sorted(top_nets):
        if top.partition("[")[0] in ports:
            out.write(f"{top} {ports[top.partition('[')[0]]}\n")

    for top in sorted(top_nets):
        row_port = top.partition("[")[0] in ports
        join = top if row_port else f"{top}{delimiter}1"
        conn = []
        caps = []
        resistors = []
        nodes = {}

        def node(instance, own, token):
            if token == own["port_token"]:
                return join
            if token in own["internal"]:
                if (instance, token) not in nodes:
                    nodes[(instance, token)] = f"{top}{delimiter}{len(nodes) + 2}"
                return nodes[(instance, token)]
            # A slash inside a flat instance name must not read as the row's hierarchy.
            mapped, _, pin = token.partition(delimiter)
            name = re.sub(r"(?<!\\)/", r"\\/", names.get(mapped, mapped))
            return f"{instance}/{name}{delimiter}{pin}"

        if row_port:
            conn.append(f"*P {top} {ports[top.partition('[')[0]]}")
        for instance, port in top_nets[top]:
            net = boundary[port]
            own_index = net["name"]
            port_token = next(words[1] for words in net["conn"] if words[0] == "*P")
            own = {"port_token": port_token,
                   "internal": {token for entry in net["cap"] + net["res"] for token in entry[:-1]
                                if token.partition(delimiter)[0] == own_index}}
            for words in net["conn"]:
                if words[0] == "*I":
                    conn.append(" ".join(["*I", node(instance, own, words[1])] + words[2:]))
            for entry in net["cap"]:
                if len(entry) == 2:
                    caps.append((node(instance, own, entry[0]), float(entry[1])))
                else:
                    # Coupling to another net is grounded, as read_spef does by default.
                    mine = entry[0] if entry[0] in own["internal"] or entry[0] == port_token else entry[1]
                    caps.append((node(instance, own, mine), float(entry[2])))
            for entry in net["res"]:
                resistors.append((node(instance, own, entry[0]), node(instance, own, entry[1]), entry[2]))

        total = sum(value for _, value in caps)
        out.write(f"\n*D_NET {top} {total:.6g}\n*CONN\n")
        out.write("\n".join(conn) + "\n*CAP\n")
        for index, (name, value) in enumerate(caps, 1):
            out.write(f"{index} {name} {value:.6g}\n")
        out.write("*RES\n")
        for index, (first, second, value) in enumerate(resistors, 1):
            out.write(f"{index} {first} {second} {value}\n")
        out.write("*END\n")
    out.close()
    print(f"{out_path}: {len(top_nets)} top nets from {len(boundary)} boundary nets of {len(instances)} engines")


if __name__ == "__main__":
    main()
