"""Scan chains of the ese_tile and ese_top netlists, traced from scan_in to scan_out.

Usage: scan_chain_trace.py TILE_NETLIST [TOP_NETLIST]
"""

import re
import sys

TILE_CHAINS = 4
TOP_CHAINS = 32

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;",
                      re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\{.*?\}|\\\S+|[^()\s]*)\s*\)", re.DOTALL)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
ASSIGN = re.compile(r"^\s*assign\s", re.MULTILINE)


class ChainError(Exception):
    pass


def net_list(expression):
    """Nets of a connection, least significant bit last as written in a concatenation."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = expression[1:-1].split(",")
        return [part.strip() for part in parts]
    return [expression]


def read_netlist(path, module):
    with open(path) as netlist_file:
        text = netlist_file.read()
    modules = MODULE.findall(text)
    if modules != [module]:
        raise ChainError(f"{path}: expected module {module} alone, found {modules}")
    if ASSIGN.search(text):
        raise ChainError(f"{path}: assign statements are not followed by this trace")

    # Body from the first instance on: declarations end with a semicolon and no pins
    instances = {}
    for master, name, pins in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        instances[name] = (master, dict(PIN.findall(pins)))
    return instances


def is_scan_flop(master):
    return master.startswith("SDF")


def is_buffer(master):
    return re.match(r"^(BUF|HB\dx)", master) is not None


def is_inverter(master):
    return re.match(r"^(INV|CKINV)", master) is not None


class Netlist:
    def __init__(self, path, module):
        self.instances = read_netlist(path, module)
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            if is_scan_flop(master):
                self.add_load(pins.get("SI"), name, "SI")
            elif is_buffer(master) or is_inverter(master):
                self.add_load(pins.get("A"), name, "A")
            elif master == "ese_tile":
                bits = net_list(pins.get("scan_in", ""))
                for index, net in enumerate(reversed(bits)):
                    self.add_load(net, name, f"scan_in[{index}]")

    def add_load(self, net, name, pin):
        if net:
            self.loads.setdefault(net, []).append((name, pin))

    def scan_flops(self):
        return [name for name, (master, _) in self.instances.items() if is_scan_flop(master)]

    def other_flops(self):
        return [name for name, (master, _) in self.instances.items() if master.startswith("DFF")]

    def next_stops(self, net):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        stops = []
        pending = [(net, 0)]
        while pending:
            net, inversions = pending.pop()
            if re.fullmatch(r"scan_out\[\d+\]", net):
                stops.append(("port", net, inversions))
            for name, pin in self.loads.get(net, []):
                master, pins = self.instances[name]
                if pin == "A":
                    output = pins.get("Y")
                    if output:
                        pending.append((output, inversions + is_inverter(master)))
                else:
                    stops.append((name, pin, inversions))
        return stops


def trace(netlist, chain, tile_chains=None):
    """Length and inversions of one chain, and the flops that it passes."""
    net = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    flops = []
    seen = set()
    tile_hops = []
    while True:
        stops = netlist.next_stops(net)
        if len(stops) != 1:
            places = ", ".join(f"{name}/{pin}" for name, pin, _ in stops) or "nothing"
            raise ChainError(f"chain {chain}: after {length} flops the chain reaches {places}")
        name, pin, path_inversions = stops[0]
        inversions += path_inversions
        if name == "port":
            if pin != f"scan_out[{chain}]":
                raise ChainError(f"chain {chain}: ends at {pin}")
            return length, inversions, flops, tile_hops
        if name in seen:
            raise ChainError(f"chain {chain}: loops at {name}")
        seen.add(name)
        master, pins = netlist.instances[name]
        if master == "ese_tile":
            if tile_chains is None:
                raise ChainError(f"chain {chain}: reaches {name} without a tile netlist")
            tile_chain = int(pin[len("scan_in["):-1])
            tile_length, tile_inversions = tile_chains[tile_chain]
            length += tile_length
            inversions += tile_inversions
            tile_hops.append(f"{name} chain {tile_chain}")
            net = list(reversed(net_list(pins.get("scan_out", ""))))[tile_chain]
        else:
            length += 1
            inversions += 1
            flops.append(name)
            net = pins.get("QN")
            if not net:
                raise ChainError(f"chain {chain}: {name} has no QN net")


def check_level(netlist, chains, tile_chains=None):
    results = []
    on_chains = set()
    failed = False
    for chain in range(chains):
        try:
            length, inversions, flops, tile_hops = trace(netlist, chain, tile_chains)
        except ChainError as error:
            print(f"trace: FAIL {error}")
            failed = True
            results.append(None)
            continue
        own = len(flops)
        doubled = on_chains.intersection(flops)
        if doubled:
            print(f"trace: FAIL chain {chain} passes flops of another chain ({sorted(doubled)[0]})")
            failed = True
        on_chains.update(flops)
        results.append((length, inversions % 2, own, tile_hops))
    left_out = set(netlist.scan_flops()) - on_chains
    if left_out and not failed:
        print(f"trace: FAIL {len(left_out)} scan flops are on no chain, such as {sorted(left_out)[0]}")
        failed = True
    return results, failed


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        return 2
    try:
        tile = Netlist(sys.argv[1], "ese_tile")
        tile_results, failed = check_level(tile, TILE_CHAINS)
        tile_flops = len(tile.scan_flops())
        if len(sys.argv) == 2:
            for chain, result in enumerate(tile_results):
                if result:
                    length, parity, _, _ = result
                    print(f"trace: chain {chain} length {length} inversion {parity}")
            total = sum(result[0] for result in tile_results if result)
            print(f"trace: scan flops {tile_flops} on chains {total}, "
                  f"{len(tile.other_flops())} flops without scan")
            return 1 if failed or total != tile_flops else 0

        if failed:
            print("trace: FAIL the tile's chains are broken, so the top is not traced")
            return 1
        tile_chains = [(result[0], result[1]) for result in tile_results]
        top = Netlist(sys.argv[2], "ese_top")
        top_results, failed = check_level(top, TOP_CHAINS, tile_chains)
    except (ChainError, OSError) as error:
        print(f"trace: FAIL {error}")
        return 1

    tiles = sorted(name for name, (master, _) in top.instances.items() if master == "ese_tile")
    expected_tile = {chain: f"u_tile_{chain // TILE_CHAINS} chain {chain % TILE_CHAINS}"
                     for chain in range(TOP_CHAINS)}
    for chain, result in enumerate(top_results):
        if not result:
            continue
        length, parity, own, tile_hops = result
        if tile_hops != [expected_tile[chain]]:
            print(f"trace: FAIL chain {chain} passes {tile_hops or 'no tile'}, not {expected_tile[chain]}")
            failed = True
        print(f"trace: chain {chain} length {length} inversion {parity} top {own}")
    top_flops = len(top.scan_flops())
    expected = top_flops + len(tiles) * tile_flops
    total = sum(result[0] for result in top_results if result)
    print(f"trace: scan flops {expected} ({top_flops} top, {len(tiles)} x {tile_flops} tile) "
          f"on chains {total}, {len(top.other_flops())} top flops without scan")
    return 1 if failed or total != expected else 0


if __name__ == "__main__":
    sys.exit(main())
