# Scan chain tracing on a flat netlist
import re
from collections import defaultdict

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """Cells, their connections and the top-level ports of one flat module."""

    def __init__(self, path, top):
        text = open(path).read()
        match = re.search(rf"^module\s+{top}\b.*?;(.*?)^endmodule", text, re.S | re.M)
        if not match:
            raise ValueError(f"{path} defines no module {top}")
        self.masters = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.ports = []
        body = match.group(1)
        for statement in body.split(";"):
            statement = statement.strip()
            declaration = PORT_DECLARATION.match(statement)
            if declaration:
                direction, high, low, name = declaration.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 0
                self.ports.append((direction, name, width))
                continue
            cell = STATEMENT.match(statement)
            if not cell or cell.group(1) in ("wire", "input", "output", "assign"):
                continue
            master, name = cell.group(1), plain(cell.group(2))
            self.masters[name] = master
            connections = {pin: plain(net) for pin, net in CONNECTION.findall(cell.group(3))}
            self.pins[name] = connections
            for pin, net in connections.items():
                if pin not in OUTPUT_PINS:
                    self.loads[net].append((name, pin))

    def is_scan_flop(self, name):
        return self.masters.get(name, "").startswith("SDFH")

    def scan_flops(self):
        return [name for name in self.masters if self.is_scan_flop(name)]

    def follow(self, net):
        """Scan inputs, lockup latch inputs and scan ports reached from a net through buffers and inverters,
        each with the number of inverters passed."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current):
                found.append(("PORT", current, inversions))
            for owner, pin in self.loads.get(current, []):
                master = self.masters[owner]
                if master.startswith("SDFH") and pin == "SI":
                    found.append((owner, pin, inversions))
                elif master.startswith("DLL") and pin == "D":
                    found.append((owner, pin, inversions))
                elif re.match(r"(BUF|HB)", master) and pin == "A":
                    queue.append((self.pins[owner]["Y"], inversions))
                elif re.match(r"(CK)?INV", master) and pin == "A":
                    queue.append((self.pins[owner]["Y"], inversions + 1))
        return found

    def trace(self, chain):
        """The chain from scan_in[chain]: its cells, with the inversion from the previous cell's state (or the
        port) to each cell's state, its lockup latches, the inversion from the last state to the port, and
        the port it ends on."""
        net = f"scan_in[{chain}]"
        cells = []
        latches = []
        pending = 0
        limit = len(self.masters)
        while len(cells) <= limit:
            targets = self.follow(net)
            if len(targets) != 1:
                raise ValueError(f"chain {chain} forks or stops after {len(cells)} cells: {targets[:3]}")
            owner, pin, inversions = targets[0]
            pending += inversions
            if owner == "PORT":
                return cells, latches, pending % 2, pin
            if pin == "D":
                latches.append((owner, self.masters[owner], cells[-1][0] if cells else None))
                net = self.pins[owner]["Q"]
                continue
            cells.append((owner, pending % 2))
            pending = 1
            net = self.pins[owner]["QN"]
        raise ValueError(f"chain {chain} does not end")

    def clock_port(self, name):
        """The clock port behind a cell's clock pin, through buffers and clock gates."""
        net = self.pins[name].get("CLK")
        drivers = self.drivers()
        for _ in range(64):
            if net in ("core_clk", "reg_clk"):
                return net
            owner = drivers.get(net)
            if owner is None:
                return None
            net = self.pins[owner].get("CLK") if self.masters[owner].startswith("ICG") else self.pins[owner].get("A")
        return None

    def drivers(self):
        if not hasattr(self, "_drivers"):
            self._drivers = {}
            for name, connections in self.pins.items():
                for pin, net in connections.items():
                    if pin in OUTPUT_PINS:
                        self._drivers[net] = name
        return self._drivers
