#!/usr/bin/env python3
# Flat SPEF of the top and its partition copies

import argparse
import re
import sys
import time

CAP_SCALE = {"PF": 1.0, "FF": 1e-3}
RES_SCALE = {"OHM": 1.0, "KOHM": 1e3}


class Net:
    def __init__(self, name):
        self.name = name
        self.conns = []
        self.caps = []
        self.couplings = []
        self.res = []


def read_spef(path):
    """Read one SPEF into nets with every mapped name spelled out and values in PF and OHM."""
    names = {}
    ports = []
    nets = []
    section = None
    net = None
    cap_scale = res_scale = None

    def unmap(token):
        if not token.startswith("*"):
            return token
        key, _, rest = token.partition(":")
        if key not in names:
            raise ValueError(f"{path}: {key} is not in the name map")
        return names[key] + (":" + rest if rest else "")

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            head = words[0]
            if head == "*C_UNIT":
                cap_scale = float(words[1]) * CAP_SCALE[words[2]]
            elif head == "*R_UNIT":
                res_scale = float(words[1]) * RES_SCALE[words[2]]
            elif head in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*D_NET":
                net = Net(unmap(words[1]))
                nets.append(net)
                section = None
            elif head == "*END":
                net = None
                section = None
            elif section == "*NAME_MAP":
                names[head] = words[1]
            elif section == "*PORTS":
                ports.append((words[0], words[1]))
            elif section == "*CONN" and net is not None:
                net.conns.append((head, unmap(words[1]), words[2:]))
            elif section == "*CAP" and net is not None:
                if len(words) == 3:
                    net.caps.append((unmap(words[1]), float(words[2]) * cap_scale))
                elif len(words) == 4:
                    net.couplings.append((unmap(words[1]), unmap(words[2]), float(words[3]) * cap_scale))
                else:
                    raise ValueError(f"{path}:{number}: unparsed capacitance: {line.strip()}")
            elif section == "*RES" and net is not None:
                if len(words) < 4:
                    raise ValueError(f"{path}:{number}: unparsed resistance: {line.strip()}")
                net.res.append((unmap(words[1]), unmap(words[2]), float(words[3]) * res_scale))
            elif head.startswith("*") and head[1:].isupper() or head.startswith("*SPEF"):
                section = None
            elif section is None:
                continue
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if cap_scale is None or res_scale is None:
        raise ValueError(f"{path} gives no *C_UNIT or *R_UNIT")
    return ports, nets


class Groups:
    """Union of nets that one partition port joins."""

    def __init__(self):
        self.parent = {}

    def find(self, key):
        self.parent.setdefault(key, key)
        while self.parent[key] != key:
            self.parent[key] = self.parent[self.parent[key]]
            key = self.parent[key]
        return key

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def main():
    parser = argparse.ArgumentParser(description="Flat SPEF of the top and its partition copies")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instances", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    started = time.time()

    try:
        top_ports, top_nets = read_spef(arguments.top)
        print(f"flat_spef: read {len(top_nets)} nets of the top from {arguments.top} ({time.time() - started:.0f} s)")
        _, inner_nets = read_spef(arguments.partition)
        print(f"flat_spef: read {len(inner_nets)} nets of the partition from {arguments.partition} "
              f"({time.time() - started:.0f} s)")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"flat_spef: {error}")
        return 1
    instances = set(arguments.instances)

    # Name every net copy and join each partition port net with the top net on its pin
    sources = {}
    groups = Groups()
    for net in top_nets:
        sources[("top", net.name)] = ("", net)
    port_nets = {}
    for instance in arguments.instances:
        for net in inner_nets:
            sources[(instance, net.name)] = (instance + "/", net)
            for kind, name, _ in net.conns:
                if kind == "*P":
                    port_nets[(instance, name)] = net.name
    # A partition input that drives nothing inside has no net there, and its pin ends the top net.
    unused = 0
    for net in top_nets:
        for kind, name, _ in net.conns:
            instance, _, pin = name.partition(":")
            if kind == "*I" and instance in instances:
                if (instance, pin) in port_nets:
                    groups.join((instance, port_nets[(instance, pin)]), ("top", net.name))
                else:
                    unused += 1
    members = {}
    for key in sources:
        members.setdefault(groups.find(key), []).append(key)

    # Write each group as one net
    # Internal nodes are numbered afresh, and the two sides of a partition pin meet in one node. Coupling
    # capacitance goes to ground at this net's node, as sta does when it reads coupling without keeping it.
    merged = 0
    loops = 0
    with open(arguments.out, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n*DESIGN "acb_top"\n*DATE "flat"\n*VENDOR "flat_spef"\n'
                  '*PROGRAM "flat_spef"\n*VERSION "1"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n'
                  '*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n'
                  '*L_UNIT 1 HENRY\n\n*PORTS\n')
        for name, direction in top_ports:
            out.write(f"{name} {direction}\n")
        for keys in members.values():
            top_keys = [key for key in keys if key[0] == "top"]
            if top_keys:
                name = top_keys[0][1]
            else:
                name = sources[keys[0]][0] + sources[keys[0]][1].name
            merged += len(keys) > 1
            counter = 0
            joints = {}
            conns = []
            caps = {}
            res = []
            for key in keys:
                prefix, net = sources[key]
                pins = {}
                joint_of = {}
                internal = {}
                for kind, pin, rest in net.conns:
                    instance, _, port = pin.partition(":")
                    if kind == "*P" and prefix:
                        joint_of[pin] = (key[0], pin)
                    elif kind == "*I" and not prefix and instance in instances:
                        joint_of[pin] = (instance, port)
                    else:
                        pins[pin] = prefix + pin if kind == "*I" else pin
                        conns.append((kind, pins[pin], rest))

                # Map one of this copy's nodes into the group, or give None for another net's node
                def node(token):
                    nonlocal counter
                    if token in joint_of:
                        if joint_of[token] not in joints:
                            counter += 1
                            joints[joint_of[token]] = f"{name}:{counter}"
                        return joints[joint_of[token]]
                    if token in pins:
                        return pins[token]
                    if token.startswith(net.name + ":"):
                        if token not in internal:
                            counter += 1
                            internal[token] = f"{name}:{counter}"
                        return internal[token]
                    return None

                for token, value in net.caps:
                    mapped = node(token)
                    if mapped is None:
                        print(f"flat_spef: node {token} of net {net.name} is not its own")
                        return 1
                    caps[mapped] = caps.get(mapped, 0.0) + value
                for first, second, value in net.couplings:
                    mapped = node(first) or node(second)
                    if mapped is not None:
                        caps[mapped] = caps.get(mapped, 0.0) + value
                # Drop a resistor from a node to itself, which the placement estimate writes where two Steiner
                # points coincide and which sta takes for a loop
                for first, second, value in net.res:
                    one, other = node(first), node(second)
                    if one is None or other is None:
                        print(f"flat_spef: resistor {first} {second} of net {net.name} leaves the net")
                        return 1
                    if one == other:
                        loops += 1
                        continue
                    res.append((one, other, value))

            out.write(f"\n*D_NET {name} {sum(caps.values()):.6g}\n*CONN\n")
            for kind, pin, rest in conns:
                out.write(" ".join([kind, pin] + rest) + "\n")
            out.write("*CAP\n")
            for index, (token, value) in enumerate(caps.items(), 1):
                out.write(f"{index} {token} {value:.6g}\n")
            out.write("*RES\n")
            for index, (first, second, value) in enumerate(res, 1):
                out.write(f"{index} {first} {second} {value:.6g}\n")
            out.write("*END\n")
    print(f"flat_spef: wrote {len(members)} nets, {merged} of them joined across a partition pin and {unused} ending "
          f"at an unused partition input, with {loops} resistors from a node to itself left out, to {arguments.out} "
          f"({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
