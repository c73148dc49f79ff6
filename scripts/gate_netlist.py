#!/usr/bin/env python3
"""Simulation copy of a flat gate netlist, with its scan chains traced."""

import argparse
import re
import sys

PHYSICAL = re.compile(r"sky130_\w+__(tapvpwrvgnd|fill|decap)_\d+$")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__se?df\w+$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "COUT", "SUM"}
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)


def normal(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, text):
        self.pieces = text.split(";")
        self.instances = {}
        self.declared = set()
        self.drivers = {}
        self.loads = {}
        self.aliases = {}
        self.alias_source = {}
        modules = 0
        for index, piece in enumerate(self.pieces[:-1]):
            words = piece.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "module":
                modules += 1
            elif keyword in DECLARATIONS:
                for name in " ".join(words[1:]).split(","):
                    self.declared.add(normal(re.sub(r"^\s*\[[^\]]*\]", "", name)))
            elif keyword == "assign":
                target, source = (normal(side) for side in piece.replace("assign", "", 1).split("=", 1))
                self.aliases.setdefault(source, []).append(target)
                self.alias_source[target] = source
            else:
                self.add_instance(index, piece)
        if modules != 1 or self.pieces[-1].split() != ["endmodule"]:
            sys.exit("gate_netlist: expected one flat module")

    def add_instance(self, index, piece):
        match = INSTANCE.match(piece)
        if not match:
            sys.exit("gate_netlist: cannot parse statement: " + piece.strip()[:120])
        master, name, connections = match.groups()
        pins = {pin: normal(net) for pin, net in PIN.findall(connections)}
        self.instances[normal(name)] = {"index": index, "master": master, "pins": pins}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                self.drivers[net] = normal(name)
            else:
                self.loads.setdefault(net, []).append((normal(name), pin))

    def master(self, name):
        return self.instances[name]["master"]

    # Every kit cell with pins A and X alone is a buffer (buf, clkbuf, dly*, probec_p)
    def is_buffer(self, name):
        return set(self.instances[name]["pins"]) == {"A", "X"}

    # Nets that a net reaches through buffers and assigns, itself included
    def buffered(self, net):
        found = [net]
        for current in found:
            found += self.aliases.get(current, [])
            for name, pin in self.loads.get(current, []):
                if pin == "A" and self.is_buffer(name):
                    found.append(self.instances[name]["pins"].get("X", ""))
        return found

    def trace_chain(self, chain):
        flops = []
        net = "scan_in[%d]" % chain
        end = "scan_out[%d]" % chain
        while True:
            reached = self.buffered(net)
            following = [name for n in reached for name, pin in self.loads.get(n, [])
                         if pin == "SCD" and SCAN_FLOP.match(self.master(name))]
            if end in reached and not following:
                return flops
            if len(following) != 1 or following[0] in flops:
                print("chain %d: %d flops, then %d next flops and scan_out %s"
                      % (chain, len(flops), len(following), "reached" if end in reached else "not reached"))
                return None
            flops.append(following[0])
            net = self.instances[following[0]]["pins"].get("Q", "")

    def flop_behind(self, net):
        source = net
        while True:
            source = self.alias_source.get(source, source)
            name = self.drivers.get(source)
            if name is None or SCAN_FLOP.match(self.master(name)):
                break
            if not self.is_buffer(name):
                sys.exit("gate_netlist: %s is driven by %s, not a flop" % (net, name))
            source = self.instances[name]["pins"]["A"]
        if name is None:
            sys.exit("gate_netlist: no driver of " + source)
        return name

    def set_pin(self, name, pin, value):
        instance = self.instances[name]
        piece = self.pieces[instance["index"]]
        changed = PIN.sub(lambda m: ".%s(%s)" % (pin, value) if m.group(1) == pin else m.group(0), piece)
        if changed == piece:
            sys.exit("gate_netlist: %s has no pin %s" % (name, pin))
        self.pieces[instance["index"]] = changed

    def simulation_text(self):
        dropped = 0
        renamed = 0
        for name, instance in self.instances.items():
            index = instance["index"]
            if PHYSICAL.match(instance["master"]):
                self.pieces[index] = None
                dropped += 1
            elif name in self.declared:
                # The scan flow names some buffers after their output nets, which Verilog forbids
                header = re.compile(r"(\S+\s+\\?)" + re.escape(name) + r"(\s*\()")
                self.pieces[index] = header.sub(lambda m: m.group(1) + name + "_cell" + m.group(2),
                                                self.pieces[index], count=1)
                renamed += 1
        text = ";".join(piece for piece in self.pieces if piece is not None)
        return text, dropped, renamed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", required=True, help="file for the scan flop count and chain lengths")
    parser.add_argument("--chain-count", type=int, default=8)
    parser.add_argument("--break-chain", type=int, help="tie low the SCD of the middle flop of this chain")
    parser.add_argument("--drop-reset", help="tie high the reset of the flop behind this net")
    args = parser.parse_args()

    netlist = Netlist(open(args.netlist).read())
    scan_flops = sum(1 for instance in netlist.instances.values() if SCAN_FLOP.match(instance["master"]))
    chains = [netlist.trace_chain(chain) for chain in range(args.chain_count)]
    lengths = [len(flops) if flops is not None else 0 for flops in chains]
    print("scan flops %d, traced chains %s" % (scan_flops, " ".join(map(str, lengths))))

    # Demo faults, applied after the trace so that the chain file holds the intact lengths
    if args.break_chain is not None:
        flops = chains[args.break_chain]
        if not flops:
            sys.exit("gate_netlist: chain %d was not traced" % args.break_chain)
        victim = flops[len(flops) // 2]
        netlist.set_pin(victim, "SCD", "1'b0")
        print("chain %d broken: SCD of %s tied low" % (args.break_chain, victim))
    if args.drop_reset:
        victim = netlist.flop_behind(args.drop_reset)
        pins = netlist.instances[victim]["pins"]
        pin = "RESET_B" if "RESET_B" in pins else "SET_B"
        if pin not in pins:
            sys.exit("gate_netlist: %s has no asynchronous reset" % victim)
        netlist.set_pin(victim, pin, "1'b1")
        print("%s of %s (behind %s) tied high" % (pin, victim, args.drop_reset))

    # Both files at the end, so that a failed run writes neither
    text, dropped, renamed = netlist.simulation_text()
    with open(args.chains, "w") as out:
        out.write("\n".join(map(str, [scan_flops] + lengths)) + "\n")
    with open(args.out, "w") as out:
        out.write(text)
    print("%d instances kept, %d physical cells dropped, %d renamed"
          % (len(netlist.instances) - dropped, dropped, renamed))


if __name__ == "__main__":
    main()
