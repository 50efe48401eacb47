"""Join the top's parasitics and each lane copy's into one SPEF.

A static timer looks up the parasitics of a net that crosses a partition's
edge on its highest part only. Read one file a level, the wire and the pins
beyond the edge are lost, so every net that crosses a lane's edge is written
here as one network: the top's part, then the lane's part from the lane's
port onwards, joined at the hierarchical pin. The lane's nodes of such a net
are numbered on as nodes of the top's net, wherever they are named.

usage: flat_spef.py TOP_SPEF LANE_SPEF OUTPUT LANE_INSTANCE...
"""

import sys


def unescaped_split(token):
    """split a node name at its last unescaped delimiter"""
    for index in range(len(token) - 1, -1, -1):
        if token[index] == ":" and (index == 0 or token[index - 1] != "\\"):
            return token[:index], token[index + 1:]
    return token, None


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = {}
        self.nets = []
        self.read()

    def read(self):
        section = "header"
        net = None
        with open(self.path) as channel:
            for number, line in enumerate(channel, 1):
                text = line.strip()
                if not text or text.startswith("//"):
                    continue
                if text.startswith("*D_NET"):
                    words = text.split()
                    net = {"name": words[1], "total": float(words[2]), "conn": [], "cap": [], "res": []}
                    section = "net"
                    continue
                if text == "*NAME_MAP":
                    section = "names"
                    continue
                if text in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = text[1:].lower()
                    continue
                if section == "net":
                    if text == "*CONN":
                        part = "conn"
                    elif text == "*CAP":
                        part = "cap"
                    elif text == "*RES":
                        part = "res"
                    elif text == "*END":
                        self.nets.append(net)
                        net = None
                        section = "between"
                    elif text.startswith("*") and not text.startswith(("*P ", "*I ")):
                        raise SystemExit(f"{self.path}:{number}: section {text.split()[0]} is not read")
                    else:
                        net[part].append(text.split())
                elif section == "names":
                    if text.startswith("*") and not text.startswith("*PORTS"):
                        index, name = text.split(None, 1)
                        self.names[index] = name
                elif section == "ports":
                    words = text.split()
                    self.ports[self.name(words[0])] = words[1]
                elif section == "header":
                    self.header.append(text)
                elif section in ("power_nets", "ground_nets"):
                    pass
                else:
                    raise SystemExit(f"{self.path}:{number}: unexpected line '{text[:40]}'")
        if net is not None:
            raise SystemExit(f"{self.path}: net {net['name']} has no *END")

    def name(self, token):
        if token.startswith("*") and token[1:].isdigit():
            if token not in self.names:
                raise SystemExit(f"{self.path}: {token} is not in the name map")
            return self.names[token]
        return token

    def node(self, token):
        base, suffix = unescaped_split(token)
        return self.name(base), suffix


def units(spef):
    return [line for line in spef.header if line.split()[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")]


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    top = Spef(sys.argv[1])
    lane = Spef(sys.argv[2])
    output = sys.argv[3]
    instances = sys.argv[4:]
    if units(top) != units(lane):
        raise SystemExit("the two files differ in units or delimiters")

    # the lane's port nets, by port
    port_net = {}
    for net in lane.nets:
        for conn in net["conn"]:
            if conn[0] == "*P":
                port = lane.name(conn[1])
                if port in port_net:
                    raise SystemExit(f"lane port {port} is on two nets")
                port_net[port] = net

    def top_node(token):
        base, suffix = top.node(token)
        return base if suffix is None else f"{base}:{suffix}"

    # The lane's part of a crossing net takes the top net's name and numbers
    # on after the top's nodes. OpenSTA drops a coupling capacitor whose node
    # on the net being read carries the lane net's name (1.16 fF lost at each
    # lane's scan_out[0]), while the layout tool keeps it.
    merged = {}
    renumbered = {}
    for net in top.nets:
        name = top.name(net["name"])
        last = 0
        for entry in net["cap"] + net["res"]:
            for token in entry[1:-1]:
                base, suffix = top.node(token)
                if base == name and suffix is not None and suffix.isdigit():
                    last = max(last, int(suffix))
        for conn in net["conn"]:
            if conn[0] != "*I":
                continue
            base, suffix = top.node(conn[1])
            if base not in instances or suffix not in port_net:
                continue
            lane_net = port_net[suffix]
            key = (base, id(lane_net))
            if key in merged:
                raise SystemExit(f"lane net of {base}:{suffix} reaches two top nets")
            merged[key] = name
            lane_name = lane.name(lane_net["name"])
            offset = last
            renumbered[(base, lane_name)] = (name, offset)
            for entry in lane_net["cap"] + lane_net["res"]:
                for token in entry[1:-1]:
                    node_base, node_suffix = lane.node(token)
                    if node_base == lane_name and node_suffix is not None and node_suffix.isdigit():
                        last = max(last, offset + int(node_suffix))

    def lane_node(prefix, token):
        base, suffix = lane.node(token)
        if suffix is None:
            if base not in lane.ports:
                raise SystemExit(f"lane node {token} is neither a port nor on a net")
            return f"{prefix}:{base}"
        if suffix.isdigit() and (prefix, base) in renumbered:
            name, offset = renumbered[(prefix, base)]
            return f"{name}:{offset + int(suffix)}"
        return f"{prefix}/{base}:{suffix}"

    written = []
    for net in top.nets:
        name = top.name(net["name"])
        conns = []
        parts = []
        for conn in net["conn"]:
            if conn[0] == "*I":
                base, suffix = top.node(conn[1])
                if base in instances and suffix in port_net:
                    parts.append((base, port_net[suffix]))
                    continue
                conns.append(["*I", top_node(conn[1])] + conn[2:])
            else:
                conns.append([conn[0], top_node(conn[1])] + conn[2:])
        total = net["total"]
        caps = [[top_node(token) for token in cap[1:-1]] + [cap[-1]] for cap in net["cap"]]
        resistors = [[top_node(res[1]), top_node(res[2]), res[3]] for res in net["res"]]
        for prefix, lane_net in parts:
            total += lane_net["total"]
            for conn in lane_net["conn"]:
                if conn[0] == "*I":
                    conns.append(["*I", lane_node(prefix, conn[1])] + conn[2:])
            caps += [[lane_node(prefix, token) for token in cap[1:-1]] + [cap[-1]] for cap in lane_net["cap"]]
            resistors += [[lane_node(prefix, res[1]), lane_node(prefix, res[2]), res[3]] for res in lane_net["res"]]
        written.append((name, total, conns, caps, resistors))

    for prefix in instances:
        for net in lane.nets:
            if (prefix, id(net)) in merged:
                continue
            name = f"{prefix}/{lane.name(net['name'])}"
            conns = [["*I", lane_node(prefix, conn[1])] + conn[2:] for conn in net["conn"] if conn[0] == "*I"]
            caps = [[lane_node(prefix, token) for token in cap[1:-1]] + [cap[-1]] for cap in net["cap"]]
            resistors = [[lane_node(prefix, res[1]), lane_node(prefix, res[2]), res[3]] for res in net["res"]]
            written.append((name, net["total"], conns, caps, resistors))

    joined = len({name for name in merged.values()})
    with open(output, "w") as channel:
        for line in top.header:
            channel.write(line + "\n")
        channel.write("\n*PORTS\n")
        for port, direction in top.ports.items():
            channel.write(f"{port} {direction}\n")
        for name, total, conns, caps, resistors in written:
            channel.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
            for conn in conns:
                channel.write(" ".join(conn) + "\n")
            channel.write("*CAP\n")
            for index, cap in enumerate(caps, 1):
                channel.write(f"{index} {' '.join(cap)}\n")
            channel.write("*RES\n")
            for index, res in enumerate(resistors, 1):
                channel.write(f"{index} {' '.join(res)}\n")
            channel.write("*END\n")
    print(f"{len(written)} nets, {joined} of them across a lane's edge, in {output}")


if __name__ == "__main__":
    main()
